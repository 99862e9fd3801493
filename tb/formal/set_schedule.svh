// set schedule invariants, shared by the sequencer proofs
assert (!in_flight || u_sequencer.busy_q);
if (u_sequencer.busy_q) begin
  assert (length >= 12'd4);
  assert (cycle >= 12'd2 && cycle <= 12'd32 + 4 * length);
  assert (u_sequencer.magnitude_round_q == rounds_ended);
  if (u_sequencer.issuing_q) begin
    assert (u_sequencer.tap_q <= u_sequencer.length_minus_one_q);
    assert (cycle == 12'd22 + 12'(u_sequencer.round_q) * length + 12'(u_sequencer.tap_q));
  end else if (cycle <= 12'd21) begin
    assert (u_sequencer.round_q == 2'd0 && u_sequencer.tap_q == 9'd0 && u_sequencer.last_tap_delay_q == '0);
  end else begin
    assert (cycle >= 12'd22 + 4 * length);
  end
end

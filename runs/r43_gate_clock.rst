R43: release candidate, gate simulation of the ready clock
===========================================================

Run R43 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in R42's clone,
moved to b3af1e1, so that the stages up to routing stood as R42 built them
(their inputs are the same at both commits, and the stage hashes agreed) and
the ECO stage on ran afresh. The ECO put ``antenna_buffer0`` ahead of
``hold16582/A`` as trial T25 had, and the base's sign-off then passed every
timing, clock, electrical and layout group that it reached::

  PASS  slack        57 of 57 items passed
  PASS  clocks       21 of 21 items passed
  PASS  electrical   28 of 28 items passed
  PASS  equiv        6 of 6 items passed
  FAIL  gatesim      23 of 24 items passed
          fail final/test=reset_chip: fails from seed1, seed2, seed3, ones: BENCH FAIL
  OPEN  routing      5 of 6 items passed

The gate-level bench failed on the final netlist alone, in the capture-mode
part of ``reset_chip``::

  ERROR at 1501663.824 ns: a capture-mode byte left although tx_ready was 0 two clk edges before

In test mode ``tx_ready_q`` takes ``clk`` through the ready clock's bypass
mux. The clock stage hangs that mux's test input from the net above the
nearest leaf buffer (``hang_mux_inputs`` in flow/scripts/clock_taps.tcl), and
on this tree the nearest leaf belonged to a group below gate clone 105::

  A1 clknet_group_188
      clkbuf_group_188  sg13g2_buf_4
      clkgate_clone_105 sg13g2_slgcp_1
      clkbuf_trunk_1_12 sg13g2_buf_8

So the register took ``clk`` only while that clone's enable was 1, and
missed the bench's ``tx_ready`` changes. The RTL and the synthesized netlist,
which have no tree, passed. Release 1.4's tree happened to give the mux an
ungated net, and the rx and divided clock muxes hang on trunk nets here.

Fix (33ac3f6): the ECO stage moves a bypass mux input that hangs below a
clock gate to the nearest ``clk`` tree net with room and no gate above it.
Run R44 took R43's clone to that commit and moved the ready mux's input to
``clknet_group_24``, an ungated group 9 um away, whose head is a buffer.
The clock stage's own search still walks up from gated leaves, which is in
the README's open items.

R43 was stopped in revision B's sign-off once the base's result was known.

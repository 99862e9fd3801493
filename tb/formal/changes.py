"""Writes a copy of an RTL module with one change, for the proofs in tb/formal."""

import sys
from pathlib import Path

RTL = Path(__file__).resolve().parent.parent.parent / "rtl"


def edit(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"changes.py: the text to change is not found once: {old.splitlines()[0]!r}")
    return text.replace(old, new)


def interpolator(load):
    text = (RTL / "tympanum_interpolator.sv").read_text()
    text = edit(text, "module tympanum_interpolator (", "module tympanum_interpolator_changed (")
    end = "        default: begin\n          state_q <= IDLE;\n        end\n      endcase\n"
    return {"tympanum_interpolator_changed.sv": edit(text, end, end + load)}


# The peak detector changes only in group 2, lane 3 (detector 11), as in the mutant.
def detector(register):
    text = (RTL / "tympanum_peak_detector.sv").read_text()
    text = edit(text, "module tympanum_peak_detector (", "module tympanum_peak_detector_changed (")
    clear = "    end else if (clear) begin\n      previous        <= '0;\n      before_previous <= '0;\n"
    changed = clear.replace(f"{register:<15} <= '0;", f"{register:<15} <= 19'h04000;")
    detector_text = edit(text, clear, changed)

    bank = (RTL / "tympanum_detector_bank.sv").read_text()
    bank = edit(bank, "module tympanum_detector_bank (", "module tympanum_detector_bank_changed (")
    instance = "      tympanum_peak_detector u_detector (\n"
    ports = bank[bank.index(instance) + len(instance):]
    ports = ports[:ports.index("      );\n") + len("      );\n")]
    replacement = ("      if (group == 2 && lane == 3) begin : g_changed\n"
                   "        tympanum_peak_detector_changed u_detector (\n" + ports +
                   "      end else begin : g_written\n"
                   "        tympanum_peak_detector u_detector (\n" + ports +
                   "      end\n")
    bank = edit(bank, instance + ports, replacement)
    return {"tympanum_peak_detector_changed.sv": detector_text, "tympanum_detector_bank_changed.sv": bank}


# The sequencer keeps its name, since a proof reads it in place of the written one.
def sequencer(old, new):
    text = (RTL / "tympanum_sequencer.sv").read_text()
    return {"tympanum_sequencer.sv": edit(text, old, new)}


CHANGES = {
    # survivor: NOMINAL loaded at any report_start, not only in IDLE
    "nominal_at_every_start": lambda: interpolator(
        "      if (report_start) begin\n        nominal_q <= cfg_nominal;\n      end\n"),
    # fault: NOMINAL loaded in every cycle, so a write during a step reaches the seed
    "nominal_in_every_cycle": lambda: interpolator("      nominal_q <= cfg_nominal;\n"),
    # fault: a set taken during a report step
    "take_during_report_step": lambda: sequencer(
        "assign take = set_valid & idle & ~report_busy & ~clear;", "assign take = set_valid & idle & ~clear;"),
    # survivor: m2 cleared to 0x4000
    "m2_cleared_high": lambda: detector("before_previous"),
    # fault: m1 cleared to 0x4000, which can make the first active set a candidate
    "m1_cleared_high": lambda: detector("previous"),
    # survivor: write position without its rst_n reset
    "position_without_reset": lambda: sequencer(
        "  always_ff @(posedge clk or negedge reset_n) begin\n    if (!reset_n) begin\n"
        "      set_position_q <= 9'd0;\n    end else begin\n      set_position_q <= set_position_d;\n"
        "    end\n  end\n",
        "  always_ff @(posedge clk) begin\n    set_position_q <= set_position_d;\n  end\n"),
    # fault: pairs written at even positions
    "pair_write_at_even_positions": lambda: sequencer(
        "assign history_write = take & set_position_q[0];", "assign history_write = take & ~set_position_q[0];"),
    # fault: history read one word past the tap
    "read_word_off_by_one": lambda: sequencer(
        "history_word_1_q <= tap_position_q[8:1];", "history_word_1_q <= tap_position_q[8:1] + 8'd1;"),
}


if __name__ == "__main__":
    name, folder = sys.argv[1], Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, text in CHANGES[name]().items():
        (folder / file_name).write_text(text)

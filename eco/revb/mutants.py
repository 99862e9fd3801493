"""Plants mutants in revision B's saturating counters and runs the unit benches and reset_chip on each."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

SET_BUFFER = "tympanum_set_buffer.sv"
PARSER = "tympanum_parser.sv"
FORMATTER = "tympanum_formatter.sv"

DROPPED = "set_drop && count_dropped != 16'hFFFF"
TRUNCATED = "packet_open_q && count_truncated != 16'hFFFF"
MALFORMED = "(!header_known || reference_refused) && count_malformed != 16'hFFFF"
REPORTS = "drop && reports_dropped_q != 16'hFFFF"

REVISION_A = "all four wrap (rtl/ as released)"


# name, file, [(text, replacement)]; each text must occur exactly once in its file
MUTANTS = [
    ("DROPPED wraps", SET_BUFFER, [(DROPPED, "set_drop")]),
    ("DROPPED holds at 0xFFFE", SET_BUFFER, [(DROPPED, "set_drop && count_dropped != 16'hFFFE")]),
    ("DROPPED returns to 0 from 0xFFFF", SET_BUFFER,
     [("end else if (set_drop && count_dropped != 16'hFFFF) begin",
       "end else if (count_dropped == 16'hFFFF) begin\n      count_dropped <= 16'd0;\n"
       "    end else if (set_drop) begin")]),
    ("DROPPED compares its low byte", SET_BUFFER, [(DROPPED, "set_drop && count_dropped[7:0] != 8'hFF")]),
    ("TRUNCATED wraps", PARSER, [(TRUNCATED, "packet_open_q")]),
    ("TRUNCATED holds at 0xFFFE", PARSER, [(TRUNCATED, "packet_open_q && count_truncated != 16'hFFFE")]),
    ("TRUNCATED returns to 0 from 0xFFFF", PARSER,
     [(f"if ({TRUNCATED}) begin",
       "if (count_truncated == 16'hFFFF) begin\n        count_truncated <= 16'd0;\n"
       "      end else if (packet_open_q) begin")]),
    ("TRUNCATED compares its low byte", PARSER, [(TRUNCATED, "packet_open_q && count_truncated[7:0] != 8'hFF")]),
    ("TRUNCATED holds at MALFORMED's limit", PARSER, [(TRUNCATED, "packet_open_q && count_malformed != 16'hFFFF")]),
    ("MALFORMED wraps", PARSER, [(MALFORMED, "(!header_known || reference_refused)")]),
    ("MALFORMED holds at 0xFFFE", PARSER,
     [(MALFORMED, "(!header_known || reference_refused) && count_malformed != 16'hFFFE")]),
    ("MALFORMED returns to 0 from 0xFFFF", PARSER,
     [(f"if ({MALFORMED}) begin",
       "if (count_malformed == 16'hFFFF) begin\n        count_malformed <= 16'd0;\n"
       "      end else if (!header_known || reference_refused) begin")]),
    ("MALFORMED compares its low byte", PARSER,
     [(MALFORMED, "(!header_known || reference_refused) && count_malformed[7:0] != 8'hFF")]),
    ("MALFORMED holds at TRUNCATED's limit", PARSER,
     [(MALFORMED, "(!header_known || reference_refused) && count_truncated != 16'hFFFF")]),
    ("REPORTS_DROPPED wraps", FORMATTER, [(REPORTS, "drop")]),
    ("REPORTS_DROPPED holds at 0xFFFE", FORMATTER, [(REPORTS, "drop && reports_dropped_q != 16'hFFFE")]),
    ("REPORTS_DROPPED returns to 0 from 0xFFFF", FORMATTER,
     [(f"end else if ({REPORTS}) begin",
       "end else if (reports_dropped_q == 16'hFFFF) begin\n      reports_dropped_q <= '0;\n"
       "    end else if (drop) begin")]),
    ("REPORTS_DROPPED compares its low byte", FORMATTER, [(REPORTS, "drop && reports_dropped_q[7:0] != 8'hFF")]),
    ("REPORTS_DROPPED cleared by the acquisition reset", FORMATTER,
     [(f"end else if ({REPORTS}) begin",
       "end else if (acquisition_reset) begin\n      reports_dropped_q <= '0;\n"
       f"    end else if ({REPORTS}) begin")]),
]

KIT_MODELS = [
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
]


def plant(source, target, changes):
    shutil.copytree(source, target)
    for file, text, replacement in changes:
        path = target / file
        code = path.read_text()
        if code.count(text) != 1:
            sys.exit(f"mutants.py: {text!r} occurs {code.count(text)} times in {file}")
        path.write_text(code.replace(text, replacement))


def unit_benches(copy, rtl, work):
    run = subprocess.run(["sh", str(copy / "tb/unit/run_counters.sh")], capture_output=True, text=True,
                         env={**os.environ, "RTL_DIR": str(rtl.resolve()), "BUILD_DIR": str((work / "unit").resolve())})
    (work / "unit.log").write_text(run.stdout + run.stderr)
    failed = [line.split()[1].rstrip(":") for line in run.stdout.splitlines() if line.startswith("FAIL")]
    if run.returncode == 0:
        return "pass"
    return "fail: " + ", ".join(name.replace("tympanum_", "").replace("_tb", "") for name in failed)


def top_run(design, rtl, work, test):
    """Builds the copy's top-level bench on rtl and plays one case."""
    files = [str(rtl / Path(path).name) for path in design["files"]]
    defines = [f"-D{name}={value}" for name, value in design["bench"].get("defines", {}).items()]
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
         "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", *defines, "--top-module", design["bench"]["top"],
         "--Mdir", str(work / "top"), "-o", "bench", *(str(kit / model) for model in KIT_MODELS), *files,
         *design["bench"]["files"]], capture_output=True, text=True)
    (work / "top_build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        return "build failed"
    run = subprocess.run([str(work / "top/bench"), "+verilator+seed+1", f"+test={test}", "+period_ns=7.512"],
                         capture_output=True, text=True)
    (work / f"{test}.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.strip()]
    verdict = next((line for line in reversed(lines) if line.startswith("BENCH")), "")
    if verdict == "BENCH PASS":
        return "pass"
    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    return f"fail, {len(mismatches)} mismatches" if mismatches else "fail"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", default="build/revb/src", help="the revision's source copy, from eco/apply.sh")
    parser.add_argument("--work", default="build/revb_try/mutants")
    parser.add_argument("--test", default="reset_chip", help="top-level case to play")
    parser.add_argument("--only", help="mutants whose name contains this text")
    arguments = parser.parse_args()
    os.chdir(Path(__file__).resolve().parents[2])

    copy = Path(arguments.copy)
    design = json.loads((copy / "design.json").read_text())
    work = Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # the copy as it stands, then revision A's counters, then each mutant
    rows = [("none", []), (REVISION_A, [])]
    rows += [(name, [(file, text, replacement) for text, replacement in changes]) for name, file, changes in MUTANTS]
    if arguments.only:
        rows = [row for row in rows if row[0] == "none" or arguments.only in row[0]]

    results = []
    for number, (name, changes) in enumerate(rows):
        folder = work / f"{number:02d}"
        rtl = folder / "rtl"
        plant(copy / "rtl", rtl, changes)
        if name == REVISION_A:
            for file in (SET_BUFFER, PARSER, FORMATTER):
                shutil.copy(Path("rtl") / file, rtl / file)
        unit = unit_benches(copy, rtl, folder)
        top = top_run(design, rtl, folder, arguments.test)
        caught = unit != "pass" or top != "pass"
        results.append((number, name, unit, top, caught))
        if number == 0:
            verdict = "fails" if caught else "passes"
        else:
            verdict = "caught" if caught else "SURVIVES"
        print(f"{number:2d}  {name:50s} unit {unit:28s} {arguments.test} {top:20s} {verdict}", flush=True)

    clean, mutants = results[0], results[1:]
    survivors = [row for row in mutants if not row[4]]
    print(f"{len(mutants) - len(survivors)} of {len(mutants)} mutants caught")
    if clean[4]:
        sys.exit("mutants.py: the copy itself fails, so no mutant counts")
    if survivors:
        sys.exit(1)


if __name__ == "__main__":
    main()

# Tympanum-CDA

Tympanum-CDA is a chirp Doppler-scale acquisition chip for acoustic
transponders and modems. The host streams complex baseband samples of eight
hydrophones at 40 kS/s over a byte-wide port. Four complex multiply-accumulate
lanes correlate every channel against an up-chirp and a down-chirp
hyperbolic-FM reference of up to 512 taps, sixteen peak detectors find the
arrivals, a parabolic fit gives their fractional position, and the chip sends
arrival times with a time-scale seed back to the host on a second byte-wide
port. It is one flat block in IHP SG13G2 with a 49-pad ring, ten SRAMs and
about 45,000 standard cells as routed, clocked at 133.12 MHz.

![Routed layout of revision B in run R27, release 1.2](doc/routed.png)

The picture is revision B's final database in run R27, release 1.2 (`make
picture-revb`), whose floorplan release 1.3 keeps: core 2,524.8 x 1,073.5 um
in a 3,245 x 1,797 um die, the history SRAMs in two rows with the 640 um lane
band between them, the coefficient and report memories in the south band.
Earlier releases and their runs are in [doc/releases.rst](doc/releases.rst).

## Release 1.3

Release 1.3 is revision B, run R37: `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a clean clone at fea1743 beside the locked
limits, with an empty build folder and an empty HOME (2 h 35 min). It has
release 1.2's RTL, function, floorplan, pins and limits, and a leaner clock
network: no dummy loads, `sg13g2_buf_2` leaf buffers, and `clk`'s skew
closed after detailed routing on sign-off's extraction
(runs/r36_release_candidate.rst, runs/t17_post_route_balance.rst).

**GDS to tape out: `build/revb/6_final.gds` of R37** (sha256 2e1c011b...07c4ea24,
from `build/revb/6_final.odb`, sha256 79739706...9b94cc69). The GDS writer
stores no write time, and trial T18's build of revision B on R36's base gave
the same two checksums.

Both verdicts of R37 are **SIGNOFF OPEN**, each with sign-off's `top_layer`
item alone open, the `tool:` row of signoff/pending (Tools, below).
**Neither is signed off**, since only SIGNOFF PASS is.

- Base: 29 groups pass, lock (3 of 3), DRC, LVS (26 of 26), antenna, slack
  (57 of 57), electrical, clocks, IR, goals (5 of 5) and faults (11 of 11)
  among them.
- Revision B: 30 groups pass, frozen (7 of 7), goals (9 of 9), equiv, rtl,
  bench, gate simulation, coverage and mutants on revision B's sources, DRC,
  LVS (26 of 26) and faults among them.
- The goals of signoff/tympanum_common.toml are met on both: revision B draws
  32.75 mW at the workload at the typical corner (at most 33.5, R27 37.24)
  and 9.90 mW in the clock group (at most 10.4, R27 14.18); the base 32.73
  and 9.88 mW.
- Every project script passes on both: `reset-sim`, `scan-sim`,
  `clock-check`, `em-check`, `layer-check`, `check-floorplan`, `pad-check`,
  `cell-kinds`, and on revision B `revb-wire-check` (every one of the 1,127
  trunk nets wired as on the base, shape for shape).

Revision B makes the status report's four error counters hold at 0xFFFF
where the base lets them wrap (doc/interface.rst, Status report). It is an
ECO on the base's routed database, which the frozen RTL and scripts still
build, with its sources as patches in eco/revb. It leaves every pin, the
clock tree and every kept cell where they were (runs/b1_revision_b_eco.rst).

## Targets and results

Figures are sign-off's on revision B, the release, in run R37 (commit
fea1743) unless the row names one of the project's checks. Release 1.3
against release 1.2, row by row, and the earlier releases' figures are in
doc/releases.rst and runs/runs.csv.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput, `correlator_cycles` at L = 512 | at most 3,328 | 2,080 | sign-off bench, R37 |
| Setup, func | no negative slack | +0.153 / +1.579 / +2.326 ns (slow / typical / fast) | R37 |
| Setup, shift | no negative slack | +5.828 / +6.436 / +6.805 ns (slow / typical / fast), the worst from the reset pin `rst_n` under its 7.512 ns bound | R37 |
| Setup, capture | no negative slack | +0.153 / +1.579 / +2.192 ns (slow / typical / fast) | R37 |
| Hold, func | no negative slack | +0.172 / +0.094 / +0.044 ns (slow / typical / fast) | R37 |
| Hold, shift and capture | no negative slack | +0.172 / +0.094 / +0.044 ns (slow / typical / fast) | R37 |
| Recovery and removal | no negative slack | met | R37 |
| Slew, load and fanout | within Liberty's limits | met | R37 |
| Clock slew | at most 0.150 ns at the typical corner | 116 ps worst | R37 |
| Port skew | at most 0.5 ns (capture, slow corner) | 0.220 ns (sign-off's port skew figure) | R37 |
| Antennas | no violation | none | R37 |
| DRC (kit's decks) | clean | clean: 0 markers from the kit's decks and density; the GDS matches the database | R37 |
| LVS | clean | 26 of 26 items, SRAM and pad cells as black boxes | R37 |
| Power at the workload | first estimate 60 mW | 32.7 mW (clock 9.9 mW, pads 2.7 mW, SRAMs 1.2 mW) at the typical corner; release 1.2 drew 37.2 mW | R37 |
| Static IR drop per rail at the workload | at most 1.6% (2% at 1.25 times) | VDD 2.14 mV (0.18%), VSS 2.10 mV (0.17%); 0.22% each at 1.25 times, scaled from the workload's | R37 |
| Supply wires and vias at 1.25 x workload current | at most half the LEF DC limit | worst 18.11% of the LEF limit (a VDD Metal1 followpin); `make em-check` passes | R37, `make em-check` |
| Clock root and trunk nets | twice minimum width and spacing | 1,127 trunk nets carry the rule; 0 of 12,580 trunk segments narrower or closer than twice the LEF minimum away from pins | R37, `make clock-check` |
| Clock skew at the slow corner | at most 0.40 ns a clock | `clk` 0.375 ns (3.511 to 3.887 ns), `rx_clk` 0.137 ns, `clk_div8` 0.041 ns, `clk_div8_ready` 0.039 ns | R37, `make clock-check` |
| Signal layers | Metal1 to Metal5 | no signal wire or via above Metal5 (`make layer-check`); sign-off's item counts the bond pads' TopMetal2 | R37 |
| Outline at RTL freeze | 52%, die 5.77 to 5.84 mm2 | core 2,524.8 x 1,073.5 um, die 3,245 x 1,797 um (5.831 mm2); utilization is judged on the base's placed database | R37 |
| Cells | 40,000 planned as placed (ABC's buffers and fill left out), 62,000 ceiling | 45,784 placed, 34,348 of them logic (sign-off's `logic_cells`); the base has 45,438, by kind in doc/releases.rst; cell area 808,283 um2 | R37 |
| Scan chains | 8, balanced, lock-up latches between trees | 8 chains, `make scan-sim` passes on the final database: 6,767 bits through 8 chains, 40 strobed outputs in 4 captures | R37 |
| Bench, gate level | the same reports from random and all-ones starts | 12 tests from three seeds and all-ones, on revision B's synthesized netlist and the ECO's final netlist | R37 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control; the 20 mutants of the saturation are caught by eco/revb/mutants.py | R37 |
| Line and branch coverage | 90% | 99.7% of lines, 99.65% of branches | R37 |

## Open items

- `signoff run --release` was not run on R27 or R37. On R25 it failed on the
  `top_layer` item alone, since the release bars allow no open row.
- `clk` closes at 0.375 ns against the 0.40 ns target, 0.025 ns in hand, on a
  balance after detailed routing (a 0.36 ns window: the balance read 0.351
  ns on its estimates and the routed database 0.375 ns in R36 and R37; trial
  T17 read 0.364 and 0.380 ns).
- Release 1.3 has 2,782 hold and delay cells, 371 more than release 1.2, and
  `clk` arrives about 0.6 ns later at the slow corner (3.870 ns mean against
  3.284). The goal of fewer hold cells is not met.
- The ECO stage leaves a setup miss on sign-off's extraction to sign-off,
  since its resizing crashed, and revision B's post-route repair only buffers
  new nets over a slew or load limit (doc/releases.rst).
- Revision B's `DROPPED` and `REPORTS_DROPPED` reach 0xFFFF only in the unit
  benches, since the top-level bench would need 1.6 million stimulus words,
  and `MALFORMED` and `TRUNCATED` only in `reset_chip`'s capture-mode part.
- The capture-mode output budget rests on the test program strobing outputs
  only after the last capture pulse, which `make scan-sim` asserts in the
  bench's tester, not in a production test program.
- Three mutants survive, each with a proof in tb/formal that it changes
  nothing the pins show (doc/verification.rst).
- The hand-off Liberty models have no arcs for the output port and
  `tx_ready` (doc/integration.rst).
- The SRAMs have no -40 C view, so their -55 C view stands in at the fast
  corner, and their Liberty's `A_DOUT` max_capacitance unit is worked round
  in a build copy (flow/scripts/corners.tcl).

## Building and signing off

`make ci` is what CI runs on a clean checkout (.ci/run). It runs the model's
checks, `signoff run --only lock,design,bench,coverage,mutants` on both
configurations with revision B's counter unit benches, the flow through
global placement with its checks for unconstrained endpoints, constraints
that match nothing, illegal macros and unconnected supplies in every mode,
`signoff run --early` on the placed database and `make check-floorplan`. It
took 8 minutes from a clean clone at 3ff861a.

`make signoff THREADS=8 SIGNOFF_ARGS=--record` is the release run. It builds
the base and revision B to GDS, runs `signoff run` on signoff/tympanum.toml
and signoff/tympanum_revb.toml side by side (about an hour each, most of it
DRC), then the scripts below on each, and `--record` writes the figures to
runs/signoff.csv. `make signoff-base` and `make signoff-revb` run one
configuration. Each script has a deliberate fault under `[[fault]]`.

| Target | Checks |
|---|---|
| `make reset-sim` | four-state reset in Icarus: no control output unknown after reset |
| `make scan-sim` | a shift through all eight chains on the placed netlist, and capture pulses with the test program's timing, whose assertions hold the capture constraints' two-period output path; on revision B, the copy's script (eco/revb/scan.patch) on the ECO's final database, whose chains hold the hold repair's delay cells |
| `make clock-check` | insertion delay per clock and skew against 0.40 ns; `clk`'s latest arrival against its goal, and the cells from the clk pad to every register against theirs, with each depth's cell and wire delays; the trunk's rule, its routed widths and its spacing to other nets (narrowing within 5 um of a pin counted as taper), a net into a clock gate's clock pin counting as trunk; `clk`'s sinks by group |
| `make em-check` | every core supply wire and via at 1.25 times the workload current against half its LEF DC limit, from sign-off's per-segment currents |
| `make layer-check` | no signal or clock wire or via above Metal5; port pins above it only on bond pads |
| `make check-floorplan` | utilization (on the base's placed database), keep-outs, pin sides and order, macro orientation, chains, read registers, routing layers |
| `make pad-check` | the built south row against the previous part's pin order, and two core supply pads a rail on the north, east and west |
| `make cell-kinds` | every placed cell in exactly one kind, the kinds adding up to sign-off's `placed_cells`; the delay-balance buffers and the hold and delay cells against their goals |
| `make revb-wire-check` | revision B only: every net keeps the base's wires shape for shape, the router's patches included, unless the ECO routed it or removed its driver, and every clock trunk net keeps them (build/checks_revb/trunk_wires.txt) |

The stages are `make synth`, `floorplan`, `power`, `place`, `cts`, `route`,
`eco`, `final` and `gds` for the base, and `make revb` for revision B. A
stage runs again only when its inputs change. From synthesis to GDS the flow
took 57 minutes on 8 threads in R25, 42 of them in the route stage. After
`make signoff`, `make handoff RUN=name` builds the hand-off views of
doc/integration.rst, and `make picture-ir` and `make power-corners` the
figures of doc/power_integrity.rst, on revision B by default. `make
clock-analysis` and `make hold-analysis` break a final database's clock
power, insertion and hold cells down from its sign-off run
(runs/c30_clock_structure.rst), and `make picture-clock` draws `clk`'s tree.

## Tools

- `signoff`, the sign-off command installed on the build machine, judges
  sign-off, and only its verdict SIGNOFF PASS means signed off. Where it can't
  judge the design, a row of signoff/pending whose reason starts with `tool:`
  names the project's check that stands in. Today that is only sign-off's
  `top_layer` item, which counts the 29 chip ports on the bond pads'
  TopMetal2 as routing (signoff 1.6d still does), with `make layer-check` in
  its place.
- OpenROAD with OpenSTA, Yosys with `read_slang`, KLayout, Icarus Verilog,
  Verilator 5, GNU make, and SymbiYosys with Yices for tb/formal.
- Python 3 with numpy and pytest, `jq` and `patch`, which .ci/run installs.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and its OpenROAD platform
  files in `$FLOW_HOME/platforms/ihp-sg13g2`, read in place.

## Documents

The interface (pins, packets, registers, resets) is specified in
doc/interface.rst, and doc/integration.rst gives the board, supplies and
hand-off views. The specification, test plan, power integrity, pad order and
design review are in doc/specification.rst, doc/verification.rst,
doc/power_integrity.rst, doc/pad_order.rst and doc/design_review.rst, the
releases in doc/releases.rst and the run table and records in runs/.

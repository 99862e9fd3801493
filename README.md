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

![Routed layout of revision B in run R39, release 1.4](doc/routed.png)

The picture is revision B's final database in run R39, release 1.4 (`make
picture-revb`), on the floorplan of every release: core 2,524.8 x 1,073.5 um
in a 3,245 x 1,797 um die, the history SRAMs in two rows with the 640 um lane
band between them, the coefficient and report memories in the south band.
Earlier releases and their runs are in [doc/releases.rst](doc/releases.rst).

## Release 1.4

Release 1.4 is revision B, run R39: `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a clean clone at 3ee61fc beside the locked
limits, with an empty build folder and an empty HOME (2 h 39 min). It has release
1.3's RTL, function, floorplan, pins, outline and limits. `clk`'s tree is
built by structure (flow/scripts/clock_structure.tcl): every register sits
eight cells below the pad by structure, behind the root, four trunk levels, a
group's head (its clock gate, one of 156 clones of a gate, or a buffer for registers
without a gate), a group buffer and a leaf buffer
(runs/c30_clock_structure.rst, runs/t20_structured_tree.rst,
runs/r38_release_candidate.rst).

**GDS to tape out: `build/revb/6_final.gds` of R39** (sha256 c42e5c49...5890a06,
from `build/revb/6_final.odb`, sha256 c6d874b0...783fca36). The GDS writer stores no
write time.

Both verdicts of R39 are **SIGNOFF OPEN**, each with sign-off's `top_layer`
item alone open, the `tool:` row of signoff/pending (Tools, below).
**Neither is signed off**, since only SIGNOFF PASS is.

- Base: 29 groups pass, lock (3 of 3), DRC, LVS (26 of 26), antenna,
  electrical (28 of 28), slack (57 of 57), clocks, IR, goals (7 of 7) and
  faults (12 of 12) among them.
- Revision B: 30 groups pass, frozen (7 of 7), goals (11 of 11), equiv, rtl,
  bench, gate simulation, coverage and mutants on revision B's sources, DRC,
  LVS (26 of 26) and faults among them.
- The goals of signoff/tympanum_common.toml are met on both: revision B draws
  31.44 mW at the workload at the typical corner (at most 32.75, release 1.3
  32.75) and 8.50 mW in the clock group (at most 9.90, release 1.3 9.90);
  the base 31.43 and 8.49 mW.
- Every project script passes on both: `reset-sim`, `scan-sim`,
  `clock-check`, `em-check`, `layer-check`, `check-floorplan`, `pad-check`,
  `cell-kinds`, and on revision B `revb-wire-check` (every one of the 566
  trunk nets wired as on the base, shape for shape). `clk` arrives 1.452 to
  1.810 ns after the pad at the slow corner on revision B (0.358 ns of skew),
  every register 8 to 11 cells below the pad, with 7 delay-balance buffers
  and 1,191 hold and delay cells.
- The record group was not applicable, since `--record` wrote R39's figures
  to the clone's runs/signoff.csv; those rows are now the project's.
- Revision B's `[frozen]` table and ECO size goals are the output of `make
  revb-frozen` on R39's netlist step, by release 1.2's rule (221 removed
  cells; at most 575 cells added and 962 nets rerouted): 567 cells added,
  221 removed, 0 moved, 922 nets rerouted.

Revision B makes the status report's four error counters hold at 0xFFFF
where the base lets them wrap (doc/interface.rst, Status report). It is an
ECO on the base's routed database, which the frozen RTL and scripts still
build, with its sources as patches in eco/revb. It leaves every pin, the
clock tree and every kept cell where they were (runs/b1_revision_b_eco.rst).

Release 1.4 against release 1.3, both revision B, sign-off's figures unless
a row names a project script:

| Figure | R37, revision B (release 1.3) | R39, revision B (release 1.4) |
|---|---|---|
| Power at the workload, typical (mW) | 32.75 | 31.44 |
| &nbsp;&nbsp;clock group (mW) | 9.90 | 8.50 |
| &nbsp;&nbsp;sequential group (mW) | 14.58 | 14.71 |
| &nbsp;&nbsp;combinational group (mW) | 4.40 | 4.37 |
| &nbsp;&nbsp;macro group (mW) | 1.19 | 1.19 |
| &nbsp;&nbsp;pad group (mW) | 2.68 | 2.67 |
| `clk` arrival, slow, `make clock-check` (ns) | 3.511 to 3.887 | 1.452 to 1.810 |
| `clk` skew, slow, `make clock-check` (ns) | 0.375 | 0.358 |
| cells from the clk pad to a register | 23 to 28 | 8 to 11 |
| clock trunk nets (with the rule) | 1,127 | 566 |
| Setup, func (ns, slow / typical / fast) | +0.153 / +1.579 / +2.326 | +0.248 / +1.891 / +2.521 |
| Setup, shift | +2.963 / +4.686 / +5.690 | +2.841 / +4.603 / +5.631 |
| Setup, capture | +0.153 / +1.579 / +2.192 | +0.248 / +1.541 / +1.497 |
| Hold, func | +0.172 / +0.094 / +0.044 | +0.171 / +0.117 / +0.068 |
| Hold, shift | +0.172 / +0.094 / +0.044 | +0.171 / +0.117 / +0.068 |
| Hold, capture | +0.172 / +0.094 / +0.044 | +0.171 / +0.117 / +0.068 |
| Port skew, capture, slow (ns) | 0.220 | 0.397 |
| Clock slew, typical (ps) | 116 | 103 |
| Static IR drop, VDD (%) | 0.178 | 0.163 |
| Supply EM, worst of the LEF limit, `make em-check` (%) | 18.11 | 18.99 |
| Wire length (m) | 2.933 | 2.887 |
| Cell area (um2) | 808,283 | 768,779 |
| Placed cells | 45,784 | 43,645 |
| hold and delay cells (`make cell-kinds`) | 2,782 | 1,191 |
| delay-balance buffers (`make cell-kinds`) | 303 | 7 |

Cells by kind (`make cell-kinds`), with the gate clones a kind of their own:

| Kind | R37 base | R37 revision B | R39 base | R39 revision B |
|---|---|---|---|---|
| logic from synthesis | 34,219 | 34,000 | 34,219 | 34,000 |
| scan enable tree | 938 | 938 | 938 | 938 |
| scan lock-up latches | 62 | 62 | 62 | 62 |
| tie cells | 1,262 | 1,262 | 1,262 | 1,262 |
| SRAM input buffers | 68 | 68 | 68 | 68 |
| repair buffers, timing-driven placement | 3,199 | 3,197 | 3,199 | 3,197 |
| clock tree, builder's other buffers | 1,329 | 1,329 | 65 | 65 |
| clk trunk buffers | 0 | 0 | 38 | 38 |
| clk group buffers | 0 | 0 | 232 | 232 |
| clk group heads, ungated | 0 | 0 | 39 | 39 |
| clock tree, builder's leaf buffers | 813 | 813 | 1,209 | 1,209 |
| clock tree, builder's dummy loads | 0 | 0 | 0 | 0 |
| clock gate clones | 0 | 0 | 156 | 156 |
| clock leaf buffers for cut-off sinks | 7 | 7 | 0 | 0 |
| rx_clk register subtree balance | 5 | 5 | 5 | 5 |
| clk delay balance | 303 | 303 | 7 | 7 |
| hold and delay cells | 2,782 | 2,782 | 1,191 | 1,191 |
| repair buffers, repair_design and repair_timing | 255 | 255 | 350 | 350 |
| antenna diodes | 196 | 198 | 259 | 259 |
| revision B ECO, new cone gates | 0 | 421 | 0 | 421 |
| revision B ECO, tie cells | 0 | 0 | 0 | 0 |
| revision B ECO, isolation buffers | 0 | 102 | 0 | 102 |
| revision B ECO, repair buffers | 0 | 42 | 0 | 44 |
| placed cells | 45,438 | 45,784 | 43,299 | 43,645 |
| fill | 97,483 | 97,411 | 100,073 | 100,067 |
| decap | 0 | 0 | 0 | 0 |
| taps | 0 | 0 | 0 | 0 |
| SRAMs | 10 | 10 | 10 | 10 |
| pad ring (pads, corners, fillers, bond pads) | 282 | 282 | 282 | 282 |

## Targets and results

Figures are sign-off's on revision B, the release, in run R39 (commit
3ee61fc) unless the row names one of the project's checks. The earlier
releases' figures are in doc/releases.rst and runs/runs.csv.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput, `correlator_cycles` at L = 512 | at most 3,328 | 2080 | sign-off bench, R39 |
| Setup, func | no negative slack | +0.248 / +1.891 / +2.521 ns (slow / typical / fast) | R39 |
| Setup, shift | no negative slack | +2.841 / +4.603 / +5.631 ns (slow / typical / fast) | R39 |
| Setup, capture | no negative slack | +0.248 / +1.541 / +1.497 ns (slow / typical / fast) | R39 |
| Hold, func | no negative slack | +0.171 / +0.117 / +0.068 ns (slow / typical / fast) | R39 |
| Hold, shift and capture | no negative slack | +0.171 / +0.117 / +0.068 / +0.171 / +0.117 / +0.068 ns (shift, then capture; slow / typical / fast) | R39 |
| Recovery and removal | no negative slack | met | R39 |
| Slew, load and fanout | within Liberty's limits | met | R39 |
| Clock slew | at most 0.150 ns at the typical corner | 103 ps worst | R39 |
| Port skew | at most 0.5 ns (capture, slow corner) | 0.397 ns (sign-off's port skew figure) | R39 |
| Antennas | no violation | none | R39 |
| DRC (kit's decks) | clean | clean: 0 markers from the kit's decks and density; the GDS matches the database | R39 |
| LVS | clean | 26 of 26 items, SRAM and pad cells as black boxes | R39 |
| Power at the workload | first estimate 60 mW | 31.4 mW (clock 8.5 mW, pads 2.7 mW, SRAMs 1.2 mW) at the typical corner; release 1.3 drew 32.7 mW | R39 |
| Static IR drop per rail at the workload | at most 1.6% (2% at 1.25 times) | VDD 1.95 mV (0.16%) at the workload | R39 |
| Supply wires and vias at 1.25 x workload current | at most half the LEF DC limit | worst 18.99% of the LEF limit (VSS Metal1); `make em-check` passes | R39, `make em-check` |
| Clock root and trunk nets | twice minimum width and spacing | 566 trunk nets carry the rule, nets into clock gates' clock pins among them; 0 of 10618 trunk segments narrower or closer than twice the LEF minimum away from pins | R39, `make clock-check` |
| Clock skew at the slow corner | at most 0.40 ns a clock | `clk` 0.358 ns (1.452 to 1.810 ns), `rx_clk` 0.146 ns, `clk_div8` 0.033 ns, `clk_div8_ready` 0.052 ns | R39, `make clock-check` |
| Signal layers | Metal1 to Metal5 | no signal wire or via above Metal5 (`make layer-check`); sign-off's item counts the bond pads' TopMetal2 | R39 |
| Outline at RTL freeze | 52%, die 5.77 to 5.84 mm2 | core 2,524.8 x 1,073.5 um, die 3,245 x 1,797 um (5.831 mm2); utilization is judged on the base's placed database | R39 |
| Cells | 40,000 planned as placed (ABC's buffers and fill left out), 62,000 ceiling | 43,645 placed, 34,348 of them logic (sign-off's `logic_cells`); the base has 43,299; cell area 768,779 um2 | R39 |
| Scan chains | 8, balanced, lock-up latches between trees | 8 chains, `make scan-sim` passes on the final database: 6,767 bits through 8 chains, 40 strobed outputs in 4 captures | R39 |
| Bench, gate level | the same reports from random and all-ones starts | 12 tests from three seeds and all-ones, on revision B's synthesized netlist and the ECO's final netlist | R39 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control; the 20 mutants of the saturation are caught by eco/revb/mutants.py | R39 |
| Line and branch coverage | 90% | 99.7% of lines, 99.65% of branches | R39 |

## Open items

- `signoff run --release` was not run on R39. On R25 it failed on the
  `top_layer` item alone, since the release bars allow no open row.
- The capture-mode port skew is 0.397 ns on revision B against a limit of
  0.5 ns (R37: 0.220 ns), since the test-mode clocks' port registers no
  longer share the depth of `clk`'s tree.
- The hold repair is the resizer's at every corner and mode, as before. The
  fall from 2,782 to 1,191 hold and delay cells comes from the tree's
  shallower unshared insertion; `make hold-analysis` was not run on R39's
  databases, so the classes are R37's (runs/c30_clock_structure.rst).
- The ECO's held-wire routing stops when a trunk net lies in the way, and a
  balance chain on the top trunk net stopped trial T19's ECO there. R39's
  ECO balance added no buffer.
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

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

![Routed layout of revision B in run R45, release 1.6](doc/routed.png)

The picture is revision B's final database in run R45, release 1.6 (`make
picture-revb`), on the floorplan of every release: core 2,524.8 x 1,073.5 um
in a 3,245 x 1,797 um die, the history SRAMs in two rows with the 640 um lane
band between them, the coefficient and report memories in the south band.
Earlier releases and their runs are in [doc/releases.rst](doc/releases.rst).

## Release 1.6

Release 1.6 is revision B, run R45, built from 14d9231 by one run of `make
signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean clone with an empty
build folder and an empty HOME (2 h 25 min, runs/r45_release.rst). It has
release 1.5's RTL, constraints, floorplan, pins, outline and limits: the
receiver FIFO takes the pins on the `rx_clk` edge that samples them, a
status report takes every field in one cycle, every detector clear ends the
report step, and `scan_en` is timed in shift and capture (doc/releases.rst,
release 1.5). In its layout the ECO's routing keeps every new wire at twice
the minimum spacing from a clock trunk wire, except within 3 um of that
trunk net's own pins, so both configurations meet the trunk rule.

**GDS to tape out: `build/revb/6_final.gds` of R45** (sha256 649d8ae9...c471833, from
`build/revb/6_final.odb`, sha256 109ad72e...c3cc49e).

The GDS writer stores no write time. The base's GDS is 8e6fd44c...97d1404.
`make handoff RUN=R45` wrote revision B's hand-off views (doc/integration.rst,
Hand-off views) in 23 s, with sign-off's OPEN verdict on that database in
their manifest.

Both verdicts of R45 are **SIGNOFF OPEN**, each with sign-off's `top_layer`
item alone open, the `tool:` row of signoff/pending (Tools, below).
**Neither is signed off**, since only SIGNOFF PASS is.

- Base: 29 groups pass, gate simulation (24 of 24), slack (57 of 57),
  clocks (21 of 21), electrical (28 of 28), DRC, LVS (26 of 26), antenna,
  IR, goals (7 of 7) and faults (13 of 13) among them.
- Revision B: 30 groups pass, frozen (7 of 7), goals (11 of 11), equiv,
  rtl, bench, gate simulation, coverage and mutants on revision B's
  sources, DRC and LVS among them. Its ECO added 541 cells, removed 240 and
  rerouted 917 nets, within the goals of signoff/tympanum_revb_frozen.toml
  (553, 240 and 968).
- The power goals hold on both: revision B draws 31.95 mW at the workload
  at the typical corner (at most 32.75) and 8.80 mW in the clock group (at
  most 9.90); the base 31.94 and 8.79 mW.
- Every project script passes on both configurations: `reset-sim`,
  `scan-sim` (with the `scan_en` window), `clock-check`, `em-check`,
  `layer-check`, `check-floorplan`, `pad-check`, `cell-kinds`, and
  `revb-wire-check` on revision B.
- `clk` arrives 1.467 to 1.817 ns after the pad at the slow corner (0.350 ns
  of skew, `make clock-check` on revision B), with 13 delay-balance buffers
  and 1,190 hold and delay cells.
- The record group was not applicable, since `--record` wrote R45's figures
  to the clone's runs/signoff.csv; those rows are now the project's.

Revision B makes the status report's four error counters hold at 0xFFFF
where the base lets them wrap (doc/interface.rst, Status report). It is an
ECO on the base's routed database, with its sources as patches in eco/revb,
and leaves every pin, the clock tree and every kept cell where they were
(runs/b1_revision_b_eco.rst).

Release 1.6 against release 1.5, both revision B, sign-off's figures unless
a row names a project script:

| Figure | R44 (release 1.5) | R45 (release 1.6) |
|---|---|---|
| Power at the workload, typical (mW) | 31.95 | 31.95 |
| &nbsp;&nbsp;clock group (mW) | 8.80 | 8.80 |
| `clk` arrival, slow, `make clock-check` (ns) | 1.467 to 1.817 | 1.467 to 1.817 |
| trunk segments closer than twice the minimum spacing, `make clock-check` | 4 of 10,863 | 0 of 10,867 |
| Setup, func (ns, slow / typical / fast) | +0.289 / +1.990 / +2.612 | +0.285 / +1.989 / +2.612 |
| Setup, shift | +2.746 / +4.597 / +5.666 | +2.754 / +4.604 / +5.670 |
| Setup, capture | +0.289 / +0.889 / +1.080 | +0.284 / +0.889 / +1.080 |
| Hold, every mode | +0.185 / +0.092 / +0.050 | +0.185 / +0.092 / +0.050 |
| Port skew, capture, slow (ns) | 0.318 | 0.321 |
| Clock slew, typical (ps) | 108 | 108 |
| Static IR drop, VDD (%) | 0.168 | 0.168 |
| Wire length (m) | 2.879 | 2.880 |
| Cell area (um2) | 777,049 | 777,044 |
| Placed cells | 43,568 | 43,567 |
| nets rerouted by revision B's ECO | 915 | 917 |

Cells by kind (`make cell-kinds`) in R45 are release 1.5's but for revision
B's antenna diodes, 219 in place of 220: on the base 43,266 placed cells,
34,200 of them logic from synthesis, 1,214 leaf buffers, 239 group buffers,
50 trunk buffers, 153 gate clones, 13 delay-balance buffers, 1,190 hold and
delay cells and 219 antenna diodes; revision B adds 400 new cone gates, 103
isolation buffers and 38 repair buffers and removes 236 synthesized cells
and 4 repair buffers (doc/releases.rst gives the full table for R44).

## Targets and results

Figures are sign-off's on revision B, the release, in run R45 (commit
14d9231) unless the row names one of the project's checks. The earlier
releases' figures are in doc/releases.rst and runs/runs.csv.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput, `correlator_cycles` at L = 512 | at most 3,328 | 2080 | sign-off bench, R45 |
| Setup, func | no negative slack | +0.285 / +1.989 / +2.612 ns (slow / typical / fast) | R45 |
| Setup, shift | no negative slack | +2.754 / +4.604 / +5.670 ns (slow / typical / fast), `scan_en` included | R45 |
| Setup, capture | no negative slack | +0.284 / +0.889 / +1.080 ns (slow / typical / fast), `scan_en` included | R45 |
| Hold, func | no negative slack | +0.185 / +0.092 / +0.050 ns (slow / typical / fast) | R45 |
| Hold, shift and capture | no negative slack | +0.185 / +0.092 / +0.050 ns in each mode (slow / typical / fast) | R45 |
| Recovery and removal | no negative slack | met | R45 |
| Slew, load and fanout | within Liberty's limits | met | R45 |
| Clock slew | at most 0.150 ns at the typical corner | 108 ps worst | R45 |
| Port skew | at most 0.5 ns (capture, slow corner) | 0.321 ns over 6,530 port registers, every scan flop among them through `scan_en` | R45 |
| Antennas | no violation | none | R45 |
| DRC (kit's decks) | clean | clean: 0 markers from the kit's decks and density; the GDS matches the database | R45 |
| LVS | clean | 26 of 26 items, SRAM and pad cells as black boxes | R45 |
| Power at the workload | first estimate 60 mW | 31.95 mW (clock 8.80 mW, pads 2.67 mW, SRAMs 1.19 mW) at the typical corner, as release 1.5 | R45 |
| Static IR drop per rail at the workload | at most 1.6% (2% at 1.25 times) | VDD 2.01 mV (0.168%) at the workload | R45 |
| Supply wires and vias at 1.25 x workload current | at most half the LEF DC limit | worst 22.01% of the LEF limit (VDD Metal1); `make em-check` passes | R45, `make em-check` |
| Clock root and trunk nets | twice minimum width and spacing | 599 trunk nets carry the rule; of 10,867 trunk segments, 0 narrower than twice the LEF minimum and 0 closer than twice the minimum spacing to another net away from pins, on both configurations | R45, `make clock-check` |
| Clock skew at the slow corner | at most 0.40 ns a clock | `clk` 0.350 ns (1.467 to 1.817 ns), `rx_clk` 0.169 ns, `clk_div8` 0.022 ns, `clk_div8_ready` 0.073 ns | R45, `make clock-check` |
| Signal layers | Metal1 to Metal5 | no signal wire or via above Metal5 (`make layer-check`); sign-off's item counts the bond pads' TopMetal2 | R45 |
| Outline at RTL freeze | 52%, die 5.77 to 5.84 mm2 | core 2,524.8 x 1,073.5 um, die 3,245 x 1,797 um (5.831 mm2); utilization is judged on the base's placed database | R45 |
| Cells | 40,000 planned as placed (ABC's buffers and fill left out), 62,000 ceiling | 43,567 placed, 34,288 of them logic (sign-off's `logic_cells`); the base has 43,266; cell area 777,044 um2 | R45 |
| Scan chains | 8, balanced, lock-up latches between trees | 8 chains of 816 or 817 flops, `make scan-sim` passes on the final database: 6,798 bits through 8 chains, 40 strobed outputs in 4 captures, within `scan_en`'s window | R45 |
| Bench, gate level | the same reports from random and all-ones starts | 12 tests from three seeds and all-ones, on revision B's synthesized netlist and the ECO's final netlist | R45 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control with the two benches beside the top-level bench (R45); by the top-level bench alone, which binds at a release, 29 of 30 and 17 of 20 (R44) | R45, R44 |
| Line and branch coverage | 90% | 100% of lines and branches with the two benches beside the top-level bench (R45); 99.7% of each by the top-level bench alone (R44) | R45, R44 |

## Open items

- `signoff run signoff/tympanum_revb.toml --release` on R45's revision B
  gives SIGNOFF FAIL on the `top_layer` item alone, since the release bars
  allow no open row: 31 groups pass, record (17 of 17 against R45's rows in
  runs/signoff.csv) among them. Its DRC notes that the kit's extra rules
  were not run, since the design has over 10,000 cells.
- The tests of release 1.5's three repairs are in two chip benches beside
  the top-level bench (`[[extra_bench]]`, doc/verification.rst), which
  sign-off does not count at a release. The top-level bench and its cases
  are held unchanged, and it has its twelve runs.
- The clock stage still hangs a bypass mux's clk input from the net above
  its nearest leaf, which may lie below a clock gate; the ECO stage moves
  such an input (the ready clock's in R45). The route stage's diodes can
  leave a pin over the antenna rule, which the ECO stage then buffers (one
  in R45).
- `scan_en`'s window rests on the test program, which `make scan-sim`
  asserts in the bench's tester, as it does the capture-mode output strobe;
  no production test program was run.
- The hold repair is the resizer's at every corner and mode, as before, and
  `make hold-analysis` was not run on R45's databases.
- The ECO's held-wire routing stops when a held trunk wire, or the doubled
  spacing that it keeps away from its own pins, lies in the way of a routed
  net; R45's ECO met none.
- The ECO stage leaves a setup miss on sign-off's extraction to sign-off,
  since its resizing crashed, and revision B's post-route repair only buffers
  new nets over a slew or load limit (doc/releases.rst).
- Revision B's `DROPPED` and `REPORTS_DROPPED` reach 0xFFFF only in the unit
  benches, since the top-level bench would need 1.6 million stimulus words,
  and `MALFORMED` and `TRUNCATED` only in `reset_chip`'s capture-mode part.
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
took 9 minutes from a clean clone at 4123425, with an empty HOME.

`make signoff THREADS=8 SIGNOFF_ARGS=--record` is the release run. It builds
the base and revision B to GDS, runs `signoff run` on signoff/tympanum.toml
and signoff/tympanum_revb.toml side by side (about an hour each, most of it
DRC), then the scripts below on each, and `--record` writes the figures to
runs/signoff.csv. `make signoff-base` and `make signoff-revb` run one
configuration. Each script has a deliberate fault under `[[fault]]`.

| Target | Checks |
|---|---|
| `make reset-sim` | four-state reset in Icarus: no control output unknown after reset |
| `make scan-sim` | a shift through all eight chains on the placed netlist, and capture pulses with the test program's timing, whose assertions hold the capture constraints' two-period output path and `scan_en`'s window in shift and capture; on revision B, the copy's script (eco/revb/scan.patch) on the ECO's final database, whose chains hold the hold repair's delay cells |
| `make clock-check` | insertion delay per clock and skew against 0.40 ns; `clk`'s latest arrival against its goal, and the cells from the clk pad to every register against theirs, with each depth's cell and wire delays; the trunk's rule, its routed widths and its spacing to other nets (narrowing within 5 um of a pin counted as taper), a net into a clock gate's clock pin counting as trunk; `clk`'s sinks by group |
| `make em-check` | every core supply wire and via at 1.25 times the workload current against half its LEF DC limit, from sign-off's per-segment currents |
| `make layer-check` | no signal or clock wire or via above Metal5; port pins above it only on bond pads |
| `make check-floorplan` | utilization (on the base's placed database), keep-outs, pin sides and order, macro orientation, chains, read registers, routing layers |
| `make pad-check` | the built south row against the previous part's pin order, and two core supply pads a rail on the north, east and west |
| `make cell-kinds` | every placed cell in exactly one kind, the kinds adding up to sign-off's `placed_cells`; the delay-balance buffers and the hold and delay cells against their goals |
| `make revb-wire-check` | revision B only: every net keeps the base's wires shape for shape, the router's patches included, unless the ECO routed it or removed its driver, and every clock trunk net keeps them (build/checks_revb/trunk_wires.txt) |

The stages are `make synth`, `floorplan`, `power`, `place`, `cts`, `route`,
`eco`, `final` and `gds` for the base, and `make revb` for revision B. A
stage runs again only when its inputs change. In R45, on 8 threads, the
base reached GDS after 70 minutes, 56 of them in the route stage, and
revision B after 81. After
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
  TopMetal2 as routing (signoff 1.6d still does, on R45's database again
  on 2026-12-27), with `make layer-check` in its place.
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

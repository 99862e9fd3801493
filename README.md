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

![Routed layout of revision B in run R47, release 1.7](doc/routed.png)

The picture is revision B's final database in run R47, release 1.7 (`make
picture-revb`), on the floorplan of every release: core 2,524.8 x 1,073.5 um
in a 3,245 x 1,797 um die, the history SRAMs in two rows with the 640 um lane
band between them, the coefficient and report memories in the south band.
Earlier releases and their runs are in [doc/releases.rst](doc/releases.rst).

## Release 1.7

Release 1.7 is revision B, run R47, built from a38cc95 by one run of `make
signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean clone with an empty
build folder and an empty HOME (1 h 26 min, runs/r47_release.rst). It has
release 1.6's RTL, constraints, floorplan, pins, outline and limits. Its
core supply rings lie 5.0 um apart: their north and south sides run
parallel on TopMetal2 along the whole core, 10 um wide, and the kit's
recommended rule TM2.bR asks 5.0 um beside a TopMetal2 line wider than 5.0
um over a parallel run of more than 50 um. The inner ring lies 4.5 um from
the core. `make wide-space-check` measures TM2.bR and the kit's other rules
for the space beside a wide line on the final GDS (Open items); release
1.6's two TM2.bR markers are in doc/releases.rst.

**GDS to tape out: `build/revb/6_final.gds` of R47** (sha256 ffd0d4cc...82e30fb, from
`build/revb/6_final.odb`, sha256 d2e40783...28f6a1b).

The GDS writer stores no write time. The base's GDS is bae91815...23b6fae.
`make handoff RUN=R47` wrote revision B's hand-off views (doc/integration.rst,
Hand-off views) in 16 s, with sign-off's OPEN verdict on that database in
their manifest.

Both verdicts of R47 are **SIGNOFF OPEN**, each with sign-off's `top_layer`
item alone open, the `tool:` row of signoff/pending (Tools, below).
**Neither is signed off**, since only SIGNOFF PASS is.

- Base: 29 groups pass, gate simulation (24 of 24), slack (57 of 57),
  clocks (21 of 21), electrical (28 of 28), DRC (863 KLayout rules and
  density, no marker), LVS (26 of 26), antenna, IR, goals (7 of 7) and
  faults (14 of 14, the new `topmetal2_line_beside_ring` among them).
- Revision B: 30 groups pass, frozen (7 of 7), goals (11 of 11), equiv,
  rtl, bench, gate simulation, coverage and mutants on revision B's
  sources, DRC and LVS among them. Its ECO added 541 cells, removed 240 and
  rerouted 914 nets, within the goals of signoff/tympanum_revb_frozen.toml
  (553, 240 and 968).
- The power goals hold on both: revision B draws 31.96 mW at the workload
  at the typical corner (at most 32.75) and 8.81 mW in the clock group (at
  most 9.90); the base 31.95 and 8.80 mW.
- Every project script passes on both configurations: `reset-sim`,
  `scan-sim` (with the `scan_en` window), `clock-check`, `em-check`,
  `layer-check`, `wide-space-check` (no marker of M1.e, M1.f, Mn.e, Mn.f
  or TM2.bR on either GDS), `check-floorplan`, `pad-check`, `cell-kinds`,
  and `revb-wire-check` on revision B.
- `clk` arrives 1.472 to 1.795 ns after the pad at the slow corner (0.323 ns
  of skew, `make clock-check` on revision B), with 13 delay-balance buffers
  and 1,190 hold and delay cells.
- The record group was not applicable, since `--record` wrote R47's figures
  to the clone's runs/signoff.csv; those rows are now the project's.

Revision B makes the status report's four error counters hold at 0xFFFF
where the base lets them wrap (doc/interface.rst, Status report). It is an
ECO on the base's routed database, with its sources as patches in eco/revb,
and leaves every pin, the clock tree and every kept cell where they were
(runs/b1_revision_b_eco.rst).

R47 was built on another build machine than R45. Its placement is not R45's
(43,240 placed cells on the base against 43,266), but the ring is not the
cause: on R47's machine, the placement of a38cc95 with the rings 2.0 um
apart puts every cell where R47 does (runs/r47_release.rst).

Release 1.7 against release 1.6, both revision B, sign-off's figures unless
a row names a project script:

| Figure | R45 (release 1.6) | R47 (release 1.7) |
|---|---|---|
| core supply rings, space between (um) | 2.0 | 5.0 |
| TM2.bR markers, `make wide-space-check` | 2 (on the power grid alone) | 0 |
| Power at the workload, typical (mW) | 31.95 | 31.96 |
| &nbsp;&nbsp;clock group (mW) | 8.80 | 8.81 |
| `clk` arrival, slow, `make clock-check` (ns) | 1.467 to 1.817 | 1.472 to 1.795 |
| trunk segments closer than twice the minimum spacing, `make clock-check` | 0 of 10,867 | 0 of 11,183 |
| Setup, func (ns, slow / typical / fast) | +0.285 / +1.989 / +2.612 | +0.275 / +1.854 / +2.518 |
| Setup, shift | +2.754 / +4.604 / +5.670 | +2.653 / +4.549 / +5.644 |
| Setup, capture | +0.284 / +0.889 / +1.080 | +0.274 / +0.817 / +1.022 |
| Hold, func | +0.185 / +0.092 / +0.050 | +0.160 / +0.100 / +0.057 |
| Hold, shift and capture | +0.185 / +0.092 / +0.050 | +0.197 / +0.109 / +0.057 |
| Port skew, capture, slow (ns) | 0.321 | 0.416 |
| Clock slew, typical (ps) | 108 | 94 |
| Static IR drop, VDD (%) | 0.168 | 0.167 |
| Supply wires and vias, worst at 1.25 x workload, `make em-check` | 22.01% | 28.23% |
| Wire length (m) | 2.880 | 2.877 |
| Cell area (um2) | 777,044 | 776,966 |
| Placed cells | 43,567 | 43,541 |
| nets rerouted by revision B's ECO | 917 | 914 |

Cells by kind (`make cell-kinds`) in R47 are release 1.6's but for three
kinds: 305 repair buffers from `repair_design` and `repair_timing` (302),
191 antenna diodes (219 on revision B) and no buffer ahead of an antenna
pin (one). On the base there are 43,240 placed cells, 34,200 of them logic
from synthesis, 1,214 leaf buffers, 239 group buffers, 50 trunk buffers,
153 gate clones, 13 delay-balance buffers and 1,190 hold and delay cells;
revision B adds 400 new cone gates, 103 isolation buffers and 38 repair
buffers and removes 236 synthesized cells and 4 repair buffers
(doc/releases.rst gives the full table for R44).

## Targets and results

Figures are sign-off's on revision B, the release, in run R47 (commit
a38cc95) unless the row names one of the project's checks. The earlier
releases' figures are in doc/releases.rst and runs/runs.csv.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput, `correlator_cycles` at L = 512 | at most 3,328 | 2080 | sign-off bench, R47 |
| Setup, func | no negative slack | +0.275 / +1.854 / +2.518 ns (slow / typical / fast) | R47 |
| Setup, shift | no negative slack | +2.653 / +4.549 / +5.644 ns (slow / typical / fast), `scan_en` included | R47 |
| Setup, capture | no negative slack | +0.274 / +0.817 / +1.022 ns (slow / typical / fast), `scan_en` included | R47 |
| Hold, func | no negative slack | +0.160 / +0.100 / +0.057 ns (slow / typical / fast) | R47 |
| Hold, shift and capture | no negative slack | +0.197 / +0.109 / +0.057 ns in each mode (slow / typical / fast) | R47 |
| Recovery and removal | no negative slack | met | R47 |
| Slew, load and fanout | within Liberty's limits | met | R47 |
| Clock slew | at most 0.150 ns at the typical corner | 94 ps worst | R47 |
| Port skew | at most 0.5 ns (capture, slow corner) | 0.416 ns over 6,530 port registers, every scan flop among them through `scan_en` | R47 |
| Antennas | no violation | none | R47 |
| DRC (kit's decks) | clean | clean: 0 markers from the kit's decks (863 rules, the extra rules among them) and density; the GDS matches the database. The space beside wide lines (M1.e, M1.f, Mn.e, Mn.f, TM2.bR), which the kit's deck finds only where one line is narrow: 0 markers on both GDS (`make wide-space-check`) | R47, `make wide-space-check` |
| LVS | clean | 26 of 26 items, SRAM and pad cells as black boxes | R47 |
| Power at the workload | first estimate 60 mW | 31.96 mW (clock 8.81 mW, pads 2.67 mW, SRAMs 1.19 mW) at the typical corner | R47 |
| Static IR drop per rail at the workload | at most 1.6% (2% at 1.25 times) | VDD 2.01 mV (0.167%) at the workload | R47 |
| Supply wires and vias at 1.25 x workload current | at most half the LEF DC limit | worst 28.23% of the LEF limit (VDD Metal1); `make em-check` passes | R47, `make em-check` |
| Clock root and trunk nets | twice minimum width and spacing | 599 trunk nets carry the rule; of 11,183 trunk segments, 0 narrower than twice the LEF minimum and 0 closer than twice the minimum spacing to another net away from pins, on both configurations | R47, `make clock-check` |
| Clock skew at the slow corner | at most 0.40 ns a clock | `clk` 0.323 ns (1.472 to 1.795 ns), `rx_clk` 0.170 ns, `clk_div8` 0.030 ns, `clk_div8_ready` 0.064 ns | R47, `make clock-check` |
| Signal layers | Metal1 to Metal5 | no signal wire or via above Metal5 (`make layer-check`); sign-off's item counts the bond pads' TopMetal2 | R47 |
| Outline at RTL freeze | 52%, die 5.77 to 5.84 mm2 | core 2,524.8 x 1,073.5 um, die 3,245 x 1,797 um (5.831 mm2); utilization is judged on the base's placed database | R47 |
| Cells | 40,000 planned as placed (ABC's buffers and fill left out), 62,000 ceiling | 43,541 placed, 34,288 of them logic (sign-off's `logic_cells`); the base has 43,240; cell area 776,966 um2 | R47 |
| Scan chains | 8, balanced, lock-up latches between trees | 8 chains of 816 or 817 flops, `make scan-sim` passes on the final database: 6,798 bits through 8 chains, 40 strobed outputs in 4 captures, within `scan_en`'s window | R47 |
| Bench, gate level | the same reports from random and all-ones starts | 12 tests from three seeds and all-ones, on revision B's synthesized netlist and the ECO's final netlist | R47 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control with the two benches beside the top-level bench (R47); by the top-level bench alone, which binds at a release, 29 of 30 and 17 of 20 (R44) | R47, R44 |
| Line and branch coverage | 90% | 100% of lines and branches with the two benches beside the top-level bench (R47); 99.7% of each by the top-level bench alone (R44) | R47, R44 |

## Open items

- Sign-off's DRC runs the kit's KLayout deck, which measures the space beside
  a wide line (M1.e, M1.f, Mn.e, Mn.f and the recommended TM2.bR) from the
  layer to its wide parts with shielding on, so it finds nothing where both
  lines are wide: two 10 um TopMetal2 lines 2.0 um apart, or two 0.40 um
  Metal2 lines 0.22 um apart, give it no marker. `make wide-space-check`
  measures these five rules with shielding off and stands in for them; it
  finds no marker on R47's GDS of either configuration, and `make
  wide-space-test` holds it to such pairs. It is the project's reading of
  the rules' text, with the kit's values, and sign-off does not judge it.
  The deck measures M1.i and Mn.i, the space beside a 45-degree edge,
  against the layer's own edges too; they were not measured here. The
  kit's other rules rest on sign-off's run of its deck alone.
- `signoff run signoff/tympanum_revb.toml --release` on R47's revision B
  gives SIGNOFF FAIL on the `top_layer` item alone, since the release bars
  allow no open row: 31 groups pass, record (17 of 17 against R47's rows in
  runs/signoff.csv) among them. Its DRC notes that the kit's extra rules
  were not run, since the design has over 10,000 cells; the release run's
  own DRC (R47) ran them.
- The tests of release 1.5's three repairs are in two chip benches beside
  the top-level bench (`[[extra_bench]]`, doc/verification.rst), which
  sign-off does not count at a release. The top-level bench and its cases
  are held unchanged, and it has its twelve runs.
- The clock stage still hangs a bypass mux's clk input from the net above
  its nearest leaf, which may lie below a clock gate; the ECO stage moves
  such an input (the ready clock's in R47). The route stage's diodes can
  leave a pin over the antenna rule, which the ECO stage then buffers (none
  in R47, one in R45).
- `scan_en`'s window rests on the test program, which `make scan-sim`
  asserts in the bench's tester, as it does the capture-mode output strobe;
  no production test program was run.
- The hold repair is the resizer's at every corner and mode, as before, and
  `make hold-analysis` was not run on R47's databases.
- The ECO's held-wire routing stops when a held trunk wire, or the doubled
  spacing that it keeps away from its own pins, lies in the way of a routed
  net; R47's ECO met none.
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
checks, the wide-space check on small layouts (`make wide-space-test`),
`signoff run --only lock,design,bench,coverage,mutants` on both
configurations with revision B's counter unit benches, the flow through
global placement with its checks for unconstrained endpoints, constraints
that match nothing, illegal macros and unconnected supplies in every mode,
`signoff run --early` on the placed database and `make check-floorplan`. It
took 7 minutes from a clean clone at df9909e, with an empty HOME.

`make signoff THREADS=8 SIGNOFF_ARGS=--record` is the release run. It builds
the base and revision B to GDS, runs `signoff run` on signoff/tympanum.toml
and signoff/tympanum_revb.toml side by side (39 and 44 minutes in R47, about
40 of them in DRC), then the scripts below on each, and `--record` writes the figures to
runs/signoff.csv. `make signoff-base` and `make signoff-revb` run one
configuration. Each script has a deliberate fault under `[[fault]]`.

| Target | Checks |
|---|---|
| `make reset-sim` | four-state reset in Icarus: no control output unknown after reset |
| `make scan-sim` | a shift through all eight chains on the placed netlist, and capture pulses with the test program's timing, whose assertions hold the capture constraints' two-period output path and `scan_en`'s window in shift and capture; on revision B, the copy's script (eco/revb/scan.patch) on the ECO's final database, whose chains hold the hold repair's delay cells |
| `make clock-check` | insertion delay per clock and skew against 0.40 ns; `clk`'s latest arrival against its goal, and the cells from the clk pad to every register against theirs, with each depth's cell and wire delays; the trunk's rule, its routed widths and its spacing to other nets (narrowing within 5 um of a pin counted as taper), a net into a clock gate's clock pin counting as trunk; `clk`'s sinks by group |
| `make em-check` | every core supply wire and via at 1.25 times the workload current against half its LEF DC limit, from sign-off's per-segment currents |
| `make layer-check` | no signal or clock wire or via above Metal5; port pins above it only on bond pads |
| `make wide-space-check` | the kit's rules for the space beside a wide line, M1.e and M1.f on Metal1, Mn.e and Mn.f on Metal2 to Metal5 and the recommended TM2.bR on TopMetal2, on the whole final GDS with the kit's values and shielding off (flow/scripts/wide_space_check.py) |
| `make check-floorplan` | utilization (on the base's placed database), keep-outs, pin sides and order, macro orientation, chains, read registers, routing layers |
| `make pad-check` | the built south row against the previous part's pin order, and two core supply pads a rail on the north, east and west |
| `make cell-kinds` | every placed cell in exactly one kind, the kinds adding up to sign-off's `placed_cells`; the delay-balance buffers and the hold and delay cells against their goals |
| `make revb-wire-check` | revision B only: every net keeps the base's wires shape for shape, the router's patches included, unless the ECO routed it or removed its driver, and every clock trunk net keeps them (build/checks_revb/trunk_wires.txt) |

The stages are `make synth`, `floorplan`, `power`, `place`, `cts`, `route`,
`eco`, `final` and `gds` for the base, and `make revb` for revision B. A
stage runs again only when its inputs change. In R47, on 8 threads, the
base reached GDS after 35 minutes, 26 of them in the route stage, and
revision B after 44. After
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
  TopMetal2 as routing (signoff 1.6d still does, on R47's databases on
  2026-12-27), with `make layer-check` in its place. Sign-off's DRC item
  passes where the kit's deck misses the space beside two wide lines, so
  `make wide-space-check` stands in for those five rules (Open items); no
  pending row names them, since sign-off's item does not fail.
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

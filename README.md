# Tympanum-CDA

Tympanum-CDA is a chirp Doppler-scale acquisition chip for acoustic
transponders and modems. The host streams complex baseband samples of eight
hydrophones at 40 kS/s over a byte-wide port. Four complex multiply-accumulate
lanes correlate every channel against an up-chirp and a down-chirp
hyperbolic-FM reference of up to 512 taps, sixteen peak detectors find the
arrivals, a parabolic fit gives their fractional position, and the chip sends
arrival times with a time-scale seed back to the host on a second byte-wide
port. It is one flat block in IHP SG13G2 with a 49-pad ring, ten SRAMs and
about 44,000 standard cells as routed, clocked at 133.12 MHz.

![Routed layout, run R17](doc/routed.png)

The picture is the output of `make picture-routed` for the final database of
run R17: core 2,524.8 x 1,073.5 um in a 3,245 x 1,797 um die, the history
SRAMs in two rows with the 640 um lane band between them, the coefficient and
report memories in the south band. The placed view of run P9 is
`doc/placed.png`.

## Release 1.0

Release 1.0 is run R17: `make signoff THREADS=8 SIGNOFF_ARGS=--record` from
a clean clone with an empty build folder and an empty HOME. It started at
c9b1e68; its make was held after the route stage, and the clone was
fast-forwarded to 5c4105f, which changes only the ECO stage's files and the
records, before the ECO stage ran. Every stage is therefore the one that
5c4105f builds, and later commits change only documents and records.
`signoff run signoff/tympanum.toml --release` on the same database, at commit
e544a3b with R17's figures recorded and R17's pending file, gives SIGNOFF FAIL:
27 groups pass, DRC (0 markers), LVS, faults (11 of 11) and record among them;
slack (func hold), clocks (clock slew) and routing (the `top_layer` tool row,
which the release bars do not excuse) fail.

**The design is not signed off.** Sign-off on R17 gives SIGNOFF FAIL (25
groups passed; slack, clocks and electrical failed, routing open on the tool
row). The electrical failure and two of the slack items were rows of the
pending file of 5c4105f naming R12 misses that R17 no longer has;
`signoff/pending` now lists R17's misses. DRC, LVS, IR drop, electromigration through the project's check, antennas, setup in
every mode and corner, and hold in shift and capture are met. What stays
open, each a row of `signoff/pending` with its figure and cause:

| Item | R17 | Cause |
|---|---|---|
| Hold, func, every corner | -1.055 ns slow, -0.630 ns typical, -0.404 ns fast, 10 endpoints | The output port's data and valid registers on `clk_div8`, from `next_data_q` on `clk`. The flow's hold repair leaves the divided clocks' captures out since c9b1e68, because its repair of them with both corners loaded had put ten delay cells on a lock-up latch's scan path in R16 and broken capture setup by 4.6 ns. These D paths need their own repair at one corner. |
| Clock slew, typical corner, every mode | 7 register clock pins at up to 0.221 ns against 0.150 ns | One leaf of the set buffer's staging clock reaches `staging_q[1]` 170 um south of its six other registers. |
| `clock.skew/clk` (`make clock-check`) | 0.956 ns against 0.40 ns (1.324 to 2.280 ns) | Gated registers of the set buffer and detector groups at the late end, the detectors' ungated registers at the early end. |
| `clock.skew/rx_clk` | 0.529 ns against 0.40 ns | The receiver's tree was built without a skew target. |
| `top_layer`, a `tool:` row | 29 nets above Metal5 | Sign-off counts the 29 chip ports, whose pins are the kit's bond pads on TopMetal2, as routing; `make layer-check` finds no signal or clock wire or via above Metal5 and stands in for it. |

## Targets and results

Figures are sign-off's on run R17 (commit 5c4105f) unless the row names
another run or one of the project's checks.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput, `correlator_cycles` at L = 512 | at most 3,328 | 2,080 | sign-off bench, R17 |
| Setup, func | no negative slack | +0.001 / +1.685 / +2.376 ns (slow / typical / fast) | R17 |
| Setup, shift | no negative slack | +2.949 / +4.673 / +5.682 ns (slow / typical / fast) | R17 |
| Setup, capture | no negative slack | +0.001 / +1.399 / +1.536 ns (slow / typical / fast); R12 had -0.630 ns | R17 |
| Hold, func | no negative slack | -1.055 / -0.630 / -0.404 ns (slow / typical / fast), 10 endpoints at the output port (open) | R17 |
| Hold, shift and capture | no negative slack | met: +0.149 / +0.085 / +0.038 ns (slow / typical / fast) in both | R17 |
| Recovery and removal | no negative slack | met | R17 |
| Slew, load and fanout | within Liberty's limits | met | R17 |
| Clock slew | at most 0.150 ns at the typical corner | 7 pins at up to 0.221 ns (open) | R17 |
| Port skew, capture | at most 0.5 ns | 0.499 ns at the slow corner | R17 |
| Antennas | no violation | none | R17 |
| DRC (kit's decks) | clean | clean: 0 markers from 591 rules and density; the GDS matches the database | R17 |
| LVS | clean | clean, 26 of 26 items (142,303 instances, 44,233 nets, SRAM and pad cells as black boxes) | R17 |
| Power at the workload | first estimate 60 mW | 35.6 mW (clock 12.6 mW, pads 2.7 mW, SRAMs 1.2 mW) at the typical corner | R17 |
| Static IR drop per rail at the workload | at most 1.6% (2% at 1.25 times) | VDD 2.24 mV (0.19%), VSS 2.02 mV (0.17%); 0.23% and 0.21% at 1.25 times | R17 |
| Supply wires and vias at 1.25 x workload current | at most half the LEF DC limit | worst 19.0% of the LEF limit (a VDD Metal1 followpin at the west end of row B); `make em-check` passes | R17, `make em-check` |
| Clock root and trunk nets | twice minimum width and spacing | 855 trunk nets carry the rule; 0 of 9,697 trunk segments narrower or closer than twice the LEF minimum away from pins | R17, `make clock-check` |
| Clock skew at the slow corner | at most 0.40 ns a clock | `clk` 0.956 ns, `rx_clk` 0.529 ns (open); `clk_div8` 0.068 ns, `clk_div8_ready` 0.020 ns | R17, `make clock-check` |
| Signal layers | Metal1 to Metal5 | no signal wire or via above Metal5 (`make layer-check`); sign-off's item counts the bond pads' TopMetal2 | R17 |
| Outline at RTL freeze | 52%, die 5.77 to 5.84 mm2 | core 2,524.8 x 1,073.5 um, die 3,245 x 1,797 um (5.831 mm2), 51.9% placed without tie cells | R17, `make check-floorplan` |
| Cells | about 31,000 planned, 62,000 ceiling | 43,813 placed (34,219 logic cells synthesized); cell area 786,715 um2, 55.2% of the core with the SRAMs | R17 |
| Scan chains | 8, balanced, lock-up latches between trees | 8 chains, `make scan-sim` passes: 6,767 bits through 8 chains, 40 strobed outputs in 4 captures | R17 |
| Bench, gate level | the same reports from random and all-ones starts | 12 tests from three seeds and all-ones, on the synthesized and the final netlist | R17 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control | R17 |
| Line and branch coverage | 90% | 99.7% of lines, 99.65% of branches | R17 |

R12, the first run that sign-off judged, missed setup in func by 0.056 ns and
in capture by 0.630 ns, and one SRAM pin's slew by 5 ps; R17 meets all three.
The runs between are in runs/runs.csv, with records in runs/r14_closure.rst
and runs/r16_signoff.rst.

## Open items

Beyond the rows above:

- The post-route ECO stage (`make eco`, flow/scripts/eco.tcl, the block's
  settings in flow/tympanum/eco.tcl) repairs on sign-off's extraction only
  what sign-off would fail, and on R17 it found nothing and passed the routed
  database on unchanged. Where it does change cells, it routes them, and the
  installed router then breaks trunk clock nets: on R16's routed database it
  routed its five changed nets with 0 router markers and left 72 trunk nets
  open (73 with the trunk rule taken off while it routed), which sign-off's
  LVS and routing checks found (runs/r16_signoff.rst). The hold misses above
  therefore wait for a change upstream, not for the ECO.
- Clock gates hung at the tree level nearest the median (cts.tcl,
  `clock_gate_taps`, off) brought `clk`'s skew at the clock stage from 1.209
  to 0.972 ns on R16's placed database (run C17); it was not carried to
  routing or sign-off.
- The capture-mode output budget is a two-period path that rests on the test
  program strobing outputs only after the last capture pulse. The scan
  simulation's tester asserts it (`make scan-sim`, with the one-period strobe
  entered as a fault), which checks the bench's tester, not a production test
  program.
- Three mutants survive. Two are proved to change no output (tb/formal/), and
  the third, the history write position's reset, is argued equivalent without
  a tool proof (doc/verification.rst).
- The hand-off views' Liberty models have no arcs for the output port and
  `tx_ready`, which are timed against the divided clock made inside the chip
  (doc/integration.rst).
- The detailed tables of doc/power_integrity.rst, doc/integration.rst and
  doc/pad_order.rst are R12's and were not made again from R17; the headline
  figures in this file are R17's.
- The SRAM Liberty's `A_DOUT` max_capacitance unit is worked round in a build
  copy (flow/scripts/corners.tcl), and the SRAMs have no -40 C view: their
  -55 C view stands in at the fast corner.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference model's checks, `signoff run signoff/tympanum.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement
with its checks for unconstrained endpoints, constraints that match nothing,
illegal macros and unconnected supplies in every mode, `signoff run --early`
on the placed database, and `flow/scripts/check_floorplan.tcl`, which holds
the placed design to the floorplan and scan targets. It took 12 minutes on
three threads from a clean clone at 5c4105f.

Other targets: `make synth`, `make floorplan`, `make power`, `make place`
(placed database and per-mode slack reports in `build/tympanum/reports/`),
`make cts`, `make route`, `make final`, `make gds`, `make picture`,
`make picture-routed`, `make eco` (the post-route ECO on sign-off's
extraction), `make handoff` (GDS, abstract, netlists, Liberty per corner,
SPEF and SDC with a manifest, doc/integration.rst), `make picture-ir` and
`make power-corners` (doc/power_integrity.rst). `THREADS` pins the thread
count (default 8); the runs recorded here used 8. A stage runs again only when
the content of its inputs changes. From synthesis to GDS the flow took 56
minutes on 8 threads in R17, 44 of them in the route stage.

`make signoff` builds to GDS, runs `signoff run signoff/tympanum.toml` in
every mode, corner and group (about an hour, most of it DRC), and then the
project's own sign-off scripts, each a make target with a deliberate fault
entered under `[[fault]]`:

| Target | Checks |
|---|---|
| `make reset-sim` | four-state reset in Icarus: no control output unknown after reset |
| `make scan-sim` | a shift through all eight chains on the placed netlist, and capture pulses with the test program's timing, whose assertions hold the capture constraints' two-period output path |
| `make clock-check` | insertion delay per clock and skew against 0.40 ns; the trunk's rule, its routed widths and its spacing to other nets (narrowing within 5 um of a pin counted as taper); `clk`'s sinks by group |
| `make pad-check` | the built south row against the previous part's pin order, and two core supply pads a rail on the north, east and west |
| `make em-check` | every core supply wire and via at 1.25 times the workload current against half its LEF DC limit, from sign-off's per-segment currents |
| `make layer-check` | no signal or clock wire or via above Metal5; port pins above it only on bond pads |
| `make check-floorplan` | utilization, keep-outs, pin sides and order, macro orientation, chains, read registers, routing layers |

## Tools the project needs

- `signoff`, the sign-off command installed on the build machine. The
  project's sign-off is `signoff run signoff/tympanum.toml`; only its verdict
  SIGNOFF PASS means signed off. Where the command can't judge the design,
  `signoff/pending` says so in a row whose reason starts with `tool:`, and the
  project's own check named there stands in: today only sign-off's
  `top_layer` item, which counts the 29 chip ports on the bond pads'
  TopMetal2 as routing, with `make layer-check` in its place.
- Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus
  Verilog, KLayout, GNU make, `jq`, Python 3 with numpy and pytest.
- The IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and its OpenROAD platform
  files in `$FLOW_HOME/platforms/ihp-sg13g2`, read in place.

## Where things are

| Path | Contents |
|---|---|
| `doc/interface.rst` | pins, packets, registers, reports, resets |
| `doc/specification.rst` | the design, floorplan, clocking, budgets, size |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `doc/pad_order.rst`, `flow/tympanum/pad_order.csv` | the previous part's pad order |
| `doc/verification.rst`, `doc/integration.rst` | test plan, integration notes and hand-off views |
| `doc/power_integrity.rst` | static IR drop, current density and supply current by corner |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | top-level testbench and its stimulus, generated by `model/make_cases.py` |
| `model/` | reference model |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `flow/scripts/`, `flow/tympanum/` | shared stage scripts and the block's setup, floorplan and grid |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |

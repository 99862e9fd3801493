# Tympanum-CDA

Tympanum-CDA is a chirp Doppler-scale acquisition chip for acoustic
transponders and modems. The host streams complex baseband samples of eight
hydrophones at 40 kS/s over a byte-wide port. Four complex multiply-accumulate
lanes correlate every channel against an up-chirp and a down-chirp
hyperbolic-FM reference of up to 512 taps, sixteen peak detectors find the
arrivals, a parabolic fit gives their fractional position, and the chip sends
arrival times with a time-scale seed back to the host on a second byte-wide
port. It is one flat block in IHP SG13G2 with a 49-pad ring, ten SRAMs and
about 42,000 standard cells as routed, clocked at 133.12 MHz.

![Routed layout, run R5F](doc/routed.png)

The picture is the output of `make picture-routed` for the final database of
run R5F: core 2,524.8 x 1,066 um in a 3,245 x 1,789 um die, the history SRAMs
in two rows with the 640 um lane band between them, the coefficient and
report memories in the south band. The nets between the lane band and the
south band cross SRAM row B through the middle channel and the 19.68 um
passage at its east end. The placed view of run P9 is `doc/placed.png`.

**The design is not signed off.** Run R5F is routed, filled and sealed, and
`make signoff` ran the whole sign-off on it: SIGNOFF FAIL, with the misses
below. Every miss stands in `signoff/pending` with its figure.

## Targets and results

Figures are sign-off's on run R5F (commit 17630a8, the final database of the
flow as committed there) unless the row names another run.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Throughput, `correlator_cycles` at L = 512 | at most 3,328 | 2,080 | sign-off bench, R5F |
| Setup, func, slow corner | no negative slack | -1.608 ns, 4 endpoints (report memory data inputs) | R5F, 17630a8 |
| Setup, func, typical and fast | no negative slack | +1.473 ns typical, +2.251 ns fast | R5F |
| Recovery, func, slow corner | no negative slack | -0.528 ns, 337 endpoints (reset tree behind a hold delay cell) | R5F |
| Setup, capture, slow corner | no negative slack | -1.608 ns, 23 endpoints | R5F |
| Setup, shift, every corner | no negative slack | +4.877 ns slow, +5.670 ns typical, +5.388 ns fast | R5F |
| Hold, every mode and corner | no negative slack | met: func and capture +0.161 / +0.102 / +0.040 ns (slow / typical / fast), shift +0.161 / +0.102 / +0.040 ns | R5F |
| Slew and load, slow corner | within Liberty's limits | 57 slew pins (worst 3.51 ns against 2.51 ns), 17 load pins (worst 395 fF against 300 fF) | R5F |
| Port skew, capture | at most 0.5 ns | 0.339 ns (0.668 ns in R4, before `tx_ready_q` was hung at its tree's root) | R5F |
| `tx_ready` port budget, func, slow corner | met | setup +29.48 ns, hold +5.02 ns (the flow's STA on sign-off's slow SPEF, one corner) | R5F |
| DRC (kit's decks) | clean | 1 marker, TM1.b (a TopMetal1 notch of 1.6 um against 1.64 um at a north supply strap); 708 markers where bond pads meet their I/O cells lie inside the kit's black boxes and are not counted | R5F |
| LVS | clean | clean, 27 of 27 items (SRAM and pad cells as black boxes) | R5F |
| Power at the workload | first estimate 60 mW | 35.8 mW at the typical corner (clock 12.6 mW, pads 2.7 mW, SRAMs 1.2 mW) | R5F |
| Static IR drop per rail at the workload | at most 1.6% (2% at 1.25 times) | VDD 2.23 mV (0.19%), VSS 1.98 mV (0.17%) | R5F |
| Supply wires and vias at 1.25 x workload current | at most half the LEF DC limit | worst 20.3% of the LEF limit at 1.25 times (a Metal1 followpin); `make em-check` passes | R5F, `make em-check` |
| Clock root and trunk nets | twice minimum width and spacing | 865 root and trunk nets carry the rule, routed at twice the width away from pins (2,203 tapers within 5 um of a pin); `clk` insertion 1.04 to 3.16 ns over 6,369 registers at the slow corner, `rx_clk` 0.89 to 1.98 ns, `clk_div8` 2.47 to 2.77 ns; `make clock-check` passes | R5F, `make clock-check` |
| Signal layers | Metal1 to Metal5 | no signal wire or via above Metal5 (`make layer-check`); sign-off's item counts the bond pads' TopMetal2 | R5F |
| Utilization at RTL freeze | 52% | 52.5% placed (P9); 55.1% routed with tree and repair buffers; 52% needs a core of 2,524.8 x 1,076 um, ratio 2.35 | P9, R5F |
| Cells | about 31,000 planned, 62,000 ceiling | 42,598 placed (34,212 logic cells synthesized); cell area 772,325 um2 | R5F |
| Scan chains | 8, balanced, lock-up latches between trees | 8 chains of 812 shift cycles, 60 lock-up latches; `make scan-sim` passes (6,752 bits through 8 chains) | R5F |
| Bench, gate level | the same reports from random and all-ones starts | 12 tests from three seeds and all-ones, on the synthesized and the final netlist | R5F |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 in control; coverage 99.7% of lines, 99.0% of branches | R5F |
| Line and branch coverage | 90% | 99.7% of lines, 99.0% of branches | R5F |

## Open items

Sign-off's misses on R5F, each a row in `signoff/pending`:

- Setup at the slow corner, -1.608 ns in func (4 endpoints) and capture
  (23): the report memory's data inputs, driven from the formatter across
  SRAM row B. The repairs before detailed routing see global routes; the
  detailed router took these nets round the row, and sign-off's extraction
  (the LEF's via resistances, capacitance times 1.12) reads them longer still.
  A post-route ECO on that extraction is not yet in the flow
  (runs/r5_post_route_eco.rst): as a separate stage that routes every net
  again (R7) it made things worse, -4.41 ns, and at the end of the route
  stage's session the incremental global route crashed (R8).
- Recovery at the slow corner, -0.528 ns on 337 reset pins: hold repair put a
  delay cell (1.78 ns into 222 fF) on the reset synchronizer's output, for the
  hold of `tx_ready_q`'s scan input, which that net also feeds. The fix is a
  delay cell on that scan input alone ahead of hold repair.
- Slew and load: 57 slew pins (worst 3.51 ns against 2.51 ns) and 17 load
  pins (worst 395 fF against 300 fF) at the slow corner on the same long
  nets; 3 slew pins at the typical corner, among them one SRAM mask pin tied
  from a tie cell 0.70 ns against 0.476 ns (a tie cell should drive fewer
  SRAM pins).
- DRC: one TM1.b marker, a TopMetal1 notch of 1.6 um (1.64 um minimum) between the VSS strap to a north supply pad and a VSS stripe; the power stage kept the strap clear of other nets only. The fix is written (runs/r5_post_route_eco.rst) and waits for the next full run. GFil.j (72,660 markers in R4) and M2Fil.h (one window at 24.96% in R4) are clean in R5F.
- `top_layer`: a tool row. Sign-off counts the 29 chip ports, whose pins are
  the kit's bond pads on TopMetal2, as nets above Metal5; `make layer-check`
  finds no signal or clock wire or via above Metal5.

Also open, and not a sign-off item:

- The capture-mode output budget is a two-period path (capture.sdc, the
  multicycle to the tester outputs) that rests on the test program strobing
  outputs only after the last capture pulse; sign-off notes that it needs
  the project's proof or assertion, and there is neither: the design cannot
  prove a rule of the test program, and no bench models the tester's strobe.
- The trunk rule's spacing is checked as a rule (twice the minimum), and
  sign-off holds routed nets with a rule to the LEF's spacing only; no check
  measures the spacing of the routed trunk wires.
- With both corners in one session, the flow reads the divided clock's
  captures with the slow corner's latency at the fast one, so its own hold
  figures for them are not sign-off's; hold repair for them runs apart.
- Four mutants survive that no pin-level test reaches; doc/verification.rst
  lists them with the reason.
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
the placed design to the floorplan and scan targets. It takes about five
minutes on eight threads.

Other targets: `make synth`, `make floorplan`, `make power`, `make place`
(placed database and per-mode slack reports in `build/tympanum/reports/`),
`make cts`, `make route`, `make final`, `make gds`, `make picture`,
`make picture-routed`. `THREADS` pins the thread count (default 8); the runs
recorded here used 8. A stage runs again only when the content of its inputs
changes. From synthesis to GDS the flow takes about 75 minutes on 8 threads,
most of it in the route stage (41 minutes in R5).

`make signoff` builds to GDS, runs `signoff run signoff/tympanum.toml` in
every mode, corner and group (about an hour, most of it DRC), and then the
project's own sign-off scripts, each a make target with a deliberate fault
entered under `[[fault]]`:

| Target | Checks |
|---|---|
| `make reset-sim` | four-state reset in Icarus: no control output unknown after reset |
| `make scan-sim` | a shift through all eight chains on the placed netlist, and capture pulses with the test program's timing, whose assertions hold the capture constraints' two-period output path |
| `make clock-check` | insertion delay and skew per clock; the trunk's rule and its routed widths (narrowing within 5 um of a pin counted as taper) |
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
| `doc/verification.rst`, `doc/integration.rst` | test plan, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | top-level testbench and its stimulus, generated by `model/make_cases.py` |
| `model/` | reference model |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `flow/scripts/`, `flow/tympanum/` | shared stage scripts and the block's setup, floorplan and grid |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |

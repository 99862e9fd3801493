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

![Routed layout, revision B, run R27](doc/routed.png)

The picture is the output of `make picture-revb` for revision B's final
database of run R27, release 1.2: core 2,524.8 x 1,073.5 um in a 3,245 x
1,797 um die, the history SRAMs in two rows with the 640 um lane band between
them, the coefficient and report memories in the south band. The placed view
of run P9 is `doc/placed.png`. `doc/clock_tree_r27.png`,
`doc/clock_tree_r31.png` and `doc/clock_tree_r37.png` draw `clk`'s tree by
level over the floorplan on revision B of release 1.2, of the power
recovery's run R31 and of release 1.3 (`make picture-clock`).

## Release 1.3 (revision B, power recovery)

Release 1.3 is revision B, run R37: `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a clean clone at fea1743 beside the locked
limits, with an empty build folder and an empty HOME (2 h 35 min). It has
release 1.2's RTL, function, floorplan, pins and limits, and a leaner clock
network: no dummy loads, `sg13g2_buf_2` leaf buffers, and `clk`'s skew
closed after detailed routing on sign-off's extraction
(runs/r36_release_candidate.rst, runs/t17_post_route_balance.rst).

**GDS to tape out: `build/revb/6_final.gds` of R37** (sha256 2e1c011b...07c4ea24,
from `build/revb/6_final.odb`, sha256 79739706...9b94cc69). The GDS writer stores no
write time, and trial T18's build of revision B on R36's base gave the same
two checksums.

Both verdicts of R37 are **SIGNOFF OPEN**, each with sign-off's `top_layer`
item alone open, the `tool:` row of signoff/pending. **Neither is signed
off**, since only SIGNOFF PASS is.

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
- The record group was not applicable, since `--record` wrote R37's figures
  to the clone's runs/signoff.csv; those rows are now the project's.
- Revision B's `[frozen]` table and ECO size goals are the output of `make
  revb-frozen` on R37's netlist step, by release 1.2's rule (221 removed
  cells; at most 575 cells added and 962 nets rerouted): 565 cells added,
  221 removed, 0 moved, 925 nets rerouted.

| Figure | R27, revision B (release 1.2) | R37, revision B (release 1.3) |
|---|---|---|
| Power at the workload, typical (mW) | 37.24 | 32.75 |
| &nbsp;&nbsp;clock group (mW) | 14.18 | 9.90 |
| &nbsp;&nbsp;sequential group (mW) | 14.81 | 14.58 |
| &nbsp;&nbsp;combinational group (mW) | 4.38 | 4.40 |
| &nbsp;&nbsp;macro group (mW) | 1.19 | 1.19 |
| &nbsp;&nbsp;pad group (mW) | 2.68 | 2.68 |
| clock tree, builder's other buffers | 1,329 | 1,329 |
| clock tree, builder's leaf buffers | 814 | 813 |
| clock tree, builder's dummy loads | 592 | 0 |
| clk delay balance | 171 | 303 |
| clock leaf buffers for cut-off sinks | 6 | 7 |
| rx_clk register subtree balance | 4 | 5 |
| hold and delay cells | 2,411 | 2,782 |
| placed cells | 45,812 | 45,784 |
| `clk` arrival, slow, `make clock-check` (ns) | 2.912 to 3.281 | 3.511 to 3.887 |
| `clk` skew, slow (ns) | 0.369 | 0.375 |
| `clk` mean arrival, sign-off, slow func (ns) | 3.284 | 3.870 |
| Setup, func, slow / typical / fast (ns) | +0.115 / +1.699 / +2.399 | +0.153 / +1.579 / +2.326 |
| Setup, capture, slow / typical / fast (ns) | +0.115 / +1.617 / +1.895 | +0.153 / +1.579 / +2.192 |
| Setup, shift, slow / typical / fast (ns) | +2.905 / +4.644 / +5.661 | +5.828 / +6.436 / +6.805 |
| Hold, func, slow / typical / fast (ns) | +0.232 / +0.110 / +0.023 | +0.172 / +0.094 / +0.044 |
| Hold, capture, slow / typical / fast (ns) | +0.116 / +0.064 / +0.022 | +0.172 / +0.094 / +0.044 |
| Hold, shift, slow / typical / fast (ns) | +0.116 / +0.064 / +0.022 | +0.172 / +0.094 / +0.044 |
| Clock slew, typical (ps) | 113.1 | 116.0 |
| Port skew, capture, slow (ns) | 0.350 | 0.220 |
| Static IR drop, VDD (mV) | 2.61 (0.217%) | 2.14 (0.178%) |
| EM, worst at 1.25 times (`make em-check`) | 19.63% | 18.11% |
| Wire length (m) | 2.917 | 2.933 |
| Cell area (um2) | 818,287 | 808,283 |

The clock network's cells are `make cell-kinds`'s (by kind below), `clk`'s
arrival and skew `make clock-check`'s, and the EM figure `make
em-check`'s, each on R37's final databases; the rest are sign-off's.
The hold and delay cells are more than R27's, not fewer, and `clk` arrives
about 0.6 ns later than in R27 (Open items).

## Power recovery: runs R31 to R37

The next release is to draw less power, with release 1.2's RTL, function,
floorplan, pins and limits. Its goals stand in signoff/tympanum_common.toml
for both configurations: at most 33.5 mW at the workload at the typical
corner, 10% under R27's 37.24 mW, and at most 10.4 mW in the clock group,
which is what that leaves the clock network with every other group at R27's
figure (runs/c20_clock_power.rst). Run R31 met both goals but missed
one setup path in capture mode and the project's 0.40 ns `clk` skew
target, so it was not released.

R31 is `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean clone at
f4b6d8b beside the locked limits, with an empty build folder and an empty
HOME (2 h 4 min). Only the clock and route stages changed
(runs/c20_clock_power.rst, runs/r28_leaner_tree.rst):

- The tree's leaf buffers are `sg13g2_buf_2` and it has no dummy loads. Its
  own levels stay `sg13g2_buf_8`, and `clk`'s delay-balance chains are
  `sg13g2_buf_4`.
- The route stage's sizing repair on the global routes keeps 0.35 ns of
  setup in hand, the clock stage's 0.10 ns and the measured gap to
  sign-off's extraction. Its incremental global routes allow congestion.
- After the route stage's last balance, buffers ahead of each bypass mux's
  `clk` input bring the mux's registers back to `clk`'s median in test mode,
  for the capture-mode port skew.
- The ECO stage reports a setup miss on sign-off's extraction instead of
  calling the resizer, which crashes there.
- Revision B is the same ECO on the new base. Its `[frozen]` table and ECO
  size goals are written by `make revb-frozen` from the build's own netlist
  step, by release 1.2's rule, before sign-off reads them.

Both verdicts of R31 are **SIGNOFF FAIL**, each on one item: setup in
capture mode at the slow corner, -0.141 ns on the base and -0.120 ns on
revision B, at one of 13,730 endpoints. Scan chain 6's lock-up latch takes
`clk` through the divided clock's bypass mux in test mode, the four buffers
ahead of that mux launch it 0.42 ns later, and its path to the next chain
flop carries 2.24 ns of hold delay cells. The item now stands in
signoff/pending with its figures. Apart from it and `top_layer`, every
group passed on both, lock, goals, frozen (7 of 7), DRC, LVS, clocks and
IR among them. Every project script passed on both (`reset-sim`, `scan-sim`, `em-check`, `layer-check`, `check-floorplan`, `pad-check`, `cell-kinds`, and on revision B `revb-wire-check`, with every trunk net's wires unchanged) except `clock-check`: `clk` spreads over 0.538 ns on revision B and 0.533 ns on the base against the 0.40 ns target, with 59 history read registers of lane 4 early and five parser registers late. It stands in signoff/pending too. The record group did not apply, since `--record` wrote R31's rows into the clone's runs/signoff.csv; the project's runs/signoff.csv keeps release 1.2's rows.

| Figure | R27, revision B (release 1.2) | R31, revision B |
|---|---|---|
| Power at the workload, typical (mW) | 37.24 | 33.13 |
| &nbsp;&nbsp;clock group (mW) | 14.18 | 10.27 |
| &nbsp;&nbsp;sequential group (mW) | 14.81 | 14.58 |
| &nbsp;&nbsp;combinational group (mW) | 4.38 | 4.41 |
| &nbsp;&nbsp;macro group (mW) | 1.19 | 1.19 |
| &nbsp;&nbsp;pad group (mW) | 2.68 | 2.68 |
| clock tree, builder's other buffers | 1,329 | 1,329 |
| clock tree, builder's leaf buffers | 814 | 813 |
| clock tree, builder's dummy loads | 592 | 0 |
| clk delay balance | 171 | 427 |
| clock leaf buffers for cut-off sinks | 6 | 7 |
| rx_clk register subtree balance | 4 | 5 |
| hold and delay cells | 2,411 | 3,018 |
| placed cells | 45,812 | 46,119 |
| `clk` arrival, slow, `make clock-check` (ns) | 2.912 to 3.281 | 3.608 to 4.146 |
| `clk` skew, slow (ns) | 0.369 | 0.538 |
| `clk` mean arrival, sign-off, slow func (ns) | 3.284 | 4.074 |
| Setup, func, slow / typical / fast (ns) | +0.115 / +1.699 / +2.399 | +0.163 / +1.608 / +2.333 |
| Setup, capture, slow / typical / fast (ns) | +0.115 / +1.617 / +1.895 | -0.120 / +1.262 / +2.098 |
| Setup, shift, slow / typical / fast (ns) | +2.905 / +4.644 / +5.661 | +2.964 / +4.678 / +5.681 |
| Hold, func, slow / typical / fast (ns) | +0.232 / +0.110 / +0.023 | +0.243 / +0.139 / +0.072 |
| Hold, capture, slow / typical / fast (ns) | +0.116 / +0.064 / +0.022 | +0.243 / +0.139 / +0.072 |
| Hold, shift, slow / typical / fast (ns) | +0.116 / +0.064 / +0.022 | +0.243 / +0.139 / +0.072 |
| Clock slew, typical (ps) | 113.1 | 119.6 |
| Port skew, capture, slow (ns) | 0.350 | 0.261 |
| Static IR drop, VDD (mV) | 2.61 (0.217%) | 2.21 (0.184%) |
| EM, worst at 1.25 times (`make em-check`) | 19.63% | 17.88% |
| Wire length (m) | 2.917 | 2.933 |
| Cell area (um2) | 818,287 | 813,758 |

R31's GDS is written without its write time (sha256 e57d86c2...7d09e2a, from
`build/revb/6_final.odb`, sha256 11f04228...417581f9), so a rebuild at f4b6d8b
repeats the checksum.

### After R31: runs R32 to R35

The commits after R31 change the hold repair, the route stage's balance and
its last global route (runs/r32_capture_skew.rst). Hold repair with both
corners loaded now leaves the divided clocks' launches to the one-corner
sessions, whose view of them is sign-off's, and the route stage's last step
relieves hold cells on capture-mode paths under its setup margin. The route
stage's balance takes each register's delay less its offset from R31's
extraction (`make clock-offsets`), with its chains at their loads. **No run
from R31 to R35 was releasable.**

- R32 (384c0c4) and R33 (897f13c), clean clones, were stopped: R32 by a
  machine restart after its balance ended at 0.538 ns on the global routes,
  and R33 as detailed routing began, on `DRT-0352` (guides that the
  incremental global routes left congested). A full global route of R33's
  database had no overflow, so the route stage now routes the whole design
  once more before detailed routing (a529edf).
- R34, a clean clone at a529edf, routed with 0 router violations and passed
  capture-mode setup, but that full route came after the antenna repair.
  The detailed router's own antenna repair then put in 357 diodes, up to 97
  on one net, which broke the fanout limit at 13 pins; the ECO stage
  repaired those on sign-off's extraction and rerouted 64 nets, and the
  router left 76 `clk` trunk nets open, as it did on R16. Sign-off failed
  routing, LVS and parasitics on those opens, and `make clock-check` read
  `clk` at 0.488 ns (3.422 to 3.910 ns) on the base, with 178 trunk
  segments closer than the rule's spacing. R35, the same with a 0.30 ns
  window, read 0.601 ns. Both sign-off runs were stopped before they ended
  (runs/r32_capture_skew.rst).
- Trials T15 and T16 from R34's clock stage: with the full global route
  ahead of the antenna repair, the detailed router's antenna check found 36
  nets (R34: 125), trunk spacing was clean before any ECO, and `clk` read
  0.470 ns on the routed database. Two full global routes of one tree read
  single registers up to 0.2 ns apart, so the route stage can't close `clk`
  on global routes; the skew has to be mended after detailed routing, with
  its buffers routed while every other wire is held.

### After R35: trials T17 and T18, runs R36 and R37

The ECO stage now closes `clk`'s skew on sign-off's extraction, after
detailed routing, and routes what it changes with every other wire held
(68a1a11, runs/t17_post_route_balance.rst). It balances with the route
stage's procedure on the extracted delays (a 0.36 ns window under the latest
register), repairs as before, legalises the new and resized cells with every
other cell locked, moves any whose pins lie beside a held trunk wire
(`flow/scripts/eco_clear.py`), routes the changed nets with revision B's
held-wire step (`flow/scripts/eco_route.py`) and checks the result
(`flow/scripts/eco_check.tcl`). The route stage's full global route now
comes right after its balance, ahead of the antenna repair.

- Trial T17, that ECO stage on trial T15's routed database: 13 balance
  buffers and 36 nets routed; `make clock-check` passed, with `clk` at 3.498
  to 3.879 ns (0.380 ns) and every trunk segment at the rule's spacing.
  Sign-off on its base passed every group but the trial's record group and
  the `top_layer` tool row, at 32.723 mW with 9.878 mW in the clock group
  (runs/reports/t17_signoff.txt).
- R36, `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean clone at
  68a1a11: the route stage gave T15's database to the byte, the ECO stage
  put in 16 buffers and read `clk` at 0.375 ns (3.511 to 3.887 ns). Revision
  B failed electrical and slack: its repair step had put a buffer for a new
  `nor2_1` in the 4.8 um gap between history SRAMs 6 and 7, the legaliser
  moved it south of SRAM row B, and the held-wire route ran 1,353 um round
  the middle channel (3.42 ns of slew, setup -1.713 ns at 16 endpoints).
- Revision B's ECO now has a post-route repair (fea1743,
  `flow/scripts/eco_post.tcl`): each new net over a slew or load limit on
  the routed ECO's extraction gets an `sg13g2_buf_8` at its driver, routed
  with every other wire held. Trial T18, `make revb` at fea1743 on R36's
  build, buffered that one net; sign-off's slack, electrical and parasitics
  groups then passed on revision B (setup +0.153 ns, hold +0.044 ns)
  (runs/r36_release_candidate.rst).
- R37, `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean clone at
  fea1743, is release 1.3 (above): its base equals R36's and its revision B
  T18's, figure for figure.

## Release 1.2 (revision B)

Release 1.2 is revision B, run R27: `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a clean clone at 583a48f with an empty build
folder and an empty HOME. It took 2 h 28 min. Commits after 583a48f change
only documents and records.

GDS of release 1.2: `build/revb/6_final.gds` of R27 (sha256 6853bda4...6a32ee2,
from `build/revb/6_final.odb`, sha256 8ce0f68e...9a3f100e). `make revb`
at 583a48f rebuilds the database to the digit, and `make handoff RUN=R27`
builds its views (doc/integration.rst). That commit's GDS writer stored the
write time in the library and structure headers, so a rebuild there gives
another GDS checksum, with every other byte equal. The writer now stores
none: `flow/scripts/gds.py` of later commits, run twice on R27's
`build/revb/6_final.def`, gave sha256 30bc3b78...ff220b35 both times, and
that file differs from R27's GDS in the time fields alone.

Revision B makes the status report's four error counters (`DROPPED`,
`TRUNCATED`, `MALFORMED` and `REPORTS_DROPPED`) hold at 0xFFFF where
release 1.1 lets them wrap (doc/interface.rst, Status report). It is made as
an ECO on release 1.1's routed database: the frozen RTL, tests and scripts
still rebuild release 1.1, and revision B's sources are patches in eco/revb,
applied to a copy in build/revb/src. `make revb` synthesises the copy with
the frozen script, copies the 64 changed registers' new fan-in cones into
release 1.1's final database, places, repairs and routes only the new logic
and the nets whose pins changed, with every other wire held, and writes
build/revb/6_final.gds. signoff/tympanum_revb.toml signs it off with the same
limits, a `[frozen]` table on release 1.1's final database and ECO size goals
(runs/b1_revision_b_eco.rst).

Both verdicts of R27 are **SIGNOFF OPEN**, each with sign-off's `top_layer`
item alone open, a `tool:` row of signoff/pending (below). **Neither is
signed off**, since only SIGNOFF PASS is.

- Release 1.1, rebuilt: 28 groups pass, DRC (0 markers), LVS (26 of 26),
  slack, clocks, IR and faults (11 of 11) among them. Its `6_final.odb`,
  `6_final.def` and `1_synth.v` are byte for byte R25's.
- Revision B: 29 groups pass: frozen (7 of 7: ports, pins, pin order,
  outline, clock tree and the place of every kept cell), goals (7 of 7),
  equiv with revision B's synthesis, rtl, bench, gate simulation, coverage
  and mutants on revision B's sources, DRC (0 markers), LVS (26 of 26),
  antenna, slack, electrical, IR and faults among them.
- Every project script passes on both: `reset-sim`, `scan-sim`,
  `clock-check`, `em-check`, `layer-check`, `check-floorplan` and
  `pad-check`, and on revision B `revb-wire-check`. On revision B they read
  its patched RTL and its final database; check-floorplan leaves
  utilization to the base's placed database, and scan-sim runs the copy's
  script, which traces chains through the final database's hold delay cells
  (doc/verification.rst).
- In the clean clone the lock group was not applicable, since no locked copy
  of the limits stood beside it; `signoff run --only lock` in the project's
  own checkout passed for both configurations. The record group was not
  applicable, since `--record` wrote R27's figures to runs/signoff.csv.
  `signoff run signoff/tympanum_revb.toml` in the project's checkout at
  1bf52a4, on a database byte for byte R27's (trial B12's), then gave
  SIGNOFF OPEN with the same row alone and 31 groups passed, lock (1 of 1)
  and record (17 of 17, against R27's rows) among them.

| Figure, R27 | Release 1.1 | Revision B |
|---|---|---|
| Placed cells | 45,466 | 45,812: 567 added (523 cone gates and isolation buffers, 44 repair buffers), 221 removed, 0 moved, 0 kept cells resized |
| Nets rerouted (sign-off) | none | 921; the ECO routed 700 (678 with changed pins, 22 held nets over new pins) |
| Clock trunk nets | 1,031 | all 1,031 wired as before, shape for shape (40,152 shapes); 44,912 nets unchanged (`make revb-wire-check`) |
| Setup, func, slow / typical / fast | +0.172 / +1.700 / +2.399 ns | +0.115 / +1.699 / +2.399 ns |
| Setup, capture, slow | +0.172 ns | +0.115 ns |
| Setup, shift, slow | +2.907 ns | +2.905 ns |
| Worst hold | +0.022 ns | +0.022 ns |
| `clk` skew, slow (`make clock-check`) | 0.379 ns (2.902 to 3.281) | 0.369 ns (2.912 to 3.281) |
| Power at the workload, typical | 37.22 mW | 37.24 mW |
| Static IR drop, VDD | 2.605 mV (0.217%) | 2.606 mV (0.217%) |
| EM, worst at 1.25 times (`make em-check`) | 19.63% of the LEF limit | 19.63% |
| Wire length | 2.881 m | 2.917 m |

The worst revision B setup path runs from the receiver FIFO's read register
through a new cone to `count_malformed` (runs/b1_revision_b_eco.rst). The
ECO's record is build/revb/reports/eco_record.txt, with an excerpt in
runs/reports/r27_revb.txt.

## Release 1.1 (revision A)

Release 1.1 is run R25: `make signoff THREADS=8 SIGNOFF_ARGS=--record` from
a clean clone at 015c083 with an empty build folder and an empty HOME. It
replaces release 1.0 (run R22, 011976e), whose clock tree missed the skew
target. Commits after 015c083 change only documents, records and the formal
proofs in tb/formal, which `make signoff` does not run.

Sign-off on R25 gives **SIGNOFF OPEN**: 28 groups pass, DRC (0 markers), LVS
(26 of 26), antennas, slack, clocks, IR and faults (11 of 11) among them, and
the one open item is sign-off's `top_layer`, a `tool:` row of
`signoff/pending`. **The design is therefore not signed off**, since only
SIGNOFF PASS is. `signoff run signoff/tympanum.toml --release` on R25's
database, with R25's figures in runs/signoff.csv, gives SIGNOFF FAIL with 29
groups passed (record 17 of 17 among them); routing fails on the same
`top_layer` item, because the release bars allow no open row. In the clean
clone the lock group was not applicable, since no locked copy of the limits
stood beside it; `signoff run --only lock` in the project's own checkout
passed 2 of 2. Every one of the project's own sign-off scripts passes on R25:
`make reset-sim`, `scan-sim`, `clock-check`, `em-check`, `layer-check`,
`check-floorplan` and `pad-check`. The ECO stage found nothing to repair on
sign-off's extraction and passed the routed database on unchanged.

| Item | R25 | Cause |
|---|---|---|
| `top_layer`, a `tool:` row | 29 nets above Metal5 | Sign-off counts the 29 chip ports, whose pins are the kit's bond pads on TopMetal2, as routing. It still does on signoff 1.6d. `make layer-check` finds no signal or clock wire or via above Metal5 and stands in for it. |

## Targets and results

Figures are sign-off's on revision B, the release, in run R37 (commit
fea1743) unless the row names one of the project's checks. Release 1.2's
figures on R27 are in its table above and in runs/runs.csv.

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
| Cells | 40,000 planned as placed (ABC's buffers and fill left out), 62,000 ceiling | 45,784 placed, 34,348 of them logic (sign-off's `logic_cells`); the base has 45,438, by kind below; cell area 808,283 um2 | R37 |
| Scan chains | 8, balanced, lock-up latches between trees | 8 chains, `make scan-sim` passes on the final database: 6,767 bits through 8 chains, 40 strobed outputs in 4 captures | R37 |
| Bench, gate level | the same reports from random and all-ones starts | 12 tests from three seeds and all-ones, on revision B's synthesized netlist and the ECO's final netlist | R37 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control; the 20 mutants of the saturation are caught by eco/revb/mutants.py | R37 |
| Line and branch coverage | 90% | 99.7% of lines, 99.65% of branches | R37 |

### Cells by kind

`make cell-kinds` (flow/scripts/cell_kinds.tcl) counts a database's cells by
the instance names and masters that each flow step gives them. Every cell
must fall in exactly one kind. On a final database the placed kinds must add
up to sign-off's `placed_cells`, from a report made on that same database,
and the logic to its `logic_cells` on the base or the ECO's kinds to its
`cells_added` on revision B. `make signoff` runs it on both final databases.
R27's columns come from the script run on R27's databases after the run, and
R31's and R37's from those runs' own `make signoff`:

| Kind | R27 base | R27 revision B | R31 base | R31 revision B | R37 base | R37 revision B |
|---|---:|---:|---:|---:|---:|---:|
| Logic from synthesis | 34,219 | 34,000 | 34,219 | 34,000 | 34,219 | 34,000 |
| Scan enable tree | 938 | 938 | 938 | 938 | 938 | 938 |
| Scan lock-up latches | 62 | 62 | 62 | 62 | 62 | 62 |
| Tie cells | 1,262 | 1,262 | 1,262 | 1,262 | 1,262 | 1,262 |
| SRAM input buffers | 68 | 68 | 68 | 68 | 68 | 68 |
| Repair buffers, timing-driven placement | 3,199 | 3,197 | 3,199 | 3,197 | 3,199 | 3,197 |
| Clock tree, builder's other buffers | 1,329 | 1,329 | 1,329 | 1,329 | 1,329 | 1,329 |
| Clock tree, builder's leaf buffers | 814 | 814 | 813 | 813 | 813 | 813 |
| Clock tree, builder's dummy loads | 592 | 592 | 0 | 0 | 0 | 0 |
| Clock leaf buffers for cut-off sinks | 6 | 6 | 7 | 7 | 7 | 7 |
| Rx_clk register subtree balance | 4 | 4 | 5 | 5 | 5 | 5 |
| Clk delay balance | 171 | 171 | 427 | 427 | 303 | 303 |
| Hold and delay cells | 2,411 | 2,411 | 3,018 | 3,018 | 2,782 | 2,782 |
| Repair buffers, repair_design and repair_timing | 254 | 254 | 249 | 249 | 255 | 255 |
| Antenna diodes | 137 | 137 | 172 | 172 | 196 | 198 |
| Revision B ECO, new cone gates | 0 | 421 | 0 | 421 | 0 | 421 |
| Revision B ECO, tie cells | 0 | 0 | 0 | 0 | 0 | 0 |
| Revision B ECO, isolation buffers | 0 | 102 | 0 | 102 | 0 | 102 |
| Revision B ECO, repair buffers | 0 | 44 | 0 | 49 | 0 | 42 |
| **Placed cells** | **45,466** | **45,812** | **45,768** | **46,119** | **45,438** | **45,784** |
| Fill | 96,300 | 96,260 | 97,061 | 96,997 | 97,483 | 97,411 |
| Decap | 0 | 0 | 0 | 0 | 0 | 0 |
| Taps | 0 | 0 | 0 | 0 | 0 | 0 |
| SRAMs | 10 | 10 | 10 | 10 | 10 | 10 |
| Pad ring (pads, corners, fillers, bond pads) | 282 | 282 | 282 | 282 | 282 | 282 |

Sign-off's `placed_cells` counts every row cell with a signal pin, so the
antenna diodes are in it and fill, decap and taps are not. The flow places no
decap and the kit needs no tap cells. Sign-off's `logic_cells` (34,219)
counts the synthesized netlist without buffers and ties. The floorplan
removes ABC's buffers, and the placement replaces the synthesis ties with
shared ones. The builder names only its sink clusters' buffers
`clkbuf_leaf_*`, and 515 of its other buffers in R27 drive registers too, so
the two tree rows split the tree by name and not by level; `make
clock-analysis` splits it by level. R31's `clk` delay balance counts the 13
buffers ahead of the bypass muxes (`clkbuf_skew_mux_*`).

## What changed since R22

Release 1.0's clock check timed the routed tree without its wires. OpenSTA
takes the extractor's parasitics only through SPEF, and the check extracted
and timed in one session, so every clock net carried its pins' load alone.
R22's `clk` read 0.958 ns that way and 1.469 ns (1.737 to 3.206 ns) once the
check wrote and read back a SPEF extracted as sign-off extracts it. The
builder balances each clock gate's subtree apart from the rest of the tree,
and the set buffer's gates took 1.40 to 1.55 ns from their clock pin to their
registers where the interpolator's held-peak gates took 0.53 ns.

The flow now balances `clk` by adding delay (runs/r23_clock_balance.rst).
From the root down, each tree net's load pin whose subtree lies below a window
of 0.30 ns under the latest sink gets a chain of clock buffers ahead of it.
This runs at the clock stage on the placement estimate, and again in the
route stage on the global routes, which take leaf wires round the SRAMs: R23,
balanced at the clock stage alone, routed at 0.520 ns. Clock gates whose
enable has little setup slack hang as late as the window allows, since the
enable is timed at the gate's clock pin. R25's routed `clk` spreads over
0.379 ns, and func setup at the slow corner rose from +0.014 ns (R22) to
+0.172 ns.

R25 places 1,591 cells more than R22 (45,466 against 43,875). The balance's
own buffers are 171 of them. Every `clkbuf_skew_*` buffer comes from
flow/scripts/clock_balance.tcl, which R22's flow did not have, and the logs'
`FLW-0091` lines add up to the same count: 80 after the tree and 22 in the
slow-corner session of the clock stage, and 69 on the global routes. The
scripts and inputs up to the placed database are the same at 011976e and
015c083, so the other 1,420 most likely came from the clock and route stages
too. R22's database was not kept, so they can't be split by kind.

The third surviving mutant, the sequencer's write position without its reset,
now has a tool proof that the lanes read the same samples for any start
(tb/formal, doc/verification.rst).

## Open items

Beyond the rows above:

- Release 1.3 closes `clk` at 0.375 ns against the 0.40 ns target, 0.025
  ns in hand, on a balance after detailed routing (a 0.36 ns window: the
  balance read 0.351 ns on its estimates and the routed database 0.375 ns in
  R36 and R37; trial T17 read 0.364 and 0.380 ns).
- Release 1.3 has 2,782 hold and delay cells, 371 more than release 1.2, and
  `clk` arrives about 0.6 ns later at the slow corner (3.870 ns mean against
  3.284). The goal of fewer hold cells is not met; the hold cells were not
  analysed further after runs/c20_clock_power.rst.
- The power recovery did not try clustering per clock gate, gated registers
  placed near their gate or a tree with fewer levels, and it did not size
  logic down on the global routes (runs/c20_clock_power.rst).
- Revision B's post-route repair (`flow/scripts/eco_post.tcl`) only buffers
  new nets over a slew or load limit, at their driver; it does not run the
  resizer's setup repair, which stopped with a segmentation fault in its
  first move on an earlier ECO database with the new cells alone free
  (runs/b1_revision_b_eco.rst). A setup miss without a slew or load miss
  would be left to sign-off.
- Revision B's `DROPPED` and `REPORTS_DROPPED` reach 0xFFFF only in the
  unit benches, since the top-level bench would need 1.6 million stimulus
  words, and `MALFORMED` and `TRUNCATED` only in `reset_chip`'s capture-mode
  part, where a byte arrives every `clk` cycle (doc/verification.rst).
- The ECO size goals are written with the `[frozen]` table from each build's
  netlist step, by the rule that R27's goals came from (575 cells and 962
  nets on R27's base), because R28's base removed one cell more than R27's.
- `signoff run --release` was not run on R27 or R37. On R25 it gave SIGNOFF FAIL
  on the same `top_layer` item alone, since the release bars allow no open
  row.

- The post-route ECO stage (`make eco`, flow/scripts/eco.tcl, the block's
  settings in flow/tympanum/eco.tcl) balances `clk` and repairs on sign-off's
  extraction only what sign-off would fail. Its setup repair only resizes,
  since a pin swap stopped it with a segmentation fault on R23's database,
  and on R28's database the resizing crashed too, so the stage reports a
  setup miss and leaves it to sign-off. Since 68a1a11 it routes its changes
  with every other wire held (revision B's routing step), where the
  installed router had left 72 trunk nets open on R16 and 76 on R34
  (runs/r16_signoff.rst, runs/r32_capture_skew.rst). The held-wire step
  stops when a held clock net lies over a new pin; neither T17 nor R36 met
  one.
- The capture-mode output budget is a two-period path that rests on the test
  program strobing outputs only after the last capture pulse. The scan
  simulation's tester asserts it (`make scan-sim`, with the one-period strobe
  entered as a fault), which checks the bench's tester, not a production test
  program.
- Three mutants survive, and sign-off counts them. Each has a proof in
  tb/formal that it changes nothing the pins show (doc/verification.rst). The
  proof for the history write position's reset models the history memory in
  the harness and assumes no set is taken in the first cycle after `rst_n`,
  which the set buffer's own reset gives.
- The hand-off views' Liberty models have no arcs for the output port and
  `tx_ready`, which are timed against the divided clock made inside the chip
  (doc/integration.rst).
- The SRAM Liberty's `A_DOUT` max_capacitance unit is worked round in a build
  copy (flow/scripts/corners.tcl), and the SRAMs have no -40 C view: their
  -55 C view stands in at the fast corner.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference model's checks, `signoff run signoff/tympanum.toml
--only lock,design,bench,coverage,mutants`, the same for revision B's copy
(`signoff/tympanum_revb.toml`) with its counter unit benches, the flow through global placement
with its checks for unconstrained endpoints, constraints that match nothing,
illegal macros and unconnected supplies in every mode, `signoff run --early`
on the placed database, and `flow/scripts/check_floorplan.tcl`, which holds
the placed design to the floorplan and scan targets. It took 12 minutes on
three threads from a clean clone at 5c4105f, and 8 minutes from a clean
clone at 3ff861a, revision B's checks included.

Revision B: `make revb` (the ECO to build/revb/6_final.gds, with its record
in build/revb/reports/eco_record.txt), `make revb-src` and `make revb-synth`
(its sources and synthesis), `make revb-frozen` (the generated
signoff/tympanum_revb_frozen.toml), `make picture-revb` (its routed picture).
`make handoff`, `make picture-ir` and `make power-corners` read revision B's
database and sign-off run by default.

Other targets: `make synth`, `make floorplan`, `make power`, `make place`
(placed database and per-mode slack reports in `build/tympanum/reports/`),
`make cts`, `make route`, `make final`, `make gds`, `make picture`,
`make picture-routed`, `make eco` (the post-route ECO on sign-off's
extraction), `make handoff` (GDS, abstract, netlists, Liberty per corner,
SPEF and SDC with a manifest, doc/integration.rst), `make picture-ir` and
`make power-corners` (doc/power_integrity.rst), `make cell-kinds` (cells
by kind, above), `make clock-analysis` (the clock network's power by
component and `clk`'s insertion by stage from a sign-off run,
runs/c20_clock_power.rst), `make picture-clock` (`clk`'s tree by level),
`make power-stage` (a stage's workload power on the flow's wire estimate,
with a sign-off run's activity) and `make revb-frozen` (revision B's
`[frozen]` table and ECO size goals from its netlist step). `THREADS` pins the thread count (default 8); the runs
recorded here used 8. A stage runs again only when the content of its inputs
changes. From synthesis to GDS the flow took 57
minutes on 8 threads in R25, 42 of them in the route stage, with
four threads of formal proofs sharing the machine for most of it.

`make signoff` builds release 1.1 and revision B's ECO to GDS, runs `signoff
run signoff/tympanum.toml` and `signoff run signoff/tympanum_revb.toml` side by
side in every mode, corner and group (about an hour each, most of it DRC), and
then the project's own sign-off scripts on each, each a make target with a
deliberate fault entered under `[[fault]]`. `make signoff-base` and `make
signoff-revb` run one revision. On revision B the scripts read its patched RTL
and its final database, and `make check-floorplan` leaves utilization, an
RTL-freeze figure, to the base's placed database (`FLOORPLAN_SKIP`).

| Target | Checks |
|---|---|
| `make reset-sim` | four-state reset in Icarus: no control output unknown after reset |
| `make scan-sim` | a shift through all eight chains on the placed netlist, and capture pulses with the test program's timing, whose assertions hold the capture constraints' two-period output path; on revision B, the copy's script (eco/revb/scan.patch) on the ECO's final database, whose chains hold the hold repair's delay cells |
| `make clock-check` | insertion delay per clock and skew against 0.40 ns; the trunk's rule, its routed widths and its spacing to other nets (narrowing within 5 um of a pin counted as taper); `clk`'s sinks by group |
| `make pad-check` | the built south row against the previous part's pin order, and two core supply pads a rail on the north, east and west |
| `make em-check` | every core supply wire and via at 1.25 times the workload current against half its LEF DC limit, from sign-off's per-segment currents |
| `make layer-check` | no signal or clock wire or via above Metal5; port pins above it only on bond pads |
| `make check-floorplan` | utilization, keep-outs, pin sides and order, macro orientation, chains, read registers, routing layers |
| `make revb-wire-check` | revision B only: every net keeps release 1.1's wires shape for shape, the router's patches included, unless the ECO routed it or removed its driver, and every clock trunk net keeps them (build/checks_revb/trunk_wires.txt) |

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
| `eco/` | revision B's patches, the script that applies them to a copy (`make revb-src`), its mutant script and its fault |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | top-level testbench and its stimulus, generated by `model/make_cases.py` |
| `model/` | reference model |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `flow/scripts/`, `flow/tympanum/` | shared stage scripts and the block's setup, floorplan and grid |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |

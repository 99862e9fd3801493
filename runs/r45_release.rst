R45: release 1.6
================

Run R45 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
clone at 14d9231, with an empty build folder and an empty HOME, from 21:26
to 23:51 (2 h 25 min). The base reached GDS after 70 minutes (56 of them in
the route stage) and revision B after 81; the two sign-off runs and the
project scripts took the rest. ``make handoff RUN=R45`` then wrote
revision B's views in the same clone.

14d9231 differs from release 1.5's 9446ffa in the ECO's routing alone: a
held clock trunk wire keeps its doubled spacing everywhere except within
3 um of its own net's pins (runs/t27_trunk_spacing.rst). Synthesis,
placement, the clock tree and the route stage gave R42's files byte for
byte (``1_synth.v``, ``4_2_placed.odb``, ``5_1_cts.odb``,
``5_2_route.odb``). The base's ECO
made the same three edits as in R44 (the ready clock mux's input moved from
``clknet_group_188`` to ``clknet_group_24``, ``antenna_buffer0`` ahead of
``hold16582/A``, 4 nets routed in one pass), and revision B's ECO routed
677 nets in three passes (52, 1 and 0 markers) with no clock net in the
way, as in trial T27. Revision B's GDS is byte for byte T27's.

Both verdicts are SIGNOFF OPEN with the ``top_layer`` tool row alone open
(signoff 1.6d still counts the bond pads' TopMetal2 as routing)::

  SIGNOFF OPEN tympanum (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record
  SIGNOFF OPEN tympanum_revb (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

Gate simulation passed 24 of 24 on both, slack 57 of 57, clocks 21 of 21,
faults 13 of 13 on the base, frozen 7 of 7 and goals 11 of 11 on revision
B. Every project script passed on both configurations, ``make
clock-check`` among them::

  base:       PASS trunk/spacing: 0 of 10867 trunk wire segments closer than twice the minimum spacing to another net's shape (230 closer only at pin access, ...)
  revision B: PASS trunk/spacing: 0 of 10867 trunk wire segments closer than twice the minimum spacing to another net's shape (235 closer only at pin access, ...)

==================================== ================== ==================
Figure                               Base               Revision B
==================================== ================== ==================
Power at the workload (mW)           31.94              31.95
Clock group (mW)                     8.79               8.80
Setup, func, slow (ns)               +0.296             +0.285
Setup, capture, slow (ns)            +0.296             +0.284
Hold, fast (ns)                      +0.049             +0.050
Port skew, capture, slow (ns)        0.304              0.321
``clk``, ``make clock-check`` (ns)   1.467 to 1.818     1.467 to 1.817
Placed cells                         43,266             43,567
Cell area (um2)                      774,331            777,044
Wire length (m)                      2.859              2.880
GDS sha256                           8e6fd44c...97d1404 649d8ae9...c471833
==================================== ================== ==================

Revision B's ECO added 541 cells, removed 240 and rerouted 917 nets, within
the goals of signoff/tympanum_revb_frozen.toml (553, 240 and 968), which
``make revb-frozen`` wrote again from R45's netlist step unchanged. It has
219 antenna diodes, one fewer than R44's revision B. Setup in func at the
slow corner is 4 ps below R44's (+0.289 ns); that path was not read.

``make handoff RUN=R45`` passed in 23 s and wrote 361 MB to
``build/revb/handoff``; its manifest names the database (sha256
109ad72e...c3cc49e), commit 14d9231 and sign-off's OPEN verdict on this
database, GDS and constraints. ``make hold-analysis`` was not run.

After the run, ``signoff run signoff/tympanum_revb.toml --release --out
build/signoff_revb_release`` ran in the clone on revision B's final
database (15 minutes)::

  SIGNOFF FAIL tympanum_revb (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels

The ``top_layer`` item alone failed, since the release bars take no pending
row. Record passed 17 of 17 against R45's rows in runs/signoff.csv. Its DRC
noted that the kit's extra rules were not run, since the design has over
10,000 cells.
runs/reports/r45_signoff.txt holds excerpts of the run's output.

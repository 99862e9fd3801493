R47: release 1.7
================

Run R47 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
clone at a38cc95, with an empty build folder and an empty HOME, from 11:21
to 12:47 (1 h 26 min). The base reached GDS after 35 minutes (26 of them in
the route stage) and revision B after 44; the two sign-off runs took 44 and
39 minutes, about 40 of each in DRC. ``make handoff RUN=R47`` and ``make
picture-revb`` then ran in the same clone.

a38cc95 differs from release 1.6's 14d9231 in the power grid and the
project's checks:

- The core supply rings lie 5.0 um apart instead of 2.0 um
  (flow/tympanum/pdn.tcl). Their north and south sides run parallel on
  TopMetal2 along the whole core, 10 um wide, and the kit's recommended rule
  TM2.bR asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a
  parallel run of more than 50 um. The inner ``VSS`` ring stays 4.5 um from
  the core; the outer ``VDD`` ring moves 3 um out.
- ``make wide-space-check`` (flow/scripts/wide_space_check.py) measures
  M1.e, M1.f, Mn.e, Mn.f and TM2.bR on the whole final GDS with shielding
  off, among the scripts after sign-off, with a deliberate fault
  (``topmetal2_line_beside_ring``) and tests on small layouts in ``make
  ci``.

The ring change was first built in trial R46 (cb321f1), stopped after the
base's GDS; R47's base GDS is byte for byte R46's.

What the kit's deck misses
--------------------------

The kit's KLayout deck measures each of the five rules from the whole layer
to its parts wider than the rule's width with shielding on. A wide line lies
in both of those layers, so where both lines are wide each one's own edges
shield the pair. Run directly, flat, with the recommended rules on, on small
layouts: two 10 um TopMetal2 lines 2.0 um apart over 100 um give no TM2.bR
marker, a 10 um and a 4 um line give one; two 0.40 um Metal2 lines 0.22 um
apart give no Mn.e marker, a 0.40 and a 0.20 um line give one. On the
TopMetal2 of the power grid that 14d9231 draws (the power stage's database
on R46's floorplan, with 14d9231's flow/tympanum/pdn.tcl), the deck finds
nothing and ``flow/scripts/wide_space_check.py`` finds two TM2.bR markers,
at (1622.40, 347.38) and (1622.40, 1451.90), 2,562.97 x 2.00 um each, the
gaps between the rings' south and north sides. With a8d92e2's grid it finds
none.

Run alone on each cell of the kit's standard-cell, I/O, bond pad and SRAM
libraries, the check finds nothing.

Results
-------

Both verdicts are SIGNOFF OPEN with the ``top_layer`` tool row alone open
(signoff 1.6d still counts the bond pads' TopMetal2 as routing)::

  SIGNOFF OPEN tympanum (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record
  SIGNOFF OPEN tympanum_revb (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

Gate simulation passed 24 of 24 on both, slack 57 of 57, clocks 21 of 21,
faults 14 of 14 on the base (``topmetal2_line_beside_ring``: the command
exited with 2 and printed ``WIDE FAIL rule/TM2.bR``), frozen 7 of 7 and
goals 11 of 11 on revision B. DRC ran 863 KLayout rules, the extra rules
among them, and density, with no marker. Every project script passed on
both configurations::

  base:       WIDE PASS: every space beside a wide line meets its rule in tympanum of build/tympanum/6_final.gds; markers: M1.e on Metal1 0, M1.f on Metal1 0, Mn.e on Metal2 0, ..., TM2.bR on TopMetal2 0
  revision B: WIDE PASS: every space beside a wide line meets its rule in tympanum of build/revb/6_final.gds; markers: M1.e on Metal1 0, M1.f on Metal1 0, Mn.e on Metal2 0, ..., TM2.bR on TopMetal2 0

==================================== ================== ==================
Figure                               Base               Revision B
==================================== ================== ==================
Power at the workload (mW)           31.95              31.96
Clock group (mW)                     8.80               8.81
Setup, func, slow (ns)               +0.275             +0.275
Setup, capture, slow (ns)            +0.274             +0.274
Hold, fast (ns)                      +0.057             +0.057
Port skew, capture, slow (ns)        0.410              0.416
``clk``, ``make clock-check`` (ns)   1.472 to 1.794     1.472 to 1.795
Supply, worst, ``make em-check``     28.16%             28.23%
Placed cells                         43,240             43,541
Cell area (um2)                      774,246            776,966
Wire length (m)                      2.856              2.877
GDS sha256                           bae91815...23b6fae ffd0d4cc...82e30fb
==================================== ================== ==================

Revision B's ECO added 541 cells, removed 240 and rerouted 914 nets, within
the goals of signoff/tympanum_revb_frozen.toml (553, 240 and 968). It routed
674 nets in four passes (40, 4, 1 and 0 markers) with no clock net in the
way. The base's ECO moved the ready clock mux's input from
``clknet_group_188`` to ``clknet_group_24`` and buffered no antenna pin.

R47 was built on another build machine than R45, and its placement is not
R45's: 43,240 placed cells on the base against 43,266, port skew 0.416 ns
against 0.321 and the worst supply segment at 28.23% against 22.01%. The
ring is not the cause. On R47's machine, a38cc95 with 14d9231's
flow/tympanum/pdn.tcl, built from synthesis to ``make place`` in a separate
folder, puts all 40,124 instances of the placed database at the same place
and orientation as R47 does. The paths behind the port skew and the supply
segment were not read.

``make handoff RUN=R47`` passed in 16 s and wrote 361 MB to
``build/revb/handoff``; its manifest names the database (sha256
d2e40783...28f6a1b), commit a38cc95 and sign-off's OPEN verdict on this
database, GDS and constraints. ``make hold-analysis`` was not run.

After the run, ``signoff run signoff/tympanum_revb.toml --release --out
build/signoff_revb_release`` ran in the clone on revision B's final
database (19 minutes)::

  SIGNOFF FAIL tympanum_revb (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels

The ``top_layer`` item alone failed, since the release bars take no pending
row. Record passed 17 of 17 against R47's rows in runs/signoff.csv. Its DRC
noted that the kit's extra rules were not run, since the design has over
10,000 cells.

runs/reports/r47_signoff.txt holds excerpts of the run's output.

Tympanum-CDA releases
=====================

Tympanum-CDA has had eight releases. Each but 1.5 is one run of ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone, with an empty
build folder and an empty HOME, at the commit named below, which is the
commit to build that release from. Release 1.5 was built in one clone by two
runs, as its section gives. None is signed off: sign-off's verdict on each is
SIGNOFF OPEN, and only SIGNOFF PASS is a sign-off. The README gives the
current release with its targets and open items. This document keeps what
each release measured and the runs that led from one release to the next.
The run table is runs/runs.csv, and the runs that decided something have
their own records in runs/.

======= ==================================== === ========== =========== ==================================================================
Release Configuration                        Run Built from Recorded in Verdicts
======= ==================================== === ========== =========== ==================================================================
1.7     revision B, core supply rings 5.0 um R47 a38cc95    df9909e     SIGNOFF OPEN on both configurations, ``top_layer`` row alone
        apart
1.6     revision B, trunk spacing kept by    R45 14d9231    27c5bf7     SIGNOFF OPEN on both configurations, ``top_layer`` row alone
        the ECO's routing
1.5     revision B, three RTL repairs and    R44 9446ffa    d4acab9     SIGNOFF OPEN on both configurations, ``top_layer`` row alone;
        ``scan_en`` timed                                                   revision B fails ``make clock-check``'s ``trunk/spacing``
1.4     revision B, clock tree by structure  R39 3ee61fc    cfeca81     SIGNOFF OPEN on both configurations, ``top_layer`` row alone
1.3     revision B on a leaner clock network R37 fea1743    f237147     SIGNOFF OPEN on both configurations, ``top_layer`` row alone
1.2     revision B on release 1.1's database R27 583a48f    1bf52a4     SIGNOFF OPEN on both configurations, ``top_layer`` row alone
1.1     revision A                           R25 015c083    696f23b     SIGNOFF OPEN, ``top_layer`` row alone
1.0     revision A                           R22 011976e    dc40088     SIGNOFF OPEN, ``top_layer`` row alone; ``make clock-check`` failed
======= ==================================== === ========== =========== ==================================================================

The commit a release is built from is the one that its run's row in
runs/runs.csv gives. The "Recorded in" commit is the one that wrote the
run's figures into the README, the records and runs/signoff.csv.

Release 1.6 (revision B, trunk spacing kept by the ECO's routing)
-----------------------------------------------------------------

Release 1.6 is revision B, run R45, built from 14d9231 by one run of ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone with an empty
build folder and an empty HOME (2 h 25 min, runs/r45_release.rst). It has
release 1.5's RTL, constraints, floorplan, pins, outline and limits. In its
layout the ECO's routing keeps every new wire at twice the minimum spacing
from a clock trunk wire, except within 3 um of that trunk net's own pins, so
both configurations meet the trunk rule.

Its GDS is ``build/revb/6_final.gds`` of R45 (sha256 649d8ae9...c471833,
from ``build/revb/6_final.odb``, sha256 109ad72e...c3cc49e); the base's GDS
is 8e6fd44c...97d1404. Both verdicts are SIGNOFF OPEN with the
``top_layer`` tool row alone open: 29 groups pass on the base (gate
simulation 24 of 24, slack 57 of 57, clocks 21 of 21, goals 7 of 7, faults
13 of 13) and 30 on revision B (frozen 7 of 7, goals 11 of 11). Every
project script passed on both configurations. Revision B's ECO added 541
cells, removed 240 and rerouted 917 nets. ``make handoff RUN=R45`` passed;
``make hold-analysis`` was not run. ``signoff run --release`` on revision B
gave SIGNOFF FAIL on the ``top_layer`` item alone.

Its core supply rings lie 2.0 um apart, and their north and south sides run
parallel on TopMetal2 along the whole core, 10 um wide, so the layout breaks
the kit's recommended rule TM2.bR (5.0 um beside a TopMetal2 line wider than
5.0 um over a parallel run of more than 50 um) at two places, (1622.40,
347.38) and (1622.40, 1451.90). ``make wide-space-check`` finds these two on
the power grid that 14d9231 draws, taken from the power stage's database
alone; it was not run on R45's GDS. Sign-off's DRC passed on R45, since the
kit's deck finds no such marker where both lines are wide (README, Open
items). Release 1.7 moves the rings 5.0 um apart.

Release 1.6 against release 1.5, both revision B, sign-off's figures unless
a row names a project script:

================================================ ======================== ========================
Figure                                           R44 (release 1.5)        R45 (release 1.6)
================================================ ======================== ========================
Power at the workload, typical (mW)              31.95                    31.95
Power, clock group (mW)                          8.80                     8.80
``clk`` arrival, slow, ``make clock-check`` (ns) 1.467 to 1.817           1.467 to 1.817
trunk segments closer than twice the minimum     4 of 10,863              0 of 10,867
spacing, ``make clock-check``
Setup, func (ns, slow / typical / fast)          +0.289 / +1.990 / +2.612 +0.285 / +1.989 / +2.612
Setup, shift                                     +2.746 / +4.597 / +5.666 +2.754 / +4.604 / +5.670
Setup, capture                                   +0.289 / +0.889 / +1.080 +0.284 / +0.889 / +1.080
Hold, every mode                                 +0.185 / +0.092 / +0.050 +0.185 / +0.092 / +0.050
Port skew, capture, slow (ns)                    0.318                    0.321
Clock slew, typical (ps)                         108                      108
Static IR drop, VDD (%)                          0.168                    0.168
Wire length (m)                                  2.879                    2.880
Cell area (um2)                                  777,049                  777,044
Placed cells                                     43,568                   43,567
nets rerouted by revision B's ECO                915                      917
================================================ ======================== ========================

Cells by kind (``make cell-kinds``) in R45 are release 1.5's but for
revision B's antenna diodes, 219 in place of 220.

Release 1.5 (revision B, three RTL repairs and scan_en timed)
--------------------------------------------------------------

Release 1.5 is revision B, run R44, built from 9446ffa. It repairs three
faults of the RTL on both revisions: the receiver FIFO is written on the
``rx_clk`` edge that samples the pins, a status report takes every field in one cycle, and every
detector clear ends the report step. ``scan_en`` is timed in shift and
capture, its tree is ``sg13g2_buf_4`` throughout and the gate clones have a
tree of their own. The runs that led to it are trials T22 to T25 and runs
R40 to R44 (runs/t22_scan_enable.rst, runs/t23_receiver_and_scan_enable.rst,
runs/r40_release_candidate.rst, runs/r42_release_candidate.rst,
runs/r43_gate_clock.rst, runs/r44_release.rst).

R42 built synthesis to routing from a clean clone at 024a6be with an empty
build folder and HOME. R43 (b3af1e1) and R44 (9446ffa) continued in that
clone from the ECO stage, since no input of the stages up to routing changed
between those commits, which the stage hashes confirmed. Release 1.5 is the
first release not built by one run from an empty folder.

Its GDS is ``build/revb/6_final.gds`` of R44 (sha256 753f7c48...f1819b1,
from ``build/revb/6_final.odb``, sha256 a519371f...9874d0d); the base's GDS
is 10b856f2...c78b6aa. Both verdicts are SIGNOFF OPEN with the
``top_layer`` tool row alone open: 29 groups pass on the base (gate
simulation 24 of 24, goals 7 of 7, faults 13 of 13) and 30 on revision B
(frozen 7 of 7, goals 11 of 11). Every project script passed on the base.
On revision B all passed but ``make clock-check``, whose ``trunk/spacing``
item failed on 4 of 10,863 trunk segments, 0.216 um from wires that its ECO
had routed, since that ECO's routing gave up a trunk wire's doubled spacing
near the routed nets' pins (runs/t27_trunk_spacing.rst). Revision B's ECO
added 541 cells, removed 240 and rerouted 915 nets. ``make handoff``,
``make hold-analysis`` and ``signoff run --release`` were not run on R44.

Release 1.5 against release 1.4, both revision B, sign-off's figures unless a
row names a project script. Setup and hold in shift and capture include
``scan_en``'s paths, which release 1.4 held by case analysis.

================================================ ======================== ========================
Figure                                           R39 (release 1.4)        R44 (release 1.5)
================================================ ======================== ========================
Power at the workload, typical (mW)              31.44                    31.95
Power, clock group (mW)                          8.50                     8.80
Power, sequential group (mW)                     14.71                    14.96
Power, combinational group (mW)                  4.37                     4.34
Power, macro group (mW)                          1.19                     1.19
Power, pad group (mW)                            2.67                     2.67
``clk`` arrival, slow, ``make clock-check`` (ns) 1.452 to 1.810           1.467 to 1.817
``clk`` skew, slow, ``make clock-check`` (ns)    0.358                    0.350
clock trunk nets (with the rule)                 566                      599
Setup, func (ns, slow / typical / fast)          +0.248 / +1.891 / +2.521 +0.289 / +1.990 / +2.612
Setup, shift                                     +2.841 / +4.603 / +5.631 +2.746 / +4.597 / +5.666
Setup, capture                                   +0.248 / +1.541 / +1.497 +0.289 / +0.889 / +1.080
Hold, every mode                                 +0.171 / +0.117 / +0.068 +0.185 / +0.092 / +0.050
Port skew, capture, slow (ns)                    0.397                    0.318
Clock slew, typical (ps)                         103                      108
Static IR drop, VDD (%)                          0.163                    0.168
Wire length (m)                                  2.887                    2.879
Cell area (um2)                                  768,779                  777,049
Placed cells                                     43,645                   43,568
================================================ ======================== ========================

Cells by kind (``make cell-kinds``):

=============================================== ============== ======== ==============
Kind                                            R39 revision B R44 base R44 revision B
=============================================== ============== ======== ==============
logic from synthesis                            34,000         34,200   33,964
scan enable tree                                938            942      942
scan enable tree, gate clones                   0              23       23
scan lock-up latches                            62             63       63
tie cells                                       1,262          1,266    1,266
SRAM input buffers                              68             80       80
repair buffers, timing-driven placement         3,197          3,193    3,189
clock tree, builder's other buffers             65             63       63
clk trunk buffers                               38             50       50
clk group buffers                               232            239      239
clk group heads, ungated                        39             49       49
clock tree, builder's leaf buffers              1,209          1,214    1,214
clock tree, builder's dummy loads               0              0        0
clock gate clones                               156            153      153
clock leaf buffers for cut-off sinks            0              0        0
rx_clk register subtree balance                 5              6        6
clk delay balance                               7              13       13
hold and delay cells                            1,191          1,190    1,190
repair buffers, repair_design and repair_timing 0              302      302
antenna diodes                                  259            219      220
buffers ahead of antenna pins                   0              1        1
revision B ECO, new cone gates                  421            0        400
revision B ECO, tie cells                       0              0        0
revision B ECO, isolation buffers               102            0        103
revision B ECO, repair buffers                  44             0        38
placed cells                                    43,645         43,266   43,568
fill                                            100,067        99,587   99,578
decap                                           0              0        0
taps                                            0              0        0
SRAMs                                           10             10       10
pad ring (pads, corners, fillers, bond pads)    282            282      282
=============================================== ============== ======== ==============

Release 1.4 (revision B, clock tree by structure)
-------------------------------------------------

Release 1.4 is revision B, run R39, from a clean clone at 3ee61fc. Its GDS
is ``build/revb/6_final.gds`` of R39 (sha256 c42e5c49...5890a06, from
``build/revb/6_final.odb``, sha256 c6d874b0...783fca36). It has release 1.3's
RTL, function, floorplan, pins, outline and limits, and ``clk``'s tree built
by structure. The analysis behind it is runs/c30_clock_structure.rst, and
the runs that led to it are trials T19 to T21 and run R38
(runs/t19_structured_tree.rst, runs/t20_structured_tree.rst,
runs/r38_release_candidate.rst).

- Leaves take at most eight sinks within 200 um on one side of every SRAM,
  a group buffer at most eight leaves within 600 um, and each group has a
  head beside its buffer: the gate for a gate's first group, a clone of the
  gate with the same enable and test override for each further one, and an
  ``sg13g2_buf_1`` for registers without a gate. The trunk halves the heads
  at most eight loads and 0.45 pF a buffer, from a root at the pad.
- Nets into a clock gate's clock pin are trunk nets, in the clock stage and
  in ``make clock-check`` from one walk (flow/scripts/clock_nets.tcl).
- The route stage no longer balances on the global routes, and the table of
  per-register offsets from R31's extraction is retired. The ECO stage's
  balance on sign-off's extraction added no buffer on R39.
- ``make clock-check`` judges ``clk``'s latest arrival (goal 2.6 ns) and the
  cells from the pad to every register (goal 12), ``make cell-kinds`` the
  delay-balance buffers (goal 80) and the hold and delay cells (goal
  1,600), and sign-off's goals hold the power at R37's 32.75 and 9.90 mW.
- The ECO stage buffers a driver that ``repair_design`` leaves over a slew or
  load limit on the extraction (R38's one failing pin).

R39 took 2 h 39 min. Both verdicts are SIGNOFF OPEN with the ``top_layer``
tool row alone open: 29 groups pass on the base (goals 7 of 7, faults 12 of
12) and 30 on revision B (frozen 7 of 7, goals 11 of 11). Every project
script passes on both. Revision B draws 31.44 mW at the workload (clock
group 8.50 mW), the base 31.43 mW (8.49 mW). Revision B's ECO added 567
cells, removed 221 and rerouted 922 nets, within the goals of ``make
revb-frozen`` (575, 221 and 962).

``doc/clock_tree_r37.png`` and ``doc/clock_tree_r39.png`` draw ``clk``'s tree
before and after on revision B (``make picture-clock``).

Release 1.4 against release 1.3, both revision B, sign-off's figures unless a
row names a project script:

======================================================== ============================= =============================
Figure                                                   R37, revision B (release 1.3) R39, revision B (release 1.4)
======================================================== ============================= =============================
Power at the workload, typical (mW)                      32.75                         31.44
Power, clock group (mW)                                  9.90                          8.50
Power, sequential group (mW)                             14.58                         14.71
Power, combinational group (mW)                          4.40                          4.37
Power, macro group (mW)                                  1.19                          1.19
Power, pad group (mW)                                    2.68                          2.67
``clk`` arrival, slow, ``make clock-check`` (ns)         3.511 to 3.887                1.452 to 1.810
``clk`` skew, slow, ``make clock-check`` (ns)            0.375                         0.358
cells from the clk pad to a register                     23 to 28                      8 to 11
clock trunk nets (with the rule)                         1,127                         566
Setup, func (ns, slow / typical / fast)                  +0.153 / +1.579 / +2.326      +0.248 / +1.891 / +2.521
Setup, shift                                             +2.963 / +4.686 / +5.690      +2.841 / +4.603 / +5.631
Setup, capture                                           +0.153 / +1.579 / +2.192      +0.248 / +1.541 / +1.497
Hold, func                                               +0.172 / +0.094 / +0.044      +0.171 / +0.117 / +0.068
Hold, shift                                              +0.172 / +0.094 / +0.044      +0.171 / +0.117 / +0.068
Hold, capture                                            +0.172 / +0.094 / +0.044      +0.171 / +0.117 / +0.068
Port skew, capture, slow (ns)                            0.220                         0.397
Clock slew, typical (ps)                                 116                           103
Static IR drop, VDD (%)                                  0.178                         0.163
Supply EM, worst of the LEF limit, ``make em-check`` (%) 18.11                         18.99
Wire length (m)                                          2.933                         2.887
Cell area (um2)                                          808,283                       768,779
Placed cells                                             45,784                        43,645
hold and delay cells (``make cell-kinds``)               2,782                         1,191
delay-balance buffers (``make cell-kinds``)              303                           7
======================================================== ============================= =============================

Cells by kind (``make cell-kinds``), with the gate clones a kind of their own:

=============================================== ======== ============== ======== ==============
Kind                                            R37 base R37 revision B R39 base R39 revision B
=============================================== ======== ============== ======== ==============
logic from synthesis                            34,219   34,000         34,219   34,000
scan enable tree                                938      938            938      938
scan lock-up latches                            62       62             62       62
tie cells                                       1,262    1,262          1,262    1,262
SRAM input buffers                              68       68             68       68
repair buffers, timing-driven placement         3,199    3,197          3,199    3,197
clock tree, builder's other buffers             1,329    1,329          65       65
clk trunk buffers                               0        0              38       38
clk group buffers                               0        0              232      232
clk group heads, ungated                        0        0              39       39
clock tree, builder's leaf buffers              813      813            1,209    1,209
clock tree, builder's dummy loads               0        0              0        0
clock gate clones                               0        0              156      156
clock leaf buffers for cut-off sinks            7        7              0        0
rx_clk register subtree balance                 5        5              5        5
clk delay balance                               303      303            7        7
hold and delay cells                            2,782    2,782          1,191    1,191
repair buffers, repair_design and repair_timing 255      255            350      350
antenna diodes                                  196      198            259      259
revision B ECO, new cone gates                  0        421            0        421
revision B ECO, tie cells                       0        0              0        0
revision B ECO, isolation buffers               0        102            0        102
revision B ECO, repair buffers                  0        42             0        44
placed cells                                    45,438   45,784         43,299   43,645
fill                                            97,483   97,411         100,073  100,067
decap                                           0        0              0        0
taps                                            0        0              0        0
SRAMs                                           10       10             10       10
pad ring (pads, corners, fillers, bond pads)    282      282            282      282
=============================================== ======== ============== ======== ==============

Release 1.3 (revision B, power recovery)
----------------------------------------

Release 1.3 is revision B, run R37: ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from a clean clone at fea1743 beside the locked
limits, with an empty build folder and an empty HOME (2 h 35 min). It has
release 1.2's RTL, function, floorplan, pins and limits and a leaner clock
network: no dummy loads, ``sg13g2_buf_2`` leaf buffers, and ``clk``'s skew
closed after detailed routing on sign-off's extraction. The runs that led to
it are below (Power recovery: runs R31 to R37).

Its GDS is ``build/revb/6_final.gds`` of R37 (sha256 2e1c011b...07c4ea24,
from ``build/revb/6_final.odb``, sha256 79739706...9b94cc69). Trial T18's
build of revision B on R36's base gave the same two checksums.

- Both verdicts are SIGNOFF OPEN, each with sign-off's ``top_layer`` item
  alone open.
- Base: 29 groups pass, lock (3 of 3), DRC, LVS (26 of 26), antenna, slack
  (57 of 57), electrical, clocks, IR, goals (5 of 5) and faults (11 of 11)
  among them.
- Revision B: 30 groups pass, frozen (7 of 7), goals (9 of 9), equiv, rtl,
  bench, gate simulation, coverage and mutants on revision B's sources, DRC,
  LVS (26 of 26) and faults among them.
- Revision B draws 32.75 mW at the workload at the typical corner and 9.90
  mW in the clock group, the base 32.73 and 9.88 mW.
- Every project script of fea1743 passed on both: ``reset-sim``,
  ``scan-sim``, ``clock-check``, ``em-check``, ``layer-check``,
  ``check-floorplan``, ``pad-check``, ``cell-kinds``, and on revision B
  ``revb-wire-check`` (all 1,127 trunk nets wired as on the base). The
  scripts of the next release fail R37's databases: ``clock-check`` on the 36
  nets into clock gates' clock pins, which it now classes as trunk, on the
  depth (28 cells against 12) and on ``clk``'s latest arrival (3.887 ns
  against 2.6), and ``cell-kinds`` on 303 delay-balance and 2,782 hold and
  delay cells (runs/c30_clock_structure.rst).

- The record group was not applicable, since ``--record`` wrote R37's figures
  to the clone's runs/signoff.csv. Those rows are now the project's.
- Revision B's ``[frozen]`` table and ECO size goals are the output of ``make
  revb-frozen`` on R37's netlist step, by release 1.2's rule (221 removed
  cells; at most 575 cells added and 962 nets rerouted): 565 cells added,
  221 removed, 0 moved, 925 nets rerouted.

``doc/clock_tree_r27.png``, ``doc/clock_tree_r31.png`` and
``doc/clock_tree_r37.png`` draw ``clk``'s tree by level over the floorplan on
revision B of release 1.2, of the power recovery's run R31 and of release 1.3
(``make picture-clock``). The README's routed picture is now revision B of R39, and
the placed view of run P9 is ``doc/placed.png``. The table compares release 1.3
with release 1.2.

================================================ ============================= =============================
Figure                                           R27, revision B (release 1.2) R37, revision B (release 1.3)
================================================ ============================= =============================
Power at the workload, typical (mW)              37.24                         32.75
Power, clock group (mW)                          14.18                         9.90
Power, sequential group (mW)                     14.81                         14.58
Power, combinational group (mW)                  4.38                          4.40
Power, macro group (mW)                          1.19                          1.19
Power, pad group (mW)                            2.68                          2.68
clock tree, builder's other buffers              1,329                         1,329
clock tree, builder's leaf buffers               814                           813
clock tree, builder's dummy loads                592                           0
clk delay balance                                171                           303
clock leaf buffers for cut-off sinks             6                             7
rx_clk register subtree balance                  4                             5
hold and delay cells                             2,411                         2,782
placed cells                                     45,812                        45,784
``clk`` arrival, slow, ``make clock-check`` (ns) 2.912 to 3.281                3.511 to 3.887
``clk`` skew, slow (ns)                          0.369                         0.375
``clk`` mean arrival, sign-off, slow func (ns)   3.284                         3.870
Setup, func, slow / typical / fast (ns)          +0.115 / +1.699 / +2.399      +0.153 / +1.579 / +2.326
Setup, capture, slow / typical / fast (ns)       +0.115 / +1.617 / +1.895      +0.153 / +1.579 / +2.192
Setup, shift, slow / typical / fast (ns)         +2.905 / +4.644 / +5.661      +5.828 / +6.436 / +6.805
Hold, func, slow / typical / fast (ns)           +0.232 / +0.110 / +0.023      +0.172 / +0.094 / +0.044
Hold, capture, slow / typical / fast (ns)        +0.116 / +0.064 / +0.022      +0.172 / +0.094 / +0.044
Hold, shift, slow / typical / fast (ns)          +0.116 / +0.064 / +0.022      +0.172 / +0.094 / +0.044
Clock slew, typical (ps)                         113.1                         116.0
Port skew, capture, slow (ns)                    0.350                         0.220
Static IR drop, VDD (mV)                         2.61 (0.217%)                 2.14 (0.178%)
EM, worst at 1.25 times (``make em-check``)      19.63%                        18.11%
Wire length (m)                                  2.917                         2.933
Cell area (um2)                                  818,287                       808,283
================================================ ============================= =============================

The clock network's cells are ``make cell-kinds``'s (Cells by kind, below),
``clk``'s arrival and skew ``make clock-check``'s, and the EM figure ``make
em-check``'s, each on R37's final databases; the rest are sign-off's. The hold
and delay cells are more than R27's, not fewer, and ``clk`` arrives about 0.6
ns later than in R27 (the README's open items).

Power recovery: runs R31 to R37
-------------------------------

After release 1.2 the next release was to draw less power, with release
1.2's RTL, function, floorplan, pins and limits. Its goals stand in
signoff/tympanum_common.toml for both configurations: at most 33.5 mW at the
workload at the typical corner, 10% under R27's 37.24 mW, and at most 10.4 mW
in the clock group, which is what that leaves the clock network with every
other group at R27's figure (runs/c20_clock_power.rst). Run R31 met both
goals but missed one setup path in capture mode and the project's 0.40 ns
``clk`` skew target, so it was not released.

Run R31
~~~~~~~

R31 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone at
f4b6d8b beside the locked limits, with an empty build folder and an empty
HOME (2 h 4 min). Only the clock and route stages changed
(runs/c20_clock_power.rst, runs/r28_leaner_tree.rst):

- The tree's leaf buffers are ``sg13g2_buf_2`` and it has no dummy loads. Its
  own levels stay ``sg13g2_buf_8``, and ``clk``'s delay-balance chains are
  ``sg13g2_buf_4``.
- The route stage's sizing repair on the global routes keeps 0.35 ns of
  setup in hand, the clock stage's 0.10 ns and the measured gap to
  sign-off's extraction. Its incremental global routes allow congestion.
- After the route stage's last balance, buffers ahead of each bypass mux's
  ``clk`` input bring the mux's registers back to ``clk``'s median in test
  mode, for the capture-mode port skew.
- The ECO stage reports a setup miss on sign-off's extraction instead of
  calling the resizer, which crashes there.
- Revision B is the same ECO on the new base. Its ``[frozen]`` table and ECO
  size goals are written by ``make revb-frozen`` from the build's own netlist
  step, by release 1.2's rule, before sign-off reads them.

Both verdicts of R31 are **SIGNOFF FAIL**, each on one item: setup in
capture mode at the slow corner, -0.141 ns on the base and -0.120 ns on
revision B, at one of 13,730 endpoints. Scan chain 6's lock-up latch takes
``clk`` through the divided clock's bypass mux in test mode, the four buffers
ahead of that mux launch it 0.42 ns later, and its path to the next chain
flop carries 2.24 ns of hold delay cells. The item then stood in
signoff/pending with its figures. Apart from it and ``top_layer``, every group
passed on both, lock, goals, frozen (7 of 7), DRC, LVS, clocks and IR among
them.

Every project script passed on both (``reset-sim``, ``scan-sim``,
``em-check``, ``layer-check``, ``check-floorplan``, ``pad-check``,
``cell-kinds``, and on revision B ``revb-wire-check``, with every trunk net's
wires unchanged) except ``clock-check``. There ``clk`` spreads over 0.538 ns
on revision B and 0.533 ns on the base against the 0.40 ns target, with 59
history read registers of lane 4 early and five parser registers late. It
stood in signoff/pending too. The record group did not apply, since
``--record`` wrote R31's rows into the clone's runs/signoff.csv, and the
project's runs/signoff.csv kept release 1.2's rows.

================================================ ============================= ========================
Figure                                           R27, revision B (release 1.2) R31, revision B
================================================ ============================= ========================
Power at the workload, typical (mW)              37.24                         33.13
Power, clock group (mW)                          14.18                         10.27
Power, sequential group (mW)                     14.81                         14.58
Power, combinational group (mW)                  4.38                          4.41
Power, macro group (mW)                          1.19                          1.19
Power, pad group (mW)                            2.68                          2.68
clock tree, builder's other buffers              1,329                         1,329
clock tree, builder's leaf buffers               814                           813
clock tree, builder's dummy loads                592                           0
clk delay balance                                171                           427
clock leaf buffers for cut-off sinks             6                             7
rx_clk register subtree balance                  4                             5
hold and delay cells                             2,411                         3,018
placed cells                                     45,812                        46,119
``clk`` arrival, slow, ``make clock-check`` (ns) 2.912 to 3.281                3.608 to 4.146
``clk`` skew, slow (ns)                          0.369                         0.538
``clk`` mean arrival, sign-off, slow func (ns)   3.284                         4.074
Setup, func, slow / typical / fast (ns)          +0.115 / +1.699 / +2.399      +0.163 / +1.608 / +2.333
Setup, capture, slow / typical / fast (ns)       +0.115 / +1.617 / +1.895      -0.120 / +1.262 / +2.098
Setup, shift, slow / typical / fast (ns)         +2.905 / +4.644 / +5.661      +2.964 / +4.678 / +5.681
Hold, func, slow / typical / fast (ns)           +0.232 / +0.110 / +0.023      +0.243 / +0.139 / +0.072
Hold, capture, slow / typical / fast (ns)        +0.116 / +0.064 / +0.022      +0.243 / +0.139 / +0.072
Hold, shift, slow / typical / fast (ns)          +0.116 / +0.064 / +0.022      +0.243 / +0.139 / +0.072
Clock slew, typical (ps)                         113.1                         119.6
Port skew, capture, slow (ns)                    0.350                         0.261
Static IR drop, VDD (mV)                         2.61 (0.217%)                 2.21 (0.184%)
EM, worst at 1.25 times (``make em-check``)      19.63%                        17.88%
Wire length (m)                                  2.917                         2.933
Cell area (um2)                                  818,287                       813,758
================================================ ============================= ========================

R31's GDS is written without its write time (sha256 e57d86c2...7d09e2a, from
``build/revb/6_final.odb``, sha256 11f04228...417581f9), so a rebuild at
f4b6d8b repeats the checksum.

After R31: runs R32 to R35
~~~~~~~~~~~~~~~~~~~~~~~~~~

The commits after R31 change the hold repair, the route stage's balance and
its last global route (runs/r32_capture_skew.rst). Hold repair with both
corners loaded now leaves the divided clocks' launches to the one-corner
sessions, whose view of them is sign-off's, and the route stage's last step
relieves hold cells on capture-mode paths under its setup margin. The route
stage's balance takes each register's delay less its offset from R31's
extraction (``make clock-offsets``), with its chains at their loads. **No run
from R31 to R35 was releasable.**

- R32 (384c0c4) and R33 (897f13c), clean clones, were stopped: R32 by a
  machine restart after its balance ended at 0.538 ns on the global routes,
  and R33 as detailed routing began, on ``DRT-0352`` (guides that the
  incremental global routes left congested). A full global route of R33's
  database had no overflow, so the route stage now routes the whole design
  once more before detailed routing (a529edf).
- R34, a clean clone at a529edf, routed with 0 router violations and passed
  capture-mode setup, but that full route came after the antenna repair.
  The detailed router's own antenna repair then put in 357 diodes, up to 97
  on one net, which broke the fanout limit at 13 pins. The ECO stage
  repaired those on sign-off's extraction and rerouted 64 nets, and the
  router left 76 ``clk`` trunk nets open, as it did on R16. Sign-off failed
  routing, LVS and parasitics on those opens, and ``make clock-check`` read
  ``clk`` at 0.488 ns (3.422 to 3.910 ns) on the base, with 178 trunk
  segments closer than the rule's spacing. R35, the same with a 0.30 ns
  window, read 0.601 ns. Both sign-off runs were stopped before they ended
  (runs/r32_capture_skew.rst).
- Trials T15 and T16 from R34's clock stage: with the full global route
  ahead of the antenna repair, the detailed router's antenna check found 36
  nets (R34: 125), trunk spacing was clean before any ECO, and ``clk`` read
  0.470 ns on the routed database. Two full global routes of one tree read
  single registers up to 0.2 ns apart, so the route stage can't close ``clk``
  on global routes. The skew has to be mended after detailed routing, with
  its buffers routed while every other wire is held.

After R35: trials T17 and T18, runs R36 and R37
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage now closes ``clk``'s skew on sign-off's extraction, after
detailed routing, and routes what it changes with every other wire held
(68a1a11, runs/t17_post_route_balance.rst). It balances with the route
stage's procedure on the extracted delays (a 0.36 ns window under the latest
register), repairs as before, legalises the new and resized cells with every
other cell locked, moves any whose pins lie beside a held trunk wire
(``flow/scripts/eco_clear.py``), routes the changed nets with revision B's
held-wire step (``flow/scripts/eco_route.py``) and checks the result
(``flow/scripts/eco_check.tcl``). The route stage's full global route now
comes right after its balance, ahead of the antenna repair.

- Trial T17, that ECO stage on trial T15's routed database: 13 balance buffers
  and 36 nets routed. ``make clock-check`` passed, with ``clk`` at 3.498 to
  3.879 ns (0.380 ns) and every trunk segment at the rule's spacing. Sign-off
  on its base passed every group but the trial's record group and the
  ``top_layer`` tool row, at 32.723 mW with 9.878 mW in the clock group
  (runs/reports/t17_signoff.txt).
- R36, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone at
  68a1a11: the route stage gave T15's database to the byte, the ECO stage
  put in 16 buffers and read ``clk`` at 0.375 ns (3.511 to 3.887 ns). Revision
  B failed electrical and slack. Its repair step had put a buffer for a new
  ``nor2_1`` in the 4.8 um gap between history SRAMs 6 and 7, the legaliser
  moved it south of SRAM row B, and the held-wire route ran 1,353 um round
  the middle channel (3.42 ns of slew, setup -1.713 ns at 16 endpoints).
- Revision B's ECO now has a post-route repair (fea1743,
  ``flow/scripts/eco_post.tcl``). Each new net over a slew or load limit on
  the routed ECO's extraction gets an ``sg13g2_buf_8`` at its driver, routed
  with every other wire held. Trial T18, ``make revb`` at fea1743 on R36's
  build, buffered that one net, and sign-off's slack, electrical and
  parasitics groups then passed on revision B (setup +0.153 ns, hold +0.044
  ns) (runs/r36_release_candidate.rst).
- R37, ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone at
  fea1743, is release 1.3 (above). Its base equals R36's and its revision B
  T18's, figure for figure.

The power recovery did not try clustering per clock gate, gated registers
placed near their gate or a tree with fewer levels, and it did not size logic
down on the global routes. The hold cells were not analysed further after
runs/c20_clock_power.rst.

The post-route ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~

The post-route ECO stage (``make eco``, flow/scripts/eco.tcl, the block's
settings in flow/tympanum/eco.tcl) balances ``clk`` and repairs on sign-off's
extraction only what sign-off would fail. Its setup repair only resizes,
since a pin swap stopped it with a segmentation fault on R23's database, and
on R28's database the resizing crashed too, so the stage reports a setup
miss and leaves it to sign-off. Since 68a1a11 it routes its changes with
every other wire held (revision B's routing step), where the installed
router had left 72 trunk nets open on R16 and 76 on R34
(runs/r16_signoff.rst, runs/r32_capture_skew.rst). The held-wire step stops
when a held clock net lies over a new pin, and neither T17 nor R36 met one.

Revision B's post-route repair (``flow/scripts/eco_post.tcl``) only buffers
new nets over a slew or load limit, at their driver. It does not run the
resizer's setup repair, which stopped with a segmentation fault in its first
move on an earlier ECO database with the new cells alone free
(runs/b1_revision_b_eco.rst). A setup miss without a slew or load miss would
be left to sign-off.

The ECO size goals are written with the ``[frozen]`` table from each build's
netlist step, by the rule that R27's goals came from (575 cells and 962 nets
on R27's base), because R28's base removed one cell more than R27's.

Release 1.2 (revision B)
------------------------

Release 1.2 is revision B, run R27: ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from a clean clone at 583a48f with an empty build
folder and an empty HOME. It took 2 h 28 min. Commits after 583a48f up to
1bf52a4 change only documents and records.

The GDS of release 1.2 is ``build/revb/6_final.gds`` of R27 (sha256
6853bda4...6a32ee2, from ``build/revb/6_final.odb``, sha256
8ce0f68e...9a3f100e). ``make revb`` at 583a48f rebuilds the database to the
digit, and ``make handoff RUN=R27`` builds its views (doc/integration.rst).
That commit's GDS writer stored the write time in the library and structure
headers, so a rebuild there gives another GDS checksum, with every other byte
equal. The writer now stores none. ``flow/scripts/gds.py`` of later commits,
run twice on R27's ``build/revb/6_final.def``, gave sha256 30bc3b78...ff220b35
both times, and that file differs from R27's GDS in the time fields alone.

Revision B makes the status report's four error counters (``DROPPED``,
``TRUNCATED``, ``MALFORMED`` and ``REPORTS_DROPPED``) hold at 0xFFFF where
release 1.1 lets them wrap (doc/interface.rst, Status report). It is made as
an ECO on release 1.1's routed database. At 583a48f the frozen RTL, tests and
scripts still rebuild release 1.1, and revision B's sources are patches in
eco/revb, applied to a copy in build/revb/src. ``make revb`` synthesises the
copy with the frozen script, copies the 64 changed registers' new fan-in cones
into release 1.1's final database, places, repairs and routes only the new
logic and the nets whose pins changed, with every other wire held, and writes
build/revb/6_final.gds. signoff/tympanum_revb.toml signs it off with the same
limits, a ``[frozen]`` table on release 1.1's final database and ECO size
goals (runs/b1_revision_b_eco.rst).

Both verdicts of R27 are **SIGNOFF OPEN**, each with sign-off's ``top_layer``
item alone open, a ``tool:`` row of signoff/pending. **Neither is signed off**,
since only SIGNOFF PASS is.

- Release 1.1, rebuilt: 28 groups pass, DRC (0 markers), LVS (26 of 26),
  slack, clocks, IR and faults (11 of 11) among them. Its ``6_final.odb``,
  ``6_final.def`` and ``1_synth.v`` are byte for byte R25's.
- Revision B: 29 groups pass: frozen (7 of 7: ports, pins, pin order,
  outline, clock tree and the place of every kept cell), goals (7 of 7),
  equiv with revision B's synthesis, rtl, bench, gate simulation, coverage
  and mutants on revision B's sources, DRC (0 markers), LVS (26 of 26),
  antenna, slack, electrical, IR and faults among them.
- Every project script passes on both: ``reset-sim``, ``scan-sim``,
  ``clock-check``, ``em-check``, ``layer-check``, ``check-floorplan`` and
  ``pad-check``, and on revision B ``revb-wire-check``. On revision B they read
  its patched RTL and its final database. check-floorplan leaves utilization
  to the base's placed database, and scan-sim runs the copy's script, which
  traces chains through the final database's hold delay cells
  (doc/verification.rst).
- In the clean clone the lock group was not applicable, since no locked copy
  of the limits stood beside it. ``signoff run --only lock`` in the project's
  own checkout passed for both configurations. The record group was not
  applicable, since ``--record`` wrote R27's figures to runs/signoff.csv.
  ``signoff run signoff/tympanum_revb.toml`` in the project's checkout at
  1bf52a4, on a database byte for byte R27's (trial B12's), then gave
  SIGNOFF OPEN with the same row alone and 31 groups passed, lock (1 of 1)
  and record (17 of 17, against R27's rows) among them.

=========================================== =========================== =======================================================================================================================
Figure, R27                                 Release 1.1                 Revision B
=========================================== =========================== =======================================================================================================================
Placed cells                                45,466                      45,812: 567 added (523 cone gates and isolation buffers, 44 repair buffers), 221 removed, 0 moved, 0 kept cells resized
Nets rerouted (sign-off)                    none                        921; the ECO routed 700 (678 with changed pins, 22 held nets over new pins)
Clock trunk nets                            1,031                       all 1,031 wired as before, shape for shape (40,152 shapes); 44,912 nets unchanged (``make revb-wire-check``)
Setup, func, slow / typical / fast          +0.172 / +1.700 / +2.399 ns +0.115 / +1.699 / +2.399 ns
Setup, capture, slow                        +0.172 ns                   +0.115 ns
Setup, shift, slow                          +2.907 ns                   +2.905 ns
Worst hold                                  +0.022 ns                   +0.022 ns
``clk`` skew, slow (``make clock-check``)   0.379 ns (2.902 to 3.281)   0.369 ns (2.912 to 3.281)
Power at the workload, typical              37.22 mW                    37.24 mW
Static IR drop, VDD                         2.605 mV (0.217%)           2.606 mV (0.217%)
EM, worst at 1.25 times (``make em-check``) 19.63% of the LEF limit     19.63%
Wire length                                 2.881 m                     2.917 m
=========================================== =========================== =======================================================================================================================

The worst revision B setup path runs from the receiver FIFO's read register
through a new cone to ``count_malformed`` (runs/b1_revision_b_eco.rst). The
ECO's record is build/revb/reports/eco_record.txt, with an excerpt in
runs/reports/r27_revb.txt.

Release 1.1 (revision A)
------------------------

Release 1.1 is run R25: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from
a clean clone at 015c083 with an empty build folder and an empty HOME. It
replaced release 1.0, whose clock tree missed the skew target. Commits after
015c083 up to 696f23b change only documents, records and the formal proofs
in tb/formal, which ``make signoff`` does not run. R26 and R27 built release
1.1 again as revision B's base, and its final database was byte for byte
R25's.

Sign-off on R25 gives **SIGNOFF OPEN**: 28 groups pass, DRC (0 markers), LVS
(26 of 26), antennas, slack, clocks, IR and faults (11 of 11) among them, and
the one open item is sign-off's ``top_layer``, a ``tool:`` row of
signoff/pending. **The design is therefore not signed off**, since only
SIGNOFF PASS is. ``signoff run signoff/tympanum.toml --release`` on R25's
database, with R25's figures in runs/signoff.csv, gives SIGNOFF FAIL with 29
groups passed (record 17 of 17 among them). Routing fails on the same
``top_layer`` item, because the release bars allow no open row. In the clean
clone the lock group was not applicable, since no locked copy of the limits
stood beside it, and ``signoff run --only lock`` in the project's own checkout
passed 2 of 2. Every one of the project's own sign-off scripts passes on R25:
``make reset-sim``, ``scan-sim``, ``clock-check``, ``em-check``,
``layer-check``, ``check-floorplan`` and ``pad-check``. The ECO stage found
nothing to repair on sign-off's extraction and passed the routed database on
unchanged.

============================== ==================== ===========================================================================================================================================================================================================================
Item                           R25                  Cause
============================== ==================== ===========================================================================================================================================================================================================================
``top_layer``, a ``tool:`` row 29 nets above Metal5 Sign-off counts the 29 chip ports, whose pins are the kit's bond pads on TopMetal2, as routing. It still does on signoff 1.6d. ``make layer-check`` finds no signal or clock wire or via above Metal5 and stands in for it.
============================== ==================== ===========================================================================================================================================================================================================================

What changed since R22
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's clock check timed the routed tree without its wires. OpenSTA
takes the extractor's parasitics only through SPEF, and the check extracted
and timed in one session, so every clock net carried its pins' load alone.
R22's ``clk`` read 0.958 ns that way and 1.469 ns (1.737 to 3.206 ns) once the
check wrote and read back a SPEF extracted as sign-off extracts it. The
builder balances each clock gate's subtree apart from the rest of the tree,
and the set buffer's gates took 1.40 to 1.55 ns from their clock pin to their
registers where the interpolator's held-peak gates took 0.53 ns.

The flow now balances ``clk`` by adding delay (runs/r23_clock_balance.rst).
From the root down, each tree net's load pin whose subtree lies below a
window of 0.30 ns under the latest sink gets a chain of clock buffers ahead
of it. This runs at the clock stage on the placement estimate, and again in
the route stage on the global routes, which take leaf wires round the SRAMs.
R23, balanced at the clock stage alone, routed at 0.520 ns. Clock gates
whose enable has little setup slack hang as late as the window allows, since
the enable is timed at the gate's clock pin. R25's routed ``clk`` spreads over
0.379 ns, and func setup at the slow corner rose from +0.014 ns (R22) to
+0.172 ns.

R25 places 1,591 cells more than R22 (45,466 against 43,875). The balance's
own buffers are 171 of them. Every ``clkbuf_skew_*`` buffer comes from
flow/scripts/clock_balance.tcl, which R22's flow did not have, and the logs'
``FLW-0091`` lines add up to the same count: 80 after the tree and 22 in the
slow-corner session of the clock stage, and 69 on the global routes. The
scripts and inputs up to the placed database are the same at 011976e and
015c083, so the other 1,420 most likely came from the clock and route stages
too. R22's database was not kept, so they can't be split by kind.

The third surviving mutant, the sequencer's write position without its
reset, now has a tool proof that the lanes read the same samples for any
start (tb/formal, doc/verification.rst).

Release 1.0 (revision A)
------------------------

Release 1.0 is run R22: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from
a clean clone at 011976e with an empty build folder and an empty HOME. Run R17
was the first candidate and missed func hold at the output port
(runs/r16_signoff.rst). Sign-off on R22 gave SIGNOFF OPEN with only the
``top_layer`` tool row, and ``--release`` failed on that row alone. Of the
project's own sign-off scripts, ``make clock-check`` failed on ``clk``'s skew
at 0.958 ns against 0.40 ns, which was 1.469 ns once measured with the wires
(What changed since R22, above). R22 placed 43,875 cells, with func setup at
+0.014 ns at the slow corner and the worst hold at +0.045 ns (runs/runs.csv).
Release 1.1 replaced it.

Cells by kind
-------------

``make cell-kinds`` (flow/scripts/cell_kinds.tcl) counts a database's cells by
the instance names and masters that each flow step gives them. Every cell must
fall in exactly one kind. On a final database the placed kinds must add up to
sign-off's ``placed_cells``, from a report made on that same database, and the
logic to its ``logic_cells`` on the base or the ECO's kinds to its
``cells_added`` on revision B. ``make signoff`` runs it on both final
databases. R27's columns come from the script run on R27's databases after the
run, and R31's and R37's from those runs' own ``make signoff``.

=============================================== ========== ============== ========== ============== ========== ==============
Kind                                            R27 base   R27 revision B R31 base   R31 revision B R37 base   R37 revision B
=============================================== ========== ============== ========== ============== ========== ==============
Logic from synthesis                            34,219     34,000         34,219     34,000         34,219     34,000
Scan enable tree                                938        938            938        938            938        938
Scan lock-up latches                            62         62             62         62             62         62
Tie cells                                       1,262      1,262          1,262      1,262          1,262      1,262
SRAM input buffers                              68         68             68         68             68         68
Repair buffers, timing-driven placement         3,199      3,197          3,199      3,197          3,199      3,197
Clock tree, builder's other buffers             1,329      1,329          1,329      1,329          1,329      1,329
Clock tree, builder's leaf buffers              814        814            813        813            813        813
Clock tree, builder's dummy loads               592        592            0          0              0          0
Clock leaf buffers for cut-off sinks            6          6              7          7              7          7
Rx_clk register subtree balance                 4          4              5          5              5          5
Clk delay balance                               171        171            427        427            303        303
Hold and delay cells                            2,411      2,411          3,018      3,018          2,782      2,782
Repair buffers, repair_design and repair_timing 254        254            249        249            255        255
Antenna diodes                                  137        137            172        172            196        198
Revision B ECO, new cone gates                  0          421            0          421            0          421
Revision B ECO, tie cells                       0          0              0          0              0          0
Revision B ECO, isolation buffers               0          102            0          102            0          102
Revision B ECO, repair buffers                  0          44             0          49             0          42
**Placed cells**                                **45,466** **45,812**     **45,768** **46,119**     **45,438** **45,784**
Fill                                            96,300     96,260         97,061     96,997         97,483     97,411
Decap                                           0          0              0          0              0          0
Taps                                            0          0              0          0              0          0
SRAMs                                           10         10             10         10             10         10
Pad ring (pads, corners, fillers, bond pads)    282        282            282        282            282        282
=============================================== ========== ============== ========== ============== ========== ==============

Sign-off's ``placed_cells`` counts every row cell with a signal pin, so the
antenna diodes are in it and fill, decap and taps are not. The flow places no
decap and the kit needs no tap cells. Sign-off's ``logic_cells`` (34,219)
counts the synthesized netlist without buffers and ties. The floorplan
removes ABC's buffers, and the placement replaces the synthesis ties with
shared ones. The builder names only its sink clusters' buffers
``clkbuf_leaf_*``, and 515 of its other buffers in R27 drive registers too, so
the two tree rows split the tree by name and not by level. ``make
clock-analysis`` splits it by level. R31's ``clk`` delay balance counts the 13
buffers ahead of the bypass muxes (``clkbuf_skew_mux_*``).

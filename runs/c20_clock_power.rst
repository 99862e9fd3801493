C20 to C29: where release 1.2's power goes, and a leaner clock tree
===================================================================

Release 1.2 (revision B, run R27) draws 37.24 mW at the workload at the
typical corner. The part runs continuously for fifteen years, so we went
after the clock network, which sign-off puts at 14.18 mW. This record
breaks R27's power and ``clk``'s insertion down, gives what each change
to the tree measured at the clock stage, and sets the goals of the next
release from that.

The figures in the first three sections come from ``make clock-analysis``
(``flow/scripts/clock_analysis.tcl``) on R27's final databases with
sign-off's own per-instance power, extraction and activity. Its group
totals equal sign-off's ``power_mw`` to 0.0001 mW and its mean ``clk``
arrival equals sign-off's to 0.0001 ns.

Power by group (R27)
--------------------

=============  =========  ===========  ============  ========
Group          Instances  Internal mW  Switching mW  Total mW
=============  =========  ===========  ============  ========
clock              2,974        8.376         5.798    14.176
sequential         6,559       14.202         0.602    14.808
combinational    132,772        1.351         3.027     4.383
macro                 10        1.176         0.010     1.187
pad                   49        0.837         1.844     2.682
total                           25.941       11.282    37.236
=============  =========  ===========  ============  ========

The sequential group is the registers' internal power, and that is almost
all clock pin power: 1.14 uW for each of the 4,864 flops behind a clock
gate and 5.29 uW for each of the 1,633 flops without one. The RTL is
frozen, so the gating and the flops stay, and the 2.68 mW of the pads
(1.81 mW of it the 10 pF board load on ``tx_clk``) stay too. The
combinational group holds the 2,411 hold cells, which draw 0.04 mW
between them, because they sit on data paths that rarely toggle. What
can move is the clock group.

The clock network (R27, revision B)
-----------------------------------

=====================================  =====  ========  ==============================
Component                              Cells  Total mW  Masters
=====================================  =====  ========  ==============================
leaf buffers (drive a clock pin)       1,320     7.212  buf_8 1,202, buf_16 118
trunk buffers (drive a trunk net)        823     4.558  buf_8 760, buf_16 63
delay-balance chains (clkbuf_skew_*)     171     1.699  buf_8
dummy loads (clkload*)                   592     0.562  inv_1 to inv_8, buf_2, buf_8
clock gates                               53     0.095  slgcp_1
cut-off leaf buffers, rx_clk balance      10     0.043  buf_8
bypass muxes, clock inverters              5     0.008
=====================================  =====  ========  ==============================

Every builder buffer is ``sg13g2_buf_8`` or larger, whatever it drives. A
leaf buffer costs 5.5 uW, and 3.1 uW of that is its own internal power.
The dummy loads cost 0.87 mW in all, their own 0.56 mW and 0.30 mW for
switching their input pins. A delay-balance buffer costs 9.9 uW, since
most of them sit high in the tree on the ungated clock. Of the network's
7.63 mW of switching power, the registers' clock pins take 1.44 mW, the
tree's own pins 1.36 mW, the dummy loads' pins 0.30 mW, leaf wires 1.41
mW and the upper wires 1.31 mW.

``clk``'s insertion (R27, slow corner, func mode)
-------------------------------------------------

=============================  ========  ========  ========
Stage                          Min ns    Mean ns   Max ns
=============================  ========  ========  ========
pad                               0.333     0.336     0.914
trunk (balance chains within)     1.091     1.970     2.945
branch to gate or last buffer     0.000     0.087     0.202
clock gate, CLK to GCLK           0.159     0.205     0.237
gate subtree, GCLK to register    0.289     0.937     1.630
leaf                              0.108     0.141     0.201
total, 6,370 registers            3.106     3.284     4.039
=============================  ========  ========  ========

No ``clk`` register passes a bypass mux in func mode. The 4.039 ns
maximum is a lock-up latch timed on the falling edge; the flops end at
3.94 ns.

The gate subtrees set the floor. The set buffer's staging gate needs 1.83
ns from its clock pin to its latest register (0.20 ns in the gate and 1.63
ns in its subtree of 193 registers), so even hung from the pad's net its
registers can't arrive before 2.17 ns. The interpolator's held-peak gates
need only 0.50 ns. Everything else is delayed to the late gates by the
delay-balance chains, seven of which stand in series between ``clk_in``
and the register tree's root. The report lists each gate with its level,
enable slack and the predicted move one level up or down. The late gates
are the set buffer's three, the four correlator lanes' and the four
detector groups', and to shorten the trunk all of them would have to hang
higher together. Moving a gate up takes the same time off its enable's
setup slack, and the set buffer's waiting gate has +0.285 ns, so gate
moves alone could take at most about 0.2 ns off the insertion.

Changes measured at the clock stage
-----------------------------------

Each probe rebuilt the clock stage (``make cts``, four sessions) from
R25's placed database, which is R27's base byte for byte, and was read
with ``make power-stage``: the flow's own wire estimate on the placement,
at the typical corner, with R27's workload activity from sign-off. The
estimate reads 36.62 mW for the unchanged settings (C20) against 37.24 mW
that sign-off gives R27's final database, and its kinds match R27's
per-instance power. Balance is the ``clk`` spread after the slow-corner
session, setup the worst slack of that session, hold cells those at the
end of the stage.

====  ======================================  ========  ===============  =====  ======  =====
Run   Tree settings                           Power mW  clk ns           Skew   Setup   Hold
                                                                         chains ns      cells
====  ======================================  ========  ===============  =====  ======  =====
C20   R27's (buf_8, dummy loads, 100 um)         36.62  2.778 to 3.078     102   0.00   1,731
C21   buf_4 everywhere, no dummy loads           32.37  4.402 to 4.712     620  -0.22   2,744
C22   as C21, buffers 200 um apart               33.35  3.285 to 3.773     430  -0.06   1,824
C23   buf_8 tree, buf_2 leaves, 200 um           stopped in the stage's setup repair
C24   buf_8 tree, buf_4 leaves, no dummies       33.40  3.310 to 3.691     277  +0.24   2,323
C25   buf_8 tree, buf_2 leaves, no dummies       31.91  3.514 to 3.869     270  +0.08   2,468
C26   as C24, buffers 150 um apart               34.09  3.089 to 3.431     292  +0.19   2,253
C27   as C24, height 1 at buf_4                  32.78  3.511 to 3.883     382  -0.02   2,459
C28   as C24, heights 1 and 2 at buf_4           32.57  3.732 to 4.104     410  -0.06   2,611
C29   as C25, heights 0 and 1 at buf_2, buf_4    stopped in the stage's ``repair_design`` (ORD-2018)
====  ======================================  ========  ===============  =====  ======  =====

In C21 to C28 the delay-balance chains use the leaves' buffer size, and in
C20 ``sg13g2_buf_8``. A height counts buffer levels above the sinks
(``clock_height_buffers``, 0 for a buffer that drives a sink).

What each change saves, read from these rows:

* Dummy loads off: 0.87 mW by the analysis.
* Leaves at ``sg13g2_buf_4``: about 2.3 mW (C24 less the dummies), for
  0.3 ns more insertion. At ``sg13g2_buf_2``: about 3.8 mW (C25), for 0.6
  ns. A leaf buffer drives at most eight clock pins within 50 um, and the
  typical-corner slew repair took 13 of C25's leaf drivers up a size.
* Smaller buffers above the leaves: each level saves 0.2 to 0.6 mW but
  adds 0.2 to 0.5 ns of insertion, and with it balance chains and setup
  (C27, C28). With the whole tree at ``sg13g2_buf_4`` (C21) the insertion
  grew 1.6 ns and setup failed by 0.22 ns.
* Longer buffer spacing (C22, C26) cost power and skew: the builder then
  spends the saved repeaters on balance.
* Balance chains of ``sg13g2_buf_2``: 4.0 uW a buffer against 9.9 uW.

Not tried: hanging gates higher (about 0.2 ns at most, above), clustering per gate and moving
gated registers towards their gate, which change placement and so every
path that R27 closed, and fewer levels by a new topology. The tree's
insertion rises with the smaller leaves, so hold takes more cells than
R27's, not fewer; they cost under 0.05 mW in all.

Goals
-----

These stand in ``signoff/tympanum_common.toml`` for both configurations
and were committed before the first routed trial's results.

* Workload power at the typical corner at most 33.5 mW: 10% under R27's
  37.24 mW.
* Clock group power at most 10.4 mW. With every other group at R27's
  figure, the power goal leaves the clock group 37.24 - 33.5 = 3.74 mW
  less than its 14.18 mW. C25's clock network reads 9.3 mW at the clock
  stage, and R27's rose 0.43 mW from its clock stage (13.75 mW) to
  sign-off, so about 9.7 to 10.0 mW is expected.

The first routed trial takes C25's settings.

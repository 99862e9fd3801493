R31's two misses, their causes, and R32
=======================================

R31 (f4b6d8b) met the power recovery's goals but failed sign-off on one
capture-mode setup path and ``make clock-check`` on ``clk``'s skew (runs/
r28_leaner_tree.rst). Both causes were read on R31's own databases before any
change; the probes below ran on copies of R31's base build.

The capture-mode path: hold cells from a two-corner view
--------------------------------------------------------

The failing path runs from ``scan_lockup_6_5``, a lock-up latch on
``clk_div8``'s tree, through two ``sg13g2_dlygate4sd3_1`` cells (``hold16133``
from the clock stage's repair, ``hold18749`` from the route stage's last one;
2.24 ns at the slow corner) to a detector's ``best_time[3]`` scan data pin. In
capture mode the latch opens on ``clk``'s falling edge through the div8 bypass
mux, half a period before the capture.

The same path's func hold, read four ways:

=============================================  ============  ============
session                                        fast corner   slow corner
=============================================  ============  ============
sign-off (one corner a session, R31)           +1.295 ns     +3.536 ns
flow, one corner, flow's extraction            +1.30 ns      (not run)
flow, both corners, flow's extraction          +1.27 ns      +0.63 ns
flow, both corners, global routes of 5_1_grt   +1.38 ns      +0.70 ns
=============================================  ============  ============

With both corners loaded, the divided clock's launch at the slow corner takes
the fast corner's latency up to its divider, so the flow's repairs read this
path about 2.8 ns short at the slow corner and padded it. The flow already
kept the divided clocks' captures out of the two-corner repairs for the same
reason (R16); their launches now stay out as well, and the clock stage's
one-corner sessions repair both (``corners.tcl``, ``cts_corner.tcl``,
``eco.tcl``). Behind that, the route stage's last repair now times capture
mode and gives any hold cell on a path under its 0.35 ns margin the fastest
master that keeps func hold at 0.10 ns with both corners loaded
(``capture_setup.tcl``). On R31's ``5_1_grt.odb`` that step found the two
cells and changed neither, since the two-corner view held them at +0.70 ns:
it only acts where that view is sign-off's.

``clk``'s skew: the global routes' estimate against the extraction
------------------------------------------------------------------

``make clock-offsets`` (``flow/scripts/clock_offsets.tcl``) timed each of
``clk``'s 6,370 registers on R31's ``5_1_grt.odb``, routed globally again with
the route stage's settings, and on its ``6_final.odb`` with the flow's
extraction, as the balance and ``clock-check`` measure them. The estimate put
the registers 0.010 to 0.371 ns after the extraction, median 0.158 ns: the
balance's 0.318 ns on the global routes became 0.533 ns. The largest gaps lie
where a weak driver feeds a long wire: the balance chain ahead of lane 4's
history read registers (``clkbuf_skew_8315503``, ``sg13g2_buf_4``) drove
0.26 pF on the estimate and 0.16 pF extracted, and those registers stood
0.21 ns past the median gap. A probe that scaled every layer's capacitance by
0.8 for the estimate narrowed the registers' spread of gaps (1st to 99th
percentile) only from 0.174 to 0.150 ns, since the leaf wires were already
near their extraction.

So the route stage's balance now takes each register's delay less its offset
from the median gap (``flow/tympanum/clock_offsets.tcl``, generated from R31 by
``make clock-offsets``; 3,337 registers 0.020 ns or more from the median,
-0.148 to +0.213 ns). With the offsets taking up most of the gap, its window
is 0.34 ns, leaving 0.06 ns of the 0.40 ns target for what they miss; on
R31's routed database a 0.30 ns window would have left 576 registers below it
and 0.34 ns 134. The table describes R31's tree: registers whose branch
changes take the offset of their old branch, and the clock stage's balance,
on the placement estimate, doesn't use it.

R32 and trial T12 (384c0c4)
---------------------------

Trial T12 ran 384c0c4 with a window of 0.30 ns and the balance's chains at
their driver: its passes added 64, 29, 42 and 38 buffers, and the third moved
the top by 0.34 ns (the interpolator's ``state_q[2]``), so it ended at
0.394 ns on the offset delays. R32, a clean clone at 384c0c4, added 44, 20, 6
and 41 buffers, its fourth pass raised the top to 4.319 ns, and it ended at
0.538 ns. Both were stopped before detailed routing. A chain at its driver
keeps the driver's long wire to the loads on the chain's output, so the
chains now stand at their loads' centroid on the global routes, and the
balance takes up to six passes (897f13c). Trial T13 at 897f13c converged in
three passes (44 and 6 buffers) at 3.617 to 3.954 ns, 0.336 ns on the offset
delays; the capture relief found 8 endpoints under 0.35 ns, the worst
+0.189 ns at a detector's clock gate enable, and no hold cell on them. It was
stopped in detailed routing by a machine restart.

R33 and trial T14: congested guides
-----------------------------------

R33 (a clean clone at 897f13c, ``make signoff THREADS=8``) repeated T13's
balance to the digit (3.617 to 3.954 ns, skew 0.336 ns, the same capture
figures). Trial T14, the same commit with a window of 0.30 ns (7 threads),
added 64 buffers in 55 chains and ended at 3.655 to 3.954 ns, 0.299 ns. Both
stopped as detailed routing began, on ``DRT-0352 Input route guides are
congested``, after six ``GRT-0115`` warnings from the incremental global
routes, which allow congestion since f4b6d8b. Read from R33's
``5_1_grt.odb``, written just before, no guide carries the congested flag, and
a full ``global_route`` of that database with the route stage's layers and
adjustments (1 min 8 s, 4 threads) finished with no overflow on any layer:
3.851 m of global wire, Metal2 29.2% and Metal3 30.1% used. The overflow is
one that the incremental routes leave, not the placement's, so the route
stage now routes the whole design globally once more after its last change,
and overflow there stops the run as it does at the first global route.

R34 and R35: a full global route before detailed routing
--------------------------------------------------------

R34 is a clean clone at a529edf (window 0.34 ns) and R35 the same with the
window at 0.30 ns (a commit in its clone only), both ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` side by side with empty build folders and
HOMEs. Both repeated their balance (R34 as R33, 0.336 ns with 44 buffers;
R35 as T14, 0.299 ns with 64), the final full global route had no overflow
(Metal2 to Metal5 at 17.4% of their capacity) and detailed routing ended with
0 violations. Neither is releasable:

- The full global route came after the route stage's antenna repair, which
  had placed 100 diodes for the incremental routes. On the new routes the
  detailed router's antenna check found 125 nets over the ratio, and its
  repair put in 342 diodes and then 15, up to 97 on one net: a
  ``sg13g2_buf_8`` repair buffer (``wire18176``) drove 105 pins and
  ``clkbuf_6_13_0_clk_in_regs``, a trunk net, 25. R34's ``5_2_route.odb``
  had 13 pins over the Liberty fanout limit of 8, 3 over the slew limit and
  2 over the load limit.
- The ECO stage repairs what sign-off would fail, so it resized 3 cells and
  put 34 buffers in 18 nets (R35: 5 and 16 in 11), and routed 64 nets
  (R35: 46) with the trunk rule's spacing relaxed to the LEF's. As on R16,
  the router then left trunk nets open: sign-off's routing and LVS found 76
  open nets on each, all of them ``clk`` tree nets (``clknet_6_*_clk_in_regs``
  and others), 516 Metal2 and 268 Metal3 spacing markers on R34 and 76 nets
  without complete parasitics. ``make clock-check`` found 178 trunk wire
  segments (R35: 110) closer than twice the minimum spacing, where R31 had
  none.
- ``clk`` spread over 0.488 ns on R34's base (3.422 to 3.910 ns) and 0.601 ns
  on R35's (3.388 to 3.989 ns), against the 0.40 ns target. The tighter
  window spread wider: the balance was judged on the incremental routes, and
  the full route that followed it moved the leaf wires.
- Capture-mode setup passed on both bases, so that pending row no longer
  matches a miss; R34's base failed the load limit at one hold cell
  (``hold16293/X``, 349 fF against 300 at the slow corner).

The runs were stopped in sign-off: R34's revision B run was killed when the
machine ran out of memory with four sign-off runs and a trial side by side,
and stopping R35 stopped R34's base run too, since both had one process
group. Their figures above come from their logs, ``make clock-check`` run on
each base's ``6_final.odb`` into a folder of its own, and the sign-off
groups that had finished.

The order to try next, in trial T15 from R34's clock-stage database: the full
global route straight after the balance and the bypass mux delays, with the
balance's figure read again on it, and the antenna repair, the repairs after
rerouting and the capture relief on those routes, so that no diode is placed
for routes that are then replaced.

Trials T15 and T16: how far the global routes can judge ``clk``
---------------------------------------------------------------

Both started from R34's clock-stage database and reran only the route stage
(6 threads), with scripts changed in their copies only.

T15 moved the full global route from the end of the stage to just after the
balance and the bypass mux delays, so that the antenna repair, the repairs
after rerouting and the capture relief work on those routes. The detailed
router took the later incremental routes without ``DRT-0352``, and its
antenna check found 36 nets over the ratio (R34: 125), which took 75 diodes
(R34: 342 in the first round), and 6 more in a second round. Its
``5_2_route.odb`` still had 4 pins over the fanout limit, the worst
``clkbuf_6_18_0_clk_in_regs`` with 22 loads, most of them diodes, so the ECO
stage would still reroute. ``make clock-check`` on that database, before any
ECO, found every trunk net routed and no trunk segment closer than the
rule's spacing (R34's 178 came with the ECO stage's reroute), and ``clk`` at
3.397 to 3.868 ns, 0.470 ns. The same tree, read on the balance's last
incremental routes at 3.617 to 3.954 ns (0.336 ns), read 3.509 to 3.943 ns
(0.434 ns) on the full global route that followed.

T16 did the same and also ended each balance pass with a full global route in
place of an incremental one, so that each pass judged routes of the kind that
reach the detailed router. Its six passes added 44, 29, 31, 18, 2 and 2
buffers; the third raised the top to 4.445 ns at the report memory's read
register, and the sixth began from 3.665 ns where the fifth had ended at
3.795 ns, with only 2 buffers between them. It ended at 3.800 to 4.138 ns
(0.338 ns), about 0.2 ns later than R34, and the full route after the bypass
mux delays read the same tree at 3.690 to 4.213 ns (0.522 ns). T16 was
stopped there.

So two full global routes of one tree place single registers up to 0.2 ns
apart, more than the 0.06 to 0.10 ns that the window keeps for the step to
the routed wires, and no window on the global routes holds ``clk`` within
the 0.40 ns target after detailed routing. The skew has to be judged and
mended on the detailed routes: a balance after detailed routing on the
flow's extraction, whose new buffers are routed with every other wire held,
as revision B's ECO routes, with every trunk net's wires compared before and
after, as ``make revb-wire-check`` compares them for revision B.

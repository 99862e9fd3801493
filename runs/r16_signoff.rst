R15 to R17: the ECO stage on a full database, and the sign-off of R16
=====================================================================

R16 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone
with an empty build folder and an empty HOME. It started at 1bbacd0. While its
route stage ran, the clone was fast-forwarded to a0ba524, whose only change to
the flow is ``flow/scripts/eco.tcl``; every stage before the ECO kept its
content stamp, so they are the stages that a0ba524 builds.

The ECO stage on R15's routed database
--------------------------------------

R15's routed database (7f9e273) is the same as a later clean run's up to the
route stage. Three forms of the ECO stage were run on it, each after reading
the one before:

==========================  =================================================
form                        what happened
==========================  =================================================
incremental global route,   5 nets to route, 0 router markers, then one net
pins taken off and back     unrouted (``ODB-0232 Net net16632 is not
                            routed``). A test on that database showed why:
                            ``global_route -end_incremental`` in a session
                            that starts from a database reported
                            ``GRT-0009 rerouting 0 nets``, so a net that the
                            repair made got no guides.
the same, with the antenna  the same net unrouted; the antenna diode had gone
rounds in the bracket       onto another net
a whole global route after  5 nets routed, one antenna diode, 0 router
each change (a0ba524)       markers, every net routed. The flow's own
                            extracted view after it: worst setup -0.16 ns
                            (``tx_clk`` outputs), worst hold -0.95 ns
                            (divided clocks' reset pins)
==========================  =================================================

R16's sign-off (a0ba524)
------------------------

SIGNOFF FAIL. The figures are in ``build/signoff_full/report.json`` of that
run; the ones that decided the next run:

=======================================  =====================================
item                                     R16
=======================================  =====================================
setup, func, slow / typ / fast           +0.178 / +1.789 / +2.436 ns
setup, shift, slow                       +2.881 ns
setup, capture, slow / typ / fast        -4.618 / -1.569 / +0.162 ns, 2
                                         endpoints, led by ``scan_lockup_6_4``
                                         to ``tx_valid``'s scan input
hold, worst of all modes and corners     +0.045 ns (shift, fast)
slew and load                            met (the pending slew row "nothing
                                         fails under it")
die, utilization                         3,245 x 1,797 um (5.831 mm2), 55.3%
power at the workload                    35.5 mW
grid                                     136 supply pins of the 68 SRAM input
                                         buffers on no net
routing, LVS, parasitics                 72 signal nets open, all trunk clock
                                         nets (``clk_in``, ``clknet_*``), with
                                         204 Metal2 and 55 Metal3 spacing and
                                         105 minimum-area markers around them
DRC                                      M2.b 155, M2.d 43, M2.e 18, M3.b 52,
                                         M3.d 53, M3.e 27, M4 26, M5 2
clock slew, typical                      9 pins at up to 0.501 ns against
                                         0.150 ns, behind the set buffer's
                                         gates, whose nets are among the open
=======================================  =====================================

The causes, each read from the run:

- **Capture setup.** The path runs through ten ``dlygate4sd3`` cells (6.8 ns at
  the slow corner) that the route stage's hold repair put in for the divided
  clocks. With both corners loaded, the lock-up latch on ``clk_div8_ready``
  into ``tx_valid`` on ``clk_div8`` read as a hold miss of several ns. A
  session with the fast corner alone, on sign-off's extraction of R16's final
  database, reads that path at +2.676 ns of hold with the ten cells
  (2.471 ns), +0.205 ns without them.
- **Routing.** Sign-off's routing check on R16's route-stage database gives
  only the ``top_layer`` tool row; on its ECO database the 72 opens and the
  markers above. The ECO's router, run on the whole routed database to route
  five changed nets, broke the trunk nets although it reported 0 markers. The
  same ECO on R16's routed database with the trunk rule taken off the 855 trunk
  nets while it routed (in place of the rule's spacing at the LEF's) left 73
  trunk nets open, with 102 minimum-area markers on them, in sign-off's routing
  check. The opens lie where a trunk net meets a pin (``clkbuf_leaf_5_...``
  ``/A on Metal1 ... does not reach clkload415/A``), where the route stage
  narrows the trunk's wire to the pin. The installed router, run on a routed
  database, thus cannot leave these nets as they were, and the stage must not
  route unless it has to.
- **Grid.** ``global_connect`` leaves dont-touch cells out; the SRAM input
  buffers were made dont-touch before it ran.
- **What the ECO was for.** Sign-off's ``electrical`` and ``slack`` groups on
  R16's route-stage database: slew, load and func setup met (both pending rows
  "nothing fails under it"), only the capture path above missing. The ECO's
  four changes answered two fanout misses that were antenna diodes counted as
  loads, two loads within its 10% margin, and setup misses of the divided and
  forwarded clocks that sign-off does not find.

C17: clock gates at the tree level nearest the median
-----------------------------------------------------

The clock stage on R16's placed database with ``clock_gate_taps`` set to 1
(cts.tcl): 22 clock gates moved, four tree buffers left without loads, and
``make clock-check`` read ``clk``'s skew at 0.972 ns (1.767 to 2.738 ns),
against 1.209 ns (1.757 to 2.966 ns) in R16. The late end moved from the set
buffer's and the detector groups' gated registers to a lock-up latch; the early
end stayed at the detectors' ungated ``best_time`` registers. The flow's worst
hold after the stage's repair read -1.66 ns against -1.18 ns in R16. A first
form of the search moved the receiver FIFO's gates onto ``clk``'s tree, since
the bypass muxes' select reads no case value through the ``test_mode`` pad;
the search now leaves any gate whose registers another clock reaches. A second
form stopped with a segmentation fault in ``repair_design`` after it had
destroyed unloaded tree buffers with the timing graph built. The setting stays
off: it was not carried to routing or sign-off.

R17
---

R17 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone
with an empty build folder and an empty HOME, started at c9b1e68: the divided
clocks' captures are left out of the flow's hold repair, and the SRAM input
buffers get their supplies before they are made dont-touch. Its make was held
after the route stage while the ECO stage's next form was tried on R16's
routed database, and the clone was fast-forwarded to 5c4105f before the ECO
stage ran. The ECO stage then found no slew or load pin over its limit inside
the pad ring, no setup and no hold miss, and passed the routed database on
unchanged (``FLW-0090``). Stage times on 8 threads: route 2,634 s, the rest
from synthesis to GDS 735 s.

=======================================  =====================================
item                                     R17 (sign-off)
=======================================  =====================================
setup, func, slow / typ / fast           +0.001 / +1.685 / +2.376 ns
setup, shift, slow / typ / fast          +2.949 / +4.673 / +5.682 ns
setup, capture, slow / typ / fast        +0.001 / +1.399 / +1.536 ns
hold, func, slow / typ / fast            -1.055 / -0.630 / -0.404 ns, 10
                                         endpoints: ``next_data_q`` on clk
                                         to the output port's registers on
                                         ``clk_div8``
hold, shift and capture                  +0.149 / +0.085 / +0.038 ns
slew, load, fanout                       met
clock slew, typical                      7 pins at up to 0.221 ns against
                                         0.150 ns (``staging_q[1]``, 170 um
                                         from its leaf's other registers)
port skew, capture, slow                 0.499 ns against 0.5 ns
DRC, LVS, antennas, grid, parasitics     clean
routing                                  only the ``top_layer`` tool row
IR drop                                  VDD 2.24 mV, VSS 2.02 mV
power at the workload                    35.6 mW at the typical corner
placed cells, cell area, utilization     43,813, 786,715 um2, 55.2%
clock-check on the routed database       ``clk`` 0.956 ns (1.324 to 2.280
                                         ns), ``rx_clk`` 0.529 ns,
                                         ``clk_div8`` 0.068 ns; trunk width
                                         and spacing met on 9,697 segments
=======================================  =====================================

The hold misses are the cost of the change that fixed capture: R16's hold
repair of the divided clocks put delay on these D paths too (R16 read them at
+1.43 ns of hold at the fast corner alone), and on the lock-up latch's scan
path, where it broke capture. A repair that holds the divided clocks' D paths
at one corner and leaves their scan inputs alone is the next change; it is
not in the flow.

Release checks on R17's database: ``signoff run signoff/tympanum.toml
--release -j 6``, run beside R17's own sign-off from the same clone before
R17's figures were recorded, gave SIGNOFF FAIL. DRC (0 markers), LVS (26 of
26), faults (11 of 11) and 22 other groups passed; slack failed on func hold
and on two pending rows that R17 no longer needs, clocks on the typical
corner's clock slew, electrical on the pending slew row, routing on the
``top_layer`` tool row, and record on three figures compared with the run
recorded before R17. R17's own sign-off then wrote its figures to
runs/signoff.csv. The project's scripts after it: reset-sim, scan-sim (6,767
bits through 8 chains, 4 captures), em-check (worst 19.0% of the LEF limit
at 1.25 times the workload), layer-check, check-floorplan and pad-check pass;
clock-check fails on the skew of ``clk`` and ``rx_clk``.

After R17's figures and pending file were committed (e544a3b), ``signoff run
signoff/tympanum.toml --release -j 14`` on the same database gave SIGNOFF
FAIL: 27 groups passed, DRC, LVS, faults and record among them; slack (func
hold), clocks (clock slew) and routing (the ``top_layer`` tool row) failed.

R9 to R12: wire RC from sign-off's extraction
=============================================

Cause
-----

R5F's worst setup path (-1.608 ns, report memory ``A_DIN[4]``) looked
harmless in the route stage, whose last estimate read -0.31 ns. The net that
lost the time, ``_25934_`` from a ``sg13g2_nand2_1`` north of SRAM row B to
its load south of it, had a global route through the middle channel, so the
detour was known before detailed routing. Its length was not the problem. The
estimate's capacitance was. The platform's ``setRC.tcl`` gives Metal5 half
the capacitance that sign-off extracts and every via a tenth of the technology
LEF's resistance:

==========  ========================  ========================
layer       platform (ohm/um, fF/um)  fitted to R5F (ohm/um, fF/um)
==========  ========================  ========================
Metal2      2.535, 0.169              0.439, 0.137
Metal3      1.543, 0.183              0.440, 0.159
Metal4      0.631, 0.166              0.435, 0.147
Metal5      0.684, 0.086              0.440, 0.161
Via1 to 4   2 ohm a cut               20 ohm a cut
==========  ========================  ========================

``_25934_`` runs 1,189 um on Metal5 of 1,465 um. Sign-off's typical
extraction gives it 306 fF, the platform's values 149 fF and the fitted ones
233 fF.

Fix
---

``flow/scripts/fit_rc.py`` (``make wire-rc RUN=...``) reads each signal net's
length per layer and its vias from the routed database, and fits per-layer
resistance and capacitance by least squares to the totals of sign-off's
typical SPEF, 41,525 nets, median error 0.39 fF. The result is
``flow/tympanum/wire_rc.tcl``, and every stage estimates with it through
``flow/scripts/wire_rc.tcl``, capacitance times 1.12 at the slow corner and
0.88 at the fast one, as sign-off scales it. The route stage's electrical
repair keeps 15% in hand for the fit's spread (25% from R11 on). The same
commit (54c15a4) also put two SRAM pins on a tie cell, not eight, gave
``tx_ready_q``'s scan input a buffer of its own ahead of hold repair, and kept
the north supply strap 2.4 um from its own net's stripes (TM1.b).

R9
--

R9 ran from the power stage at 54c15a4 to GDS (8 threads, route stage
2,577 s). With the fitted RC the route stage's first estimate read -6.84 ns
(R5F: -2.65 ns), and its repairs left -0.64 ns in the flow's two-corner view
at ``tx_data[4]``, an output port whose budget follows the forwarded clock.
The final stage's extraction read -0.41 ns there and -0.11 ns inside the
core. ``make signoff SIGNOFF_ARGS=--record`` at e147082 ran the whole
command (DRC 3,628 s, LVS 1,041 s) and the project's scripts, all of which
passed. Verdict SIGNOFF FAIL, 24 groups passed.

==============================  ==========================  ==========================
item                            R5F                         R9
==============================  ==========================  ==========================
setup, func, slow               -1.608 ns, 4 ends           -0.114 ns, 3 ends
setup, capture, slow            -1.608 ns, 23 ends          -1.429 ns, 24 ends
recovery, func, slow            -0.528 ns, 337 ends         met
hold, worst                     +0.040 ns                   +0.019 ns
slew, slow corner               57 pins, 3.506 ns           13 pins, 2.936 ns
load, slow corner               17 pins, 395 fF             none
port skew, capture, slow        0.339 ns                    0.544 ns
antenna                         passed                      1 net, 227 against 200
DRC                             TM1.b 1                     clean
cell area, utilization          772,325 um2, 55.1%          783,120 um2, 55.5%
power, IR drop                  35.8 mW, 2.23 mV            36.0 mW, 2.18 mV
==============================  ==========================  ==========================

What was left:

- func: ``u_interpolator.channel_q[2]`` to ``u_detectors.best_left[15]``,
  -0.114 ns, 3 ends.
- capture: the scan input of ``tx_ready_q``, -1.429 ns. Hold repair had put
  six delay cells (4.5 ns at the slow corner) on it, for a hold miss of
  -1.8 ns that only the flow's two-corner session sees. Sign-off read its
  hold with the chain at +1.92 ns (func, fast corner).
- port skew: ``tx_ready_q`` at 3.095 ns against a mean of 2.551 ns.
- slew: a 1.6 mm scan enable net on a ``sg13g2_buf_1``
  (``scan_enable_0_5``, 2.94 ns), the ``test_mode`` pad's output at
  1.55 ns against 1.2 ns, and three SRAM pins at up to 0.64 ns against
  0.595 ns. Every mode holds ``scan_en`` and ``test_mode`` constant, so the
  resizer never repaired their nets.
- antenna: one Metal2 net after two rounds of diodes.

R10 and R11
-----------

R10 (5d590e2, from the clock tree stage on R9's placement) left the scan
input out of hold repair and hung the bypass mux's clk input from the
nearest register leaf. Sign-off's timing groups (``--only
slack,clocks,electrical,antenna``) read func setup -0.402 ns, hold at that
scan input -0.030 ns at the fast corner, capture setup -0.958 ns and port
skew 0.654 ns, worse than R9. The falling edge of the clk pad's output comes
0.64 ns after its rising one at the slow corner, and ``tx_ready_q`` takes
that edge in test mode. The func path ran through 31 ``sg13g2_buf_1``
rebuffer cells in series within 30 um, the chains that ``repair_timing`` can
leave where a net turns round an SRAM row.

R11 (9889829 and then 24e833a, route stage on R10's tree) was stopped in its
global route, since R10's sign-off figures called for a new clock stage.

R12
---

R12 (bb45948, from the clock tree stage on R9's placement) puts one delay cell
on ``tx_ready_q``'s scan input in place of hold repair there, hangs the bypass
mux's clk input three levels above the nearest register leaf
(``clknet_4_2_0_clk_in_regs``, about 0.4 ns earlier), removes chained rebuffer
cells after each setup repair in the route stage and repairs by sizing after
that, frees ``scan_en`` and ``test_mode`` for the electrical repair with 25%
in hand, and puts in antenna diodes with a 20% ratio margin over up to three
rounds.

The route stage took 2,604 s to 0 router violations. It removed 4 chained
rebuffer cells after the first setup repair and none after the second, and
its antenna rounds after detailed routing found 19, 2, 1 and then 0 nets.
``make signoff SIGNOFF_ARGS=--record`` at bb45948 ran the whole command on
R12 (DRC 3,657 s, LVS 924 s) and the project's scripts, all of which passed.
Verdict SIGNOFF FAIL, 26 groups passed. DRC, LVS, antennas and clocks are
clean. The groups that failed did so on R12's misses below and on the rows
for R9's recovery, load and TM1.b misses, which R12 no longer has.

==============================  ==========================  ==========================
item                            R9                          R12
==============================  ==========================  ==========================
setup, func, slow               -0.114 ns, 3 ends           -0.056 ns, 1 end
setup, func, typical / fast     +1.687 / +2.393 ns          +1.685 / +2.388 ns
setup, capture, slow            -1.429 ns, 24 ends          -0.630 ns, 20 ends
setup, shift, slow              +1.783 ns                   +1.835 ns
hold, worst (fast corner)       +0.019 ns                   +0.060 ns
slew, slow corner               13 pins, 2.936 ns           1 pin, 0.600 ns (0.595)
port skew, capture, slow        0.544 ns                    0.325 ns
antenna                         1 net                       none
DRC                             clean                       clean
placed cells, cell area         43,543, 783,120 um2         43,523, 783,004 um2
power, IR drop VDD / VSS        36.0 mW, 2.18 / 2.01 mV     36.0 mW, 2.22 / 2.01 mV
EM, worst at 1.25 times         19.4% (Metal1)              20.7% (Metal1)
==============================  ==========================  ==========================

The func miss is the enable of ``g_detector_group[0].g_lane[1]``'s clock gate,
from ``g_step[1].before_last[15]``. The capture misses are half-period paths
from ``tx_ready_q``, which takes clk's falling edge in test mode, to the
output port's data and read pointer registers. The slew miss is one SRAM's
``A_MEN``, 5 ps over.

A probe for the post-route ECO, not part of the flow, read R12's routed
database in a new session, resized one flop
(``g_step[1].before_last[15]`` to ``sg13g2_sdfrbpq_2``) inside
``global_route -start_incremental`` and ``-end_incremental``, and ran
``detailed_route`` on 4 threads. No net of that database has a
non-orthogonal segment, and the router stopped on no error, but its first
pass ended with 5,486 violations and its second with 5,483, so it was
stopped: the router takes the design again rather than the one changed net.

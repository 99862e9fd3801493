R28 to R31: the leaner tree routed, to one capture-mode setup miss
==================================================================

R28 took C25's clock stage (``sg13g2_buf_2`` leaves and balance chains, no
dummy loads) through the route stage with the flow as it stood at
f5e5cd0, in a copy of the checkout with six threads. The route stage took
65 minutes and routed clean.

What it showed
--------------

The leaner tree arrives later. On the global routes, after the route
stage's balance, ``clk`` spread from 4.077 to 4.374 ns where R27's spread
from 3.063 to 3.355 ns, about 1.0 ns later, and not the 0.6 ns that the
clock stage's estimate gave. The route stage's repair held 0.10 ns of setup
margin on the global routes, as before, and ended with only the forwarded
clock's ports short, which its two-corner session misreads as it did on
R27 (``tx_data[4]``, -2.15 ns against R27's -1.49 ns there; sign-off, one
corner at a time, passed R27's).

The ECO stage then timed the routed database on sign-off's extraction:

::

  max_delay/setup group clk
  u_core.u_detectors.best_floor[17]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.97   11.05   -0.08 (VIOLATED)
  u_core.u_receiver.u_set_buffer.u_waiting_clock_gate.u_gate/GATE (sg13g2_slgcp_1)    9.50    9.43    0.07 (MET)

R27's worst ``clk`` endpoint there was +0.17 ns, so the tree cost about
0.25 ns of setup: its extra insertion stands under 5% OCV where launch and
capture don't share it, and the global routes' estimate of the
``sg13g2_buf_2`` leaves' wires misses by more than it did for
``sg13g2_buf_8``. The stage's sizing-only ``repair_timing`` crashed on its
first move (``Signal 11 received``), as it had on revision B's database,
and a second try with ``-skip_buffer_removal`` crashed the same way. The
crash stopped the build.

Fixes (5618b2b)
---------------

* The route stage repairs setup on the global routes with 0.35 ns in hand:
  the clock stage's 0.10 ns plus the gap between global routes and sign-off's
  extraction that R23 measured (+0.149 ns against -0.096 ns). R28's gap was
  at least 0.18 ns.
* The ECO stage reports a setup miss on sign-off's extraction
  (``FLW-0093``) and leaves it to sign-off instead of calling the resizer
  that crashes. With R27's clean database the stage found nothing to do in
  either version.
* Revision B's netlist step removed 222 cells on R28's base against 221 on
  R27's: the route stage's repair had put ``rebuffer18830`` on one of the
  old cones. The ``[frozen]`` exceptions and the ECO size goals are
  therefore written by ``make revb-frozen`` from each build's own netlist
  step, by R27's rule, before sign-off reads them.

R28's own ECO stage, rerun with the second fix, passed the routed database
on unchanged with the miss reported, and ``make revb`` finished on it.
``signoff run signoff/tympanum_revb.toml --only power,electrical,clocks``
on that revision B then gave:

======================  ==========  ===========================
Figure                  R27         R28
======================  ==========  ===========================
power_mw                37.24       32.23
clock_power_mw          14.18       9.39
clock_slew_ps           113.1       127.8 (limit 150)
port_skew_ns            0.350       0.726 (limit 0.5), fail
======================  ==========  ===========================

Electrical passed. The port skew failed in capture mode: the receiver's
byte capture registers, which the bypass mux clocks from ``clk`` in test
mode, arrived at 3.374 ns against a mean of 4.1 ns over the 29 port
registers. The clock stage hangs each mux input where its registers meet
``clk``'s median, but the route stage's balance on the global routes then
delayed the rest of ``clk`` by about 0.4 ns, because the FIFO's read
registers came out 0.5 ns later on the global routes than on the
placement estimate, with the ``sg13g2_buf_2`` leaves driving their routed
wires.

R29, the release run at 9ab653c (a clean clone, one ``make signoff``),
stopped after 15 minutes in the route stage. With 0.35 ns of margin the
buffering repair strung rebuffer cells, and removing the 18 chained ones
crashed in the global router::

  [INFO FLW-0055] 18 chained rebuffer cells removed
  Signal 11 received
   2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

Fixes for the next release run:

* The buffering repair keeps the clock stage's 0.10 ns, as in R27, and the
  sizing repair after it takes the 0.35 ns, so the chains stay as short as
  before.
* After its balance the route stage moves each bypass mux input once,
  where the drivers' arrivals on the global routes put its registers
  nearest ``clk``'s median in test mode (``retap_mux_inputs`` in
  flow/scripts/clock_taps.tcl). A first version that moved the input
  through every level, as the clock stage does, left the incremental
  global route congested (GRT-0116) on R28's clock-stage database, since
  every net it passed was routed again.

R30, the next release run at fb50322, also carried ``sg13g2_buf_4``
balance chains, because a trial of the route stage on R28's clock-stage
database with ``sg13g2_buf_2`` chains had overshot: a chain's last buffer
drives its loads in well over the planned 0.13 ns, and the balance ended
at 0.829 ns of skew there. R30's clock stage gave 32.26 mW on the
placement estimate and ``clk`` from 3.267 to 3.651 ns. It stopped after 12
minutes in the route stage's third balance pass::

  [INFO FLW-0091] clk: 26 buffers in 26 chains
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The chains stand together near the tree's root, and the incremental global
route of the third pass's chains overflowed there. The incremental routes
after the first repair now allow congestion and leave it to the detailed
router (f4b6d8b), and R31 is the release run with that change.

R31: the goals met, one capture-mode path short
-----------------------------------------------

R31 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone
at f4b6d8b beside the locked limits, with an empty build folder and HOME.
The route stage took 40 minutes. Its balance ended at 0.318 ns of ``clk``
skew on the global routes, and the bypass muxes' registers stood 0.729,
0.626 and 0.589 ns before ``clk``'s median in test mode, so 5, 4 and 4
``sg13g2_buf_8`` went in ahead of the rx, div8 and ready muxes. The ECO
stage read +0.17 ns at its worst ``clk`` endpoint on sign-off's extraction,
as R27 did, and passed the database on unchanged. Revision B's netlist step
removed 221 cells on this base.

Sign-off failed one item on each configuration, setup in capture mode at
the slow corner (-0.141 ns on the base, -0.120 ns on revision B), at one
endpoint of 13,730::

  scan_lockup_6_5/GATE_N (sg13g2_dllrq_1)      8.2928  (clk fall, through the div8 mux)
  scan_lockup_6_5/Q (sg13g2_dllrq_1)           8.7599
  hold18749/X (sg13g2_dlygate4sd3_1)           9.9428
  hold16133/X (sg13g2_dlygate4sd3_1)          10.9993
  ...best_time[3]$_DFF_PN0_/SCD               11.0041  data arrival
                                              10.8626  data required

Scan chain 6's lock-up latch takes ``clk`` through the div8 bypass mux in
test mode and launches on the falling edge. The four buffers that the
route stage put ahead of that mux, to hold the capture-mode port registers
within the port skew limit, launch it 0.42 ns later, and the path to the
next chain flop carries 2.24 ns of hold delay cells. The flow repairs setup
in func mode only, so nothing took this path up. R27 passed it at +0.115
ns. The item stands in signoff/pending with its figures. A fix has to keep
both: for example hang the lock-up latches of the divided clock's tree
apart from the mux's registers, or let the route stage's last repair time
capture mode as well. Neither was run in this session.

``make clock-check`` failed on both databases: ``clk`` spread over 0.538 ns
on revision B (3.608 to 4.146 ns) and 0.533 ns on the base, against the
0.40 ns target. 59 plain registers, the read registers of lane 4's history
SRAM, came 0.33 ns before the median of 3.940 ns, and five of the parser's
gated registers 0.21 ns after it. The route stage's balance had read 0.318
ns on the global routes, so the routed leaf wires of the ``sg13g2_buf_2``
leaves moved some sinks by more than R27's ``sg13g2_buf_8`` leaves did
(R27: 0.292 ns on the global routes, 0.369 ns routed). This stands in
signoff/pending as well. Every other project script passed on both.

==========================  ===========  ===========  ======
Figure, revision B          R27          R31          Goal
==========================  ===========  ===========  ======
power_mw                    37.24        33.13        33.5
clock_power_mw              14.18        10.27        10.4
clk mean arrival, slow      3.284 ns     4.074 ns
clk skew (clock-check)      0.369 ns     0.538 ns     0.40
hold and delay cells        2,411        3,018
port_skew_ns                0.350        0.261        0.5
setup, capture, slow        +0.115 ns    -0.120 ns    0
==========================  ===========  ===========  ======

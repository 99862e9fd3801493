R28 and R29: the leaner tree routed, a setup miss, port skew and two crashes
============================================================================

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

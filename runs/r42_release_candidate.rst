R42: release candidate with the structure kept off the SRAMs
==============================================================

Run R42 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
clone at 024a6be, with an empty build folder and an empty HOME, started at
17:23. Its synthesis and placement equal R40's to the byte. The clock stage
built 1,210 leaves, 239 groups, 153 gate clones and 23 buffers of the
clones' own ``scan_en`` tree, and the ECO's balance on sign-off's extraction
found nothing to do::

  clk: 6413 sinks from 1.467 to 1.818 ns (u_core.u_correlator.g_lane[1].u_lane.u_magnitude.estimate_q[28]$_DFF_P_/CLK), window 1.458 to 1.818 ns, 0 before it
  clk balanced: 1.467 to 1.818 ns, skew 0.350 ns
  ECO: 0 cells new or resized, 0 removed, 0 nets to route

The run stopped after 68 minutes in the ECO's check::

  [ERROR FLW-0083] 1 nets break the antenna rule after the ECO (build/tympanum/reports/eco_antennas.rpt)

The route stage had run its five rounds of diodes on one net and left it.
Each round found the net and put one diode on it::

  [INFO GRT-0012] Found 1 antenna violations.
  [INFO GRT-0015] Inserted 1 diodes.

The net is ``u_core.u_correlator.coefficient_address[4]``: 212 um of Metal2
down the coefficient channel between history SRAMs 5 and 6 to the input of
``hold16582`` (``sg13g2_dlygate4sd3_1``, 0.1092 um2 of gate), just below row
B, at a cumulative area ratio of 268.39 against 200. The cell sits in the
last row under the SRAM's halo, so the diodes went 26 to 56 um further south
and the router joined them to the net below the cell, away from the Metal2
run that the ratio counts. The route stage took 59 minutes, against 42 in
R40, and its last two rounds each found one net and placed one diode.

Fix (b3af1e1): the ECO stage checks the antennas on the routed database and
puts an ``sg13g2_buf_4`` (0.3146 um2 of gate) ahead of each pin that still
breaks the rule, and its routing takes the two nets again. On R42's routed
database (trial T25, the ECO stage alone) it placed ``antenna_buffer0`` ahead
of ``hold16582/A``, routed 2 nets in one pass with no marker and no diode,
and its check passed with ``clk`` unchanged at 1.467 to 1.818 ns.

Run R43 then continued in R42's clone, moved to b3af1e1, from the ECO stage
on (runs/r43_release.rst).

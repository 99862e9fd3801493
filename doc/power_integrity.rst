Tympanum-CDA power integrity
============================

The core grid is a TopMetal1 and TopMetal2 ring around the core, fed by the
six ``VDD`` and six ``VSS`` pads of the north, east and west edges, with 6 um
TopMetal1 straps running north to south and 6 um TopMetal2 straps running
east to west at a 75.6 um pitch, and Metal1 followpins on every row. Over
the SRAMs, 2 um Metal5 stripes cross the macros' Metal4 supply pins and join
the TopMetal1 straps. The Tympanum-CDA specification, section Power, sizes
the grid. The two rings, each 10 um wide, lie 5.0 um apart since release
1.7, for the kit's rule TM2.bR; in run R25, whose figures follow, they lay
2.0 um apart, with the outer ``VDD`` ring 3 um further in. Release 1.7's
run R47 gives a static drop of 2.01 mV on ``VDD`` and a worst supply segment
at 28.23% of its LEF limit at 1.25 times the workload (README, Targets and
results); the figures below were not taken again on it.

The specification's limits hold at 1.25 times the peak-workload power:

* static IR drop at most 2% on each rail, 24 mV of the 1.2 V supply. The chip
  is one flat level, so the whole budget belongs to the core grid;
* every core supply wire and via under half its technology-LEF DC limit
  (``DCCURRENTDENSITY AVERAGE``), the half being the derate for 125 C
  junction and fifteen years.

Run R25
-------

Release 1.1 is run R25, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from a clean clone at commit 015c083. Every figure below comes from it and
from ``make em-check``, ``make picture-ir RUN=R25`` and ``make power-corners``
on its final database and sign-off output. R22, the release 1.0 run, had the
same floorplan and grid, because the flow changes since R22 are all in the
clock tree, route and ECO stages. After ``make signoff`` on a new
database, the same three targets give the figures again.

Release 1.2, revision B, is run R27. Its ECO adds 567 cells and removes 221
on release 1.1's grid, which it does not change. Sign-off on R27 reads, for
revision B, 37.24 mW at the workload against 37.22 mW for release 1.1, a
static drop of 2.61 mV (0.217%) on VDD and 2.35 mV (0.196%) on VSS, and
``make em-check`` on it gives the same worst segment at 19.63% of its
limit. ``make picture-ir RUN=R27`` drew revision B's drop with the same
worst value, 2.61 mV; the picture below is R25's. ``make power-corners``
on R27's revision B gives 30.23 mW (26.00 mA) at the slow corner, 37.18 mW
(28.75 mA) at the typical and 45.52 mW (31.99 mA) at the fast, each within
0.02 mW of R25's figures in the table below.

Run R31, the power recovery's run (not released, see doc/releases.rst), changes
only the clock tree on the same grid. Sign-off reads 33.13 mW at the
workload for revision B (33.11 mW for the base), a static drop of 2.21 mV
(0.184%) on VDD, and ``make em-check`` gives 17.88% of the limit at its
worst segment. The picture and the tables below stay R25's.

Workload current
----------------

Sign-off's power check ran the testbench's workload (``test=workload``,
13.92 ms of continuous acquisition on all eight channels) on the final
netlist, annotated 100% of 153,972 pins, and gave 37.22 mW at the typical
corner (1.2 V, 25 C). The pads take 2.68 mW of it. Sign-off's IR check leaves
the pads' own current out and draws 34.54 mW from each core rail, so each
rail carries 28.78 mA at the workload and 35.98 mA at 1.25 times.

Static IR drop
--------------

Sign-off solves each rail statically with ideal supplies on the six pad pins
of that rail. The limit scales linearly, so 1.25 times the workload's drop is
compared with 2%. The mean is the average drop that sign-off's solver
reports for the rail.

====== ============== ============ ============== ================ ====================================================
Rail   Worst, 1.0 x   Mean, 1.0 x  Worst, 1.25 x  Limit, 1.25 x    Worst point
====== ============== ============ ============== ================ ====================================================
VDD    2.60 mV        1.58 mV      3.26 mV, 0.27% 24 mV, 2%        (1571.5, 683.7), foot of the middle channel just
                                                                   above the gap between history 5 and 6, a ``clk``
                                                                   tree buffer
VSS    2.35 mV        1.44 mV      2.94 mV, 0.25% 24 mV, 2%        (1242.2, 990.1), middle of the lane band above
                                                                   history 5, a ``clk`` balancing buffer
====== ============== ============ ============== ================ ====================================================

Coordinates are in um from the die's south-west corner. The core spans
(360.0, 362.9) to (2884.8, 1436.4), the south band reaches up to 558.8, row B
to 677.6, the lane band to 1317.6 and row A to the core's north edge. The
middle channel runs from 1557.8 to 1667.4.

.. figure:: ir_drop.png

   Static drop of each rail across the core at the workload, run R25. Each
   4 um square shows the worst instance pin in it. Each SRAM is drawn in the
   colour of its own supply pin, and the black squares mark the rail's pads.
   The picture is generated by ``make picture-ir`` (``flow/scripts/ir_picture.py``)
   from sign-off's ``ir/`` output and is not drawn by hand.

Both rails drop most in the middle of the lane band, a little west of the
middle channel, the place farthest from the east and west pads. VDD also
peaks at the gap that the middle channel leaves in row B, and its worst pin
sits just north of that gap. The worst VSS pin lies in the lane band above
history 5. The drop falls toward the east and west core edges.

Current density
---------------

``make em-check`` (``flow/scripts/em_check.py``) reads sign-off's current
in every segment of the two rails, multiplies it by 1.25, divides it by the
width of the grid shape that holds it (or by the cuts of its via array) and
compares it with the technology LEF's limit. Segments inside macro, pad or
cell pins belong to those cells' own views and are counted apart (63,225 on
R25). The bar is 50%.

=========== ============= ======== ============ ===================================================================
Layer       LEF limit     Judged   Worst        Worst shape, 1.25 x
=========== ============= ======== ============ ===================================================================
Metal1      1 mA/um       451,848  19.63%       VSS followpin at (907.0 to 907.2, 695.5), 0.44 um, 0.06909 mA: top
                                                of the lane band's second row, over history 4
Via1        0.4 mA/cut    7,198    1.99%        VDD array of 14 cuts at (1618.2, 684.0), foot of the middle channel
                                                just above the gap in row B
Metal2      2 mA/um       14,895   2.41%        VSS at (2638.9, 793.8), lane band, over history 7
Via2        0.4 mA/cut    7,198    1.99%        VDD array of 14 cuts at (1618.2, 684.0), as Via1
Metal3      2 mA/um       15,394   0.45%        VDD at (336.2, 691.7), west ring end of a Metal1 row
Via3        0.4 mA/cut    7,198    1.99%        VDD array of 14 cuts at (1618.2, 684.0), as Via1
Metal4      2 mA/um       14,895   0.10%        VDD at (2901.6, 691.7), east ring end of the same row
Via4        0.4 mA/cut    13,158   1.99%        VDD array of 14 cuts at (1618.2, 684.0), as Via1
Metal5      2 mA/um       22,837   4.12%        VSS stripe at (2786.6, 387.9), 2 um, 0.1319 mA, over the report memory
TopVia1     1.4 mA/cut    8,143    3.65%        VDD array of 6 cuts at (1088.8, 1431.6), core's north edge below
                                                the first north VDD pad
TopMetal1   15 mA/um      8,831    2.60%        VDD at (2956.0, 465.6 to 471.4), 8.33 um, 2.597 mA, between the
                                                ring and the southern east VDD pad
TopVia2     10 mA/cut     1,233    1.38%        VSS array of 25 cuts at (2647.1, 1441.0), north ring by the
                                                north-east VSS pad
TopMetal2   16 mA/um      8,476    4.71%        VDD feed from the first north VDD pad at (1074.0, 1457.9 to 1508.0),
                                                10 um, 6.033 mA
=========== ============= ======== ============ ===================================================================

The worst places on any layer, one shape for each rail and layer in every
100 um square, are all Metal1 followpins in the lane band's first two or
last two rows, next to the SRAM rows:

========= ======================================= ================================
Share     Shape                                   Place
========= ======================================= ================================
19.63%    VSS, (907.0 to 907.2, 695.5)            above row B, over history 4
19.29%    VDD, (341.2 to 349.1, 691.7)            above row B, west end
18.77%    VSS, (2553.5 to 2553.8, 1300.3)         below row A, east
18.47%    VDD, (2424.4 to 2424.7, 691.7)          above row B, east
18.41%    VSS, (2846.4 to 2846.6, 1300.3)         below row A, east end
========= ======================================= ================================

The worst of them is a short piece of a ``VSS`` followpin over history 4,
and the next is the piece where a ``VDD`` followpin joins the west ring. Why
the rows that border the SRAM halos lead has not been analysed. The worst
holds 19.63% against the 50% bar, so the grid has 2.5 times the margin that
the specification asks for. The cut layers'
limits are read in mA per cut of minimum size, a reading that the kit's
process specification has not yet confirmed.

Feeding the south
-----------------

The floorplan's risk is the south. The ports fill the south edge, so no core
supply pad sits there, yet the lanes, the detectors and the whole south band
draw most of the current. The south band is fed from its own ring segment,
which is reached only round the south-east and south-west corners, and over
the TopMetal1 straps that come down from the north ring through the lane band.
The east and west edges therefore place their first ``VDD`` and ``VSS``
pads near the south end of the edge (403 to 609 um up the die, 40 to 246 um
above the core's south edge).

``make em-check`` also prints the current that enters at every pad. On R25:

====== ======================= ============== ============== ===========
Rail   Pad                     Edge, centre   Current, 1.0 x Share
====== ======================= ============== ============== ===========
VDD    ``u_pad_west_vdd_0``    west, 403      4.39 mA        15%
VDD    ``u_pad_east_vdd_0``    east, 416      4.82 mA        17%
VDD    ``u_pad_north_vdd_1``   north, 1,102   6.12 mA        21%
VDD    ``u_pad_north_vdd_3``   north, 2,144   5.51 mA        19%
VDD    ``u_pad_west_vdd_6``    west, 1,394    3.42 mA        12%
VDD    ``u_pad_east_vdd_5``    east, 1,381    4.51 mA        16%
VSS    ``u_pad_west_vss_1``    west, 568      6.45 mA        22%
VSS    ``u_pad_east_vss_1``    east, 609      6.07 mA        21%
VSS    ``u_pad_north_vss_0``   north, 581     2.96 mA        10%
VSS    ``u_pad_north_vss_4``   north, 2,665   3.27 mA        11%
VSS    ``u_pad_west_vss_5``    west, 1,229    5.49 mA        19%
VSS    ``u_pad_east_vss_4``    east, 1,188    4.55 mA        16%
====== ======================= ============== ============== ===========

The two southern pads of each rail deliver 9.21 mA of VDD's 28.77 mA (32%)
and 12.52 mA of VSS's 28.79 mA (43%), and the most loaded pad, the south-west
``VSS`` pad, takes 6.45 mA (8.06 mA at 1.25 times). The worst TopMetal1
shape of the die, at 2.60% of its limit, is the feed from the southern east
VDD pad. The worst drop of either rail and the worst current density lie in
the lane band rather than in the south band itself, and the worst VDD drop
is 0.27% of the supply at 1.25 times. On R25 neither IR nor EM comes near
its limit anywhere on the die.

Supply current by corner
------------------------

Sign-off computes the workload's power at the typical corner only. To find
which corner draws the most supply current, ``make power-corners`` ran
``report_power`` on R25's final database at each corner, each in an
OpenROAD session of its own, with sign-off's activity of the workload run
(``activity/activity.tcl`` of the sign-off run, from a simulation without cell
delays, so glitches are left out), sign-off's extraction of each corner and
the board loads and drivers of sign-off's power check. The SRAMs' -55 C view
stands in at the fast corner. At the typical corner it gives 37.17 mW against
sign-off's 37.22 mW.

===================== ========= ========= ======== ========= ============ ===============
Corner                Total     Leakage   Pads     Core      Core current Against typical
===================== ========= ========= ======== ========= ============ ===============
slow, 1.08 V, 125 C   30.22 mW  0.062 mW  2.16 mW  28.07 mW  25.99 mA     0.90
typical, 1.2 V, 25 C  37.17 mW  0.013 mW  2.68 mW  34.49 mW  28.74 mA     1.00
fast, 1.32 V, -40 C   45.50 mW  0.028 mW  3.29 mW  42.21 mW  31.98 mA     1.11
===================== ========= ========= ======== ========= ============ ===============

Leakage is at most 0.20% of the power at any corner, so the switching and
internal power of the workload set the current. The fast corner draws the
most, 31.98 mA, 11% more than the typical corner. Sign-off's power corner is
the typical one, but the specification's limits apply at 1.25 times its
current, 35.98 mA, which covers the fast corner with 12% to spare. Scaled to
the fast corner's current, without the factor of 1.25, the drop would be
about 2.9 mV, 0.22% of 1.32 V, and the worst wire would carry about 17% of
its LEF limit.

The part is rated for 125 C junction, and the kit characterizes 125 C only
for the slow process, where leakage is 0.062 mW. A fast die at 1.32 V and
125 C has no Liberty view. Its dynamic current is about the fast corner's,
and its leakage would have to reach 5.3 mW, 85 times the slow corner's at
125 C, before its current passed the 35.98 mA that the limits assume
(estimate). The half-limit derate for 125 C and fifteen years is the
specification's, and no separate lifetime analysis was run.

What was not run
----------------

* Dynamic (vector-based) IR drop. Only sign-off's static solution exists.
* The I/O ring's rails (``IOVDD``, ``IOVSS``), which sign-off does not
  analyse, since they feed no logic cell or macro.
* Current density in the pad cells, the SRAMs' own supply pins and the
  standard cells' pins, which belong to those cells' views.
* Current density of signal and clock wires.

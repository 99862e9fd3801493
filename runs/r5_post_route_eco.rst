R4 in full, R5 and the post-route ECO
=====================================

R4's whole sign-off
-------------------

``signoff run`` on a copy of ``signoff/tympanum.toml`` naming R4's build ran
every group in 61 minutes (8 threads; DRC 3,605 s, LVS 890 s). Verdict
SIGNOFF FAIL, 24 groups passed: lock, design, size, bench, placement,
structure, antenna, grid, parasitics, crossings, corners, equiv, coverage,
constrained, exceptions, sdc, macros, gatesim, mutants, power (35.8 mW), ir,
rtl, lvs, goals. Failed:

- electrical: 164 slew pins at the slow corner, led by SRAM ``A_BM`` inputs at
  2.73 ns (limit 0.595 ns), and 25 capacitance pins, led by
  ``scan_lockup_4_2/Q`` at 442.5 fF (limit 300 fF).
- slack: setup -1.378 ns in func and -1.410 ns in capture at the slow corner;
  hold -0.680, -0.402 and -0.266 ns at the slow, typical and fast corners, all
  on one endpoint, the scan input of ``tx_ready_q``.
- clocks: capture-mode port skew 0.668 ns (limit 0.5 ns) at ``tx_ready_q``.
- routing: ``top_layer``, the 29 ports on the bond pads' TopMetal2.
- drc: GFil.j 72,660 markers (the GatPoly fillers), M2Fil.h one window at
  24.96% of Metal2 (1600, 400 to 2400, 1200 um; 25% minimum), TM1.b one
  TopMetal1 notch of 1.6 um (1.64 um minimum) at (2637.8, 1438.3 um).
- faults: the clock-check fault's clean run found no database, since the copy
  of the configuration named another build folder than the fault's command;
  ``make clock-check`` on R4 then failed on 2,142 narrow trunk shapes.
- record: no row in runs/signoff.csv for that copy's name.

Causes and fixes
----------------

- The tie cells were grouped by their loads' cell origins, so eight mask pins
  of one SRAM, spread over 400 um of its edge, shared one tie cell at the
  SRAM's corner. Ties now group by each pin's own place (detail_place.tcl).
  R5's extracted slow corner has no SRAM pin among its slew violators.
- ``tx_ready_q`` is clocked, in capture mode, through the divider's bypass mux
  and two more buffer levels of the divided tree. Its clock pin's inverter now
  hangs from the tree's root at the mux (cts.tcl, clock.tcl).
- The flow read R4's worst setup path at -0.54 ns where sign-off read
  -1.38 ns. The platform's ``setRC.tcl`` sets each via to 2 ohms, a tenth of
  the technology LEF's figure, and sign-off extracts with the LEF's vias and
  takes the capacitance times 1.12 at the slow corner and 0.88 at the fast one.
  Extracted that way (extract.tcl), the flow reads R4 at -1.38 ns, 39.18 ns
  TNS, with the same slew figures as sign-off.
- The rest of the setup, slew and load misses sit on nets that the detailed
  router took round SRAM row B. The route stage now ends with a post-route ECO
  (eco.tcl) that repairs on that extraction. In trial runs on R4's routed
  database it took setup from -1.43 ns to -0.18 ns with 11 buffers, 22 resized
  cells and 271 changed nets.
- The trunk shapes that the clock check failed all lie within 5 um of a pin
  of their net, 1,924 of 2,142 touching it: the router narrows the rule's
  wires where they reach a pin. The check counts those as tapers.
- GFil.j: each GatPoly filler had landed 0.2 um up and right of its Activ
  filler. M2Fil.h: the 1 um metal fillers now stand at 1.42 um, the kit's
  filler space. TM1.b: the north VSS strap stands 1.6 um from a VSS stripe,
  since the power stage kept it clear of other nets' wires only. A fix that
  keeps it clear of its own net's stripes as well put it 2.4 um away in a
  power-stage run, and was taken back out so that R7 stays on R5's grid; it
  waits for the next full run.

Where the ECO can run
---------------------

Run as its own stage on R4's routed database (trial runs), the ECO repaired
as planned, but the detailed router then stopped on its own jogs onto the
SRAMs' off-grid pins, read back from the database (``[ERROR DRT-1010]
Unsupported non-orthogonal wire``). With the nets on SRAM and pad pins
cleared as well, it routed every net again over the old wires (393,770
violations after the first pass). With ``global_route -start_incremental``
open during the repair, ``repair_timing`` stopped on ``GRT-0703``. The router
routes incrementally only in the session that routed the design, as its
antenna rounds do.

R6 ran the ECO at the end of the route stage's session (route stage at
204ef6c). The route stage repeated R5 exactly (setup -1.61 ns, TNS
-69.44 ns before the ECO), and the first ``repair_design`` on the extracted
parasitics stopped with ``[ERROR EST-0104] inconsistent parasitics state``,
under the session's global-route estimate.

R7 ran the ECO as a stage of its own on that database (``make eco``,
0537cd1, 2,554 s): it extracted, repaired with placement estimates for the
changed nets (4 buffers, 9 resized cells, 50 hold buffers and the delay cell
on ``tx_ready_q``'s scan input; repair_timing ended at -0.152 ns against its
0.15 ns margin), cleared every signal net's wires and routed the design again
from a new global route (15,457 > 4,201 > 4,025 > 200 > ... > 0 violations,
then one antenna round). The new routes took other detours than those the
repair was made for: the final stage's extracted slow corner read setup
-4.41 ns, TNS -197.9 ns, with 100 slew and load violators led by 3.5 ns at
``_56428_/A1``. R7 was dropped and the separate stage taken out (17630a8).

R8 ran the ECO at the end of the route stage's session again (a trial change on
17630a8, not kept, on R5's clock tree database, 6 threads beside the sign-off run), with placement
estimates under the extraction and the changed nets marked for the
incremental global route by taking a pin off and putting it back. The route
stage repeated R5 (-1.61 ns, TNS -69.44 ns before the ECO), the repair ran
without EST-0104 and changed or added 332 nets, and ``global_route
-end_incremental`` then crashed (``Signal 11 received``) after 64 minutes.
That version is not in the flow, which at 17630a8 ends the route stage without
an ECO. The next try should leave the incremental global route to the resizer
itself, as the route stage's own repairs after global routing do, and destroy
no wire by hand.

R5
--

R5 ran the flow from synthesis at fec317c (ties by pin, ``tx_ready_q`` at the
root) through routing, 8 threads: placement 4,988 tie pins on 624 tie cells,
clock tree 865 trunk nets, route stage 2,444 s to 0 router violations. Its
routed database, extracted as sign-off extracts, reads func setup -1.61 ns
(TNS -69.44 ns), again at the report memory's ``A_DIN[4]``, and no SRAM pin
among its slew violators.

R5F took that routed database (as the route stage wrote it again in R6,
identical in its figures) through the final stage (92 s) and the layout
stream (292 s) at 17630a8. Layer densities: Activ 40.9%, GatPoly 21.3%,
Metal1 to Metal5 41.0 to 48.7%, TopMetal1 49.5%, TopMetal2 44.5%. R5F is
the layout of the full sign-off below.

R5F's sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` at 17630a8 on R5F (8 threads, 64
minutes for the command; DRC 3,811 s, LVS 1,008 s), then the project's
scripts. Verdict SIGNOFF FAIL: 26 groups passed; failed drc, slack and
electrical; routing open (the ``top_layer`` tool row).

=============================  =========================================
item                           R5F
=============================  =========================================
setup, func, slow / typ / fast -1.608 (4 ends) / +1.473 / +2.251 ns
setup, capture, slow / typ /   -1.608 (23 ends) / +0.967 / +1.622 ns
fast
setup, shift                   +4.877 / +5.670 / +5.388 ns
hold, every mode               +0.161 / +0.102 / +0.040 ns
recovery, func, slow           -0.528 ns, 337 ends
slew, slow corner              57 pins, worst 3.506 ns (limit 2.507)
load, slow corner              17 pins, worst 395.1 fF (limit 300)
port skew, capture, slow       0.339 ns (R4: 0.668)
DRC                            TM1.b 1 (R4: GFil.j 72,660, M2Fil.h 1)
LVS                            clean
power (workload, typical)      35.8 mW
IR drop                        VDD 2.23 mV (0.19%), VSS 1.98 mV (0.17%)
EM (make em-check)             worst 20.3% of the LEF limit at 1.25 times
placed cells, utilization      42,598, 55.1%
faults                         7 of 7 caught
=============================  =========================================

The project's scripts all passed: reset-sim, scan-sim (8 chains, 6,752
bits), clock-check (865 trunk nets on the rule; ``clk`` 1.04 to 3.16 ns),
em-check, layer-check and check-floorplan. ``runs/signoff.csv`` holds the
recorded figures.

The recovery miss is new: the route stage's hold repair for the divided
clock's captures put ``hold16109`` (dlygate4sd3_1, 1.78 ns into 222 fF) on the
reset synchronizer's output, which feeds ``tx_ready_q``'s scan input and the
reset tree. A delay cell on that scan input alone, before the tree's hold
repair, is the fix for the next run. The typical-corner slew on SRAM mask
pins (0.70 ns against 0.476 ns at ``g_history[7]``'s ``A_BM[47]``) says a tie
cell should drive fewer SRAM pins.

R23 to R25: clk's skew measured with its wires, then balanced
==============================================================

``clk``'s skew is the project's own target: 0.40 ns at the slow corner,
derived in the specification's clock section and held by ``make
clock-check``. Release 1.0 (R22) recorded 0.958 ns. That figure was wrong,
and the tree behind it was further from the target than it said.

The measurement
---------------

A probe that printed, for every clock gate of R22, the arrival of its
registers on the routed database found each trunk net loaded by its pins
alone: ``clkbuf_1_0_0_clk_in`` drove 0.008 pF, the input pin of one
``sg13g2_buf_8``, where the clock stage's placement estimate gave 0.040 pF,
and the session's worst func setup slack read +1.20 ns where sign-off read
+0.014 ns. ``flow/scripts/clock_check.tcl`` ran ``extract_parasitics`` and
then timed, but OpenSTA takes the extracted parasitics only through SPEF, so
every routed skew figure since the check was written counted pin loads
without wires. The clock-stage figures (C17, C19), which come from the
placement estimate, were not affected.

Since f7d1f4b the check extracts as sign-off does at the slow corner
(``flow/scripts/extract.tcl``: the LEF's via resistances, capacitance times
1.12), writes the SPEF and reads it back. Run again on R22's database:

================  ======================  ==========================
clock             R22 as recorded         R22 measured again
================  ======================  ==========================
``clk``           0.958 ns (1.323-2.280)  1.469 ns (1.737-3.206)
``rx_clk``        0.146 ns                0.144 ns (1.159-1.304)
``clk_div8``      0.068 ns                0.025 ns (3.845-3.870)
``clk_div8_ready`` 0.020 ns               0.053 ns (3.903-3.956)
================  ======================  ==========================

R22's final SPEF gave the same clk arrivals in a separate session (worst
setup +0.01 ns, as sign-off). By group, R22's plain register leaves spread
over 1.737 to 2.273 ns and the gated registers over 1.827 to 3.206 ns: the
interpolator's held-peak gates at 1.83 to 1.85 ns, the parser's gates at 1.94
and 2.05 ns, the best-peak gates at 2.08 to 2.24 ns, the correlator lanes at
2.24 to 2.50 ns (each lane 0.25 to 0.30 ns wide), the detector groups at 2.55
ns and the set buffer's three gates at 2.72 to 2.87 ns, with eight staging
registers south of SRAM row A at 3.206 ns. The builder balances each gate's
subtree apart from the rest: from the gate's clock pin to its registers the
set buffer's gates take 1.40 to 1.55 ns (eleven buffers to the staging
registers) and the held-peak gates 0.53 ns. With ideal clocks the same routed database met func setup
with +0.33 ns at the slow corner, so the spread cost 0.32 ns of setup.

Balancing at the clock stage (R23, f7d1f4b)
-------------------------------------------

``flow/scripts/clock_balance.tcl`` only adds delay. From the root down, each
load pin of a tree net whose subtree lies below a window of 0.30 ns under the
latest sink gets a chain of ``sg13g2_buf_8`` ahead of it, planned at 0.13 ns
a buffer (a buffer's delay is 0.09 to 0.12 ns there), and a pass is timed
again until no sink lies below the window. The clock stage runs it before the
bypass muxes' taps are chosen, and again in a slow-corner session after the
typical-corner session's leaf moves and cut-off buffers. On R22's placed
database (the same for R23):

==============================================  ============  ============
``clk`` at the clock stage, slow corner          before        after
==============================================  ============  ============
after the tree, placement estimate              1.214 ns      0.299 ns, 75 buffers
after the typical-corner session                0.545 ns      0.300 ns, 23 buffers
worst setup, one-corner slow session            +0.23 ns      0.00 ns
==============================================  ============  ============

R23 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone
at f7d1f4b. The route stage took 32 minutes to 0 router violations. On its
routed database (``5_2_route.odb``, ``make clock-check`` with the check's
own extraction) ``clk`` read 0.520 ns, from 2.768 to 3.288 ns: the staging
registers south of SRAM row A at 3.288 ns on a leaf that goes round the
macro, and 77 plain registers after 3.099 ns. Global routes of the same
netlist gave 2.857 to 3.377 ns, the same 0.520 ns spread 0.09 ns later, so
the global routes see what the placement estimate misses.

The ECO stage then read three setup misses on sign-off's extraction, all
enables of the interpolator's held-peak gates (-0.096, -0.044 and -0.020 ns
at ``g_held[7]``, ``[2]`` and ``[5]``). The enable leaves ``state_q[1]``,
whose clock arrives at 3.586 ns from the pin, crosses from x = 2,376 to
1,627 um and back twice, and is timed at the gate's clock pin at 2.386 ns,
above the gate's own subtree, 1.20 ns before the launching register's. Global routes read +0.149 ns on the
same path. The resizer's pin swap then stopped the session with a
segmentation fault (``SwapPinsMove::swapPins``, ``GlobalRouter::addDirtyNet``),
so R23 has no final database and no sign-off.

Balancing on the global routes (R24, e3fb15e, and R25, 015c083)
----------------------------------------------------------------

The route stage balances ``clk`` again on the global routes, after its first
repair and its incremental reroute, and before the antenna round and the
second repair, which take up the new skew. A clock gate whose enable keeps
under 0.30 ns of setup slack hangs as late as the window allows. Up to half a
percent of the sinks that stand more than 0.10 ns after all others are left
above the window: after the first repair the staging registers read 3.88 ns
on the incremental global routes, 0.5 ns after every other sink, and 3.37 ns
once rerouted. The ECO's setup repair now only sizes. On R23's placed
database, in a route-stage session stopped before the antenna round:

==============================================  ============================
``clk`` at global route, after the first repair  2.860 to 3.373 ns (6 sinks at 3.88 left out)
after the trim                                   3.063 to 3.355 ns, 0.292 ns, 69 buffers
held-peak gate enables after the trim            +1.07 to +1.25 ns (before the second repair)
==============================================  ============================

R24 stopped in the route stage after 35 minutes, before detailed routing:
after the antenna round, ``repair_design`` refused to start with EST-0104
(inconsistent parasitics state). The same session on R23's placed database,
and a second session started from the balanced database, stopped the same
way; with a placement estimate ahead of the global-route estimate the second
repair and hold repair ran to the end (015c083). R25 is R24's flow with that
line.

R25 results
-----------

R25 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone
at 015c083, the release 1.1 run. The clock stage balanced ``clk`` to 2.625 to
2.924 ns on the placement estimate, and to 2.778 to 3.078 ns after the
typical-corner session. In the route stage the first repair left the tree at
2.860 to 3.883 ns on the global routes, with six staging registers above the
window, and the trim added 53 buffers in 45 chains and then 16 more:

.. code-block:: text

   [INFO FLW-0090] clk: 6370 sinks from 2.860 to 3.883 ns (u_core.u_receiver.u_set_buffer.staging_q[4]$_DFF_P_/CLK), window 3.073 to 3.373 ns, 4218 before it
   [INFO FLW-0095] clk: 6 sinks above the window's top left as they are
   [INFO FLW-0091] clk: 53 buffers in 45 chains
   [INFO FLW-0091] clk: 16 buffers in 16 chains
   [INFO FLW-0090] clk: 6370 sinks from 3.063 to 3.355 ns (u_core.u_receiver.u_fifo.read_data[2]$_DFF_P_/CLK), window 3.055 to 3.355 ns, 0 before it

The route stage took 42 minutes and the flow 57 from synthesis to GDS. The
ECO stage read no setup, hold, slew or load miss on sign-off's extraction
(``FLW-0090 the repair changed nothing``). Sign-off gave SIGNOFF OPEN with
the ``top_layer`` tool row alone, 28 groups passing, and every project script
passed.

==============================================  ================  ================
Figure, sign-off or ``make clock-check``          R22               R25
==============================================  ================  ================
``clk`` skew, routed, with wires                1.469 ns          0.379 ns
``clk`` insertion, slow corner                  1.737-3.206 ns    2.902-3.281 ns
``rx_clk`` skew                                 0.144 ns          0.142 ns
func setup, slow / typical / fast               +0.014 / +1.779   +0.172 / +1.700
                                                / +2.437 ns       / +2.399 ns
hold, fast corner, worst mode                   +0.045 ns         +0.022 ns
clock slew, typical corner                      119 ps            111 ps
capture port skew, slow corner                  0.398 ns          0.355 ns
power at the workload, typical                  35.7 mW           37.2 mW
placed cells                                    43,875            45,466
==============================================  ================  ================

R25 has 1,591 more placed cells than R22 and 1.6 mW more clock power (14.2
against 12.6 mW). The two runs' cells were not counted by kind, so the share of
the balance's buffers in that is not known. The worst hold at the fast
corner, a FIFO write pointer in shift and capture, fell from +0.045 to +0.022
ns. The latest sinks are the lock-up latches (3.264 to
3.281 ns) and the earliest are plain registers by the report memory and the
set buffer (2.902 ns).

What was not run
----------------

R23's final stage, GDS and sign-off (the ECO stage stopped), and R24's
detailed routing and sign-off (the route stage stopped). The route-stage
balance was tried in sessions stopped before detailed routing before R24 and
R25 were started. No run compared a deliberate skew against the balanced
tree.

B1 to B12, R26 and R27: revision B as an ECO on release 1.1
===========================================================

Revision B makes the four error counters hold at 0xFFFF. The change reaches
the routed database of release 1.1 (R25) as a functional ECO, and the base
still builds from the frozen RTL and scripts. The base, rebuilt from a
clean clone at 842942f with an empty build folder and HOME, gives
``6_final.odb``, ``6_final.def`` and ``1_synth.v`` byte for byte as R25's.

The ECO
-------

``make revb`` applies eco/revb's patches to a copy of the sources and
synthesises it with the frozen script. Of 6,497 registers, 64 change (16 a
counter) and every register keeps its name. The steps then work on R25's
final database:

========================  ==================================================
Step                      What it does
========================  ==================================================
``eco_netlist.py``        copies the 64 registers' fan-in cones from the new
                          netlist (421 gates fed by 102 kept nets), feeds
                          each kept net through one isolation buffer beside
                          its driver (which takes over a scan data load where
                          the driver would go over eight loads), and removes
                          the 221 gates whose last load went with the
                          registers' old D inputs
``eco_place.py``          puts each new cell on the nearest free sites whose
                          pins have a free Metal2 track above them, with no
                          kept Metal1 across the cell and no clock wire
                          within 0.5 um of a pin; every kept cell stays
``eco_repair.tcl``        sizes and buffers only the new logic on global
                          routes, with every kept cell and kept-driven net
                          dont_touch, and puts repeaters on new nets over
                          300 um, then ``eco_place.py`` again
``eco_route.py``          routes only the changed nets in a scratch copy
                          where every other wire, the router's patches
                          included, is an obstruction; a held signal net over a new pin is
                          routed again in the next pass, a clock net never;
                          diodes where the antennas need them; the wires
                          are appended to the placed database
``eco_final.tcl``         fill, checks, final database, netlist, extracted
                          timing, then the GDS
========================  ==================================================

The trials
----------

Each trial ran ``make revb`` in the project's checkout on R25's database,
and the later ones ``signoff run signoff/tympanum_revb.toml --only
frozen,slack,goals``.

====  ====================================  ===========================================
Run   Change                                Result
====  ====================================  ===========================================
B1    the kit's legaliser places the        routing stuck at 325 markers after ten
      421 new cells                         iterations, 230 of them Metal2 shorts at
                                            new pins under held Metal2; stopped
B2    routing-aware placement               46 markers after eight iterations; five
                                            ``clknet_leaf`` nets over new pins, which
                                            the step never reroutes; stopped
B3    no pin within 0.5 um of a clock wire  pass 1: 77 markers, 26 held signal nets
                                            in the way; pass 2 clean; four antenna
                                            violations and no diode step; stopped
B4    diodes in the scratch copy            clean, 5 diodes; func setup -0.982 ns at
                                            ``reports_dropped_q`` (a nor2_1 driving
                                            203 fF); frozen placement failed on the
                                            221 removed cells, not yet excepted
B5    repair on the placement's wires       pass 2 left one marker of the router's
                                            own after three iterations, and the step
                                            stopped; a full pass added
B6    full pass when no held net is in      routed clean in four passes; frozen 7 of
      the way                               7; func setup -1.600 ns, the same nor2_1
                                            on a 1,133 um route round SRAM row B
B7    repair on global routes               26 buffers; func setup -0.211 ns on a
                                            kept path, ``acquisition_reset`` into the
                                            sequencer, whose flop now drove 143 fF of
                                            new cones
B8    one isolation buffer a kept net       first stopped at the fill (DPL-0033): two
                                            new cells on kept flops, since the
                                            legaliser indexed rows and rows split by
                                            an SRAM share a height; indexed by height,
                                            func setup -1.138 ns on a new nand4_1
                                            driving 118 fF
B9    new gates sized for 1.5 ns in hand    func and capture setup -0.027 ns on four
      before buffering                      ``count_malformed`` endpoints; R26's
                                            database
B10   every held wire an obstruction        6 shorts and 23 spacing markers at R26's
      (1.33 million shapes)                 places, fanout as R26, setup -0.031 ns
B11   the router's patches held too; a      routing passes but for ``top_layer``;
      kept driver at the fanout limit       electrical 28 of 28; func and capture
      hands its scan data load to the       setup -0.037 ns on five endpoints, the
      isolation buffer                      same ``count_malformed`` path
B12   every new net over 300 um gets        func setup +0.115 ns; routing passes but
      repeaters (44 repair buffers          for ``top_layer``; electrical, frozen and
      against 26)                           antenna pass; 567 cells added
====  ====================================  ===========================================

The ECO size goals in signoff/tympanum_revb.toml were first set at B4 from
the netlist step's counts (463 cells, 850 nets) and set again, before the
release run, once the isolation buffers came in at B8 (575 cells, 962
nets). No goal was set after a run that it judged.

R26, the release run
--------------------

R26 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clone whose
base stages had been built from empty at 842942f (the base's inputs are the
same at every later commit, so no base stage ran again). The base's sign-off
and scripts ran at 07fbd7c, and revision B's ECO, sign-off and scripts at
39816df (trial B9's ECO), since the first revision B branch stopped at the
fill (B8). The base gives release 1.1's verdict again: SIGNOFF OPEN with the
``top_layer`` row alone, 28 groups passed, faults 11 of 11, and every
project script passing. Revision B gives **SIGNOFF FAIL**: 25 groups pass,
frozen (7 of 7), goals (7 of 7), equiv, rtl, bench, gatesim and faults among
them, and routing, DRC, LVS, slack and electrical fail.

======================  =====================  ==========================
Figure                  release 1.1 (R26 base)  revision B (R26)
======================  =====================  ==========================
placed cells            45,466                  45,796
cells added / removed   none                    547 / 221, none moved
nets rerouted           none                    901
func setup, slow        +0.172 ns               -0.027 ns
func hold, fast         +0.030 ns               +0.027 ns
worst hold              +0.022 ns               +0.022 ns
``clk`` skew            0.379 ns                0.371 ns (2.910 to 3.281)
power at the workload   37.22 mW                37.24 mW
static drop             0.217%                  0.217%
EM, worst               19.63%                  19.63%
DRC                     clean                   25 M2.b, 2 M4.b
shorts (routing, LVS)   none                    6 and 7
fanout over 8           none                    4 pins at 9
======================  =====================  ==========================

``make revb-wire-check`` found all 1,031 clock trunk nets (38,009 shapes)
wired as before, 44,913 nets unchanged, 680 routed by the ECO and 221 gone
with their drivers. Of revision B's scripts, reset-sim, clock-check,
em-check, layer-check, pad-check and check-floorplan (utilization left to
the base) pass, and scan-sim fails: its tester finds no chain position for
every tester output on the ECO's database, which was not looked into. The
project scripts' sub-make at first passed revision B's RTL as ``RTL_FILES``,
which the stamps hash, and began rebuilding the clone's base stages from
revision B's RTL after the checks above. It was stopped, and pad-check,
wire-check and check-floorplan were run by hand on the same databases.
``RESET_RTL`` carries the RTL since.

The shorts and spacing markers lie between rerouted nets and held nets that
the scratch copy's router did not report. B10 held every wire and left six
shorts at the same places, so their cause is still open; the router's
patch shapes, which the obstructions leave out, are the next suspect.

B11 and B12: the shorts, the fanout and the setup
-------------------------------------------------

The shorts' cause was found on B10's database. Sign-off's routing check
reads the nets back from DEF, where the router's patches are ``RECT``
shapes. At the short at 2118.245, 518.700 um, the rerouted
``eco_revb_net_494`` runs on Metal3 from x = 2109.98 to 2118.34 um, and the
held ``net12212`` has a Metal3 patch from x = 2118.15 to 2118.72 um at the
same height. odb's path iterator (``dbWirePathItr``), which made the held
shapes into obstructions, returns paths and vias but no patches, so the
scratch router never saw them, and the wire comparison never compared them.
flow/scripts/eco_wires.py now reads the patches from the wire's encoding as
well. On B10's final database it found 80,806 patches on the 31,353 nets
without a non-default rule, each equal to a ``RECT`` of sign-off's DEF of the
same database. (The DEF writer gives a non-default rule's wide wires as
``RECT`` shapes too, so those nets were compared by hand: their one patch,
at a taper, matched.) With the patches held, B11 routed in four passes and
sign-off's routing check found only the ``top_layer`` item.

The fanout misses were the tx port's read pointer flops ``read_pointer[0]``,
``[1]``, ``[3]`` and ``[4]``, which drive eight loads in R25 and fed a new
cone through an isolation buffer as a ninth. Each has a scan data load
(``SCD``) among the eight, and the netlist step now moves such loads to the
isolation buffer's output where a kept driver would go over eight. Those
paths are timed in shift mode only, where the worst setup slack is 2.9 ns,
and the buffer's delay adds to their hold margin. The scan simulation shifts
through them (below).

B11's setup path was B9's: the receiver FIFO's ``read_data[3]`` through a
new cone to ``count_malformed[9]``, about 1,000 um across the block. Read on
sign-off's extraction in a session of the flow, a nand4_1 (the kit's
largest) took 1.658 ns over a 528 um route to its one load, 491 um away.
The repair step's estimate had the path inside its margins, so the step now
runs ``repair_design -max_wire_length 300``, which buffered 14 long new nets
with 18 buffers beside the 26 for fanout. A post-route repair on sign-off's
extraction was tried on B10's database first, in a scratch session with
sign-off-like SPEF and the new cells alone free: ``repair_timing`` stopped
with a segmentation fault in its first move, with buffering and with sizing
alone, inside the global router's pin positions during a buffer-removal
estimate (``estimateSlewsAfterBufferRemoval``). Sizing alone could not have
grown the nand4_1 in any case.

B12's ECO record: 567 cells added (523 cone gates and isolation buffers, 44
repair buffers, no antenna diode), 221 removed, no kept cell resized, 700
nets routed (678 with changed pins and 22 held nets over new pins). Sign-off
``--only routing,electrical,slack,frozen,antenna`` on B12: func setup
+0.115 ns and hold +0.022 ns, electrical 28 of 28, frozen 7 of 7, antenna
passed, and routing open on ``top_layer`` alone, so the pending row for
revision B's setup was removed.

scan-sim on a final database
----------------------------

R26's scan-sim failure on revision B is not the ECO's. The frozen script
traces each chain from its scan output back through buffers, and the hold
repair puts delay cells (``sg13g2_dlygate4sd3_1``) into the chains after
the placed database that the base's scan-sim reads. On release 1.1's own
final database the frozen script stops in five of the eight chains (after
322, 190, 74, 7 and 136 flops) and fails with ``tx_data[0] comes from
u_core.u_tx_port.tx_data[0]$_DFF_PN0_, which no chain holds``.
eco/revb/scan.patch makes the copy's tracer see through delay cells as
through buffers, and makes the copy's script find its own files. The copy's
script on release 1.1's final database: SCAN PASS, 6,767 bits through 8
chains and 40 outputs strobed in 4 captures, in 170 s; on B12's final
database the same, in 160 s.

R27, the release run
--------------------

R27 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone at
583a48f with an empty build folder and an empty HOME, as one command: the
base from synthesis to GDS, revision B's ECO, both sign-off runs side by
side and every project script on each, in 2 h 28 min. Both verdicts are
**SIGNOFF OPEN** with the ``top_layer`` row alone. The base's ``6_final.odb``,
``6_final.def`` and ``1_synth.v`` are byte for byte R25's, and revision B's
``6_final.odb`` and ``6_final.def`` are byte for byte trial B12's, so the
ECO repeats exactly at eight threads as the base does.

======================  ======================  ==========================
Figure                  release 1.1 (R27 base)  revision B (R27)
======================  ======================  ==========================
groups passed           28                      29 (frozen 7 of 7, goals
                                                7 of 7)
placed cells            45,466                  45,812
cells added / removed   none                    567 / 221, none moved
nets rerouted           none                    921
func setup, slow        +0.172 ns               +0.115 ns
func hold, fast         +0.030 ns               +0.023 ns
worst hold              +0.022 ns               +0.022 ns
``clk`` skew            0.379 ns                0.369 ns (2.912 to 3.281)
clock slew, typical     111 ps                  113 ps
port skew               0.355 ns                0.350 ns
power at the workload   37.22 mW                37.24 mW
static drop, VDD        0.217%                  0.217%
EM, worst               19.63%                  19.63%
DRC                     clean                   clean
LVS                     26 of 26                26 of 26
======================  ======================  ==========================

``make revb-wire-check`` found all 1,031 clock trunk nets (40,152 shapes,
the router's patches now among them) wired as before, 44,912 nets
unchanged, 700 routed by the ECO and 221 gone with their drivers. Every
project script passed on both revisions, scan-sim on revision B with the
copy's script on the ECO's final database. runs/reports/r27_signoff.txt
and runs/reports/r27_revb.txt hold excerpts of the run's output and of
the ECO's record. After the run, ``make handoff RUN=R27`` wrote revision
B's views (20 s) and ``make picture-ir RUN=R27`` its drop picture in the
clone.

Afterwards ``signoff run signoff/tympanum_revb.toml --out
build/signoff_revb_cmp`` ran in the project's checkout at 1bf52a4, on trial
B12's final database, byte for byte R27's: SIGNOFF OPEN with the
``top_layer`` row alone and 31 groups passed, lock 1 of 1 and record 17 of
17 against R27's rows in runs/signoff.csv among them.

B1 to B10 and R26: revision B as an ECO on release 1.1
======================================================

Revision B makes the four error counters hold at 0xFFFF. The change reaches
the routed database of release 1.1 (R25) as a functional ECO, and the base
still builds from the frozen RTL and scripts. We rebuilt the base from a
clean clone at 842942f with an empty build folder and HOME: its
``6_final.odb``, ``6_final.def`` and ``1_synth.v`` are byte for byte R25's.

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
                          its driver, and removes the 221 gates whose last
                          load went with the registers' old D inputs
``eco_place.py``          puts each new cell on the nearest free sites whose
                          pins have a free Metal2 track above them, with no
                          kept Metal1 across the cell and no clock wire
                          within 0.5 um of a pin; every kept cell stays
``eco_repair.tcl``        sizes and buffers only the new logic on global
                          routes, with every kept cell and kept-driven net
                          dont_touch, then ``eco_place.py`` again
``eco_route.py``          routes only the changed nets in a scratch copy
                          where every other wire near them is an
                          obstruction; a held signal net over a new pin is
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

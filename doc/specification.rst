Tympanum-CDA specification
==========================

Tympanum-CDA sits beside the host processor of an acoustic transponder or
modem. The host streams complex baseband samples of eight hydrophones at
40 kS/s, and the chip correlates every channel against an up-chirp and a
down-chirp hyperbolic-FM reference, finds the peaks, fits their fractional
position and sends arrival times with a Doppler-scale seed back to the host.
It is one flat block in IHP SG13G2 with its 49-pad ring, ten SRAMs and about
43,000 standard cells as placed, clocked at 133.12 MHz (see Size for why the
planned 31,000 moved).

What the host sees at the pins (packets, registers, reports, resets and the
outcome where requests meet) is specified in the Tympanum-CDA interface and
is not repeated here. This document explains how the chip is built to do it
and where everything sits.

Design and data flow
--------------------

A sample set enters the input port as a 25-byte packet, crosses from
``rx_clk`` into ``clk`` through an asynchronous FIFO, and waits in the set
buffer until the correlator takes it. The correlator then runs four rounds
over the history and the references. Each of the sixteen peak detectors
takes one magnitude per set, at the end of its round, and when a detection
window closes the interpolation unit turns each held peak into an arrival
report. Reports queue in the report memory and leave on the output port,
one byte per ``tx_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
     - Band
   * - packet receiver
     - ``tympanum_receiver``, ``tympanum_rx_capture``,
       ``tympanum_async_fifo``, ``tympanum_parser``,
       ``tympanum_set_buffer``, ``tympanum_config``
     - writes each byte into its FIFO entry on the ``rx_clk`` edge that
       samples it, crosses bytes into ``clk``, parses
       packets, holds the set in progress and one waiting, writes reference
       taps and registers
     - south-west, set buffer in the lane band
   * - correlator
     - ``tympanum_correlator``, ``tympanum_sequencer``, ``tympanum_lane``,
       ``tympanum_magnitude``
     - four lockstep complex multiply-accumulate lanes, the round schedule,
       history and coefficient memories
     - lane band
   * - peak detectors
     - ``tympanum_detector_bank``, ``tympanum_peak_detector``
     - noise floor, best peak with its neighbours, windows
     - lane band
   * - interpolation and scale
     - ``tympanum_interpolator``, ``tympanum_divider``
     - parabolic fit, arrival time, scale seed
     - lane band, divider south-east
   * - report formatter and port
     - ``tympanum_formatter``, ``tympanum_report_ram``, ``tympanum_tx_port``
     - report packets, report memory, output port, ``irq``
     - south-east
   * - clocks and resets
     - ``tympanum_clock_reset``, ``tympanum_reset_sync``,
       ``tympanum_sync_cell``
     - divide by 8, test muxes, reset synchronizers, ``sync`` synchronizer
     - spread

Memories
~~~~~~~~

Every SRAM sits behind a wrapper that ties the BIST port inactive, ``A_DLY``
high and the bit mask to all ones. Sizes are from the macros' LEF.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Size (um)
     - Place
   * - ``u_correlator.g_history[c].u_history.u_sram``, ``c`` = 0 to 3
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 512 samples of channel ``c``, two per word
     - 596.48 x 118.78
     - Row A, R0
   * - ``u_correlator.g_history[c].u_history.u_sram``, ``c`` = 4 to 7
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 512 samples of channel ``c``, two per word
     - 596.48 x 118.78
     - Row B, MX
   * - ``u_correlator.u_coefficients.u_sram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - both references, four taps per word, reference ``r`` in words 128r
       to 128r + 127
     - 784.48 x 118.78
     - south band, middle, MX
   * - ``u_report_ram.u_sram``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - report memory, two words per report
     - 784.48 x 64.36
     - south band, east, R0

Instance paths are below ``u_core``. The ten macros cover
8 x 70,849.9 + 93,180.5 + 50,489.1 um2 = 0.7105 mm2.

A history word holds the even sample of a pair in bits 23 to 0 and the odd
one in bits 47 to 24. The pair is written as one word when the correlator
takes the odd set, one cycle before the first round of that set reads the
memory. The newest sample of an even set has no partner yet, so the lanes
read it from the receiver's pair register instead of the memory. A lane
takes one tap per cycle, so it reads its history memory every other cycle
and the coefficient memory once in four cycles. Reference loads use the
coefficient memory's free cycles and are accepted only while acquisition is
stopped.

Read data leaves a macro 5.15 to 5.57 ns after its clock at the slow corner,
over the three macros and the Liberty tables' range (about 5.3 ns at a
0.1 ns clock slew and one register of load). Every ``A_DOUT`` bus
therefore goes straight into a register ``read_data_q`` placed at the
macro's pins, with no logic between.

Round schedule
~~~~~~~~~~~~~~

A round correlates one reference against ``LANES`` channels, with the
reference's 16-bit coefficient broadcast to every lane. With ``LANES`` = 4
there are four rounds per set.

===== =========== ========================== ===============
Round Reference   Lane ``l`` takes channel   Detectors fed
===== =========== ========================== ===============
0     0 (up)      ``l``                      ``l``
1     0 (up)      ``l + 4``                  ``l + 4``
2     1 (down)    ``l``                      ``l + 8``
3     1 (down)    ``l + 4``                  ``l + 12``
===== =========== ========================== ===============

The four rounds issue their taps back to back, and round ``r``'s magnitudes
reach its detectors in cycle ``(r + 1)L + 31`` of the set, counting the take
as cycle 0, so a set takes ``4L + 32`` cycles, 2,080 at ``L`` = 512. Lane
``l`` only ever reads history ``l`` and history ``l + 4``, which is what
lets it sit between the two in the floorplan.

``LANES`` = 4 is chosen for these reasons (Tympanum-CDA design review, R4).

* Three lanes need ceil(8/3) = 3 rounds per reference, six rounds in all,
  6 x 512 + 32 = 3,104 cycles. That leaves 224 of the 3,328 cycles, less
  than one report step of sixteen reports, so every window close would
  push sets into the one-set queue.
* Five or six lanes still need ceil(8/5) = ceil(8/6) = 2 rounds per
  reference, because a round serves only one reference. A set still takes
  2,080 cycles while two of five or four of six lanes idle in every second
  round. Each extra lane costs 2,250 to 2,900 cells.
* With five or six lanes a lane's two channels no longer sit above and
  below it (lane 1 would take channels 1 and 6, in different rows at
  opposite ends), so the floorplan below stops working.

Cycle budget per sample set
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples arrive every 133.12 MHz / 40 kHz = 3,328 cycles. The correlator
takes 4L + 32 = 2,080 of them at ``L`` = 512, which leaves 1,248 cycles. A
report step at a window close takes at most ``50 + 40n`` cycles for ``n``
reports (Tympanum-CDA interface, Peak detection), 690 for all sixteen, so
even the set that closes a window finishes within 2,080 + 690 = 2,770
cycles, 558 short of the next sample. At ``L`` = 512 a set therefore waits
only behind a host that sends sets in bursts or behind a reference load, and
the one waiting slot absorbs that.

Configuration costs the correlator nothing, because the receiver parses
packets while the lanes run. The input port carries 26 MHz / 40 kHz = 650
byte times per sample period, of which a set packet takes 25, so 625 byte
times are free for configuration. The output port sends 25 us / 60.096 ns =
416 bytes per sample period, and a full window close of sixteen 12-byte
reports takes 192.

Arithmetic widths
~~~~~~~~~~~~~~~~~

The formulas are in the Tympanum-CDA interface, sections Correlation,
Interpolation and Scale seed. The widths below follow from them.

======================================== ===================== =====================================================
Quantity                                 Width                 Reason
======================================== ===================== =====================================================
partial product ``ap``, ``bq``, ``bp``,  20 bits signed        (-2048) x (-128) = 2^18 needs 20 bits
``aq``
product ``ap + bq``, ``bp - aq``         21 bits signed        at most 2 x 2^18 = 2^19 in magnitude
accumulator, real and imaginary          30 bits signed        512 taps x 2^19 = 2^28, and 2^28 needs 30 signed bits
magnitude before the shift               29 bits unsigned      2^28 + 2^27 < 2^29
magnitude ``m``                          19 bits unsigned      saturates at 2^19 - 1
``D = 2P - A - B``                       20 bits               1 <= D <= 2(2^19 - 1) < 2^20
``N = abs(A - B)``                       19 bits               N <= D, so the fraction stays within 128/256
seed divisor ``256 S0``                  20 bits               S0 <= 4,095 gives 1,048,320 < 2^20
seed dividend ``abs(e)``                 16 bits               at most 256 x 255 = 65,280
divider compare-subtract                 21 bits               remainder below the divisor (< 2^20), shifted left
``phi`` quotient                         8 bits                0 to 128
seed quotient                            15 bits               saturates at 32,767
======================================== ===================== =====================================================

The seed is :math:`\lfloor 2^{16} |e| / (256 S_0) \rfloor`, which equals
the interface's :math:`\lfloor 256 |e| / S_0 \rfloor`, so both divisions
use a divisor below 2^20 and share one iterative divider with one 21-bit
compare-subtract step per quotient bit.
The accumulator feedback (30 bits) and the compare-subtract step (21 bits)
each take exactly one cycle, and both add in about 3 ns at the slow corner.

Size
----

The plan put the chip at about 31,000 cells as placed. The first synthesis of
the full design counted 46,982 (run S1 of the run table), because each of the
sixteen detectors had its own step logic. One step unit per lane now serves
its four detectors in turn, since they update in different rounds, and the
synthesis counts 34,352 cells (run S2). Placement adds scan flops, shared tie
cells and repair buffers, and the placed design holds about 39,300 cells
(run P5). The planned size is therefore 40,000 cells as placed, ABC's
buffers and fill left out, with ``LANES`` at 4.

======================================= =============== ===================
Unit                                    Plan (placed)   Synthesis, run S2
======================================= =============== ===================
Four lanes, read registers, sequencer   10,500-13,100   19,362
Receiver, FIFO, configuration           2,500           1,795
Sixteen peak detectors                  5,500-8,000     9,908
Interpolation and scale                 1,500           2,600
Formatter, report memory, output port   1,000           656
Clocks, resets, test                    300             31
Scan, tree and repair buffers           6,000-8,000     not in synthesis
======================================= =============== ===================

The lanes take the most beyond the plan. Each holds four 12 by 8 Booth
multipliers, two 30-bit accumulators split into 15-bit halves so that the
one-cycle feedback is a 15-bit carry, and a three-stage magnitude, all mapped
for delay. Three lanes would save about 3,600 cells but leave too little of
the sample period (see Round schedule), so ``LANES`` stays 4.

Clocks, resets and modes
------------------------

================== ================================================= =========== ============== ==============
Clock              Source                                            ``func``    ``shift``      ``capture``
================== ================================================= =========== ============== ==============
``clk``            pad ``clk``                                       7.512 ns    40 ns          7.512 ns
``rx_clk``         pad ``rx_clk``                                    38.461 ns   replaced by    replaced by
                                                                                 ``clk``        ``clk``
``clk_div8``       register ``divider_q`` (``clk`` / 8), test mux    60.096 ns   replaced by    replaced by
                                                                                 ``clk``        ``clk``
``clk_div8_ready`` ``clk_div8`` inverted, test mux                   60.096 ns   replaced by    replaced by
                                                                                 ``clk``        ``clk``
``tx_clk``         ``clk_div8`` inverted, to pad ``tx_clk``          60.096 ns   not defined    not defined
================== ================================================= =========== ============== ==============

Setup uncertainty is 0.25 ns, hold uncertainty 0.05 ns and OCV 5% in every
mode. ``rx_clk`` is asynchronous to ``clk``. ``clk_div8`` is synchronous to
``clk`` and rises at the ``clk`` edge where ``div8_phase`` goes from 3 to 4.
Further generated clocks on the divider path are named ``clk_div8_*``.
``clk_div8_ready`` clocks only ``tx_ready_q``, the host ready register (see
Ports).

=========== ============= =========== ============ ============================ ===================== ===================
Mode        ``test_mode`` ``scan_en`` ``clk``      ``rx_clk`` and ``clk_div8*`` clock gates           reset synchronizers
=========== ============= =========== ============ ============================ ===================== ===================
``func``    0             0           133.12 MHz   own sources                  functional enable     in use
``shift``   1             1           25 MHz       replaced by ``clk``          held open             bypassed
``capture`` 1             0           133.12 MHz   replaced by ``clk``          functional enable     bypassed
=========== ============= =========== ============ ============================ ===================== ===================

The design follows the clock-control practice of Design practices to ensure proper
testability, section Clock Control.

* ``rx_clk`` and the divided clock each pass a ``tympanum_clock_mux``
  (``u_core.u_clock_reset.u_rx_clock_mux`` and ``u_div8_mux``) that selects
  ``clk`` when ``test_mode`` is 1. The divided clock comes from a flop, so
  the tester could not control it without this bypass.
* ``clk_div8_ready`` is made from the divided clock by a
  ``tympanum_clock_inverter`` (``u_ready_clock_inverter``) followed by a
  bypass mux of its own (``u_ready_clock_mux``). The inverter sits ahead of
  the mux, so that in test mode ``tx_ready_q`` takes the rising edge of
  ``clk`` like every other flop, and no path in ``shift`` or ``capture`` is
  a half-cycle path.
* Every clock gate is a ``tympanum_clock_gate`` around ``sg13g2_slgcp_1``,
  whose test enable is ``scan_en``, so shift clocks reach every flop.
* Capture runs at 133.12 MHz, because the test clock must not be slower
  than the functional one.
* Both reset synchronizers pass ``rst_n`` straight through when
  ``test_mode`` is 1, so the tester controls every flop's reset.
* The three bypass muxes are plain muxes and can cut a clock pulse when
  ``test_mode`` changes. The test program must change ``test_mode`` only
  while ``rst_n`` is low, which holds every flop in reset through the
  switch (design review R11).

``rst_n`` asserts asynchronously in every domain. It is released through
``u_reset_sync`` for ``clk`` and ``clk_div8`` and through ``u_rx_reset_sync``
for the ``rx_clk`` domain, two edges of the domain's clock after ``rst_n``
rises. What each reset does to traffic in flight is in the Tympanum-CDA
interface, section Resets. The acquisition reset leaves the receiver, both
FIFOs and the output port alone, so no pointer pair across a clock boundary
is ever split.

The domains meet in three places. Bytes cross from ``rx_clk`` to ``clk``
through ``tympanum_async_fifo`` with Gray-coded pointers. ``sync`` passes a
two-flop ``tympanum_sync_cell`` and an edge detector. ``clk_div8`` is
synchronous to ``clk``, so the output port's paths between them are timed
as ordinary paths.

The clock input pad passes a rising edge in 0.13 ns but a falling edge in
0.68 ns at the slow corner, so inside the chip the high phase of ``clk`` is
about 0.55 ns shorter than at the pin. Only a half-cycle path would see this,
and every register takes the rising edge of ``clk`` in test mode.

Timing budgets
--------------

Internal paths
~~~~~~~~~~~~~~

================================= ================================= ====================================================
Path at the slow corner           Delay                             Note
================================= ================================= ====================================================
SRAM clock to ``read_data_q``     5.3 to 5.5 ns + setup             the tightest path, 7.512 - 0.25 - 0.15 (setup) - 0.27
                                                                    (5% of the read) leaves about 6.8 ns
accumulator feedback, 30 bits     one cycle                         fixed by the architecture
divider compare-subtract, 21 bits one cycle                         fixed by the architecture
coefficient to the farthest lane  about 1,250 um                    one register stage on each side of the centre
scan flop penalty                 about 0.18 ns per path            to be measured on the first placed run
================================= ================================= ====================================================

Ports
~~~~~

The port budgets in ``func`` are the specification's: the input port's
data 2 to 16 ns after ``rx_clk``, the output port's data and ``tx_ready``
24 ns against ``tx_clk``, and 10 pF on every pin. Here is how they close
through the pads at the slow corner, with pad delays read from the kit's I/O
Liberty (1.08 V core, 3.0 V I/O, 125 C). Clock insertion delays are
estimates until the first clock tree.

The input pad ``sg13g2_IOPadIn`` takes 0.13 to 0.16 ns for a rising edge
and 0.68 to 0.86 ns for a falling one, for pad slews up to 0.5 ns and one or
two loads. The budget is 0.8 ns. The output pad ``sg13g2_IOPadOut30mA`` drives
10 pF in 4.11 ns rising and 3.91 ns falling (table values at 6 and 14 pF
interpolated at a 0.1 ns input slew). ``irq`` uses the same pad, since the
4 mA pad's load limit of 0.66 pF lies 15 times under the board load and it
needs about 8.6 ns into 10 pF. The 30 mA pad's own limit is 2.6 pF, so
every output pin stays listed as a pad pin whose load lies beyond its
Liberty limit but within its delay tables, which reach 30 pF.

Input port, ``rx_data``, ``rx_valid`` and ``rx_sop`` against ``rx_clk``.
The host's data is valid 16 ns after the ``rx_clk`` edge at the pin at the
latest. Both the clock and the data pass an input pad, so the budget is
38.461 - 16 = 22.5 ns less the data pad and wire (1.0 ns), setup and
uncertainty, about 21 ns before the ``rx_clk`` insertion delay adds to it.
Hold is the tight side.
The 2 ns minimum input delay must exceed the ``rx_clk`` insertion delay
after its pad plus 0.05 ns, which leaves about 0.8 ns at an insertion delay
of 1.1 ns. The FIFO entries and write pointer, which take the pins directly,
must therefore sit close to the ``rx`` pads, on a short ``rx_clk`` tree.

Output port, ``tx_data``, ``tx_valid`` and ``tx_sop`` against ``tx_clk``.
The output registers launch on the rising edge of ``clk_div8`` and
``tx_clk`` is its inverse, forwarded through an identical 30 mA pad, so the
pad delays cancel and the host samples half a period after launch.

=========================================== ==========
Event                                       Time (ns)
=========================================== ==========
``clk_div8`` rises at the output registers  0
clock to output and wire to the pad         0.7
data at the pin, after the 30 mA pad        4.8
``clk_div8`` falls                          30.05
``tx_clk`` rises at the pin, after the pad  34.2
data required at the pin (34.2 - 24)        10.2
margin                                      5.4
=========================================== ==========

Uncertainty and OCV take about 0.9 ns of the margin, which leaves about
4.5 ns for skew between the output registers and the ``tx_clk`` inverter.
The data then holds until the next rising edge of ``clk_div8``, 30 ns after
the host's sampling edge.

``tx_ready`` changes up to 24 ns after ``tx_clk`` rises at the host's pin,
so it reaches its register at about 34.2 + 24 + 0.8 + 0.2 = 59.2 ns. The
next rising edge of ``clk_div8`` at 60.10 ns would leave about 0.9 ns before
setup, uncertainty and OCV, under half a nanosecond after them. The register
``tx_ready_q`` therefore samples on the falling edge of ``clk_div8`` at
90.14 ns, about 30 ns later (Tympanum-CDA design review, R5), and the output
port launches a byte only if the last such sample was 1. It takes that edge
as the rising edge of ``clk_div8_ready``, one inverter and one mux after the
``clk_div8`` mux.

In test mode the ready clock's mux gives ``tx_ready_q`` the rising edge of
``clk`` instead. Its paths into the output port's ``clk`` registers
(``next_data_q``, ``read_pointer``, ``word_loaded_q`` and the byte index)
then have the whole 7.512 ns of the capture period. At the pins the output
port still moves once in 8 ``clk`` cycles, since its registers take every
``clk`` edge but the next byte is chosen only with ``div8_phase`` at 1. A
byte leaves only if ``tx_ready`` was 1 at the rising edge of ``clk`` two
cycles before the port moves, and within a report it then does leave. A register on the
falling edge of ``clk`` would leave them half a period, less the 0.55 ns by
which the clock pad shortens the high phase, and sign-off read -0.630 ns on
20 such paths in run R12, when ``tx_ready_q`` still took ``clk``'s falling
edge in test mode.

The 30 mA pad's Liberty gives ``max_capacitance`` 2.63 pF at the slow
corner, 4.53 pF at the typical and 9.69 pF at the fast one, all below the
specification's 10 pF. No output pad in the kit allows more, and the delay
tables are characterized up to 30 pF, so the delays are read from the tables.
The capacitance check will therefore flag every output pad. No design
change can remove that, and it stays listed with this cause.

Floorplan
---------

Pad ring and core width
~~~~~~~~~~~~~~~~~~~~~~~

The pad order is the previous part's and is listed in Tympanum-CDA pad
order. Both ports sit on the south edge, the clock on the north, the reset
and test pins on the west and ``sync`` and ``irq`` on the east. The six core
supply and six core ground pads sit two per rail on the north, east and
west edges, and none on the south.

Every I/O cell is 80 um wide and 180 um deep, and a corner cell is
180 x 180 um. Two rows set the core width, the south pad row and the SRAM
rows.

============================================================ ===========
Item                                                         Width (um)
============================================================ ===========
31 pads x 80 um                                              2,480
four 10 um fillers between abutting supply pads              40
south pad row, at least                                      2,520
four history macros x 596.48 um                              2,385.92
two gaps inside the pairs, 2 x 4.8 um                        9.6
middle channel                                               109.5
SRAM row                                                     2,505
passage east of the rows                                     19.7
core                                                         2,524.8
core + 2 x 40 um for the core supply ring                    2,604.8
============================================================ ===========

The SRAM rows take 2,505 um. With row B flush to the core's east edge, the
report step's buses to the formatter in the south-east had only the core
margin to pass round the row, and global routing overflowed there (run G2
of the run table). The rows therefore stand 19.68 um in from the east edge,
and the core is 2,524.8 um wide. Between the corners there are about
2,605 um, 85 um more than the south row needs, and the flow spreads the 31
pads evenly, so no two pads abut. The pad cells stand 140 um in from the die
edge, room for the 70 um bond pads outside them and the seal ring, so the
die is 3,245 um wide and about 720 um taller than the core.

Core height
~~~~~~~~~~~

Utilization is the standard-cell area ``A`` (no fill or decap) plus the SRAM
area, over the core area, on the placed database. At 52% the core height is

.. math::

   H = \frac{0.7105\,\mathrm{mm^2} + A}{0.52 \times 2.5248\,\mathrm{mm}}

===================================== ================== ================
Standard-cell area ``A``              Core height        Ratio
===================================== ================== ================
0.60 mm2, low end of the estimate     998 um             2.53
0.75 mm2, high end of the estimate    1,112 um           2.27
0.651 mm2, first synthesis            1,037 um           2.43
0.685 mm2, as placed (run P4)         1,063 um           2.38
0.702 mm2, as placed (run P9)         1,076 um           2.35
===================================== ================== ================

The first floorplan used the first synthesis's area, which placement raised
by its scan flops, shared tie cells, the ``scan_en`` tree and repair
buffers. The flow takes ``A`` from ``cell_area_um2`` in the block's setup,
now the area as placed in run P4, which gives a core of 2,524.80 x
1,065.96 um, a die of 3,245 x 1,789 um and 52.5% utilization once the scan
chains are stitched (run P9).

At RTL freeze the outline follows the area as placed with scan, 0.702 mm2
(run P9): 52% then needs a core of 2,524.8 x 1,076 um, a ratio of 2.35, in a
die of about 3,245 x 1,799 um. The outline reaches 2:1 (1,262 um) only near
A = 0.95 mm2, because the rows fix the width. The west edge's seven pads
need 580 um and the east edge's six 500 um, well inside either height.

Bands
~~~~~

From north to south the core holds four bands. Lane ``l`` lies between
history ``l`` and history ``l + 4``, so its two channels are the macros
directly above and below it.

::

                      VSS  VDD  clk  VDD  VSS
     +----------------------------------------------------------------+
     | hist 0 | hist 1 |         channel          | hist 2 | hist 3 |     Row A, R0
     |----------------------------------------------------------------|
     | lane 0 | lane 1 | sequencer, interpolation | lane 2 | lane 3 |     lane band
     |  + detectors    | configuration, set buffer|   + detectors   |
     |----------------------------------------------------------------|
     | hist 4 | hist 5 |         channel          | hist 6 | hist 7 |     Row B, MX
     |----------------------------------------------------------------|
     | receiver, FIFO  |                          | formatter, tx port, |  south band
     |                 |  coefficients (MX)       | report memory (MX)  |
     +----------------------------------------------------------------+
        rx pads                                       tx pads

================== ================== =========== ================== ===================================
Macro              Band               Orientation Pins face          Position
================== ================== =========== ================== ===================================
history 0 to 3     Row A              R0          south, lane band   flush with the north core edge
history 4 to 7     Row B              MX          north, lane band   pairs at the west and east edges
coefficients       south band         MX          north, channel     south edge, under the channel
report memory      south band         MX          north              south edge, under the ``tx`` pads
================== ================== =========== ================== ===================================

1. Row A holds history 0 and 1 at the west edge and 2 and 3 at the east
   edge, leaving the middle channel.
2. The lane band holds every ``read_data_q`` under its macro's pins, the
   lanes with their four detectors each, and the sequencer, interpolation
   unit and configuration registers in the middle. The receiver's set
   buffer and pair register are placed here too, next to the history write
   ports, so that only the parser's bytes cross the channel. The
   coefficient word reaches the lanes through a register stage on its way
   east and west, so every lane sees it in the same cycle.
3. Row B holds history 4 to 7 in the same pattern, pins facing north.
4. The south band holds the coefficient memory in the middle with its
   ``read_data_q``, whose word climbs the channel into the lane band. The
   receiver's FIFO sits in the west under the ``rx`` pads,
   and the report memory, formatter, output port and divider in the east
   under the ``tx`` pads.

The lane band is 640 um high, which leaves H - 2 x 118.78 - 640 um for the
south band, about 196 um at a core height of 1,073.52 um. That is room for
the coefficient memory with its read register and the port logic, and no
more. A first floorplan with a 500 um lane band left 336 um to the south
band, and the placer filled it with lane and detector logic, so that 648
nets crossed row B through the middle channel and global routing overflowed
(run G1 of the run table). Every macro keeps a 10 um halo.

The two macros of a pair stand 4.8 um apart, never abutted. The macro
layout runs Metal3 right to its side edges and Metal1 to within 0.06 um of
them (read from the macro's GDS), so abutted macros would short on Metal3.

Middle channel
~~~~~~~~~~~~~~

The channel is the only way from the south band into the lane band, because
the SRAMs block Metal1 to Metal4 and the grid takes Metal5 over them.
Its 109.5 um give 228 vertical tracks on each of Metal2 and Metal4 (pitch
0.48 um), 456 in all. About 240 nets cross it (estimate): the coefficient
word (64), the arrival reports to the formatter (about 100), the parser's
bytes and register writes, status and control. The ``clk`` trunk also runs
down it at twice minimum width and spacing. Where the channel meets the
lane band and the south band, a partial placement blockage keeps the
placer to 30% density, so that cells do not choke its mouths.

Clock tree
~~~~~~~~~~

``clk`` enters at the north centre. Its trunk runs down the middle channel,
branches east and west along the lane band and continues down into the
south band. Root and trunk nets, from the pad to the last buffer level above
the leaves, are routed at twice minimum width and spacing. The ``rx_clk``
tree is local to the receiver's FIFO write side in the
south-west, and the ``clk_div8`` tree is local to the output port in the
south-east, with the ``tx_clk`` inverter beside the ``tx_clk`` pad. The
ready clock's inverter and mux are placed beside ``tx_ready_q`` and the
``clk_div8`` mux, and ``clk_div8_ready`` reaches only that register and the
lock-up latch behind it.

The skew of a clock is the spread of its insertion delay at the slow corner,
from the clock's edge at its pad's core-side output to the clock pins of its
registers, latches and SRAMs. Every clock is held to 0.40 ns, a figure that hold sets. The
shortest register-to-register path is a scan flop (``sg13g2_sdfrbpq_1``)
whose output is wired straight to the next flop's scan input. At the fast
corner the flop's clock-to-output of 0.12 ns against the scan input's hold
time of -0.10 ns leaves 0.17 ns after the 0.05 ns hold uncertainty, the
smallest margin of any register-to-register path with ideal clocks in run
R12. The tree's delays at the fast corner are 0.41 times those at the slow
corner (sign-off's port registers in R12 sit at 1.056 against 2.541 ns on
``clk`` and at 0.646 against 1.558 ns on ``rx_clk``). A spread of
0.17 / 0.41 = 0.41 ns at the slow corner is therefore the most that needs no
hold delay on any path, and the target is 0.40 ns. Setup allows more, since the
tightest ``clk`` path, the SRAM read, keeps 7.512 - 0.25 - 0.15 - 0.27 - 5.5
= 1.34 ns, and ``rx_clk`` and ``clk_div8`` have periods of 38.461 and
60.096 ns.

Note that an SRAM's data inputs have a hold time of 0.37 ns at the fast
corner, which a flop's output misses by 0.29 ns with ideal clocks (R12). The
SRAM clocks of R12 arrived early (1.04 to 1.17 ns against a median of 2.05 ns
on ``clk``). In run R25 they sit inside the window of the other sinks (2.940
to 3.244 ns), and the route stage's hold repair covers the SRAMs' inputs with
the rest. Sign-off's worst func hold at the slow corner, +0.232 ns, is at a
history SRAM's ``A_DIN``. A lock-up latch opens on the falling edge, which the ``clk`` pad
passes later than the rising one (0.58 ns in R12). The pad's difference is
the clock's duty cycle at the core and not a property of the tree, so the
delay of each edge is counted from the pad's output for that edge.

The clock stage (``flow/scripts/cts.tcl``) builds each tree with at most
eight sinks a leaf and then adjusts it. The tree's own levels use
``sg13g2_buf_8`` and its leaf buffers ``sg13g2_buf_2``, with no dummy
loads. A leaf drives at most eight clock pins within 50 um, which a
``sg13g2_buf_2`` does within the slew limit, and the smaller leaves and
the missing dummy loads take about a quarter of the clock network's power
(runs/c20_clock_power.rst). The price is about 0.6 ns more insertion. SRAM clock pins hang from the nearest
register leaf with room. On the receiver's clock, buffers ahead of the
register subtree delay the write pointer registers by about 0.4 ns, so that
they arrive with the FIFO entries behind their clock gates.
Without them the capture-mode port registers spread over 0.5 ns around their
mean, which is sign-off's limit.

The builder balances each clock gate's subtree apart from the rest of the
tree. From a gate's clock pin to its registers the set buffer's gates take
1.40 to 1.55 ns and the interpolator's held-peak gates 0.53 ns, so on
``clk`` the registers of run R22 spread from 1.737 to 3.206 ns. The clock
stage therefore balances ``clk`` by adding delay
(``flow/scripts/clock_balance.tcl``). The latest sink sets the top of a
window 0.30 ns deep, the target less 0.10 ns for the routed wires. From the
root down, each load pin of a tree net whose subtree lies below the window
gets a chain of ``sg13g2_buf_4`` ahead of it: as many as bring its earliest
sink into the window without taking its latest sink past the top. A subtree
wider than the window gets what its latest sink allows, and its branches get
the rest further down. A clock gate whose enable keeps less than 0.30 ns of
setup slack takes as many buffers as the top allows, since its enable is
timed at the gate's clock pin, above the gate's own subtree. A few sinks (at
most half a percent) that stand more than 0.10 ns after all others are left
above the window. Each bypass mux's ``clk`` input then hangs from the
register tree at the level that brings its registers nearest the median of
``clk`` in test mode.

Three sessions with one corner each follow
(``flow/scripts/cts_corner.tcl``). At the typical corner, where sign-off's
0.150 ns clock-pin slew limit applies, registers more than 100 um from their
leaf buffer move to a nearer leaf of the same clock, and sinks that an SRAM
cuts off from their leaf buffer get a buffer of their own. The router takes
such a wire round the macro where the placement estimate draws it straight
across, so the estimate alone misses these pins. At the slow corner ``clk``
is balanced again, and hold is repaired on the divided clocks' captures alone
at the slow and then at the fast corner. With both corners in one session a
divided clock takes the slow corner's latency up to its divider at the fast
corner too, so those captures are left out of the stage's two-corner repair.
The route stage balances ``clk`` a last time on the global routes, after its
first repair: they take leaf wires round the SRAMs, and in run R23, balanced
at the clock stage alone, the routed tree spread over 0.520 ns where the
clock stage's estimate read 0.300 ns. With the ``sg13g2_buf_2`` leaves
this last balance delays most of ``clk`` by about 0.4 ns, so buffers then go
in ahead of each bypass mux's ``clk`` input until its registers meet
``clk``'s median in test mode again (R28's capture port skew was 0.726 ns
without them).

``make clock-check`` holds both rules on the routed database. It times the
tree on an extraction made as sign-off makes it, read back through SPEF,
since the timer does not take the extractor's parasitics directly. Until
f7d1f4b it did not, and counted only the pins' load on every clock net:
R22's ``clk`` read 0.958 ns that way and 1.469 ns with its wires. It measures
every trunk wire segment's width, and its distance to the nearest shape of
another net on the same layer (wires, vias, supply wires, pins and
obstructions), against twice the technology LEF's minimum, which is 0.42 um
on Metal2 to Metal5. Shapes within 5 um of a pin of the trunk net are
counted apart, because the router narrows the wire and gives up the rule's
spacing where it reaches a pin. For ``clk`` the check also lists the sinks by
group with their arrival range. Run R25's tree:

================================  ========  ========  ========  ========
``clk`` sinks, R25                sinks     min (ns)  mean (ns) max (ns)
================================  ========  ========  ========  ========
SRAM clock pins                   10        2.940     3.081     3.244
lock-up latches                   37        3.041     3.180     3.281
registers behind clock gates      4,720     2.933     3.102     3.233
plain register leaves             1,603     2.902     3.072     3.259
all                               6,370     2.902     3.095     3.281
================================  ========  ========  ========  ========

``clk`` spreads over 0.379 ns there, ``rx_clk`` over 0.142 ns (1.159 to
1.301 ns), ``clk_div8`` over 0.032 ns (4.798 to 4.830 ns) and
``clk_div8_ready`` over 0.052 ns (4.856 to 4.908 ns). The bypass muxes'
``clk`` inputs, which only test mode uses, sit at 1.630, 1.946 and 2.249 ns.
Sign-off's report also carries a ``clock_skew_ns`` figure, 1.116 ns on R25,
which it holds to no limit. It is the timer's own skew report over
launch-capture pairs, not the spread of arrivals above, and it was not broken
down here. The 0.40 ns target is the spread, and ``make clock-check`` holds it.

Power
-----

============================== ============= ============ =============
Grid element                   Layer         Width (um)   Pitch (um)
============================== ============= ============ =============
core ring, one per rail        TopMetal1,    10           5 spacing
                               TopMetal2
vertical straps                TopMetal1     6            75.6
horizontal straps              TopMetal2     6            75.6
followpins                     Metal1        0.44         every row
stripes over the SRAMs         Metal5        2            20
============================== ============= ============ =============

The two rings lie 5 um apart, since their sides run parallel along the whole
core and the kit's rule TM2.bR (SG13G2 layout rules, section 5.25 TopMetal2)
asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than
50 um. The ring is fed by the twelve core supply pads. Over the SRAMs the Metal5
stripes cross the macros' upright Metal4 supply pins and join the TopMetal1
straps. Signals use Metal1 to Metal5.

Current enters only from the north, east and west edges, yet the lanes, the
detectors and the whole south band draw most of it. The straps that feed
the lane band and the south band therefore carry the most current, and that
is where IR drop and electromigration bind.

Budgets
~~~~~~~

Both limits are set at 1.25 times the peak-workload power and scale
linearly to the workload itself.

* Static IR drop is at most 2% per rail at 1.25 times, so 2% / 1.25 = 1.6%
  at 1.0 times, 19.2 mV of the 1.2 V supply. The chip is one flat level,
  so all of it belongs to the core grid, from the pad to the followpin.
* Every supply wire and via carries at most half its technology-LEF DC
  limit at 1.25 times, so 50% / 1.25 = 40% of the limit at 1.0 times. The
  half is the derate for 125 C and fifteen years.

The first estimate of the workload power is 60 mW, to be replaced by the
first power run on the routed database. Each core rail then carries
60 mW / 1.2 V = 50 mA (62.5 mA at 1.25 times), about 8.3 mA per pad. For a
first sizing the whole 50 mA is assumed to be drawn in the lane band and the
south band, and each feed path (TopMetal1 from the north, TopMetal2 from the
east and west) may have to carry it alone.

============ ================= ================== ==============================
Layer        LEF DC limit      40% (1.0 times)    Needed for 50 mA per rail
============ ================= ================== ==============================
Metal1       1 mA/um           0.4 mA/um          followpins, far below
Metal2 to 5  2 mA/um           0.8 mA/um          SRAM stripes, far below     
Via1 to 4    0.4 mA per cut    0.16 mA per cut    spread over the via stacks
TopVia1      1.4 mA per cut    0.56 mA per cut    90 cuts
TopMetal1    15 mA/um          6 mA/um            8.3 um of strap width
TopVia2      10 mA per cut     4 mA per cut       13 cuts
TopMetal2    16 mA/um          6.4 mA/um          7.8 um of strap width
============ ================= ================== ==============================

On the routed layout of run R12, sign-off's workload power is 36.0 mW at
the typical corner, and its static drop is 2.22 mV (0.18%) on VDD and
2.01 mV (0.17%) on VSS, against 19.2 mV. ``make em-check`` reads sign-off's
per-segment currents: the worst supply wire carries 20.7% of its LEF limit at
1.25 times the workload (a Metal1 followpin), and the worst of each layer
above it lies between 0.1% (Metal4) and 4.4% (TopMetal2). The grid above is
far from both limits; its straps were sized for 60 mW drawn in the southern
bands alone.

The limits are read from the technology LEF (``DCCURRENTDENSITY AVERAGE``).
Routing layers are given in mA per um of width. The cut layers' values are
read in mA per cut of minimum size, and the first electromigration run
must confirm that reading against the kit's process specification.

The figures in the last column are totals across every strap or cut that
crosses into the two southern bands. Across the 2,505 um width the grid has
33 TopMetal1 straps of 6 um per rail (198 um, 24 times the need), and across
a 1,046 um height about 14 TopMetal2 straps (84 um, 11 times). A 10 um ring
segment carries 60 mA at 40% of TopMetal1's limit, more than the whole rail.

By hand, one TopMetal2 strap across the core (6.05 ohm from end to end)
carrying an even 1/14 of the rail current (3.6 mA) and fed from both ends
drops 3.6 mA x 6.05 ohm / 8 = 2.7 mV, well inside 19.2 mV before the
TopMetal1 straps share the load (estimate, without vias and pads). The
first power run replaces the 60 mW, and the project's own
electromigration check then judges every supply segment at the measured
power.

Test
----

The design has full scan in eight chains. Scan input ``i`` is
``rx_data[i]`` and scan output ``i`` is ``tx_data[i]``. The chains are
balanced by length and stitched by location. Where a chain passes from one
clock tree to another (``clk``, the ``rx_clk`` mux output, the ``clk_div8``
mux output, the ``clk_div8_ready`` mux output), a lock-up latch transparent
while the clock is low holds the bit for half a shift cycle, so the trees'
skew in test mode cannot corrupt the shift. No chain ends on a synchronizer's
first stage.

The flow stitches the chains after global placement
(``flow/scripts/scan_stitch.tcl``). Each gated or muxed clock tree is
stitched whole in a serpentine through its cells, the trees are visited west
to east, and each chain starts with flops of the input port's clock, so that
the scan input's first flop is clocked like the port. A synchronizer's first
stage is always followed by its own second stage. ``scan_en`` gets its own
buffer tree of fanout 8 in ``sg13g2_buf_4``, since the flow's timing repair
runs in ``func``, where ``scan_en`` is held at 0, and shift and capture time
it (see Tester budgets). The clock gate clones that the clock stage adds take
``scan_en`` through a tree of their own from the pad. Each chain's scan
output reaches ``tx_data[i]`` through a ``scan_en`` multiplexer in the top
(``tympanum_scan_mux``).

===================================== =====================================
Chains                                8, from ``rx_data[i]`` to ``tx_data[i]``
Scan flops                            6,530 (816 or 817 a chain)
Shift cycles a chain                  816 or 817
Lock-up latches (``sg13g2_dllrq_1``)  63, between 57 clock trees
===================================== =====================================

The counts are those of the scan stitch in ``make ci`` at 09df9d9, on the
base's global placement.
``tx_ready_q`` takes a shift cycle of its own, and its own clock tree puts a
lock-up latch on either side of it.

``make scan-sim`` shifts a pattern through every chain of the placed netlist
and checks each chain's length and every bit. It also runs four capture
pulses with the test program's timing and checks each strobed output against
its register's bit in the following unload.

Tester budgets
~~~~~~~~~~~~~~

In ``shift`` and ``capture`` every flop runs on ``clk``, and the tester's
budgets against ``clk`` at its pin are the specification's.

=========== =========== ===================== =====================
Mode        Period      Input delay           Output delay
=========== =========== ===================== =====================
``shift``   40 ns       5 to 15 ns            0 to 20 ns
``capture`` 7.512 ns    4 to 6 ns             0 to 5 ns, two periods
=========== =========== ===================== =====================

The inputs are ``rx_data``, ``rx_valid``, ``rx_sop`` and ``tx_ready``, and
the outputs ``tx_data``, ``tx_valid`` and ``tx_sop``. Every input is timed
from the rising edge of ``clk``, since every register takes that edge in test
mode, ``tx_ready_q`` included (see Ports). The windows assume about 3 ns of ``clk`` insertion from the north
pad to the south rows. On run R25's tree the insertion is 2.902 to 3.281 ns at
the slow corner over the 6,370 registers, latches and SRAMs on ``clk`` (``make
clock-check``), and sign-off's 29 capture-mode port registers sit at a mean of
3.28 ns.

In ``shift`` the tester changes an input 5 to 15 ns after the ``clk`` edge at
the pin. The earliest change comes after the insertion delay, so the eight
scan inputs need no hold buffers, and 25 ns are left for setup. The scan
outputs are strobed 20 ns after the edge, against about 3 + 0.5 + 4.1 =
7.6 ns of insertion, clock to output and the 30 mA pad into 10 pF.

In ``capture`` an input changes 4 to 6 ns after the edge, which leaves about
1 ns of hold and 2.5 ns of setup once the insertion delay is counted. The
outputs cannot be strobed in the cycle that launches them, since the 30 mA
pad alone takes about 4 ns. The test program strobes the outputs only after
the last capture pulse, and the next ``clk`` edge is a shift edge at least
20 ns later, so the capture constraints give the output ports a two-period
path with this reason. The design cannot prove this, because it is a rule
for the test program. The scan simulation's tester follows it, and its
assertions fail the run on a strobe less than two periods after a capture
edge or a next edge less than 20 ns after one. ``tx_clk`` carries ``clk`` inverted in both test modes and is
not strobed.

``scan_en`` is timed as a tester input in both test modes, from the pad
through its buffer tree to the scan enable of every scan flop, the test
enable of every clock gate and the scan output multiplexers. The tester moves
it at least 1 ns after a ``clk`` edge, so the input delay is at least 1 ns in
both modes. Its fall must reach every pin before the capture edge, and the
tester gives it at least 5 ns before that edge, which is an input delay of at
most 2.512 ns in ``capture``. Its rise comes after the strobe and must reach
every pin before the first shift edge, and the tester gives it at least 10 ns,
an input delay of at most 30 ns in ``shift``.

Tympanum-CDA integration notes
==============================

Tympanum-CDA is a complete die with its 49-pad ring, seal ring and fill,
meant to sit beside the host processor on the transponder board of the
previous part, whose pad order it keeps. These notes give what the board,
the host and the tester must provide, and what each hand-off view is for.
The pins, packets, registers and resets are specified in the Tympanum-CDA
interface, the pad list in Tympanum-CDA pad order, and the derivations behind
the figures below in the Tympanum-CDA specification.

Figures marked R25 come from run R25, the release 1.1 run, ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone at commit 015c083, and
from the project's checks and ``make handoff`` on its final database. The
design is not signed off (see the README).

Release 1.7, the current release, is revision B, run R47 (``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone at commit a38cc95). Its
views come from ``make handoff RUN=R47`` on revision B's final database,
which passed in 16 s and wrote 361 MB to ``build/revb/handoff``, with the
manifest naming the database (sha256 d2e40783...28f6a1b), the GDS
(ffd0d4cc...82e30fb) and sign-off's OPEN verdict on them. Revision B
changes no pin, pad, supply or clock tree cell (sign-off's frozen check).
On R47 ``clk`` reaches its registers 1.472 to 1.795 ns after the pad at the
slow corner and the capture-mode port skew is 0.416 ns (README, Targets and
results). The other R25 figures below were not taken again on revision B.

Supplies
--------

========= ============= ========== =============== ==============================================
Supply    Pads          Nominal    Corners         Load
========= ============= ========== =============== ==============================================
``VDD``   6, north,     1.2 V      1.08 to 1.32 V  28.74 mA at the workload at the typical corner,
          east, west                               31.98 mA at the fast corner (R25)
``VSS``   6, north,     0 V
          east, west
``IOVDD`` 4, south      3.3 V      3.0 to 3.6 V    at most about 6 mW while reports stream
                                                   (estimate, see below)
``IOVSS`` 4, south      0 V
========= ============= ========== =============== ==============================================

The core supply enters only from the north, east and west edges. The I/O
supply enters only on the south edge and reaches the pads of the other
edges through the pad ring. The I/O estimate counts 10 pF at 3.3 V on the
output port. ``tx_clk`` draws 10 pF x (3.3 V)^2 x 16.64 MHz = 1.8 mW, and
each of the ten data, valid and start pins about a quarter of that with
random data, 4.5 mW in all. The core currents and the drop on the grid are
in Tympanum-CDA power integrity.

Pads and board
--------------

Every output is specified into 10 pF of board load, and every input is
driven by the host at 3.3 V levels.

======================================= ======================= ============ =========================================
Pins                                    Pad cell                Board load   At the slow corner
======================================= ======================= ============ =========================================
``tx_clk``, ``tx_valid``, ``tx_sop``,   ``sg13g2_IOPadOut30mA`` 10 pF        4.11 ns rising, 3.91 ns falling into
``tx_data[7:0]``, ``irq``                                                    10 pF
every other signal pin                  ``sg13g2_IOPadIn``      0.24 pF at   0.13 to 0.16 ns rising, 0.68 to 0.86 ns
                                                                the pin (R25 falling
                                                                models)
======================================= ======================= ============ =========================================

Note that the kit's Liberty limits the 30 mA pad to 2.63 pF at the slow
corner and 9.69 pF at the fast one, so a board load near 10 pF runs the
output pads beyond their characterized limit. The delays are read from the
delay tables, which extend to 30 pF, and sign-off lists every output pad pin
with this reason. ``irq`` uses the same pad because the 4 mA pad allows only
0.66 pF.

``scan_en`` and ``test_mode`` must be tied low on the board. They are 1
only on the tester.

Clocks
------

============ ======== ========== ========================================== ==========================================
Clock        Pad      Frequency  Source                                     Notes
============ ======== ========== ========================================== ==========================================
``clk``      north    133.12 MHz board oscillator                           3,328 times the sample rate. 25 MHz in
                                                                            scan shift.
``rx_clk``   south    26 MHz     host, forwarded with the input port        asynchronous to ``clk``, may stop between
                                                                            bytes
``tx_clk``   south    16.64 MHz  chip, ``clk`` divided by 8 and inverted    output, forwarded with the output port
============ ======== ========== ========================================== ==========================================

The host must drive ``rx_data``, ``rx_valid`` and ``rx_sop`` so that they
change between 2 and 16 ns after each rising edge of ``rx_clk`` at the
chip's pins. It samples ``tx_data``, ``tx_valid`` and ``tx_sop`` on the
rising edge of ``tx_clk``, where they are valid at least 24 ns before the
edge and stay until at least the edge itself. ``tx_ready`` may change up to
24 ns after a rising edge of ``tx_clk``. The board must route ``tx_clk`` with
the output port's data, since the chip leaves about 4.5 ns of the budget for
skew between them.

On R25, ``clk`` reaches its registers 2.902 to 3.281 ns after the pad at the
slow corner and ``rx_clk`` 1.159 to 1.301 ns (``make clock-check``).

Reset sequence
--------------

1. Hold ``rst_n`` low while ``VDD`` and ``IOVDD`` ramp. Its assertion acts
   without a clock, so ``clk`` need not run yet. Keep it low for at least
   200 ns, far above the 1 to 2 ns that the flops need at the end of a slow
   reset net.
2. Start ``clk`` and ``rx_clk`` and release ``rst_n``. The core leaves
   reset two ``clk`` edges later and the receiver two ``rx_clk`` edges
   later. The first byte is taken on the third rising edge of ``rx_clk``
   after ``rst_n`` rises.
3. Load both references with ``CONTROL.ENABLE`` at 0, because the
   coefficient memory holds unknown data after power-up. Each load is one
   1,025-byte packet and takes about 39.4 us on the input port.
4. Write the registers that differ from their reset values, then set
   ``CONTROL.ENABLE`` (and ``CONTROL.IRQ_ENABLE`` if ``irq`` is used).
5. Stream sample sets at 40 kS/s. The detectors ignore the first ``L`` - 1
   sets after the enable, so the first arrivals can come from set ``L`` on.

Host obligations
----------------

* After power-up, load both references before the first enable. The
  history memory needs no load, since the detectors wait ``L`` sets.
* To reload a reference, write ``CONTROL.ENABLE`` to 0, wait 200 us, then
  send the load. A load during acquisition is refused and counted as
  malformed, and a load within 200 us of the stop may change the taps of
  the last two sets (Tympanum-CDA interface, section Requests that meet).
* Hold ``sync`` high and low for at least 30 ns (four ``clk`` cycles) each.
  To give a known set the timestamp 0, the rising edge must reach the chip
  at least 8 ``clk`` cycles before that set packet's last byte.
* Keep ``tx_ready`` high often enough to drain the report memory. It holds
  32 reports, and a report that finds it full is dropped and counted.
* Send a status request only while no set is in progress or waiting if the
  counters and flags are to be exactly predictable.

Tester
------

The chip has full scan in eight chains, from ``rx_data[i]`` to
``tx_data[i]``, 812 or 813 shift cycles each (the specification lists the
chains). In both test modes ``test_mode`` is 1, ``rx_clk`` and the divided
clocks are replaced by ``clk``, and the tester drives every flop's reset
through ``rst_n`` directly. ``test_mode`` may change only while ``rst_n`` is
low, since the clock bypass muxes can cut a pulse as they switch.

=========== ========== ======================= ============== ============================================
Mode        ``clk``    ``scan_en``             Inputs change  Outputs strobed
=========== ========== ======================= ============== ============================================
``shift``   25 MHz     1, rising at least 1 ns 5 to 15 ns     20 ns after the edge
                       after a ``clk`` edge
                       and at least 10 ns
                       before the first shift
                       edge
``capture`` 133.12 MHz 0, falling at least     4 to 6 ns      only after the last capture pulse, with the
                       1 ns after a ``clk``                   next ``clk`` edge at least 20 ns later
                       edge and at least 5 ns
                       before the capture edge
=========== ========== ======================= ============== ============================================

``scan_en`` falls before each capture pulse and rises after the strobe. The
shift and capture constraints time the ``scan_en`` tree to every scan flop,
clock gate and scan output multiplexer within these windows. For example,
``scan_en`` falls 20 ns before the capture edge and rises 27.5 ns after it,
with the first shift edge 40 ns after the capture edge.

The inputs are ``rx_data``, ``rx_valid``, ``rx_sop`` and ``tx_ready``, and
the strobed outputs ``tx_data``, ``tx_valid`` and ``tx_sop``. Times count
from the ``clk`` edge at its pin, and the edge that ``tx_ready`` is timed
from is given in the specification, section Tester budgets. The test
program must follow the capture strobe rule, because the capture constraints
give the outputs a two-period path that rests on it. ``tx_clk`` carries
``clk`` inverted in both test modes and is not strobed.

Hand-off views
--------------

``make handoff RUN=<run>`` builds every view from the flow's final database
(``build/tympanum/6_final.odb`` and ``6_final.gds``) into
``build/tympanum/handoff``, after ``make signoff`` has run on the same
database. It refuses a sign-off run whose recorded inputs do not include this
database, this GDS and these three SDC files, because the SPEF views are
that run's extraction. ``manifest.txt`` in the folder names the run, the
database's hash, the commits, sign-off's verdict and the command that made
each file, with its size and hash. Every view is loaded again at the end (the
abstract with the technology LEF, each model, and the logical netlist linked
against the kit's cells).

=================================== ======================================== ================================================
File                                Use                                      Made by
=================================== ======================================== ================================================
``gds/tympanum.gds``                mask data: die, pad ring, seal ring and  copy of the flow's ``6_final.gds`` (KLayout with
                                    fill                                     the kit's cell layouts)
``lef/tympanum.lef``                abstract for package and board           ``write_abstract_lef -bloat_occupied_layers``
                                    placement: size, 49 bond pads as pins
``netlist/tympanum.v``              logical netlist for simulation, timing   ``write_verilog`` without fill, I/O fillers,
                                    and equivalence                          corners, bond pads and antenna diodes
``netlist/tympanum.physical.v``     every instance with its supply pins,     ``write_verilog -include_pwr_gnd``
                                    for LVS and power-aware simulation
``liberty/tympanum_<corner>.lib``   timing model at the slow, typical and    ``write_timing_model`` in ``func``, one OpenROAD
                                    fast corners, with the constraints it    session per corner
                                    was written with (``.sdc``)
``spef/tympanum_<corner>.spef``     parasitics at each corner                copy of sign-off's extraction
``sdc/``                            constraints of ``func``, ``shift`` and   copy of ``constraints/``
                                    ``capture``, with the two files they
                                    source
=================================== ======================================== ================================================

Corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``,
with the SRAMs' -55 C view at the fast corner, since the kit has none at
-40 C.

A few things about the views are not obvious.

* The abstract covers each layer from Metal1 to TopMetal2 with one
  obstruction over the whole die, bond pads included. Nothing may be routed
  over a finished die, and the bond pads are reached by bonding only.
* Each Liberty model is written in a session that holds only its own
  corner's views. In one session with both corners loaded, R12's fast corner
  read -1.82 ns of hold on ``clk_div8``, where the fast corner alone read no
  hold below +0.06 ns. That comparison was made on R12 only and was not run
  again on R22 or R25. R25's fast corner session alone reads no hold below
  +0.03 ns.
* The models leave the board driver out of ``clk`` and ``rx_clk``, so that
  their clock arcs start at the pins, and keep it on every other input.
* A model relates each arc to a clock pin of the chip. The output port and
  ``tx_ready`` are timed against the divided clock, which is made inside,
  so the models carry no arc for ``tx_data``, ``tx_valid``, ``tx_sop``,
  ``tx_clk`` and ``tx_ready``. Their timing is the port budget above, which
  sign-off checks in ``func``. The models do carry the clock insertion of
  ``clk`` and ``rx_clk``, setup and hold of the input port against
  ``rx_clk``, the recovery of ``rst_n``, the setup of ``sync`` and ``clk``
  to ``irq``.
* The three SPEF files are sign-off's extraction with the kit's nominal
  rules and the technology LEF's via resistances. The slow and fast files
  carry the corner's capacitance factor in their header (``*C_UNIT 1.12 PF``
  and ``*C_UNIT 0.88 PF``), and a reader that ignores the unit gets
  nominal capacitance.

On R47 the target took 16 s, with four OpenROAD sessions in parallel, and
wrote 361 MB. The folder ``work/`` keeps each session's log and time.

=============================================== ========================
File                                            Bytes, R47
=============================================== ========================
``gds/tympanum.gds``                            210,851,160
``lef/tympanum.lef``                            6,447
``netlist/tympanum.physical.v``                 14,173,636
``netlist/tympanum.v``                          7,008,246
``liberty/tympanum_<corner>.lib``, each         11,506 to 11,509
``spef/tympanum_<corner>.spef``, each           48,460,492 to 48,460,495
``sdc/``, five files                            8,947
=============================================== ========================

R25's models read, at the slow corner, a ``clk`` insertion of 2.95 to
3.29 ns on a rising edge, an ``rx_data[0]`` setup of -0.62 ns and hold of
0.79 ns against ``rx_clk`` on a rising input, and 8.65 ns from ``clk`` to a
rising ``irq`` into 10 pF (interpolated between the table's 6 and 14 pF
points).

What the integrator must not change
-----------------------------------

* The pad ring. The south row keeps the previous part's order, which
  ``make pad-check`` holds, and the twelve core supply pads must all be
  bonded, because the grid's limits assume current from every one of them.
* The board load of every output, 10 pF at most, and the routing of
  ``tx_clk`` with the output port's data.
* ``scan_en`` and ``test_mode`` tied low in the product.
* The ``clk`` frequency, which is 3,328 times the 40 kS/s sample rate, and
  the supply ranges above.
* The constraints. The port and tester budgets are the specification's, and
  a view made from changed SDC files no longer matches the sign-off run
  behind the SPEF views.
* Anything over the die. The GDS holds its own fill and seal ring, and the
  abstract blocks every layer.

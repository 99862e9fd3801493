Tympanum-CDA pad order
======================

Tympanum-CDA keeps the previous part's pad order, because the transponder
board is reused unchanged. Both ports and their I/O supply sit on the south
edge, the core clock on the north, the reset and test pins on the west, and
``sync`` and ``irq`` on the east.

The file ``flow/tympanum/pad_order.csv`` is the machine-readable copy of the
table below, and the flow places the pads from it. The previous part's south
row is kept apart from it, in ``tests/fixtures/previous_part_south_row.txt``
(Tympanum-CDA architecture, section Floorplan), so that the built ring is
compared with the previous part and not with the flow's own input.

Supply distribution
-------------------

======== ====== ======= ======= ========= ========= =========
Edge     Pads   ``VDD`` ``VSS`` ``IOVDD`` ``IOVSS`` Signals
======== ====== ======= ======= ========= ========= =========
south    31     0       0       4         4         23
east     6      2       2       0         0         2
north    5      2       2       0         0         1
west     7      2       2       0         0         3
total    49     6       6       4         4         29
======== ====== ======= ======= ========= ========= =========

The six core supply and six core ground pads sit two per rail on the north,
east and west edges, as a ``VDD`` and ``VSS`` pair at each end of the edge.
The flow spreads each edge's pads evenly along it in this order, so the
core ring is fed near both ends of every edge except the south, no two pads
abut, and I/O fillers close every gap in the ring. No core supply pad sits
on the south edge, which the ports fill. The four ``IOVDD`` and four
``IOVSS`` pads on the south edge supply the whole pad ring, whose own
supply rails carry I/O power around the corners to the other edges.

Every signal pad runs its driver or receiver from the I/O ring (``IOVDD``,
3.3 V) and its core side from ``VDD`` (1.2 V), so the core logic sees 1.2 V
levels and the board 3.3 V levels.

Pads
----

Positions count from 0, west to east on the north and south edges and south
to north on the east and west edges. The centre is the bond pad's centre along
its edge, in um from the die's south-west corner, on the final database of run
R25 (3,245 x 1,797 um die), as ``make pad-check`` prints it. Signal pads are
the instances ``u_pad_<pin>`` (``u_pad_rx_data_0`` for ``rx_data[0]``) and
supply pads ``u_pad_<edge>_<rail>_<position>``.

===== ==== ============== ======================= ======================================== ====================== ===========
Edge  Pos. Pin            Cell                    Function                                 Supply                 Centre, R25
===== ==== ============== ======================= ======================================== ====================== ===========
south 0    ``IOVDD``      ``sg13g2_IOPadIOVdd``   I/O supply                               I/O ring, 3.3 V        362
south 1    ``IOVSS``      ``sg13g2_IOPadIOVss``   I/O ground                               I/O ring               446
south 2    ``rx_clk``     ``sg13g2_IOPadIn``      input port clock from the host, 26 MHz   3.3 V pad, 1.2 V core  530
south 3    ``rx_valid``   ``sg13g2_IOPadIn``      input byte valid                         3.3 V pad, 1.2 V core  614
south 4    ``rx_sop``     ``sg13g2_IOPadIn``      first byte of a packet                   3.3 V pad, 1.2 V core  698
south 5    ``rx_data[0]`` ``sg13g2_IOPadIn``      input byte bit 0, scan input 0           3.3 V pad, 1.2 V core  782
south 6    ``rx_data[1]`` ``sg13g2_IOPadIn``      input byte bit 1, scan input 1           3.3 V pad, 1.2 V core  866
south 7    ``rx_data[2]`` ``sg13g2_IOPadIn``      input byte bit 2, scan input 2           3.3 V pad, 1.2 V core  950
south 8    ``rx_data[3]`` ``sg13g2_IOPadIn``      input byte bit 3, scan input 3           3.3 V pad, 1.2 V core  1,034
south 9    ``rx_data[4]`` ``sg13g2_IOPadIn``      input byte bit 4, scan input 4           3.3 V pad, 1.2 V core  1,118
south 10   ``rx_data[5]`` ``sg13g2_IOPadIn``      input byte bit 5, scan input 5           3.3 V pad, 1.2 V core  1,202
south 11   ``rx_data[6]`` ``sg13g2_IOPadIn``      input byte bit 6, scan input 6           3.3 V pad, 1.2 V core  1,286
south 12   ``rx_data[7]`` ``sg13g2_IOPadIn``      input byte bit 7, scan input 7           3.3 V pad, 1.2 V core  1,370
south 13   ``IOVDD``      ``sg13g2_IOPadIOVdd``   I/O supply                               I/O ring, 3.3 V        1,454
south 14   ``IOVSS``      ``sg13g2_IOPadIOVss``   I/O ground                               I/O ring               1,538
south 15   ``tx_ready``   ``sg13g2_IOPadIn``      host can take bytes                      3.3 V pad, 1.2 V core  1,623
south 16   ``tx_clk``     ``sg13g2_IOPadOut30mA`` output port clock, 16.64 MHz             3.3 V pad, 1.2 V core  1,707
south 17   ``tx_valid``   ``sg13g2_IOPadOut30mA`` output byte valid                        3.3 V pad, 1.2 V core  1,791
south 18   ``tx_sop``     ``sg13g2_IOPadOut30mA`` first byte of a report                   3.3 V pad, 1.2 V core  1,875
south 19   ``tx_data[0]`` ``sg13g2_IOPadOut30mA`` output byte bit 0, scan output 0         3.3 V pad, 1.2 V core  1,959
south 20   ``tx_data[1]`` ``sg13g2_IOPadOut30mA`` output byte bit 1, scan output 1         3.3 V pad, 1.2 V core  2,043
south 21   ``tx_data[2]`` ``sg13g2_IOPadOut30mA`` output byte bit 2, scan output 2         3.3 V pad, 1.2 V core  2,127
south 22   ``tx_data[3]`` ``sg13g2_IOPadOut30mA`` output byte bit 3, scan output 3         3.3 V pad, 1.2 V core  2,211
south 23   ``IOVSS``      ``sg13g2_IOPadIOVss``   I/O ground                               I/O ring               2,295
south 24   ``IOVDD``      ``sg13g2_IOPadIOVdd``   I/O supply                               I/O ring, 3.3 V        2,379
south 25   ``tx_data[4]`` ``sg13g2_IOPadOut30mA`` output byte bit 4, scan output 4         3.3 V pad, 1.2 V core  2,463
south 26   ``tx_data[5]`` ``sg13g2_IOPadOut30mA`` output byte bit 5, scan output 5         3.3 V pad, 1.2 V core  2,547
south 27   ``tx_data[6]`` ``sg13g2_IOPadOut30mA`` output byte bit 6, scan output 6         3.3 V pad, 1.2 V core  2,631
south 28   ``tx_data[7]`` ``sg13g2_IOPadOut30mA`` output byte bit 7, scan output 7         3.3 V pad, 1.2 V core  2,715
south 29   ``IOVSS``      ``sg13g2_IOPadIOVss``   I/O ground                               I/O ring               2,799
south 30   ``IOVDD``      ``sg13g2_IOPadIOVdd``   I/O supply                               I/O ring, 3.3 V        2,883
east  0    ``VDD``        ``sg13g2_IOPadVdd``     core supply                              core, 1.2 V            416
east  1    ``VSS``        ``sg13g2_IOPadVss``     core ground                              core                   609
east  2    ``sync``       ``sg13g2_IOPadIn``      time epoch, asynchronous                 3.3 V pad, 1.2 V core  802
east  3    ``irq``        ``sg13g2_IOPadOut30mA`` report waiting, asynchronous level       3.3 V pad, 1.2 V core  995
east  4    ``VSS``        ``sg13g2_IOPadVss``     core ground                              core                   1,188
east  5    ``VDD``        ``sg13g2_IOPadVdd``     core supply                              core, 1.2 V            1,381
north 0    ``VSS``        ``sg13g2_IOPadVss``     core ground                              core                   581
north 1    ``VDD``        ``sg13g2_IOPadVdd``     core supply                              core, 1.2 V            1,102
north 2    ``clk``        ``sg13g2_IOPadIn``      core clock, 133.12 MHz (25 MHz in shift) 3.3 V pad, 1.2 V core  1,623
north 3    ``VDD``        ``sg13g2_IOPadVdd``     core supply                              core, 1.2 V            2,144
north 4    ``VSS``        ``sg13g2_IOPadVss``     core ground                              core                   2,665
west  0    ``VDD``        ``sg13g2_IOPadVdd``     core supply                              core, 1.2 V            403
west  1    ``VSS``        ``sg13g2_IOPadVss``     core ground                              core                   568
west  2    ``rst_n``      ``sg13g2_IOPadIn``      chip reset, active low                   3.3 V pad, 1.2 V core  733
west  3    ``scan_en``    ``sg13g2_IOPadIn``      scan shift enable, low on the board      3.3 V pad, 1.2 V core  899
west  4    ``test_mode``  ``sg13g2_IOPadIn``      test mode, low on the board              3.3 V pad, 1.2 V core  1,064
west  5    ``VSS``        ``sg13g2_IOPadVss``     core ground                              core                   1,229
west  6    ``VDD``        ``sg13g2_IOPadVdd``     core supply                              core, 1.2 V            1,394
===== ==== ============== ======================= ======================================== ====================== ===========

``irq`` uses the 30 mA output pad, like the output port, since the 4 mA
pad's load limit of 0.66 pF lies far under the 10 pF board load. On R25,
``make pad-check`` lists the cells of the table above for all 49 pads.

Checks
------

Two checks hold the layout to the pad order.

* ``make check-floorplan`` compares every edge of the placed database with
  ``flow/tympanum/pad_order.csv`` by instance name, so the flow cannot drift
  from its own input.
* ``make pad-check`` reads the final database (``6_final.odb``). It names
  each pad by the net on its bond pad and sorts each edge by the bond pads'
  positions, so it relies neither on instance names nor on the flow's file.
  It passes only if the south row equals the previous part's, pin for pin,
  the core supply pads sit two per rail on the north, east and west edges
  and none on the south, all 49 bond pads carry a net and sit on I/O cells,
  and each signal pin's cell takes or drives that pin's net while each
  supply pin sits on the kit's pad cell of its rail.

``make pad-check`` does not compare cell names with the table, so the drive
strength of an output pad is left to LVS and to the port budgets of the
sign-off timing.

On run R25 it passes:

::

   PASS count: 49 bond pads on 49 I/O cells, 49 planned
   PASS bond_pads: bond pads without a net or an I/O cell: none
   PASS pad_cells: pins on a cell of another kind: none
   PASS supply/south: 0 VDD and 0 VSS pads, 0 of each planned
   PASS supply/east: 2 VDD and 2 VSS pads, 2 of each planned
   PASS supply/north: 2 VDD and 2 VSS pads, 2 of each planned
   PASS supply/west: 2 VDD and 2 VSS pads, 2 of each planned
   PASS south_row: 31 pads in the previous part's order

The sign-off configuration plants a fault for it (``tx_clk_pad_on_the_east``,
``tests/faults/damage_pads.tcl``): the ``tx_clk`` pad and the east edge's
first ``VDD`` pad trade places with their bond pads. On sign-off's copy of
R25's database the check then fails three items:

::

   FAIL supply/south: 1 VDD and 0 VSS pads, 0 of each planned
   FAIL supply/east: 1 VDD and 2 VSS pads, 2 of each planned
   FAIL south_row: position 16 holds VDD, the previous part has tx_clk (31 pads, the previous part 31)

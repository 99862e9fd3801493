R40: release candidate with the receiver, report and scan_en changes
=====================================================================

Run R40 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
clone at 5912fb2, with an empty build folder and an empty HOME. It carried
the receiver FIFO written on the sampling edge, the status report taken in
one cycle, the report step ended by every detector clear, and ``scan_en``
timed in shift and capture with ``sg13g2_buf_4`` leaves on its tree. It
stopped after 58 minutes in the base's ECO stage::

  ECO routing pass 1: 49 nets, 10 markers, 2 held nets in the way, 0 of them clock nets
  ECO routing pass 2: 51 nets, 7 markers, 0 held nets in the way, 0 of them clock nets
  ECO routing pass 3: 51 nets, 2 markers, 0 held nets in the way, 0 of them clock nets
  ECO FAIL 2 markers remain after pass 3, see build/tympanum/reports/eco_route/eco_route_pass3/eco_route_drc.rpt

Both markers were Metal2 spacing between ``clknet_trunk_4_1``, which the ECO
had to route again, and the held wire of ``rx_clk_in`` at the rx clock bypass
mux, whose pins lie 0.2 um apart and whose nets both carry the trunk rule.
The trunk net was routed again because the ECO's clock balance, on sign-off's
extraction, found ``clk`` at 1.704 to 2.552 ns with one SRAM clock pin at the
top::

  clk: 6413 sinks from 1.704 to 2.552 ns (u_core.u_correlator.g_history[5].u_history.u_sram/A_CLK), window 2.192 to 2.552 ns, 6411 before it
  clk: 29 buffers in 11 chains

At the clock stage the latest sink had been at 2.070 ns. The routed database
had two clock nets at more than three times their half perimeter, both cut
by an SRAM row:

========================== ============ =============== ================================
Net                        Routed (um)  Half perimeter  Cause
========================== ============ =============== ================================
clknet_leaf_25_clk_in_regs 1,980        188             leaf buffer below history SRAM 5
                                                        with that SRAM's clock pin on its
                                                        north edge
clknet_group_30            1,182        355             group buffer below history SRAM
                                                        7 with three of its eight leaves
                                                        above it
========================== ============ =============== ================================

The clock structure kept leaves to one side of every SRAM, but it tested an
SRAM's own clock pin from inside the SRAM, where no SRAM lies between it and
the leaf buffer, and it did not test groups or trunk levels at all. Trial T23
(runs/t23_receiver_and_scan_enable.rst) had the same fault on a group net
round history SRAM 6, 4,104 um for 378 um.

Fix (732a918): a point inside an SRAM's halo is tested from the nearest
point outside it, and groups and the first trunk level are cut by SRAMs as
leaves are. On R40's placement (trial T24, the clock stage only) the pins
that an SRAM cuts off from their driver, counted with the structure's own
test, and ``clk``'s arrival at the clock stage's slow-corner balance:

=================================== ============== =========================
Figure (R40's placement)            R40 (5912fb2)  T24 (732a918)
=================================== ============== =========================
leaf pins cut off by an SRAM        1              0
group pins                          22             1
first trunk level pins              9              0
second trunk level pins             0              2
group buffers                       232            239
gate clones                         152            153
first trunk level buffers           29             36
``clk`` at the clock stage (ns)     1.784 to 2.070 1.535 to 1.831
=================================== ============== =========================

T24 was stopped after the clock stage, since the next release run builds the
same database. The ECO's held-wire routing still stops when a trunk net must
be routed again beside another trunk net's held wire, which is listed in the
README's open items.

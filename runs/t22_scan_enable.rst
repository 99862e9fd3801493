T22: scan_en timed in shift and capture
========================================

Until now every mode held ``scan_en`` by case analysis, so no path from its
pad through the scan enable tree was timed. Trial T22 placed the design of
8619374 (release 1.4's netlist) twice with the shift and capture constraints
of c0eea62, which time ``scan_en`` as a tester input (1 to 30 ns in ``shift``,
1 to 2.512 ns in ``capture``), and read the paths from the pad at the slow
corner with the placement's wire estimate and ideal clocks. The flow itself
times only ``func``, where ``scan_en`` stays at 0, so no repair saw these
paths.

First placement, with the tree of ``sg13g2_buf_1`` leaves that the scan
stitch has built since the first layout::

  2.51  2.51 ^ input external delay
  0.43  3.10 ^ u_pad_scan_en/p2c (sg13g2_IOPadIn)
  1.08  4.17 ^ scan_enable_3_0_buffer/X (sg13g2_buf_4)
  0.71  4.88 ^ scan_enable_2_0_buffer/X (sg13g2_buf_4)
  0.67  5.55 ^ scan_enable_1_1_buffer/X (sg13g2_buf_4)
  1.80  7.36 ^ scan_enable_0_13_buffer/X (sg13g2_buf_1)   0.34 pF, 2.13 ns slew
  0.09  7.45 ^ u_core.u_report_ram.read_data_q[63]$_DFF_P_/SCE
 -0.73        library setup time
 -0.91        slack (VIOLATED)

A leaf of eight scan enable pins spread over the row takes 0.34 pF, and a
``sg13g2_buf_1`` drives it with 2.1 ns of slew, which also raises the scan
flop's setup time to 0.73 ns. With ``clk``'s insertion of about 1.5 ns
(R39) the path would just pass, with no margin for routing. The second
placement builds the leaves from ``sg13g2_buf_4`` (flow/tympanum/setup.tcl)::

  0.57  5.75 v scan_enable_1_1_buffer/X (sg13g2_buf_4)
  0.61  6.36 v scan_enable_0_13_buffer/X (sg13g2_buf_4)   0.34 pF, 0.45 ns slew
  0.09  6.45 v u_core.u_report_ram.read_data_q[63]$_DFF_P_/SCE
 -0.51        library setup time
  0.31        slack (MET)

The paths from ``scan_en`` through the scan output multiplexers to the tester
outputs failed by 3.01 ns in ``capture`` and 20.52 ns in ``shift`` on the
first placement, because both modes timed them in the period that the
``scan_en`` edge starts, with the output strobed in it. The tester never
strobes there. In ``capture`` ``scan_en`` falls at least 5 ns before the
capture edge and the outputs are strobed two periods after that edge, and in
``shift`` it rises at least 10 ns before a shift edge and the outputs are
strobed 20 ns after that edge. The constraints give these paths a third and a
second period, and the scan simulation asserts the tester's side of both
(``make scan-sim``).

========================== ============== ==============
Figure (placement, ideal)  buf_1 leaves   buf_4 leaves
========================== ============== ==============
capture, ``scan_en`` to SCE -0.91 ns      +0.31 ns
shift, ``scan_en`` to SCE   +4.09 ns      +5.31 ns
scan enable buffers         938 in 4      938 in 4
                            levels        levels
cell area (um2)             706,589        712,540
func setup (ns)             +0.238         +0.238
========================== ============== ==============

Not checked here: the clocked paths after the clock tree, hold, port skew
and the routed wires, which the release run's sign-off measures.

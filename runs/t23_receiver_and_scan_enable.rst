T23: the receiver written on the sampling edge, with scan_en timed
===================================================================

Trial T23 built the base of e101395 from synthesis to the final database
(``make final THREADS=8``): the receiver FIFO written from the input pins
and ``scan_en`` timed in shift and capture, without the formatter and
interpolator changes that came later. It then ran sign-off's timing groups
alone on it (``signoff run --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``), to
see the new paths before a release run.

ECO routing
-----------

The first ECO stage stopped::

  ECO routing pass 5: 87 nets, 0 markers, 0 held nets in the way, 0 of them clock nets
  ECO FAIL 1 antenna violations remain after the diodes of pass 5

One net kept a cumulative area ratio of 237.83 against 200 after the one
round of diodes that a pass gave. The ECO's routing now gives up to three
rounds (732a918), and the stage then passed with 10 diodes.

Sign-off's timing
-----------------

Parasitics, electrical (28 of 28), corners, sdc (30 of 30), constrained and
exceptions passed. Slack and clocks failed::

  fail hold/shift/slow_1p08V_125C: -0.51378 ns (at least 0), u_core.u_receiver.u_fifo.write_gray_q[0]$_DFFE_PN0P_/Q to u_core.u_receiver.u_fifo.g_sync[0].u_sync.stage_q$_DFF_PN0_/D; 7 of 20561 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.00985 ns (at least 0), u_core.u_receiver.u_set_buffer.pair_samples[151]$_DFF_P_/Q to u_core.u_correlator.g_history[6].u_history.u_sram/A_DIN[7]
  fail port_skew/capture/slow_1p08V_125C/clk: 0.87144 ns (at most 0.5), u_core.u_receiver.u_fifo.g_entry[4].entry_q[2]$_DFF_P_/CLK at 1.872, mean 2.743; 163 of 6487 port registers over

The hold miss in shift and capture, where ``clk`` drives both sides of the
receiver FIFO, and the port skew have one cause. The ECO's clock balance
found ``clk``'s latest sink at 2.814 ns, a staging register of the set
buffer below history SRAM 6, with 6,363 of the 6,370 sinks more than 0.36 ns
earlier. That register's group net had been routed 4,104 um for 378 um of
half perimeter round the SRAM. The balance added 40 buffers in
9 chains and delayed the rest of ``clk`` to 2.397 to 2.756 ns, while the
receiver's write side, behind the rx clock bypass mux, stayed near 1.8 ns.
The capture check's mean over its 6,487 port registers, which now include
every scan flop through ``scan_en``, moved with ``clk``.

Capture setup passed by 0.201 ns, on ``scan_en`` to a gate clone's test
enable::

  0.1938  5.1551 ^ scan_enable_0_119_buffer/X (sg13g2_buf_4)
  0.6845  5.8397 ^ fanout16882/X (sg13g2_buf_1)
  1.2890  7.1287 ^ fanout16881/X (sg13g2_buf_1)
  1.1734  8.3020 ^ fanout16880/X (sg13g2_buf_1)
  0.6926  8.9946 ^ fanout16879/X (sg13g2_buf_1)
  0.0057  9.0003 ^ clkgate_clone_153/SCE (sg13g2_slgcp_1)

The clones shared their gate's scan enable leaf, and the repair split that
net with ``sg13g2_buf_1`` fanout buffers. The margin came from the ECO's
balance chains on the clone's clock, about 0.9 ns of them, so without the
balance the path would have failed.

Fixes
-----

- 732a918: groups and the first trunk level keep to one side of every SRAM,
  and an SRAM's clock pin is tested from outside the SRAM
  (runs/r40_release_candidate.rst, where the same fault stopped run R40).
- 024a6be: the gate clones take ``scan_en`` through a tree of their own from
  the pad's net. On R40's placement at the clock stage (trial T24), with
  placement parasitics and propagated clocks at the slow corner, capture
  setup from ``scan_en`` is +1.93 ns at the scan flops and +3.09 ns at the
  clones, and shift-mode hold is +0.20 ns worst, with the FIFO's Gray
  pointer paths +0.41 ns or more.

======================================= ================= =================
Figure                                  T23 (sign-off)    T24 (clock stage,
                                                          estimate)
======================================= ================= =================
capture setup, slow (ns)                +0.201            +0.14
``scan_en`` to a gate clone, capture    +0.201            +3.09
shift hold, slow (ns)                   -0.514            +0.20
capture port skew, slow (ns)            0.871             not measured
``clk`` after the ECO's balance (ns)    2.397 to 2.756    not built
======================================= ================= =================

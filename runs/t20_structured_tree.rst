T20: the tree built by structure, routed
========================================

Trial T20 runs the clock, route, ECO and final stages of 8dd1fbe on R37's
placed database at eight threads, as trial T19 did, with T19's three fixes:
leaves on one side of every SRAM, a balance chain sized at its loads only,
and the ECO's routing free to take clock leaf nets. It was run without
sign-off, alongside run R38, the release run of the same commit, whose
placed database equals R37's to the byte.

The clock stage built 1,205 leaves, 232 groups, 156 gate clones and 39
ungated heads under a trunk of four levels and the root. No sink needed a
cut-off buffer. The slow corner's session closed ``clk`` at 1.537 to 1.818
ns with 7 delay-balance buffers, and ``make power-stage`` estimated 31.41
mW (T19 31.68, R37 32.29).

On the ECO stage's extraction the tree needed no balance at all::

  clk: 6370 sinks from 1.452 to 1.806 ns (u_core.u_correlator.u_coefficients.read_data_q[44]$_DFF_P_/CLK), window 1.446 to 1.806 ns, 0 before it
  clk: 0 buffers in 0 chains
  ECO routing pass 2: 17 nets, 0 markers, 0 held nets in the way, 0 of them clock nets

The route stage took 41 min beside R38's and ended with no router or
antenna violation.

Figures on the base's final database
------------------------------------

``make clock-check`` and ``make cell-kinds`` on build/tympanum/6_final.odb:

=====================================  =================  =================  ======
Figure                                 R37, base          T20, base          Goal
=====================================  =================  =================  ======
``clk`` at the slow corner             3.511 to 3.887 ns  1.452 to 1.806 ns  2.6 ns
``clk`` skew                           0.375 ns           0.354 ns           0.40 ns
cells from the clk pad to a register   23 to 28           8 to 11            12
trunk nets with the rule               1,127              566
delay-balance buffers                  303                7                  80
hold and delay cells                   2,782              1,191              1,600
clock gate clones                      0                  156
placed cells                           45,438             43,298
=====================================  =================  =================  ======

Every item of clock-check passed (``CLOCK PASS``): the trunk
rule on all 566 trunk nets, their widths and their spacing, ``clk``'s latest
arrival and its depth. ``make cell-kinds`` passed with both counts under
their goals. The depth table put every cell of the tree at 0.17 to 0.21 ns
on average at the slow corner, 0.26 ns at most, with 0.02 ns or less of
wire before each.

The 21 registers 11 cells deep are the receiver's, which ``clk`` reaches
through the rx bypass mux in test mode only.

Revision B on T20's base
------------------------

``make build/revb/6_final.odb``, ``make revb-frozen`` and ``make
revb-wire-check`` in the same build. The netlist step removed 221 cells, as
on R37, so ``make revb-frozen`` wrote the same ``[frozen]`` table and ECO
size goals (at most 575 cells added and 962 nets rerouted). The ECO routed
703 nets in four held-wire passes. ``make revb-wire-check`` passed with all
566 trunk nets wired as on the base, and on revision B's final database
``make clock-check`` passed with ``clk`` at 1.452 to 1.809 ns (0.357 ns) and
``make cell-kinds`` with 7 delay-balance buffers and 1,191 hold and delay
cells among 43,644 placed cells.

The base's final database of T20 equals that of run R38 to the byte
(sha256 e1466eb7...16810674).

R44: release 1.5
================

Run R44 was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in R42's clone,
moved to 9446ffa, with the stages up to routing as R42 built them at
024a6be (no input of theirs changed between the two commits, and the stage
hashes agreed). It ran from the ECO stage on, from 18:55 to 20:15 (1 h 21
min). Its first start, on 33ac3f6, was stopped in the ECO's second routing
pass, after the first had left two Metal2 spacing markers at the ready clock
mux, the case of run R40. 9446ffa lets the routing reach a held clock wire
at the LEF spacing within 5 um of a routed net's pin.

The base's ECO moved the ready clock mux's input from ``clknet_group_188``,
below gate clone 105, to ``clknet_group_24``, put ``antenna_buffer0`` ahead
of ``hold16582/A``, and routed 4 nets in one pass. Both verdicts are SIGNOFF
OPEN with the ``top_layer`` tool row alone open::

  SIGNOFF OPEN tympanum (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record
  SIGNOFF OPEN tympanum_revb (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

Gate simulation passed 24 of 24 on both, slack 57 of 57, clocks 21 of 21
with a capture-mode port skew of 0.304 ns (base) and 0.318 ns (revision B)
over 6,530 port registers, and faults 13 of 13 on the base. Every project
script passed on the base. On revision B all passed but ``clock-check``::

  FAIL trunk/spacing: 4 of 10863 trunk wire segments closer than twice the minimum spacing to another net's shape (236 closer only at pin access, to shapes within 5.0 um of a pin of their net): clknet_trunk_1_19 Metal2 0.216 um at 2164.04 507.16 from a wire of u_core.count_dropped\[3\], clknet_trunk_1_19 Metal2 0.216 um at 2166.92 503.80 from a wire of eco_revb_net_373, clknet_group_32 Metal4 0.216 um at 2267.24 505.06 from a wire of net12408

Revision B's ECO routed new nets next to those trunk wires at the LEF
spacing. The base's ECO, with 4 routed nets, kept the rule. 9446ffa drops a
held clock shape's wider spacing over the whole shape once any part of it
lies within 5 um of a routed net's pin. Trial T26 ran the ECO stages again
on R44's routed database with the grown shape cut only around those pins,
and ``make clock-check`` on its revision B found the same 4 segments and one
more (``u_core.clk_div8``, 0.216 um from ``eco_revb_net_357``). T26's change
was not kept. Trial T27 (runs/t27_trunk_spacing.rst) found the cause: both
variants exempted the spacing around the routed nets' pins, where the check
exempts only the trunk net's own.

==================================== ================== ==================
Figure                               Base               Revision B
==================================== ================== ==================
Power at the workload (mW)           31.94              31.95
Clock group (mW)                     8.79               8.80
Setup, func, slow (ns)               +0.296             +0.289
Setup, capture, slow (ns)            +0.296             +0.289
Hold, fast (ns)                      +0.049             +0.050
``clk``, ``make clock-check`` (ns)   1.467 to 1.818     1.467 to 1.817
Placed cells                         43,266             43,568
Cell area (um2)                      774,331            777,049
Wire length (m)                      2.859              2.879
GDS sha256                           10b856f2...c78b6aa 753f7c48...f1819b1
==================================== ================== ==================

Revision B's ECO added 541 cells, removed 240 and rerouted 915 nets, within
the goals that ``make revb-frozen`` wrote from R44's netlist step (553, 240
and 968). ``make handoff``, ``make hold-analysis`` and ``signoff run
--release`` were not run.

C30: clk's tree on release 1.3, and the goals of a tree built by structure
=========================================================================

Release 1.3 (run R37) closes every sign-off limit, but ``clk``'s tree is 28
cells deep from the pad to its deepest register, arrives 3.511 to 3.887 ns
after the pad at the slow corner (``make clock-check``), and carries 303
delay-balance buffers and 2,782 hold and delay cells. This record takes the
tree apart on R37's final databases, works out how shallow a tree built by
structure can be on this floorplan, and sets the goals that the trials are
judged against.

The figures come from ``make clock-analysis`` and ``make hold-analysis``
(flow/scripts/clock_analysis.tcl, flow/scripts/hold_analysis.tcl) on R37's
revision B with sign-off's own extraction, and from ``make clock-check``'s
depth table (flow/scripts/clock_check.tcl, item ``levels``). The base gives
the same classes within a few cells.

Where the insertion goes
------------------------

``clk`` at the slow corner, func mode, sign-off's extraction, timed from the
edge at the port (clock-check counts from the pad's core-side pin, 0.337 ns
later):

========================================  =========  ======  =======  ======
Stage                                     Registers  Min ns  Mean ns  Max ns
========================================  =========  ======  =======  ======
pad (port to the pad's core-side pin)          6370   0.337    0.341   0.917
trunk (to the last trunk net's loads)          6370   1.606    2.406   3.442
branch (trunk end to gate or last cell)        6370   0.000    0.168   0.528
clock gate cell (CLK to GCLK)                  4756   0.161    0.215   0.261
gate subtree (GCLK to register pin)            4756   0.290    0.995   1.576
leaf (last cell's input to register pin)       6370   0.102    0.169   0.283
========================================  =========  ======  =======  ======

Every buffer of the tree is one stage of 0.12 to 0.16 ns (the builder
buffers every 100 um), so depth is delay. Registers sit 23 to 28 cells below
the pad, and levels 1 to 13 each hold one to seven delay-balance buffers: the
whole tree waits behind a chain at its root for the slowest gate subtree.

The gates' registers are spread over most of the lane band, because the
placement follows the data paths and not the gates:

===========================  =========  =================  ===========  ======
Gate                         Registers  Box of registers   Gate to its  Levels
                                        (um)               latest (ns)  below
===========================  =========  =================  ===========  ======
set buffer, staging                193  1,763 x 759              1.788      13
correlator lane 2                  361  909 x 480                1.617      12
set buffer, pair                   193  1,943 x 609              1.487      11
correlator lane 1                  361  1,144 x 393              1.546      12
detector group 2                   229  845 x 541                1.510      10
detector best, each of 16           93  about 1,000 x 500  0.95 to 1.28   7 to 9
parser field, coefficient      57, 73  about 650 x 45     0.87 to 0.94   6 to 7
interpolator held, each of 8    24, 25  about 260 x 150    0.54 to 0.75   3 to 5
===========================  =========  =================  ===========  ======

A gate's own subtree has to span such a box, so it costs 7 to 13 cells and
up to 1.79 ns below the gate, and every other branch is delayed to the
slowest. The gate cell itself (``sg13g2_slgcp_1``) drives about as much as a
``sg13g2_buf_1``: 0.26 ns into 23 fF and 0.33 ns into 39 fF at the slow
corner, with a transition of 0.16 and 0.26 ns.

Hold and delay cells by class
-----------------------------

Each cell is put with the path of least hold slack through it, in every mode
at the fast corner, where hold binds. Launch and capture are the clock
latencies from the last pin that the two clock paths share. The classes are
the same in all three modes.

=================================  =====  =========  ===========  ============  ========
Class (func, fast corner)          Cells  Endpoints  Launch mean  Capture mean  Skew max
                                                     ns           ns            ns
=================================  =====  =========  ===========  ============  ========
into an SRAM                       1,452        555        1.179         1.290     0.210
clk, between two gates' subtrees   1,065      1,065        1.237         1.415     0.289
clk, gated to ungated                138         99        1.365         1.562     0.246
scan chain neighbours                 76         76        0.443         0.520     0.153
clk to clk_div8                       29         10        0.448         1.075     0.683
clk, ungated to gated                 20         20        1.408         1.595     0.213
clk, within one gate's subtree         2          2        0.344         0.446     0.107
=================================  =====  =========  ===========  ============  ========

At the slow corner the same classes see 3.0 to 3.4 ns of unshared
insertion. Almost every hold cell covers skew between two subtrees that part
near the root: half of them sit ahead of SRAM inputs, whose clock pins hang
on register leaves far down the tree, and most of the rest between two
different gates' subtrees. A tree that parts late and is shallow leaves less
unshared insertion, and the hold repair then needs fewer cells. No cell sits
on a path that nothing constrains.

The floor of a tree built by structure
--------------------------------------

The tree that the trials build (flow/scripts/clock_structure.tcl) puts every
register the same number of cells below the pad:

* leaves of at most 8 sinks within 200 um (half perimeter), sized
  ``sg13g2_buf_2`` to ``sg13g2_buf_8`` by their load;
* a group buffer over at most 8 leaves within 600 um, beside its head;
* the head: the gate itself for a gate's first group, a clone of the gate
  (same cell, enable and test override) for each further group, and for
  registers without a gate a ``sg13g2_buf_1`` of about a gate's delay, so
  that a gate drives one buffer input over a few microns;
* a trunk that halves the heads along their longer side, at most 8 loads a
  buffer and at most 0.45 pF on a ``sg13g2_buf_16`` (0.22 pF on a
  ``sg13g2_buf_8``), with the root buffer at the pad.

On R37's placement this gives 1,224 leaves, 235 groups and 156 gate clones
(a gate is cloned only where its registers don't fit one group, which is
where its subtree set the floor), 42 ungated heads and a trunk of four
levels and the root: 8 cells from the pad to a register. With the stage
delays measured on R37's extraction and the kit's slow Liberty tables at
these loads, the floor is:

===============================  =========  =====================================
Stage                            ns, slow   Measured on
===============================  =========  =====================================
root buffer, pad to the band         0.25   buf_16 into about 0.45 pF
four trunk levels                    0.96   buf_16 into 0.37 to 0.45 pF, 0.24 each
head (gate, clone or buf_1)          0.19   slgcp_1 into one buf_8 input
group buffer                         0.22   buf_8 into about 0.15 pF
leaf                                 0.22   R37's leaves 0.10 to 0.28 ns
wires                                0.10   R37's trunk wires, 0.00 to 0.10 ns a stage
total from the pad's core side       1.94
===============================  =========  =====================================

The clock stage's placement estimate of trial T19, which builds exactly this
tree, reads 1.715 to 2.088 ns before any delay-balance buffer, so the floor
holds to within its spread.

Goals
-----

Each goal lies within the bounds set for this change and rests on the floor
above. The power goals are sign-off goals (signoff/tympanum_common.toml);
the others are judged by ``make clock-check`` and ``make cell-kinds`` on the
ECO stage's routed database and on the final databases of both
configurations (their settings are in flow/tympanum/clock.tcl).

=============================================  =========  ======  =========================================
Figure                                         Bound      Goal    Rests on
=============================================  =========  ======  =========================================
``clk`` latest arrival, slow (clock-check)     3.0 ns     2.6 ns  floor 1.94 ns, 0.10 to 0.25 ns for routing
``clk`` skew, slow (clock-check)               0.40 ns    0.40    the project's target, unchanged
cells from the clk pad to any register         16         12      8 by structure, up to 4 for balance and cuts
delay-balance buffers, post-route included     100        80      skew of 0.373 ns before balance at the estimate
hold and delay cells                           2,000      1,600   unshared insertion about half of R37's
workload power, revision B, typical            32.75 mW   32.75   clock stage's estimate 0.61 mW under R37's
clock group, revision B, typical               9.90 mW    9.90    the same estimate, tree kinds
=============================================  =========  ======  =========================================

The power estimates are ``make power-stage``'s, on each database's clock
stage, with R37's revision B workload activity: 32.29 mW for R37 and 31.68
mW for T19. They rest on the placement estimate of the wires, so they are
taken as a direction, and the goals stay at R37's figures.

What was not measured
---------------------

Only revision B's hold classes are tabled. Per-cell delays on R37 are those of its
tree, not of this structure, so the floor's stage delays at this structure's
loads come from the Liberty tables, and the trials measure them on the
extraction.

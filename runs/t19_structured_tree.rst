T19: the first tree built by structure
======================================

Trial T19 builds ``clk``'s tree by structure (flow/scripts/clock_structure.tcl,
runs/c30_clock_structure.rst) on R37's placed database, which R37's clean
build made from the same RTL and scripts, and runs the clock, route and ECO
stages at eight threads (``make eco final``). It was run without sign-off.
The code is that of 6965b54.

The clock stage, started three times
------------------------------------

The first two sessions of the clock stage were stopped, since the
delay-balance step drove the skew up instead of down.

* The balance hangs a gate late when its enable keeps less than 0.30 ns of
  setup slack. With the structure it runs before the clones' enables are
  buffered, at -8.9 ns, and it took ``clk`` from 0.373 ns of skew to 1.147
  ns. The rule is off for the structure now; the enables are repaired after
  the balance.
* Its chains of ``sg13g2_buf_4`` ahead of a trunk net's loads then drove the
  structure's 0.3 to 0.45 pF trunk nets, took far more than the planned 0.13
  ns a buffer, and raised the latest sink with every pass: 2.088, 2.109,
  2.230, 2.351 and 2.505 ns, 0.819 ns of skew after the slow corner's
  session. A chain now takes the size of the net's driver.

The second session's route stage was still running in the same build folder
when the third one started. It was stopped 8 minutes in, but both had
written the route stage's log, so that log is not read here. The route stage
of the third session ran alone to its end and wrote the database.

At the clock stage the third session gave:

=========================================  =================
Figure, clock stage, slow corner estimate  T19
=========================================  =================
leaf buffers                               1,224
group buffers, gate clones, ungated heads  235, 156, 42
trunk levels above the heads               4 and the root
cells from the clk pad to a register       8 to 11
``clk`` before balance                     1.715 to 2.088 ns
``clk`` after the slow corner's session    1.764 to 2.062 ns
delay-balance buffers                      21
hold and delay cells                       1,128
power, ``make power-stage``                31.68 mW (R37's clock stage 32.29)
=========================================  =================

Cell delays by depth, from ``make clock-check`` on the clock stage's
database: the root 0.19 ns, the top trunk levels 0.26 to 0.32 ns, the lower
trunk levels, heads, group buffers and leaves 0.18 to 0.20 ns each.

Routing and the ECO stage
-------------------------

The route stage took 42 min (R37: 57 min) and ended with no router
violation and no antenna violation. The ECO stage's balance on the
extraction then read::

  clk: 6370 sinks from 1.640 to 2.390 ns (u_core.u_receiver.u_parser.count_malformed[1]$_DFFE_PN0P_/CLK), window 2.030 to 2.390 ns, 6326 before it
  clk: 35 buffers in 19 chains
  clk balanced: 1.920 to 2.278 ns, skew 0.359 ns

The latest register sat south of SRAM row B on a leaf north of it. The
clock stage had given it a cut-off buffer of its own, a cell more than the
rest, and it stood 0.11 ns after every other sink, so the balance delayed
all the others towards it, with chains as high as the top trunk net.

The ECO's held-wire routing then stopped twice:

* ``ECO FAIL clock nets in the way of the new wires:
  clknet_leaf_1034_clk_in_regs clknet_leaf_204_clk_in_regs``. The step took
  no clock net at all, and two leaf nets lay under the chains' shorts.
  Leaf nets carry no rule, so the step now takes them like signal nets and
  stops only on a trunk net.
* With that change, three passes left ``ECO FAIL 2 markers remain after
  pass 3``: two spacing markers where the top trunk net, rerouted for a
  chain, reaches the rx bypass mux's clock pin among the receiver's flops.

After the ECO's repair, before its routing, ``make cell-kinds`` counted 63
delay-balance buffers (R37: 303) and 1,296 hold and delay cells (R37:
2,782).

What followed
-------------

Leaves now take sinks on one side of every SRAM, so no leaf needs a cut-off
buffer, and a chain's buffer at the loads takes the driver's size while the
others stay ``sg13g2_buf_4`` (8dd1fbe). Trial T20 runs that code. T19 has no
final database, so no goal of runs/c30_clock_structure.rst is judged on it.

Trial T17: closing ``clk``'s skew after detailed routing
========================================================

T17 started from trial T15's routed database (``5_2_route.odb``, route stage
with the full global route ahead of the antenna repair, 6 threads; see
runs/r32_capture_skew.rst) and ran only the ECO stage and the final stage, with
the scripts of commit 68a1a11 in a copy. The commands were the make recipe's,
run by hand, since the copy's route script differed from T15's in comments and
make would have routed again.

The ECO stage now runs in four steps:

1. ``eco_extract.tcl``: the routed database extracted as sign-off extracts it
   (43 s).
2. ``eco.tcl``: a clock balance on that extraction
   (``balance_parasitics -spef``), then the stage's slew, setup and hold
   repair as before, and a legalisation of the new and resized cells with
   every other cell locked. It writes ``5_3_eco_placed.odb``, the changed
   cells (``eco_cells.txt``) and the nets whose pins changed
   (``eco_nets.txt``).
3. ``eco_clear.py``: each new or resized cell whose signal pin lies within
   0.6 um (along the rows) and 0.3 um (across them) of a held trunk wire on
   Metal1 or Metal2 moves to the nearest free place, within 60 sites and
   three rows, where every pin is clear.
4. ``eco_route.py``, revision B's routing step: the changed nets are routed in
   a scratch copy where every other wire is an obstruction and trunk wires are
   grown by one spacing; the new wires are then appended to the placed
   database. ``eco_check.tcl`` checks that every net is routed and no antenna
   rule is broken, writes ``5_3_eco.odb``, extracts it again and reports
   timing and ``clk``'s delays.

Balance
-------

On the extraction, ``clk``'s 6,370 registers spread from 3.397 to 3.868 ns
(0.470 ns, as ``make clock-check`` read T15's database). The latest is the
clock pin of history SRAM 3 (``g_history[3].u_history.u_sram/A_CLK``), 0.064 ns
after the next register; the earliest are three parser counters and a set
buffer staging register. With a 0.37 ns window, 263 registers stood before it.
The first pass put in 12 ``sg13g2_buf_4`` chains of one buffer, the second
one more, the third none, and the placement estimates of the new nets put
``clk`` at 3.510 to 3.875 ns (0.364 ns). One leaf net
(``clknet_leaf_8_clk_in``) lost all its registers to its chain and took the
trunk rule. The repairs then found no slew or load pin over its limit and
changed nothing, so 13 cells were new and 26 nets had changed pins, among
them 10 trunk nets.

Routing
-------

First attempt, without step 3: the routing step's passes found 19 markers (6
held signal nets over new pins, which the next pass took along), then 5 and,
with the router's full iterations, 4 that stayed to the end (617 s). All four
lay at the pins of two new buffers that the legalisation had put beside held
Metal2 trunk wires, 0.18 and 0.21 um from them, where the grown obstruction
covered every access point. The step stopped, as it should.

Second attempt, with step 3: ``eco_clear.py`` moved those two buffers by
-1.92 and +1.44 um along their rows. The routing passes then read 21 markers
(7 held nets over pins), 8 (1), 4 (1), 5 (1), 1 (0) and 0, so the sixth pass,
the last of the step's six, cleared them; 36 nets were routed (26 changed, 10
held signal nets over their pins) in 8 minutes, with no diode. Since the
sixth pass was the last allowed, the step now allows ten.

``eco_check.tcl`` found every net routed and 0 antenna violations, and read
``clk`` at 3.498 to 3.879 ns, 0.380 ns, on the new extraction. The balance's
0.364 ns on placement estimates became 0.380 ns once routed, so the release
window is 0.36 ns.

``make clock-check`` on T17's ``6_final.odb`` (the final stage run by hand):

.. code-block:: text

   PASS trunk/rule: 1126 of 1126 trunk nets carry a non-default rule
   PASS trunk/routed: 1126 of 1126 trunk nets routed
   PASS trunk/wires: 0 of 12576 trunk wire segments narrower than twice the minimum width away from pins (3099 tapers within 5.0 um of a pin)
   PASS trunk/spacing: 0 of 12576 trunk wire segments closer than twice the minimum spacing to another net's shape (313 closer only at pin access, to shapes within 5.0 um of a pin of their net), measured in 49 s
   clk            6370     3.498     3.702     3.879     0.380      0.40
   PASS skew/clk: 0.380 ns from 3.498 to 3.879 ns over 6370 registers, target 0.40 ns
   rx_clk          186     1.262     1.314     1.399     0.137      0.40
   CLOCK PASS

Seen to fail
------------

``eco_check.tcl`` was run on a copy of T17's ``5_3_eco_routed.odb`` with the
wires of one new balance net (``clknet_skew_29618691``) removed: it stopped with
``FLW-0082 unrouted nets remain after the ECO`` and exit status 1.

Sign-off on T17's base
----------------------

``signoff run signoff/tympanum.toml`` on T17's final database and GDS (the GDS
written by hand with the flow's ``gds.py``), without ``--record``
(runs/reports/t17_signoff.txt): every group passed but two. ``routing`` is
open on the ``top_layer`` tool row alone, and ``record`` failed, as it must
for a trial that meets the power goal (the recorded rows are release 1.2's):
power 32.723 mW against R27's 37.221 mW, and 13,148 excepted endpoints against
13,144. The goals passed: 32.723 mW at the workload (at most 33.5) and
9.878 mW in the clock group (at most 10.4). Worst setup slack +0.228 ns,
worst hold slack +0.045 ns, wire length 2.903 m, cell area 805,260 um2. DRC
took 58 minutes of the run's 60. Revision B was not built on T17.

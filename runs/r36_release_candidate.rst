Runs R36 and R37 and trial T18: the power recovery with its skew closed after routing
======================================================================================

R36: a clean clone at 68a1a11
-----------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone at 68a1a11
beside the locked limits, with an empty build folder and an empty HOME,
started 18:42. The route stage (55 minutes) wrote a ``5_2_route.odb`` with the
same sha256 as trial T15's (64ba2704...), which ran the same commands at 6
threads from R34's clock stage: its detailed router's antenna rounds found 36,
4 and 1 nets, and 0 at the end.

The ECO stage (runs/t17_post_route_balance.rst for its steps) read ``clk`` at
3.397 to 3.868 ns on the extraction. With the 0.36 ns window, 326 registers
stood early; three passes put in 13, 2 and 1 buffers, and the placement
estimates read 3.524 to 3.875 ns (0.351 ns). The repairs changed nothing
else. ``eco_clear.py`` moved two of the 16 buffers, by +2.40 and +1.44 um,
off held trunk wires, and the held-wire routing took three passes (15
markers with 6 held nets over new pins, then 1, then 0): 38 nets, 32 of them
with changed pins, in 272 s. ``eco_check.tcl`` read ``clk`` at 3.511 to 3.887
ns, 0.375 ns, on the new extraction.

Revision B failed sign-off on two groups, electrical and slack: a new
``sg13g2_nor2_1`` (``eco_revb_520``, north of SRAM row B) drove its net at
3.42 ns of slew against 2.51, and 16 func and capture setup endpoints missed,
by 1.713 ns at worst (``reports_dropped_q[1]``). Its repair step, which judges
the new nets on a global route of the whole block, had put a buffer for that
net (``eco_revb_repair_17``) in the 4.8 um gap between history SRAMs 6 and 7;
the legaliser moved it 68 um south of the row, and with every other wire held
the route from the nor2_1 to it ran 1,353 um round through the middle channel
(its wires span x 1,648 to 2,268 um). On R34's base the same cell got its
buffer north of the row and a 43 um net. Revision B's sign-off was stopped in
its DRC once this was known, to free the machine; the base's ran to its end
(below).

Trial T18: revision B's post-route repair
-----------------------------------------

Commit fea1743 adds a step to revision B's ECO after its route
(``eco_post.tcl``): the routed ECO is extracted as sign-off extracts it, and
each net that a new cell drives and that breaks a slew or load limit gets an
``sg13g2_buf_8`` at its driver, legalised with every other cell locked,
cleared of trunk wires by ``eco_clear.py`` and routed by ``eco_route.py``
with every other wire held. T18 ran ``make revb`` at fea1743 on a copy of
R36's build, so only the new step and the later ones ran. One net was
buffered (``eco_revb_repair_41`` at ``eco_revb_520``), and the two nets were
routed in one pass (36 s). The ECO record then reads 567 cells added (523
cone gates and ties, 42 repair buffers, 2 diodes), 221 removed, 704 nets
routed.

``signoff run signoff/tympanum_revb.toml --only slack,electrical,parasitics``
on T18's revision B passed all three: setup +0.153 ns and hold +0.044 ns at
worst, 0 pins over a slew, load or fanout limit.
The full ``signoff run signoff/tympanum_revb.toml`` on T18, without
``--record``, then passed 30 groups, frozen (7 of 7) and goals (9 of 9)
among them, with ``routing`` open on the ``top_layer`` tool row and
``record`` failed as a trial's must (32.745 mW against R27's 37.236 mW).
Every project script passed on T18's revision B, ``revb-wire-check``
(1,127 trunk nets unchanged) among them.

R37: release 1.3, a clean clone at fea1743
------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone at
fea1743 beside the locked limits, with an empty build folder and an empty
HOME, started 20:33 and ended after 2 h 35 min (runs/reports/r37_signoff.txt).
Its base stages gave R36's results: the same ``6_final.odb`` (sha256 7878398d...9183dd01) and the same sign-off figures. Revision B's post-route
repair buffered the same net as in trial T18 (``eco_revb_520``), and
revision B's sign-off figures equal T18's: the same ``6_final.odb`` and GDS to the byte.

Both verdicts are SIGNOFF OPEN with the ``top_layer`` tool row alone open:
29 groups passed on the base and 30 on revision B, frozen (7 of 7) and goals
(9 of 9) among them; the record group was not applicable, since
``--record`` wrote the run's figures. Every project script passed on both,
``revb-wire-check`` on revision B. GDS to tape out:
``build/revb/6_final.gds``, sha256 2e1c011b...07c4ea24 (from ``build/revb/6_final.odb``, sha256 79739706...9b94cc69).

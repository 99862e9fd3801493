T27: the ECO's trunk spacing around the trunk's own pins
=========================================================

Trial T27 ran the ECO stages of both configurations again on R44's routed
database (the copy that trial T26 had used), with 14d9231's
flow/scripts/eco_route.py: a held clock wire keeps its doubled spacing as a
grown obstruction everywhere except within 3 um, on both axes, of a pin box
of its own net. Run R44's ECO routing had dropped that spacing around the
pins of the nets it routed instead.

The cause, read on R44's revision B database. Each of the four segments that
``make clock-check`` failed lies close to a pin of a net that revision B's
ECO routed and far from its own trunk net's pins:

============================ ========== ==================== =====================
Trunk net and layer          Gap (um)   Nearest routed pin   Nearest own pin
============================ ========== ==================== =====================
``clknet_trunk_1_19`` Metal2 0.216      2.40 um              9.0 um
``clknet_trunk_1_19`` Metal2 0.216      2.44 um              12.8 um
``clknet_group_32`` Metal4   0.216      4.05 um              8.8 um
``clknet_group_36`` Metal3   0.216      5.48 um              26.2 um
============================ ========== ==================== =====================

The distances are from the failing point to the pin's centre; for the last
row the exemption took the whole 26 um shape, part of which lies within
5 um of the pin. ``make clock-check`` exempts a neighbour only within 5 um
of a pin of the trunk net itself, so the ECO's exemption and the check's
taper were about different pins. T26 cut the grown shape around the same
routed pins and so left the same segments.

Results on T27's databases:

- Base ECO: 4 nets routed in one pass, no marker.
- Revision B ECO: 658 nets with changed pins and 19 held nets over their
  pins, 677 routed in three passes (52 markers, then 1, then 0), no held
  clock net in the way, no antenna diode.
- ``make clock-check``: passes on both. ``trunk/spacing`` 0 of 10,867 trunk
  segments on revision B (235 closer only at pin access) and 0 of 10,867 on
  the base (230), against R44's revision B with 4 of 10,863.
- ``clk`` on revision B: 1.467 to 1.817 ns, skew 0.350 ns, as in R44.

T27 ran no sign-off; the change went into the release run.

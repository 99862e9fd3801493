R38: release candidate with the tree built by structure
=======================================================

Run R38 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
clone at 8dd1fbe beside the locked limits, with an empty build folder and an
empty HOME, started beside trial T20 of the same commit. Its placed database
equals R37's to the byte, its base's final database equals T20's, and its
revision B's final database equals T20's revision B (sha256 64e9916d...1f481).

Sign-off failed electrical on both configurations, on one pin::

  FAIL  electrical   25 of 28 items passed, 132 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _55837_/Y 313.2 fF (at most 300)

Revision B read the same pin at 322.1 fF. ``_55837_`` is an ``sg13g2_inv_1``
in the lane band whose one load lies south of SRAM row B, and the detailed
router took its net 1,240 um round the row. In R37 a repair buffer of the
route stage stood on the same net (``wire18284``), with 336 um of wire. The
ECO stage had seen the pin on its own extraction, 0.31 pF against 0.30, and
``repair_design`` reported it (``RSZ-0036 Found 1 capacitance violations``)
but buffered only seven fanout nets and left this one.

The run was stopped in its DRC decks once the failure was known, so that
the next release run had the machine. Every other group that had reported
passed on both configurations except the ``top_layer`` tool row: lock,
design, size, bench, structure, placement, antenna, grid, parasitics,
crossings, corners, slack (57 of 57), equiv, rtl, coverage, clocks,
exceptions, constrained, sdc, macros, gatesim, mutants, power, IR, LVS (26
of 26) and, on revision B, frozen (7 of 7). DRC, faults, goals and record
did not report, and the project's scripts did not run.

Sign-off's per-instance power at the workload, typical corner, adds up to
31.426 mW on the base and 31.438 mW on revision B (R37: 32.730 and 32.745
mW).

The fix
-------

The ECO stage now reads the slew and load violators again after
``repair_design``, and a driver still over a limit gets an ``sg13g2_buf_8``
beside it that takes the long wire (3ee61fc). Trial T21 ran that ECO stage
on R38's routed database: ``_25880_: max_cap16866 (sg13g2_buf_8) beside its
driver _55837_``, two held-wire passes, and on the ECO's own extraction the
net carries 89 fF of wire and no core pin breaks a slew or load limit. Run
R39 is the release run of 3ee61fc.

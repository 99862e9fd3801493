Tympanum-CDA design review
==========================

Before design work started, the plan was worked through case by case
against the requirements: the data flow with real sample timing, the limits,
errors and mode changes, and the area, pin, timing and power budgets. Each
row below gives a case that failed, its severity, the fix now in the design
and the bench run or flow run that covers it. A serious fault loses or
corrupts data or locks the chip in normal use. A moderate one costs a margin
or breaks a corner case. The last column names the run that exercises the
case, and its result is recorded with that run.

A second reading of the corrected plan found R9 and R10. R11 is a later
change to the clock structure, worked through in the same way, and its
cases follow the table. R12 is a case of the second reading that the bench
now runs directly, and it held.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 35 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An even set (sample 2k) starts the rounds while its sample still
       waits in the pair register for sample 2k+1. History word k then
       holds samples 2k-512 and 2k-511, so at ``L`` = 512 the last tap of
       every even set uses a sample 12.8 ms old.
     - serious
     - Pairs are still written whole, and the lanes read the newest sample
       of an even set from the receiver's pair register.
     - ``even_odd``
   * - R2
     - A reference load holds the input port for 39.4 us, so two sets
       queue behind it and complete about 133 cycles apart. The second
       set's pair write lands in round 0 of the first, and rounds 1 to 3
       read the new sample in place of the oldest. With no queue a set
       arriving during a busy correlator was lost.
     - serious
     - The receiver holds each complete set and writes its pair only when
       the correlator takes it. One set can wait. A further set, or a
       truncated sample packet, is dropped whole and counted. Reference
       loads are refused while acquisition runs, and every other
       configuration packet is short.
     - ``config_overrun``, ``packet_errors``
   * - R3
     - The acquisition reset cleared the whole ``clk`` domain, FIFO read
       pointer included, while the write pointer on ``rx_clk`` kept its
       value. With the write pointer at 9 the parser rereads entries 0 to
       8, which hold the command itself, and resets again until ``rst_n``.
     - serious
     - The acquisition reset acts at the end of its packet on the
       sequencer, lanes, detectors, interpolation unit and formatter. The
       receiver, both FIFOs, the output port and the registers are left
       alone.
     - ``reset_acquisition``, ``reset_chip``, ``rx_clock_stop``
   * - R4
     - A lane costs 2,250 to 2,900 cells, so sizing the design to 31,000
       cells picks five or six lanes. A round serves one reference, so a
       set still takes four rounds while the extra lanes idle, and lane 1
       would take channels 1 and 6 in different rows at opposite ends.
       Three lanes take 3,104 cycles and leave 224 for a report step that
       can need 50 + 40n cycles for n reports, 690 for sixteen.
     - serious
     - ``LANES`` is 4. If the cell count lands off 31,000 the planned size
       is corrected and the reason recorded, and no lane is added.
     - first synthesis count, ``workload``
   * - R5
     - ``tx_clk`` leaves its pad about 4.1 ns after the falling edge of
       ``clk_div8``, the host adds 24 ns and the input pad 0.8 ns, so
       ``tx_ready`` reaches its register at about 59.2 ns against a rising
       edge at 60.1 ns, under 0.5 ns after setup and uncertainty. With a
       4 mA output pad (8.6 ns into 10 pF) it fails by about 4 ns.
     - moderate
     - ``tx_ready`` is registered on the falling edge of ``clk_div8``,
       which gives about 30 ns. The output port uses
       ``sg13g2_IOPadOut30mA``.
     - ``backpressure``, port budget of ``tx_ready`` in ``func`` at the
       slow corner
   * - R6
     - Neither reset clears the SRAMs, and a netlist simulation starts them
       random or all ones. The first ``L`` - 1 sets correlate partly
       against that, so peaks and the noise floor depend on the start state
       and no model can predict them.
     - moderate
     - The detectors stay idle until ``L`` sets have been taken since the
       last clear.
     - ``reset_chip``, ``short_reference``
   * - R7
     - A best peak on a window's last set has its right neighbour in the
       next window, and the next window can take the falling side of the
       same lobe as its own peak, so one arrival is reported twice.
     - moderate
     - A window closes one set late, and a candidate must rise strictly
       from its left neighbour, so a falling side never counts.
     - ``window_edge``
   * - R8
     - At 2,505 um wide and 52% utilization, 0.60 to 0.75 mm2 of cells give
       a core 1,006 to 1,121 um high, a ratio of 2.2 to 2.5, not 2:1. The
       SRAM layout runs Metal3 to its side edges and Metal1 to 0.06 um of
       them, so abutted macros short.
     - moderate
     - The height is set from the measured cell area at RTL freeze and the
       README states the ratio. The macros of a pair stand 4.8 um apart,
       and the middle channel of about 110 um is kept.
     - floorplan check, first DRC run
   * - R9
     - With ``WINDOW`` = 4,000, ``NOMINAL`` = 1,000 and pings every 4,000
       sets, an up peak at set 3,500 and its down peak at 4,500 close in
       different windows. Paired by window, the down peak at 4,500 meets
       the next ping's up peak at 7,500 and gives a wrong seed or none.
     - serious
     - Each channel keeps its latest up-chirp arrival across windows, its
       two peaks at a window close are handled in time order, and the
       spacing is judged against the nominal spacing within the tolerance
       (Tympanum-CDA interface, section Scale seed).
     - ``window_edge``
   * - R10
     - After a stop, a reference load and a restart, the first sets
       correlated history from before the stop against the new reference,
       and the detectors kept their noise floor and any held peak, which
       the next window close then reported.
     - moderate
     - The detectors are cleared at every acquisition start
       (``CONTROL.ENABLE`` from 0 to 1), by every ``REF_LENGTH`` write and
       by the acquisition reset, and stay idle for the ``L`` - 1 sets that
       follow.
     - ``window_edge``
   * - R11
     - In ``capture``, ``tx_ready_q`` took the falling edge of ``clk``
       through the divided clock's bypass mux. Its paths into the output
       port's ``clk`` registers (``next_data_q``, ``read_pointer``) then had
       half of the 7.512 ns period, less the 0.55 ns by which the clock pad
       shortens the high phase, and sign-off read -0.630 ns on 20 of them in
       run R12.
     - moderate
     - ``tx_ready_q`` takes the rising edge of ``clk_div8_ready``, which its
       own inverter and bypass mux (``u_ready_clock_inverter``,
       ``u_ready_clock_mux``) make from ``clk_div8``. That is the falling
       edge of ``clk_div8`` in ``func`` and the rising edge of ``clk`` in
       test mode. The cases worked for this change follow the table. They
       show no fault in ``func``, ``shift``, ``capture`` or the mode
       changes, and raise four minor points (R11a to R11d), of which R11a,
       R11b and R11d are closed since.
     - ``reset_chip``, port budgets of ``tx_ready`` in ``func`` and
       ``capture``, setup in ``capture`` at the slow corner,
       ``make scan-sim``
   * - R12
     - An acquisition reset comes after an odd number of sets, with a set
       waiting. The last set taken started a pair, so it sits in the pair
       register and was never written, and the reset restarts the history
       write position at 0. If the pair write, the newest-sample select and
       the read addresses followed different counts, the waiting set would
       be paired with the old set and the first active sets after the reset
       would correlate the wrong samples.
     - serious if it failed
     - None needed. The sequencer derives the pair write, the newest-sample
       select and every history address from its one write position, which
       the reset sets to 0, and the pair register takes every set at its
       take. The case held: the sign-off bench check at commit 05861c5
       passes ``reset_acquisition`` (reset after 85 sets, chirps from the
       waiting set on, peaks on the first three active sets), and a
       sequencer whose pair parity runs on across the reset fails it with
       24 mismatches.
     - ``reset_acquisition``, ``tb/unit/run_mutant_units.sh``

The same reading found these budgets sound, each recomputed in the
Tympanum-CDA specification: the product and accumulator widths, the
coefficient memory's capacity and four-cycle reuse, the SRAM read into a
register at its pins, the output data margin of about 4.5 ns, the input
port's hold of about 0.8 ns, the 49 pads against 2,585 um between the
corners, the middle channel's tracks, and the static drop and DC limits at
the 60 mW estimate.

R11 cases
---------

The sources read for R11 were the RTL of the clock and reset unit, the output
port and the core, the three mode constraints, and the specification's clock,
port and tester text. Static timing was read on a synthesized netlist
of this RTL and on the placed database that ``make place`` builds from it,
with ideal clocks where no other clocking is given, because no clock tree
with ``clk_div8_ready`` exists yet.

.. list-table::
   :header-rows: 1
   :widths: 14 68 18

   * - Case
     - What was worked
     - Outcome
   * - ``func``, clock edges
     - ``clk_div8`` rises at the ``clk`` edge where ``div8_phase`` goes
       from 3 to 4 and falls where it goes from 7 to 0.
       ``clk_div8_ready`` is its inverse one inverter and one mux later, so
       it rises with ``tx_clk``. The ``func`` constraints declare it on the
       ready mux's output with ``clk_div8`` as master, divided by 1 and
       inverted, and static timing gives it the waveform of ``tx_clk``
       (rising at 30.05 ns in a 60.10 ns period). ``test_mode`` is tied
       low, so the mux select never moves and the inverter and mux add no
       edge.
     - as specified
   * - ``func``, ``tx_ready`` budget
     - ``tx_ready`` may change up to 24 ns after the rising edge of
       ``tx_clk`` and is captured at the next rising edge of ``clk_div8_ready``,
       60.096 ns after that edge. On the synthesized netlist, with clocks
       propagated through the pads, the divider and the muxes but without a
       tree or wire load, setup keeps 30.55 ns and hold 4.04 ns at the slow
       corner, and hold keeps 1.75 ns at the fast one. The ready mux adds
       about 0.15 ns at the slow corner and 0.07 ns at the fast one to the
       capture clock, which setup gains and hold loses.
     - closes
   * - ``func``, ``send``
     - ``send`` reads ``tx_ready_q`` in the cycle with ``div8_phase`` at 1,
       two ``clk`` cycles after the sample. Static timing checks the
       stricter relation of one ``clk`` period (30.05 to 37.56 ns) with no
       exception, and the placed database keeps 4.34 ns of setup there.
     - synchronous
   * - ``shift``
     - ``tx_ready_q`` is the only flop of its clock tree, so the scan
       stitch puts a lock-up latch on either side of it. In the placed
       database it sits in chain 6 between ``scan_lockup_6_3``, behind a
       ``clk`` flop, and ``scan_lockup_6_4``, ahead of ``tx_valid`` on
       ``clk_div8``. The chains have 812 or 813 shift cycles and 62
       latches, as the specification gives. Hold at the scan input of
       ``tx_ready_q`` keeps 21.78 ns in ``shift`` and 5.53 ns in
       ``capture`` at the slow corner.
     - sound
   * - ``capture``
     - The tester moves ``tx_ready`` 4 to 6 ns after the rising edge of
       ``clk``, like the other inputs, and ``tx_ready_q`` takes the next
       rising edge. Its paths into ``next_data_q``, ``read_pointer``,
       ``word_loaded_q`` and the byte index have the whole period, with
       4.34 ns of slack on the placed database. No multicycle, false path
       or clock-edge exception reaches them. ``signoff run --early`` on
       the synthesized netlist passes its ``sdc``, ``constrained`` and
       ``exceptions`` checks in every mode, and the only multicycle it
       names is the capture constraints' one on the outputs. The 19
       endpoints that ``make place`` reports under zero in ``capture``
       (-0.166 ns at worst) are all tester inputs, ``tx_ready`` at
       -0.16 ns among them, which lack the clock insertion of about 2.5 ns
       with ideal clocks.
     - whole period
   * - mode changes
     - ``test_mode`` switches three plain mux cells, none of them
       glitch-free. While ``rst_n`` is low, ``tx_ready_q`` is held at 0 in
       both positions, because ``reset_n`` is ``rst_n`` itself in test mode
       and the synchronizer's output, cleared without a clock, in
       ``func``. A cut pulse on ``clk_div8_ready`` then changes nothing.
       In ``func`` its first edge comes 8 ``clk`` cycles after ``reset_n``
       rises, and no byte leaves before a sample of 1. ``scan_en`` does not
       reach the ready mux. The bench releases ``rst_n`` in test mode at a
       falling edge of ``clk``. Before the change that was the edge of
       ``tx_ready_q`` itself, and now it lies half a period from it.
     - safe with ``rst_n`` low

Revision B cases
----------------

Revision B makes the four error counters hold at 0xFFFF. It is built as an
ECO on release 1.1's routed database, and before the work started the ECO
plan was worked through in the same way. Each case below would have broken
either the frozen base or revision B's own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - E1
     - An ECO configuration that changes only ``files.synth`` still reads
       revision A's RTL and bench. The rtl check then fails at
       ``count_malformed`` = 0xFFFF with an unknown header, and no revision
       B case runs.
     - The RTL, model, bench and case changes are patches in eco/revb,
       applied to a copy in build/revb/src with its own design.json, which
       signoff/tympanum_revb.toml names as its ``design``.
     - ``reset_chip`` on revision B (both counters reach and hold
       0xFFFF); sign-off's rtl and equiv checks on revision B
   * - E2
     - Putting the ECO into the block's own post-route ECO file reruns the
       base's post-route stage and breaks the base rebuild.
     - The ECO is a set of new scripts (flow/scripts/eco_netlist.py,
       eco_place.py, eco_route.py, eco_final.tcl) with stamps of their
       own in build/revb/stamps. flow/scripts/eco.tcl and
       flow/tympanum/eco.tcl are unchanged.
     - the base rebuilt at 842942f, byte for byte R25's final database;
       the base's sign-off verdict in the release run
   * - E3
     - check-floorplan's 51.5 to 53% utilization band is a placed-database
       figure and fails on any final database (R25 reads 56.3%), and
       reset-sim and scan-sim read revision A's inputs by default.
     - ``make signoff-revb`` passes revision B's RTL, reset testbench and
       final database to every script. scan-sim runs the copy's script,
       which eco/revb/scan.patch lets trace the chains through the hold
       repair's delay cells of a final database. ``FLOORPLAN_SKIP=utilization``
       leaves utilization to the base's placed database, where it is an
       RTL-freeze figure.
     - the project scripts on revision B in the release run
   * - E4
     - The ``top_layer`` pending row keyed ``tympanum`` does not cover a
       configuration of another name, and the record group fails without
       that configuration's rows.
     - The row's key is ``tympanum*``, with the same reason, and the
       release run's ``--record`` writes revision B's rows to
       runs/signoff.csv.
     - both verdicts of the release run
   * - E5
     - A plain dead-gate sweep also removes the clock tree's dummy loads,
       which have no load by design. That fails frozen placement and the
       ``cells_removed`` goal and unloads leaf nets where ``clk`` has 21 ps
       of skew margin.
     - The netlist step walks back from the changed registers' D pins and
       removes a gate only when its output has just lost its last load. It
       never removes a cell with a clock pin.
     - sign-off's frozen check (clock tree and placement) and the
       ``cells_removed`` goal; ``make clock-check`` on revision B

The points below are minor, since none loses data or, as far as can be
measured before a clock tree, costs a margin.

.. list-table::
   :header-rows: 1
   :widths: 7 67 10 16

   * - Id
     - Point
     - Severity
     - Status
   * - R11a
     - The committed clock stage (``flow/tympanum/clock.tcl``) still names
       the falling-edge flop ``tx_ready_q$_DFF_NN0_``, which the netlist
       now has as ``tx_ready_q$_DFF_PN0_``, so ``make cts`` stops. No tree,
       routed database or full sign-off with ``clk_div8_ready`` exists, so
       the port skew at ``tx_ready_q`` in ``capture``, the clock-domain
       crossing check and the gate simulation have not run on it.
     - minor
     - closed: the clock stage hangs the ready clock's inverter from the
       divided clock's root (254be02); R17's sign-off passes port skew in
       ``capture`` (0.499 ns against 0.5 ns over 29 port registers), the
       crossings and the gate simulation
   * - R11b
     - In ``func`` the latch behind ``tx_ready_q`` opens on the falling
       edge of ``clk_div8_ready``, which comes from the rising edge of
       ``clk_div8`` on which the next flop, ``tx_valid``, takes its scan
       input. With ideal clocks the placed database keeps 0.66 ns of hold
       there at the slow corner and 0.23 ns at the fast one. ``scan_en`` is
       0 in ``func``, but the kit's Liberty puts no condition on the scan
       input's hold check, so sign-off times the path. The tree must not
       bring ``clk_div8`` to ``tx_valid`` later than ``clk_div8_ready`` to
       the latch by more than that, or the path needs a hold delay.
     - minor
     - closed on run R17: sign-off finds no hold miss at ``tx_valid``'s
       scan input in any mode or corner, with no delay cell on the path.
       R16's ten delay cells there came from the flow's hold repair with
       both corners loaded; at the fast corner alone that path read
       +0.205 ns of hold without them
   * - R11c
     - The bench's capture-mode check of ``tx_ready`` follows the
       specification's rule (Ports) and fails on the earlier RTL. With the
       earlier clock and reset unit, core and output port, ``reset_chip``
       gives each of its two errors once. It sees the falling-edge
       register only because the bench moves ``tx_ready`` 0.244 ns after
       the rising edge of ``clk``, outside the tester's 4 to 6 ns. With
       ``tx_ready`` moved 5 ns after the edge, the earlier RTL passes
       ``reset_chip`` as well, so at the tester's timing the two differ only
       in timing, which static timing judges. The check came in the same
       commit as the RTL change and the specification text that it checks,
       so it does not stand apart from the RTL as the verification rule
       asks.
     - minor
     - open
   * - R11d
     - Neither the specification nor the integration notes say that
       ``test_mode`` may change only while ``rst_n`` is low, which the bench
       does. With ``rst_n`` high the three bypass muxes and the reset mux
       can cut a pulse, and every flop holds scan data on the way back to
       ``func``. The board ties ``test_mode`` low, so functional use is not
       at risk, but the test program needs the rule.
     - minor
     - closed: the rule is written in the specification and the
       integration notes (da27510)

The runs behind these figures are listed below. No clock tree, routing,
full sign-off, gate simulation or scan simulation was run for R11.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Run
     - Result
   * - sign-off bench check on the RTL with ``clk_div8_ready``
     - 16 of 16 items pass
   * - the same with the earlier clock and reset unit, core and output port
     - ``reset_chip`` fails with "a capture-mode byte left although
       tx_ready was 0 two clk edges before" and "capture-mode gap after
       byte 5 of a report while tx_ready was 1"
   * - the same, with ``tx_ready`` moved 5 ns after the rising edge of
       ``clk`` in capture mode
     - 16 of 16 items pass
   * - the RTL with ``clk_div8_ready`` and the same ``tx_ready`` timing
     - 16 of 16 items pass
   * - ``signoff run --early`` on the synthesized netlist
     - ``sdc`` 30 of 30, ``constrained`` 26 of 26, ``exceptions`` 3 of 3
   * - ``make place``, ideal clocks, slow corner
     - setup ``func`` +0.204 ns, ``shift`` +3.078 ns, ``capture``
       -0.166 ns on 19 tester-input endpoints

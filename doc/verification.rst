Verification plan
=================

The chip is checked against a reference model of the interface
specification. The model in ``model/tympanum_model.py`` reads the same
stimulus words that the top-level testbench drives onto the pins and computes
every arrival and status report that the chip must send. The bench compares
the reports it receives with the model's, arrival reports in order and status
reports in order, and the counts of both must match exactly.

Reference model
---------------

The model is written from the interface specification alone. It parses the
input byte stream with truncation, malformed headers and stray bytes, keeps
the registers with their clamping, the sample set that waits and the sets that
are dropped, and computes the correlations, magnitudes, the sixteen peak
detectors, interpolation, pairing and seed exactly as the specification
defines them. It also keeps the 32-report memory and the output port, so that
reports dropped for want of room are predicted.

Most outcomes do not depend on timing. Where one does, the model works in
nanoseconds with the figures the specification gives: a set completes in the
chip at most 7 ``clk`` cycles after the rising edge of ``rx_clk`` that takes its
last byte, a set takes ``4L + 32`` cycles in the correlator, a report step
writes its ``k``-th report within ``50 + 40k`` cycles of the set's last cycle
and ends within ``50 + 40n`` for ``n`` reports, and the output port sends one
byte per 60.096 ns. The generator runs every case in sixteen timing corners,
in which the input port, ``sync``, the core and the output port each run
early or late by 250 ns beyond their stated latency. Every corner must give the same reports, so every
race in a case is at least 500 ns from its boundary. The model also refuses a
stimulus whose outcome the specification leaves free: a status request while a
set is in progress or waiting, a ``THRESHOLD`` or ``WINDOW`` write during a
set, a ``NOMINAL`` or ``TOLERANCE`` write during a report step, a detector clear
that meets a set, a reference load that meets a set whose magnitudes reach the
detectors, an acquisition reset during a report step, ``rst_n`` while reports
are still in the report memory, and a status request on the last idle set. A
load after a stop that meets only idle sets is accepted, because the two sets
whose taps the specification leaves free give no report. The model reads the status flag for active detectors as
at least ``L`` sets taken since the last clear.

``python3 -m pytest model/test_model.py`` checks the model against cases worked
by hand from the specification: magnitude rounding and saturation, ``phi`` at
its limits, the wrap of ``tau`` below zero, seed values and the tolerance
boundary, register clamping, the floor rounding, a peak on a window's last
set, the straddling pairs example at full scale, truncated loads and stray
bytes, a ``sync`` level held high across a set's take, and a load after a stop
behind an idle set. Four of its cases feed the generator a stimulus that it
must refuse: a status request behind a set, a ``sync`` edge on a set's last
byte, a ``sync`` word shorter than the specification's 4 cycles, and a load
after a stop behind an active set.

Cases
-----

``python3 model/make_cases.py`` writes ``tests/cases/NAME.rx.hex`` and
``NAME.tx.hex`` for the twelve cases below. Reference lengths are short except
where ``L`` = 512 matters, and sets are sent as fast as the correlator and the
report step allow, so the cases together hold about 31 ms of port traffic.

===================== ================================================ ======================================== =========
Case                  What it covers                                   Specification section                    Finding
===================== ================================================ ======================================== =========
``workload``          full-scale noise on eight channels at 40 kS/s,   Sample sets, Correlation, Status report
                      ``L`` = 512, reports draining, status at the
                      end (``FIGURE correlator_cycles`` reads 2,080)
``chirps``            stretched up and down HFM chirps in noise on     Interpolation, Scale seed
                      every channel, with seeds
``even_odd``          peaks on even and odd sets at ``L`` = 512        Requests that meet (history memory)      R1, R6
``reset_chip``        ``rst_n`` mid-packet and mid-correlation, a      Resets, Registers, Packet errors         R6
                      status request in the first allowed cycle,
                      every register at its reset value, then
                      capture mode with back-to-back bytes and
                      ``tx_ready`` toggling
``reset_acquisition`` acquisition reset after 85 sets with a set in    Resets (acquisition reset packet),       R3, R12
                      progress, one waiting and a packet cut, the      Requests that meet (history memory),
                      next packet in the next cycle, reports held      Scale seed
                      across the reset, chirps from the waiting set
                      on, a seed saturated at -32,767
``rx_clock_stop``     ``rx_clk`` stopped mid-packet during a set,      Resets (``rx_clk`` stopped),             R3
                      the next packet on the first edge after, a       Packet errors
                      truncated packet counted
``backpressure``      ``tx_ready`` low until reports are dropped,      Output port, Output reports
                      ``REPORTS_DROPPED``, drain with pauses
``packet_errors``     unknown headers, each packet type truncated,     Packet errors, Reference load,
                      stray bytes, a refused load, unmapped writes,    Register write
                      a partly written reference in use
``sync``              ``sync`` edges between sets and during one,      Sample sets (timestamp), Interpolation
                      timestamps from 0, ``tau`` wrapping below 0,
                      ``sync`` held high for 20 us across the take
                      of a waiting set, which clears the timestamp
                      once
``config_overrun``    register writes during acquisition,              Sample sets, Registers,                  R2
                      ``MAG_SHIFT`` during a set, a refused load,      Requests that meet (coefficient memory)
                      bunched sets with one waiting and two dropped,
                      a stop with a set waiting, a load right after
                      a stop while two idle sets at ``L`` = 512 still
                      read the memory, and a restart at ``L`` = 64
                      on the taps written during those sets
``window_edge``       peaks on a window's last set, the straddling     Peak detection, Scale seed               R7, R6
                      pairs example at a hundredth of its scale, a
                      stop, reload and restart with ``L`` unchanged
``short_reference``   ``L`` = 4 from a write of 2, 5, 17 from bits 9   Registers, Correlation, Interpolation,
                      to 0, saturated magnitudes with ``phi`` at       Peak detection
                      -128, ``L`` = 512 from 1,023, a peak on the
                      first active set after a start and after a
                      ``REF_LENGTH`` write, with ``A`` = 0
===================== ================================================ ======================================== =========

``reset_acquisition`` resets the acquisition after 85 sets, an odd number,
while set 85 is correlated and set B waits. Set 85 starts a pair, so the pair
register holds it and the history never gets it, and the reset restarts the
write position at 0. B and the sets after it carry up-chirps that start at
sets 0, 1 and 2 after the reset on channels 0, 3 and 6, with their down-chirps
8.3 sets later, so the first three active sets after the reset hold peaks whose
taps all come from B onwards. The model puts them at ``T`` = 63, 64 and 65,
and the generator checks the odd count, the waiting set taken first, those
three reports and a seed saturated at its negative end on channel 2 (design
review R12). The case was run against a pair write out of step: a
sequencer whose pair parity runs on across the reset fails it with 24
mismatches, where the earlier stimulus of the case gave 8.

Each case keeps the detectors clear of the contents that the history memory
holds before an acquisition, because no report depends on a set before the
last clear. Every case therefore gives the same reports from any starting
contents of the history, which is what the gate-level runs from random and
all-ones memories rely on (R6).

The last part of ``reset_chip`` runs in capture mode, with ``test_mode`` at 1
and ``scan_en`` at 0. The specification's mode table gives what changes there:
``rx_clk`` and the divided clock are replaced by ``clk``, and ``rst_n`` reaches
every flop past the reset synchronizers. The bench enters the mode while
``rst_n`` is low, releases ``rst_n`` between two ``clk`` edges, and then sends
one byte in every ``clk`` cycle. The output port still moves once in 8 cycles,
so the bench takes each byte once, in the middle of its period, and fails if the
port moves within a period. The part sends a status request with an acquisition reset
in the next cycle, then 80 packets back to back, malformed headers and
truncated register writes, and then a status request. It holds no
sample set, so the status report does not depend on timing, and the model only
counts the bytes in ``clk`` cycles. The stimulus word ``7NNNNNNN`` enters the
mode with ``rst_n`` held low for ``NNNNNNN`` ns.

While the last status report leaves, ``tx_ready`` falls and rises once in 17
``clk`` cycles, twelve times. The bench moves it 4 ns after ``tx_clk`` rises,
which in test mode is 0.244 ns after a rising edge of ``clk``, and the
17-cycle step brings a change of either sense to every phase of the port's
8-cycle period. The bench fails when a byte leaves although ``tx_ready`` was 0
at the rising edge two cycles before the port moved, or when none leaves
within a report although it was 1 (specification, Ports). A ``tx_ready_q`` that
took the falling edge of ``clk`` in test mode sees such a change half a cycle
earlier, and the RTL with the ready clock's mux held in its functional
position fails both checks once each.

Benches beside the top-level bench
----------------------------------

Two chip benches of our own cover timing that the cases cannot reach, since
the top-level bench lets ``rx_clk`` run one more edge after a stop's last byte
and plays each case at one phase. Sign-off runs them as ``[[extra_bench]]``
entries with the top-level bench, on both revisions, for the bench, coverage
and mutants checks. At a release only the top-level bench counts, so they do
not count there.

======================= ================================================= =========================================
Bench and run           What it drives and checks                         Interface section
======================= ================================================= =========================================
``tympanum_rx_stop_tb`` a status request, then ``rx_clk`` held low (and    Input port, Output port, Status report
``status_stop``         high) for 20 us from the edge after its byte; the
                        report must arrive whole within the packet's,
                        the status write's and the output port's latency,
                        before the clock restarts
``tympanum_rx_stop_tb`` the set that closes a window (both references a   Input port, Sample sets, Peak detection
``window_stop``         tap at ``k`` = 3, ``L`` = 4, ``W`` = 2), then the
                        same stop; all 16 arrival reports must arrive
                        before the clock restarts, the first within the
                        set's ``4L + 32`` cycles and its report step
``tympanum_report_tb``  two sets back to back, the second waiting, and a  Status report, Output reports
``status_split``        status request moved 7 ns later on each of 32
                        repetitions across the waiting set's take; sets
                        taken, the next timestamp and the waiting flag
                        must agree in every report
``tympanum_report_tb``  a ``REF_LENGTH`` write, or ``CONTROL`` 0 then 1,   Peak detection, Scale seed
``clear_in_step``       swept across the report step of a window with up-
                        and down-chirp peaks in both orders (72
                        repetitions); the reports before the clear must be
                        those computed before it, and none may follow it
``tympanum_report_tb``  34 status requests with ``tx_ready`` at 0;        Output reports
``status_full``         exactly 32 reports leave and ``REPORTS_DROPPED``
                        then reads 2
======================= ================================================= =========================================

Each of the first four runs failed on the RTL before the receiver wrote its
FIFO on the sampling edge, the formatter took a status report's fields in
one cycle and a detector clear ended the report step: the reports of a
stopped ``rx_clk`` started 20.17 to 20.73 us after the last byte's edge,
a status report gave 33 sets taken with the next timestamp 34 and no set
waiting, and 21 of the 72 clears let a report of the interrupted step out.
``status_full`` passes on both and catches a report memory that never fills.

Scan shift and capture
----------------------

``make scan-sim`` simulates the placed netlist in Verilator. After the shift
through every chain it runs four capture patterns as the test program does:
each load is shifted in at 40 ns, ``scan_en`` falls, one capture pulse comes
at the functional period, the outputs are strobed, ``scan_en`` rises and the
next edge shifts the unload, which also carries the next load. The capture
constraints give ``tx_data``, ``tx_valid`` and ``tx_sop`` two ``clk`` periods,
so the bench asserts the test program's side of that exception. The run fails
with a ``SCAN FAIL`` line when a strobe comes less than two periods (15.024 ns)
after the capture edge or after any other edge, and when the next ``clk``
edge comes less than 20 ns after a capture edge. It also asserts the window
in which the shift and capture constraints time ``scan_en``: the tester moves
it at least 1 ns after a ``clk`` edge and at least 10 ns before a shift edge or
5 ns before a capture edge. The bench drops it 20 ns before the capture edge
and raises it 27.512 ns after, 12.488 ns before the next shift edge, which
comes one shift period after the capture edge.

Each strobed output is compared with the bit that its port register unloads.
The script traces every tester output from its pad to its register in the
placed database and counts that register's place in its chain from the scan
output. Lock-up latches hold no bit. Every scan flop must take the rising edge
of ``clk`` in test mode, and the script stops with ``SCAN FAIL no tester
outputs`` and the flop's name at one on the falling edge, which would leave
its capture paths half a period and lose the captured bit of the flop ahead
of it. The placed database of run R12 fails this way at ``tx_ready_q``. All
ten registers sit in chain 6, 136 to 145 bits from its scan output. With
every bit place moved by one, 18 of the 40 comparisons fail, so the
comparison does see the wrong bit.

The plusargs ``+strobe_ns=`` and ``+next_edge_ns=`` move the tester's timing,
and options after the script's three arguments reach the simulation. The
sign-off fault ``tests/faults/one_period_strobe.sh`` sets the strobe to one
period, and ``make scan-sim`` then prints ``SCAN FAIL outputs strobed 7.512 ns
after the capture edge`` for each pattern.

Mutants that no pin-level test reaches
--------------------------------------

The sign-off mutation check draws single-bit changes of the RTL as Yosys reads
it, builds one flattened netlist that holds them all, and runs the bench with
``+signoff_mutant=N`` to switch one on. Its own proof, a search from zeros
bounded at eight time frames, leaves the three below undecided. To reproduce
them the same change is applied to a copy of the RTL in the build folder and run
all twelve cases on it. Each copy passes all twelve, as the mutant does in sign-off.

========================== ==================================== ========================== ======================================
Module                     Change                               At the pins                What covers it
========================== ==================================== ========================== ======================================
``tympanum_peak_detector`` ``m2`` of detector 11 (group 2,      equivalent with            proof ``detector_clear``, module test
                           lane 3) cleared to 0x4000            ``scan_en`` at 0, proved   ``tympanum_peak_detector_tb``
``tympanum_interpolator``  ``NOMINAL`` loaded at every          equivalent, proved         proofs ``sequencer_contract`` and
                           ``report_start``, not only in                                   ``interpolator_nominal``
                           ``IDLE``
``tympanum_sequencer``     write position ``set_position_q``    same lane samples for any  proof ``sequencer_position``, module
                           without its ``rst_n`` reset          start, proved              test ``tympanum_sequencer_tb``
========================== ==================================== ========================== ======================================

**Interpolator.** The changed copy loads ``NOMINAL`` whenever ``report_start``
comes, in any state. An earlier version of this plan said that it differs
for a ``NOMINAL`` write during a report step, but such a write moves ``cfg_nominal``, not
``report_start``, and both copies keep the value they took at the start. They
differ only if ``report_start`` comes while a step runs. The sequencer never
does that, because it takes no set during a report step, and
``sequencer_contract`` proves it over the configuration registers, the
sequencer and the interpolator with every other input free. That proof is a
k-induction at depth 14 with the set's schedule written out as invariants:
round ``r`` issues its taps from cycle ``22 + rL``, its last tap reaches the
detectors 11 cycles after it is issued, and the set ends at cycle ``4L + 32``.
``interpolator_nominal`` then proves that both copies hold the same state in
every cycle, ``nominal_q`` aside while idle, and give the same outputs for any
inputs that keep the rule. The change therefore shows nowhere, at the pins or
inside, and no test can catch it.

**Peak detector.** A clear sets ``m1`` to 0, so the first update after it finds
``m1 > m2`` false whatever ``m2`` holds, and the same update sets ``m2`` to the
old ``m1``, 0. The clear value of ``m2`` thus reaches neither a candidate nor
``A``, as long as the step unit's copy of the detector's state is current at
each update. The copy is one cycle old, so no clear, update or change of round
may come in the cycle before an update. ``sequencer_contract`` proves that the
sequencer keeps this rule, and ``detector_clear`` proves that under it the bank
with the changed detector 11 gives the outputs of the written bank in every
cycle, with the clock gates modelled as latches and ``scan_en`` at 0, as it is
in ``func`` and ``capture``. With ``scan_en`` at 1 every group clock runs, and
the proof says nothing there, but the netlist then shifts its scan chains and
the RTL is not what the chip does. The interface specification says that a
clear sets ``m2`` to 0, and ``tympanum_peak_detector_tb`` checks this at the
detector's own ports. It fails on the change made in the module, so in every
detector. That is a module-level test, not a pin-level one.

**Sequencer.** With ``set_position_q`` starting at ``P`` after ``rst_n``, the
set taken ``n``-th gets position ``p = P + n - 1`` (mod 512) until the next
acquisition reset, which sets 0 in both designs. A take at an odd ``p`` writes
word ``p/2`` with the new set and the pair register, which holds the set taken
before it. An active set reads tap position ``q`` from word ``q/2`` and half
``q mod 2``, and takes its newest sample from the pair register when ``p`` is
even. The taps of an active set were all taken since the last clear, and
``rst_n`` is a clear, so the lanes should see the same samples in the same
order for any ``P``. The position feeds only the history addresses and read
enables, the pair write, the half select and the pair select. Set timing, the
detector updates and the status report do not depend on it.

``sequencer_position`` proves this on the sequencer with a model of the history
memory that holds set numbers in place of samples. Sets are numbered by take,
and a pair write stores the number of the set taken and of the one in the pair
register. Only one word, at a free constant index, is kept, and a read of any
other word returns a value that is not checked. Because the index is free,
the proof covers every word. The harness also models the read register, the
macro's write-through on a read during a write, and the lane's choice between
channel groups, halves and the pair register, with the lane clock gate reduced
to its enable as with ``scan_en`` at 0. It asserts that a sample picked for tap
``m`` of an active set ``n`` is set ``n - L + 1 + m`` in each round, and that a
sample from the kept word was written since the last ``rst_n`` or acquisition
reset. It also asserts that ``set_active_q`` is set only for a set that the
check covers. The invariants tie the kept word's set numbers and valid bit to
the write position and to the count of takes since the last reset, and repeat
the set schedule of ``sequencer_contract``. The proof is a k-induction at depth
14 with Yices. It passes on the written RTL in 119 s and on the changed copy,
whose position starts at any value and keeps it through ``rst_n``, in 155 s.
The whole of ``run.sh`` took 419 s.

Every other input is free, with two assumptions. ``L`` stays within 4 to 512,
as the configuration registers clamp it and ``sequencer_contract`` proves. No
set is taken while ``rst_n`` is asserted or in the first cycle after it, which
holds because ``set_valid`` is a register of the set buffer reset by the same
``rst_n``. The changed copy depends on the second assumption, because
``history_address_q`` still holds its reset value of 0 in that cycle while the
position can be odd, so a take there would write its pair into word 0. Without
the assumption the changed copy fails in the base case at step 2. The proof
does not cover the lanes' arithmetic or the sample values, because all eight
memories take the same address and write enable and the harness keeps one set
of numbers for all of them.

``tympanum_sequencer_tb`` checks at the sequencer's ports that every pair
write, newest-sample select and history read follows a write position that
``rst_n`` and the acquisition reset restart at 0, after odd and even numbers of
sets with a set waiting. It fails on the change at the second ``rst_n`` from
any start, and already at the first take when the register starts odd. That
is a module-level test too.

The proofs are in ``tb/formal`` and ``tb/formal/run.sh`` runs them with
SymbiYosys, the slang front end of Yosys and Yices. ``changes.py`` makes each
changed copy from ``rtl/``. Every proof must pass on its change and must not
pass on a fault: a sequencer that takes a set during a report step (the
induction fails), ``NOMINAL`` loaded in every cycle, and ``m1`` of detector 11
cleared to 0x4000 (both fail in the base case within four solver steps).
``sequencer_position`` must also pass on the written RTL, and it has two
faults. Pairs written at even positions fail in the base case at step 3. A
history read one word past the tap leaves the induction failing at the lane
check. A bounded search from reset on that second fault, run once with ABC's
``bmc3`` to 200 steps and not part of ``run.sh``, reached a wrong sample at
step 171 after 26 minutes.
``tb/unit/run_mutant_units.sh`` runs the two module tests, and
``RTL_DIR`` points them at another copy of the RTL.

The bench stays at twelve runs. ``signoff help function`` gives twelve as the
most that a bench may hold, and runs added with ``[[extra_bench]]`` do not
count at a release, so the new stimulus extends ``reset_acquisition``.

Six survivors of earlier draws are now caught, five of them only in capture
mode. There the write clock of the receiver FIFO is ``clk``, so the next byte
reaches an entry before the read side takes it, and the byte of a reset packet
can follow a status request's in the next cycle, and ``tx_ready`` can change
between a rising and a falling edge of ``clk``. The coefficient memory's
survivor needs a load after a stop behind idle sets, which the specification
allows.

============================== ==================================== ==================== =============================================
Module                         Change                               Case                 What the bench sees
============================== ==================================== ==================== =============================================
``tympanum_formatter``         ``abandon`` true while idle          ``reset_chip``       the status request in flight at the
                                                                                         acquisition reset gives no report
``tympanum_async_fifo``        entry 4's clock gate forced on, by   ``reset_chip``       one malformed packet too many and one
                               its test pin or its enable                                truncated packet too few
``tympanum_reset_sync``        ``rst_n`` inverted on the test mode  ``reset_chip``       the core stays in reset, and both
                               path                                                      capture-mode status reports are missing
``tympanum_coefficient_ram``   write ready forced on during reads   ``config_overrun``   tap words written during a round go to the
                                                                                         read address, and 16 reports of the restart
                                                                                         differ
``tympanum_clock_reset``       the ready clock's mux held at        ``reset_chip``       a capture-mode byte leaves although
                               ``clk_div8`` in test mode                                 ``tx_ready`` was 0, and one is missing
                                                                                         within a report
============================== ==================================== ==================== =============================================


What was run
------------

The model's 21 pytest cases pass, and the generator writes all twelve cases
with every case agreeing in all sixteen corners. The bench runs stay at twelve,
the most that sign-off takes, so the new stimulus extends ``reset_chip`` and
``config_overrun`` instead of adding runs.

==================================================== ============================================
Run                                                  Result
==================================================== ============================================
sign-off bench check on the RTL                      12 of 12 cases pass, 16 s together
sign-off mutation check, default draw, before        26 of 30 over all modules, 16 of 20 in
                                                     control logic
sign-off mutation check, default draw, after         29 of 30 over all modules, 18 of 20 in
                                                     control logic
sign-off gate simulation on both netlists            24 of 24 runs pass
==================================================== ============================================

The sign-off gate simulation passes all twelve cases on the synthesized and
the final netlist from three random starts and from all ones, so the
capture-mode part of ``reset_chip`` also holds on the netlist with its scan
flops. Those runs were made before ``tx_ready_q`` moved to ``clk_div8_ready``.
The runs below were made on the RTL with ``clk_div8_ready`` and the placed
database that ``make place`` builds from it. The gate simulation has not been
run on it, since no final netlist of it exists yet.

==================================================== ============================================
Run                                                  Result
==================================================== ============================================
sign-off bench check on the RTL                      12 of 12 cases pass, 12 s together
sign-off mutation check, default draw, before the    28 of 30 over all modules, 18 of 20 in
``tx_ready`` toggles in ``reset_chip``               control logic, the ready clock's mux held
                                                     at ``clk_div8`` surviving
the same, after them                                 29 of 30 over all modules, 18 of 20 in
                                                     control logic
sign-off coverage check                              99.7% of lines, 99.3% of branches
``make scan-sim`` on the placed database             8 chains of 812 or 813 shift cycles, 6,767
                                                     bits, 4 captures with 40 strobes matching
                                                     their unload bits, 163 s
the same with ``+strobe_ns=7.512``                   ``SCAN FAIL`` for each capture
``make scan-sim`` on the placed database of run R12  ``SCAN FAIL no tester outputs`` at
                                                     ``tx_ready_q`` on the falling edge
``make reset-sim``                                   ``RESET PASS`` over 5,197 ``clk`` cycles
==================================================== ============================================

The runs below were made for the three survivors and design review R12, on
the same RTL before and after the new stimulus, proofs and module tests.
Commit 4d112f3 is before them and commit 05861c5 after.

==================================================== ============================================
Run                                                  Result
==================================================== ============================================
sign-off bench, coverage and mutation checks at      12 of 12 cases pass (15.4 s of simulation),
4d112f3                                              99.7% of lines (664 of 666), 99.3% of
                                                     branches (284 of 286), mutants 29 of 30
                                                     over all modules and 18 of 20 in control
                                                     logic
the same at 05861c5                                  12 of 12 cases pass (15.6 s of simulation),
                                                     99.7% of lines (664 of 666), 99.65% of
                                                     branches (285 of 286), mutants 29 of 30
                                                     and 18 of 20 in control logic, with the
                                                     same three survivors
all twelve cases on RTL copies with each survivor's  12 of 12 pass for each change, as in
change                                               sign-off, also from random initial values
                                                     for the write position
the same with the sequencer's pair parity running    ``reset_acquisition`` fails with 24
on across the acquisition reset                      mismatches (8 with its stimulus at
                                                     4d112f3), the other eleven pass
``tb/formal/run.sh`` at 05861c5                      ``sequencer_contract`` passes in 3 s and its
                                                     fault is left unproved (the induction
                                                     fails), ``interpolator_nominal`` passes in
                                                     1 s and ``detector_clear`` in 64 s, and
                                                     both their faults fail in the base case
``tb/unit/run_mutant_units.sh``                      both pass on ``rtl/``. The sequencer bench
                                                     fails on the write position without its
                                                     reset (205 errors from a random start, 85 from
                                                     zeros) and on the pair parity above, the
                                                     detector bench on ``m2`` cleared to 0x4000
                                                     in every detector, and both pass on the
                                                     ``NOMINAL`` change
``python3 -m pytest model/test_model.py`` and        21 cases pass, and all twelve cases agree
``python3 model/make_cases.py``                      in all sixteen corners
==================================================== ============================================

The mutation check still counts the three survivors, because two are proved
equivalent at the pins and the third is proved to give the lanes the same
samples, and the bench cannot catch an equivalent change. The one branch left
uncovered is the formatter's abandon of an arrival report at an acquisition
reset, which needs a reset during a report step, a stimulus whose outcome the
model refuses as free. The gate simulation has not been run with the new
``reset_acquisition`` stimulus.

Revision B: error counters that hold
------------------------------------

Revision B changes one behaviour at the pins. ``DROPPED``, ``TRUNCATED``,
``MALFORMED`` and ``REPORTS_DROPPED`` hold at 0xFFFF where revision A wraps to
0, and ``rst_n`` alone still clears them (interface specification, Status
report). The change is made as an ECO on the routed database of release 1.1,
so ``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay as released and revision
B's sources are patches in ``eco/revb/``:

=============== ================================================================
Patch           Contents
=============== ================================================================
``rtl.patch``   the saturation in the enable of each counter, in the set
                buffer, the parser and the formatter
``model.patch`` the model's four counters hold at 0xFFFF, with a pytest case
                that takes each past its limit and clears it with ``rst_n``
``cases.patch`` the new stimulus of ``reset_chip`` (below)
``tb.patch``    the top-level bench takes its case folder from the define
                ``TYMPANUM_CASES``, and the unit benches
                ``tympanum_set_buffer_tb`` and ``tympanum_formatter_tb`` with
                ``tb/unit/run_counters.sh``
=============== ================================================================

``eco/apply.sh revb build/revb/src`` copies the frozen sources and
``design.json`` into ``build/revb/src``, applies every patch with no fuzz,
regenerates the copy's twelve cases with the copy's generator and writes the
copy's ``design.json``. That file names the copy's RTL, bench and cases and
sets ``TYMPANUM_CASES`` to ``build/revb/src/tests/cases``, so sign-off's runs
of ``signoff/tympanum_revb.toml`` play revision B's cases on revision B's RTL.
The script stops with an error when a hunk does not apply. The copy's bench
does not build without the define, and started anywhere but the project root
it stops with ``BENCH FAIL`` because it finds no case file.

Each counter keeps the form ``if (event && count != 16'hFFFF) count <= count +
1``, so synthesis still infers an enabled flop under the released name, for
example ``u_core.u_receiver.u_set_buffer.count_dropped[3]$_DFFE_PN0P_``. The
physical ECO matches registers by name, and ``eco/registers.sh`` gives it the
list in ``eco/revb/registers.txt``. The script proves each changed module
equivalent to its released version by induction (Yosys ``equiv_induct``),
except for the signals that the change reaches, and checks that both netlists
hold the same register names. On the netlist of
``make synth RESULT_DIR=build/revb_try ...`` with the copy's RTL, 64 of the
6,497 registers differ, 16 for each counter, and the unit cell counts change
in the formatter (370 to 414 cells) and the receiver (1,800 to 1,885) alone.
The script fails when the RTL is unchanged, when a register is renamed in one
netlist, and with a 65th register (``set_valid``) when the set buffer's
waiting flag is changed as well.

Tests
~~~~~

=================== ========================== ====================================================
Counter             Test                       What it checks
=================== ========================== ====================================================
``MALFORMED``       ``reset_chip``, at the     0xFFFF after exactly 65,535 unknown headers since
                    pins                       ``rst_n``, still 0xFFFF after two more while
                                               ``TRUNCATED`` is low, after three more and after an
                                               acquisition reset, and 0 after ``rst_n``
``TRUNCATED``       ``reset_chip``, at the     the same with 65,535 register write headers that
                    pins                       cut each other, and three more
``DROPPED``         ``tympanum_set_buffer_tb`` ``count_dropped`` and ``set_valid`` against a cycle
                                               model in every cycle: ordinary traffic, a set in the
                                               first cycle after ``rst_n``, 0xFFFE, 0xFFFF, 300
                                               more drops and 3,000 cycles of random traffic at
                                               the limit, ``rst_n`` between clock edges and
                                               counting from 0 after it
``REPORTS_DROPPED`` ``tympanum_formatter_tb``  the count in bits 39 to 24 of the second word of 18
                                               status reports: after arrival and status reports
                                               dropped one by one and in eight random bursts, at
                                               0xFFFE and 0xFFFF, after 300 arrivals and 3 status
                                               reports more, after an acquisition reset, after
                                               ``rst_n`` and three drops after it
=================== ========================== ====================================================

``DROPPED`` and ``REPORTS_DROPPED`` are tested at the units' ports, because
the top-level bench cannot reach their limits in a useful time. A set is
dropped only when it completes while another one waits, so 65,535 drops need
as many 25-byte sample set packets. That is 1.64 million stimulus words, more
than the bench's stimulus memory of 2^20 words, and 63 ms of ``rx_clk``
traffic (12.3 ms even at a byte a ``clk`` cycle). A report is dropped only
when it meets a full report memory. Status requests are the shortest way to
make reports, but the model gives the same reports in all sixteen timing
corners only when they stand at least 40 ``clk`` cycles apart. (A trial
stimulus of 72 requests in capture mode with ``tx_ready`` low passed the
generator's corners at 40 cycles and failed at 36.) 65,535 drops then take
2.6 million cycles (19.7 ms), twenty times the stimulus below. The
unit benches reach both limits in 72,800 and 66,000 ``clk`` cycles, in 0.06 s
each. ``reports_dropped_q`` has no port of its own, so the formatter's bench
reads it where the host would, in the status report that the formatter
writes into the report memory.

Both unit benches fail on revision A's RTL
(``RTL_DIR=rtl sh build/revb/src/tb/unit/run_counters.sh``): the set buffer's
with 3,304 cycle mismatches from the wrap on, the formatter's at the three
reads after the limit (0x012B, 0x012E, 0x012E where 0xFFFF is expected).
The model's new pytest case fails on revision A's model, and the generator's
check of ``reset_chip`` stops on it with ``(2, 2)`` where ``(65535, 65535)``
is expected.

Case changes
~~~~~~~~~~~~

``tests/cases/README.rst`` belongs to revision A. In revision B only
``reset_chip`` changes. After its last ``tx_ready`` toggle it stays in capture
mode, where the port takes a byte in every ``clk`` cycle, and sends:

1. 65,495 unknown headers (0xE1), which with the 40 of the earlier burst
   bring ``MALFORMED`` to 0xFFFF, then a status request.
2. Two more unknown headers, while ``TRUNCATED`` is still at 40.
3. 65,495 register write headers (0x20) with no payload, each cut by the
   next one, and a status request that cuts the last, which brings
   ``TRUNCATED`` to 0xFFFF.
4. Three unknown headers and three register writes cut short, a status
   request, an acquisition reset and another status request.
5. ``rst_n`` for 600 ns (the ``7NNNNNNN`` word) and a status request.

The six status reports of the capture part then read ``(MALFORMED,
TRUNCATED)`` = (40, 40), (0xFFFF, 40), (0xFFFF, 0xFFFF) three times and
(0, 0), which the generator checks. Step 2 was added after a first run of the
mutant script below, in which ``MALFORMED`` saturating on ``TRUNCATED``'s
count survived, because both counters reached their limits in turn and then
only moved together.

Capture mode is used because it takes a byte in every ``clk`` cycle. The
131,007 new bytes then last 0.98 ms, where ``rx_clk`` would need 5.04 ms.
The counters run on ``clk`` in both modes, and ``packet_errors`` still counts
truncated and malformed packets through ``rx_clk`` and the receiver FIFO
below the limit.

Run time
~~~~~~~~

The figures below were taken on a shared machine whose load changed from run
to run, so each is given as a range or with the runs it compares.

================================= =================== ===================
Figure                            Revision A          Revision B
================================= =================== ===================
``reset_chip`` stimulus words     30,137              161,153
``reset_chip`` stimulus time      1.509 ms            2.504 ms
``reset_chip`` on RTL, 7 runs     0.70 to 1.41 s,     1.17 to 1.81 s,
                                  median 0.99 s       median 1.51 s
12 runs on RTL, sign-off          15.5 to 22.1 s      16.0 to 24.6 s
                                  (3 runs)            (4 runs)
``reset_chip`` on gates, 8 runs   22.0 s (measured)   35 to 42 s
                                                      (estimate)
96 runs on gates                  605 s (measured)    618 to 625 s
                                                      (estimate)
================================= =================== ===================

The stimulus figures are the generator's, the RTL times are processor
seconds of the sign-off bench's own program run alternately for both
revisions, and the sign-off figure is ``rtl_simulation_s``, which is higher
when coverage and mutants run beside the bench. The new stimulus
adds 0.995 ms of simulated time to ``reset_chip``, about 0.5 s of processor
time on the RTL. The sum over all twelve runs moves less than the machine's
load does, and stays well under sign-off's 40 s. The gate-level figures for revision A come from
``signoff run signoff/tympanum.toml --only gatesim -j 4 --out
build/signoff_revb_gatesim_reva`` on release 1.1's two netlists, where
``reset_chip`` ran at 0.40 to 0.64 ms of simulated time per second. At that
speed the added 0.995 ms costs 1.6 to 2.5 s in each of the eight gate runs
(three random starts and all ones, on the synthesized and the final
netlist), 13 to 20 s in all, or 2 to 3% of the gate simulation. The estimate
assumes that revision B's netlists simulate as fast as revision A's, whose
synthesized netlist has 36,759 cells against revision B's 36,902. The
estimate was made before revision B's netlists existed and was not compared
with a measured time: in run R27, sign-off's gatesim group on revision B
passed 24 of 24 items (the twelve runs from three random starts and all
ones, on revision B's synthesized netlist and the ECO's final netlist) in
383 s of wall time, beside the other groups, which is no processor-time
figure.

Mutants of the saturation
~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 eco/revb/mutants.py`` plants each change below in a copy of
``build/revb/src/rtl`` under ``build/revb_try/mutants``, runs both unit
benches (``tb/unit/run_counters.sh`` with ``RTL_DIR``) and builds the copy's
top-level bench with the kit's Verilog models to play ``reset_chip``. A
mutant is caught when either fails. The copy as it stands passes both, and
the script fails on any survivor.

==================================================== ================== =====================
Change                                               Unit benches       ``reset_chip``
==================================================== ================== =====================
all four wrap (``rtl/`` as released)                 both fail          fails, 3 mismatches
``DROPPED`` wraps                                    set buffer fails   passes
``DROPPED`` holds at 0xFFFE                          set buffer fails   passes
``DROPPED`` returns to 0 from 0xFFFF                 set buffer fails   passes
``DROPPED`` compares its low byte                    set buffer fails   passes
``TRUNCATED`` wraps                                  pass               fails, 2 mismatches
``TRUNCATED`` holds at 0xFFFE                        pass               fails, 3 mismatches
``TRUNCATED`` returns to 0 from 0xFFFF               pass               fails, 2 mismatches
``TRUNCATED`` compares its low byte                  pass               fails, 3 mismatches
``TRUNCATED`` holds at ``MALFORMED``'s limit         pass               fails, 3 mismatches
``MALFORMED`` wraps                                  pass               fails, 3 mismatches
``MALFORMED`` holds at 0xFFFE                        pass               fails, 4 mismatches
``MALFORMED`` returns to 0 from 0xFFFF               pass               fails, 4 mismatches
``MALFORMED`` compares its low byte                  pass               fails, 4 mismatches
``MALFORMED`` holds at ``TRUNCATED``'s limit         pass               fails, 3 mismatches
``REPORTS_DROPPED`` wraps                            formatter fails    passes
``REPORTS_DROPPED`` holds at 0xFFFE                  formatter fails    passes
``REPORTS_DROPPED`` returns to 0 from 0xFFFF         formatter fails    passes
``REPORTS_DROPPED`` compares its low byte            formatter fails    passes
``REPORTS_DROPPED`` cleared by the acquisition reset formatter fails    passes
==================================================== ================== =====================

All twenty are caught: nine by the unit benches alone, ten by
``reset_chip`` alone and revision A's RTL by both. "Returns to 0" means that
the counter holds at 0xFFFF for one cycle (one header in the parser) and then
clears. "Compares its low byte" means that the limit test reads
``count[7:0] != 8'hFF`` and the counter stops at 0x00FF. In the first run
of the script, before step 2 of the case changes, ``MALFORMED`` holding at
``TRUNCATED``'s limit survived.

Scan on the ECO's final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-sim`` reads the placed database, where the chains hold only
flops, lock-up latches and buffers. Revision B has no placed database of its
own, so its scan-sim reads the ECO's final database, whose chains also hold
the hold repair's delay cells (``sg13g2_dlygate4sd3_1``). The frozen
script's tracer stops at them: on release 1.1's final database it finds five
of the eight chains cut short and fails with ``tx_data[0] comes from
u_core.u_tx_port.tx_data[0]$_DFF_PN0_, which no chain holds``.
``eco/revb/scan.patch`` makes the copy's tracer see through delay cells as
through buffers, and the copy's script find its files beside itself; ``make
signoff-revb`` runs it (``SCAN_SCRIPT``). The ECO's netlist step also moves
four scan data loads behind isolation buffers (runs/b1_revision_b_eco.rst),
which this simulation shifts through. The runs below were made from the
project root:

::

   build/revb/src/tests/scan/scan_sim.sh build/tympanum/6_final.odb build/tympanum/reports/scan_chains.txt build/checks_revb/scan_base
   make scan-sim SCAN_DB=build/revb/6_final.odb SCAN_SCRIPT=build/revb/src/tests/scan/scan_sim.sh SCAN_OUT=build/revb/scan_sim
   openroad -python -exit eco/revb/faults/cut_scan_chain.py build/revb/6_final.odb build/checks_revb/scan_fault/cut.odb
   build/revb/src/tests/scan/scan_sim.sh build/checks_revb/scan_fault/cut.odb build/tympanum/reports/scan_chains.txt build/checks_revb/scan_fault/work

==================================================== ======================================
Run                                                  Result
==================================================== ======================================
copy's script on release 1.1's final database        SCAN PASS: 6,767 bits through 8
                                                     chains, 40 outputs in 4 captures,
                                                     170 s
copy's script on trial B12's final database          the same, 160 s
the same with ``eco/revb/faults/cut_scan_chain.py``  ``SCAN FAIL chain 4: no shift length
(``hold16260``, ahead of a scan data pin, tied low)  fits the bits out``
==================================================== ======================================

What was run for revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs below were made from the project root with these commands, on the
patches as they stand:

::

   eco/apply.sh revb build/revb/src
   (cd build/revb/src/model && python3 -m pytest -q test_model.py)
   sh build/revb/src/tb/unit/run_counters.sh
   RTL_DIR=rtl BUILD_DIR=build/revb_try/unit_reva sh build/revb/src/tb/unit/run_counters.sh
   python3 eco/revb/mutants.py
   signoff run signoff/tympanum_revb.toml --only design,bench,coverage,mutants -j 4 --out build/signoff_revb_function
   signoff run signoff/tympanum.toml --only design,bench -j 4 --out build/signoff_reva_function
   signoff run signoff/tympanum.toml --only gatesim -j 4 --out build/signoff_revb_gatesim_reva
   make synth THREADS=4 RESULT_DIR=build/revb_try REPORT_DIR=build/revb_try/reports BUILD_DIR=build/revb_try \
     RTL_FILES="$(jq -r '.files[]' build/revb/src/design.json | tr '\n' ' ')"
   make synth THREADS=4 RESULT_DIR=build/revb_try_base REPORT_DIR=build/revb_try_base/reports BUILD_DIR=build/revb_try_base
   eco/registers.sh build/revb/src/rtl build/tympanum/1_synth.v build/revb_try/1_synth.v > eco/revb/registers.txt

============================== ======================================================
Run                            Result
============================== ======================================================
``eco/apply.sh``               4 patches apply, 12 cases written, each the same in
                               all sixteen corners, 22 to 28 s
the same, one hunk changed     stops with ``rtl.patch does not apply to the frozen
                               sources``
model pytest in the copy       22 cases pass
unit benches                   both pass, 72,800 and 66,000 cycles
unit benches on ``rtl/``       both fail (3,304 mismatches, 3 wrong reads)
mutant script                  20 of 20 mutants caught, 8 minutes
sign-off, revision B           design 14 of 14, bench 12 of 12 runs, coverage 99.7%
                               of lines (664 of 666) and 99.65% of branches (285 of
                               286), mutants 29 of 30 over all modules and 18 of 20
                               in control logic, with revision A's three survivors
sign-off, revision A           design 14 of 14, bench 12 of 12 runs, on the frozen
                               sources
sign-off gatesim, revision A   24 of 24 items (12 runs, two netlists, four starts),
                               605 s of simulation
synthesis of the copy          31 s, 6,497 registers under the released names,
                               36,902 cells against 36,759
synthesis of ``rtl/``          byte for byte release 1.1's ``build/tympanum/1_synth.v``
``eco/registers.sh``           64 registers, in ``eco/revb/registers.txt``
============================== ======================================================

The gate simulation, the equivalence of the netlists with the RTL and every
later check of revision B run on the physical ECO's netlists and database,
in sign-off's run of signoff/tympanum_revb.toml. In the release run R27
(README) they pass: gatesim 24 of 24, equiv 6 of 6 (6,497 of 6,497
registers' next states and 12 of 12 outputs proved equal to revision B's
synthesis), rtl 7 of 7 and bench 16 of 16. The saturation of ``DROPPED`` and
``REPORTS_DROPPED`` is not seen at the pins in any bench run, only at the
units' ports, and ``MALFORMED`` and ``TRUNCATED`` reach their limits at the
pins in capture mode only.

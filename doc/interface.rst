Tympanum-CDA interface
======================

Tympanum-CDA takes complex baseband samples of eight hydrophone channels and
configuration packets on one byte-wide input port, correlates every channel
against two 512-tap hyperbolic-FM references, and sends arrival reports and
status reports on a byte-wide output port.
This document gives everything that can be seen at the pins: the packets, the
registers, the reports and the arithmetic behind them.
The reference model in ``model/`` computes exactly what is written here, and
the testbench checks the chip against it.

Pins
----

=============== ===== ========================================================
Pin             Dir   Function
=============== ===== ========================================================
``clk``         in    core clock, 133.12 MHz
``rst_n``       in    chip reset, active low, asynchronous assertion
``rx_clk``      in    input port clock from the host, 26 MHz, may stop between bytes
``rx_valid``    in    input byte valid, sampled on the rising edge of ``rx_clk``
``rx_sop``      in    first byte of a packet, qualified by ``rx_valid``
``rx_data[7:0]`` in   input byte; bit ``i`` is also scan input ``i``
``tx_clk``      out   output port clock, 16.64 MHz (``clk`` divided by 8)
``tx_valid``    out   output byte valid
``tx_sop``      out   first byte of a report
``tx_data[7:0]`` out  output byte; bit ``i`` is also scan output ``i``
``tx_ready``    in    host can take bytes
``sync``        in    time epoch, asynchronous, rising edge active
``irq``         out   report waiting, level, asynchronous to the host
``scan_en``     in    scan shift enable, 0 in functional use
``test_mode``   in    test mode, 0 in functional use
=============== ===== ========================================================

Input port
----------

The host drives ``rx_data``, ``rx_valid`` and ``rx_sop`` from its own
``rx_clk``, and the chip samples them on the rising edge of ``rx_clk``.
A byte is transferred on every rising edge where ``rx_valid`` is 1.
There is no back-pressure, so the chip takes every byte.
A packet starts with a byte that has ``rx_sop`` at 1, followed by the rest of
its bytes with ``rx_sop`` at 0.
Gaps with ``rx_valid`` at 0 may appear anywhere, and ``rx_clk`` may stop
between any two bytes.
All multi-byte fields are sent most significant byte first.

The first byte of a packet is its header, which gives the type and the
length:

========= ============== ======= ============================================
Header    Packet         Length  Payload
========= ============== ======= ============================================
``0x10``  sample set     25      eight samples, three bytes each
``0x20``  register write 4       address, data high byte, data low byte
``0x30``  reference load 1025    512 taps of reference 0, two bytes each
``0x31``  reference load 1025    512 taps of reference 1, two bytes each
``0x40``  status request 1       none
``0x50``  acquisition    1       none
          reset
========= ============== ======= ============================================

A packet ends with its last byte.
Its action takes place once that byte has been received, and no earlier.
It takes place within 7 ``clk`` cycles of the rising edge of ``rx_clk`` that
takes the last byte, with no further edge of ``rx_clk``.

Sample set
  The payload carries one sample of each channel, channel 0 first.
  A sample is a complex value with 12-bit two's complement I and Q parts,
  packed into three bytes as ``I[11:4]``, ``{I[3:0], Q[11:8]}``,
  ``Q[7:0]``.

Register write
  The second byte is the register address and the next two bytes the
  16-bit value.
  A write to an address that is not in the register map is ignored and is
  not counted as malformed.

Reference load
  Tap ``k`` of the reference (``k`` = 0 to 511) is in bytes ``2k+1`` and
  ``2k+2`` of the packet: its I part, then its Q part, each an 8-bit two's
  complement value.
  A load is accepted only while acquisition is stopped (``CONTROL.ENABLE`` at
  0). A load whose header arrives while acquisition is running is refused:
  it is discarded up to the next byte with ``rx_sop`` at 1 like a malformed
  packet, counted once as malformed, and never counted as truncated.
  Taps are written to the coefficient memory four at a time as they arrive,
  so a truncated load leaves the taps that were completed in groups of four
  written and the rest unchanged.

Status request
  Asks for a status report (see Output reports).
  A status request is written within 16 ``clk`` cycles of its action, or
  after the report step in progress.
  A request that arrives while an earlier one is still waiting to be written
  gives no extra report.

Acquisition reset
  Resets the acquisition (see Resets).

Packet errors
~~~~~~~~~~~~~

The receiver keeps three 16-bit counters, which only ``rst_n`` clears.
What a counter does at 0xFFFF depends on the revision (see Status report).

- A packet is *truncated* when a byte with ``rx_sop`` at 1 arrives before its
  last byte. The partial packet has no effect, except for taps of a reference
  load already written, and the new byte starts a new packet.
  ``TRUNCATED`` counts each such packet.
- A packet whose header is not in the table above is *malformed*.
  It is discarded up to the next byte with ``rx_sop`` at 1, and ``MALFORMED``
  counts it once. A reference load while acquisition runs also counts here.
- Bytes with ``rx_sop`` at 0 that arrive when no packet is open (after a
  packet's last byte, or after reset) are discarded and not counted.
- A complete sample set that finds no room is *dropped* and ``DROPPED``
  counts it (see Sample sets).

Sample sets
-----------

Sample set packets are accepted only while ``CONTROL.ENABLE`` is 1.
A sample set packet that completes while ``CONTROL.ENABLE`` is 0 is discarded
and not counted.

The chip holds at most two complete sample sets: the one being correlated and
one waiting.
A set that completes while another is already waiting is dropped whole and
counted in ``DROPPED``, and the waiting set is kept.
The correlator takes the waiting set within 4 ``clk`` cycles of the end of the
previous set and of its report step.
A set takes exactly ``4L + 32`` core cycles in the correlator (2,080 at
``L`` = 512, of the 3,328 between samples at 40 kS/s), so a set waits only
behind a reference load, a report step, a long register burst or a host that
sends sets in bursts.

Every set that the correlator takes gets a timestamp ``t``, a 16-bit count of
taken sets that wraps.
The timestamp counter is cleared by ``rst_n``, by the acquisition reset and
by each rising edge of ``sync``.
After a ``sync`` edge the next set taken has ``t`` = 0, provided the edge
reaches the chip at least 8 core cycles before the set packet's last byte.
Where the edge arrives closer than that, the order is free: the set gets 0 or
the next count.
``sync`` must stay high and low for at least 4 core cycles (30 ns) each.

Correlation
-----------

Let ``x_c[n]`` be the sample of channel ``c`` in the ``n``-th set taken, and
``h_r[k]`` tap ``k`` of reference ``r``, with ``L`` the reference length.
For every set ``n`` the chip computes the sixteen correlations

.. math::

   y_{c,r}[n] = \sum_{k=0}^{L-1} x_c[n-L+1+k] \cdot \overline{h_r[k]}

that is, tap 0 meets the oldest sample and tap ``L-1`` the newest.
With ``x = a + jb`` and ``h = p + jq`` each product is
``(ap + bq) + j(bp - aq)``.
The sums are exact in 30-bit two's complement, so no result overflows.
The samples before the first set of an acquisition are whatever the history
memory holds, which is why the peak detectors ignore the first ``L - 1`` sets
(see Peak detection).

The magnitude estimate of a correlation with real part ``u`` and imaginary
part ``v`` is

.. math::

   m = \min\left(2^{19}-1,\ \left\lfloor \frac{\max(|u|,|v|) +
       \lfloor \min(|u|,|v|)/2 \rfloor}{2^{s}} \right\rfloor\right)

where ``s`` is ``MAG_SHIFT``, so ``m`` is a 19-bit unsigned value.

Peak detection
--------------

Each of the sixteen detectors (channel ``c``, reference ``r``) sees the
magnitude of its correlation once per set.
It holds the two previous magnitudes ``m1`` and ``m2``, a noise floor ``f``,
and the best peak of the current window (``P``, its left neighbour ``A``, its
right neighbour ``B``, its timestamp ``T`` and the floor ``F`` at that time),
with a flag that says whether a best peak is held.

The detectors are *cleared* by ``rst_n``, by the acquisition reset, when
``CONTROL.ENABLE`` goes from 0 to 1, and by any write to ``REF_LENGTH``.
A clear sets ``m1``, ``m2`` and ``f`` to 0, drops the best peak, resets the
window count and restarts the count of sets since the clear.
It also drops every channel's held up-chirp arrival (see Scale seed).
A clear takes effect before the next set is taken, so the first set taken
after it is set number 1 since the clear.
A clear that lands during a set or its report step also ends them for the
detectors: the rest of that set's magnitudes are discarded, the set closes no
window, and reports of the report step not yet written are dropped.
A report step ends in the cycle that the clear acts. Its reports already
written are sent as computed, and the rest, one being written among them,
are dropped without being counted in ``REPORTS_DROPPED``.

A set whose number since the last clear is below ``L`` is *idle*: its
magnitudes are discarded and no detector state changes.
The window count then counts only active sets.
For each active set, with new magnitude ``m`` and ``tp`` the timestamp of the
previous set taken, every detector does these steps in order:

1. Candidate. The previous set is a candidate if ``m1 > m2``,
   ``m1 >= m`` and ``m1 > f + THRESHOLD``.
   A candidate replaces the best peak if none is held or if ``m1 > P``.
   It is then ``P = m1``, ``A = m2``, ``B = m``, ``T = tp``, ``F = f``.
2. Window. The window count ``w`` (cleared to 0) is compared with ``W``,
   the value of ``WINDOW``. If ``w >= W`` the window closes at this set and
   ``w`` becomes 1, otherwise ``w`` grows by 1.
3. Floor. ``f = f + floor((m - f) / 64)``, with the division rounding
   towards minus infinity.
4. History. ``m2 = m1`` and ``m1 = m``.

So a window holds ``W`` active sets, and it closes one set late: a peak on
the last set of a window still gets its right neighbour from the first set of
the next.
Because a candidate must be a strict rise from its left neighbour, the
falling side of a lobe that peaked in the previous window is never a
candidate, and one lobe is never reported twice.

When a window closes, the report step runs once all sixteen correlations of
the set are done.
It writes its ``k``-th report within ``50 + 40k`` ``clk`` cycles of the set's
last cycle and ends within ``50 + 40n`` cycles of it, for ``n`` reports.
It takes the detectors in the order channel 0 to 7, and for each channel its
up-chirp (reference 0) and down-chirp (reference 1) detectors in the order
given under Scale seed.
Each detector that holds a best peak gives one arrival report, and then drops
its best peak.
A report that is dropped for want of room still updates the held up-chirp
arrival as below.
No set is taken while the report step runs.

Interpolation
-------------

The fractional position of a peak comes from a parabola through ``A``, ``P``
and ``B``.
With ``D = 2P - A - B``, which is at least 1 for a candidate, and
``N = |A - B|``,

.. math::

   \phi = \mathrm{sign}(B - A) \cdot \left\lfloor \frac{128 N}{D} \right\rfloor

so ``phi`` lies in -128 to 128 in units of 1/256 set.
The vertex of the parabola lies at ``(B - A) / 2D`` sets from the peak, so a
higher left neighbour moves the arrival earlier.
The arrival time is the 24-bit value

.. math::

   \tau = (256 T + \phi) \bmod 2^{24}

in units of 1/256 of a set period (97.66 ns at 40 kS/s).

Scale seed
----------

The up-chirp and down-chirp references give two arrivals per ping, and their
spacing against the nominal spacing ``S0`` (``NOMINAL``, in sets) gives the
time scale of the received signal.
Each channel keeps its latest up-chirp arrival ``tau_u`` across windows, with
a flag.

At a window close, a channel whose two detectors both hold a peak handles
them in time order: with ``d = tau_d - tau_u`` as a signed 24-bit value, the
down-chirp comes first if ``d < 0``, otherwise the up-chirp comes first.

- An up-chirp arrival is reported, becomes the channel's ``tau_u`` and sets
  the flag.
- A down-chirp arrival is reported with a seed when the flag is set,
  ``S0`` is not 0, and the deviation

  .. math::

     e = \mathrm{s24}(\tau_d - \tau_u) - 256\,S_0

  satisfies ``|e| <= 256 * TOLERANCE``. The seed is then

  .. math::

     \sigma = \mathrm{sign}(e) \cdot \min\left(32767,\ \left\lfloor
              \frac{256\,|e|}{S_0} \right\rfloor\right)

  in units of 2^-16, so ``sigma / 65536`` is the relative stretch of the
  spacing. Otherwise the report says that it carries no seed.
  A down-chirp arrival does not change ``tau_u``.

Pairing the latest up-chirp arrival with each down-chirp arrival, instead of
the two peaks of one window, keeps the seed right when a ping's two peaks fall
in different windows.
For example, with ``W`` = 4,000, ``S0`` = 1,000 and pings every 4,000 sets,
an up peak at set 3,500 and its down peak at 4,500 close in different
windows, and the down peak at 4,500 closes together with the next ping's up
peak at 7,500. The time order handles 4,500 first, against the up peak at
3,500 held from the previous window, and the spacing is 1,000 sets.

Output port
-----------

``tx_clk`` is ``clk`` divided by 8 and inverted, so the chip launches
``tx_data``, ``tx_valid`` and ``tx_sop`` on the falling edge of ``tx_clk``,
and the host samples them on its rising edge.
The host takes a byte at every rising edge of ``tx_clk`` where ``tx_valid`` is
1.
The chip samples ``tx_ready`` at every rising edge of ``tx_clk`` and launches
a byte only if the last such sample was 1, so a host that drops ``tx_ready``
after a rising edge of ``tx_clk`` receives at most one more byte.
``tx_ready`` may change up to 24 ns after a rising edge of ``tx_clk``.

A report goes out as consecutive bytes, the first with ``tx_sop`` at 1.
A written report's first byte is launched within two ``tx_clk`` periods while
``tx_ready`` is 1.
Reports leave back to back, and gaps appear only where ``tx_ready`` was 0.
Reports leave in the order in which they were written.

Output reports
--------------

Reports wait in a 64-word report memory, two words per report, so it holds
32 reports.
A report, arrival or status, that finds fewer than two free words is dropped
whole and counted in ``REPORTS_DROPPED``.
A report's two words are freed when the output port chooses its last byte,
two ``clk`` cycles before ``tx_clk`` falls to launch it.
A report is written whole in one step, so a reset never leaves half a report.

Arrival report (12 bytes)
~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ================================================================
Bytes  Content
====== ================================================================
0      header ``{2'b10, 1'b0, seed_valid, r, c[2:0]}``
1-3    arrival time ``tau``, 24 bits
4-6    peak magnitude ``P``, zero-extended to 24 bits
7-9    noise floor ``F`` at the peak, zero-extended to 24 bits
10-11  scale seed ``sigma``, 16-bit two's complement, 0 when ``seed_valid``
       is 0 or when ``r`` is 0
====== ================================================================

Status report (16 bytes)
~~~~~~~~~~~~~~~~~~~~~~~~~

====== ================================================================
Bytes  Content
====== ================================================================
0      header ``0xC0``
1-2    ``correlator_cycles``: the largest number of core cycles any set
       has taken, from the cycle the correlator took it to the cycle its
       last magnitude reached the detectors, both counted
3-4    sets taken
5-6    ``DROPPED``
7-8    ``TRUNCATED``
9-10   ``MALFORMED``
11-12  ``REPORTS_DROPPED``
13     flags: bit 0 ``CONTROL.ENABLE``, bit 1 detectors active (at least
       ``L`` sets taken since the last clear),
       bit 2 a set waiting, bits 7 to 3 zero
14-15  timestamp ``t`` that the next set will get
====== ================================================================

``correlator_cycles`` and the count of sets taken are cleared by ``rst_n``
and by the acquisition reset. The count of sets taken wraps, and
``correlator_cycles`` saturates at 65,535.
Every field of the report is taken in one core cycle, the one in which its
first word is written into the report memory, so the flags and counters are
predictable only when the host sends the request while no set is in
progress or waiting.

The four error counters are cleared by ``rst_n`` only, never by the
acquisition reset.
Revision A, the chip of release 1.1, lets them wrap from 0xFFFF to 0.
Revision B holds each at 0xFFFF until ``rst_n``, because a host that reads
the status rarely would take a wrapped count for a few errors, for example
after a cable or host fault.

=================== ============================================ ============ ===============
Counter             Counts one for                               Revision A   Revision B
=================== ============================================ ============ ===============
``DROPPED``         a complete sample set that finds no room     wraps        holds at 0xFFFF
``TRUNCATED``       a header before an open packet's last byte   wraps        holds at 0xFFFF
``MALFORMED``       an unknown header or a refused load          wraps        holds at 0xFFFF
``REPORTS_DROPPED`` a report that finds fewer than two free      wraps        holds at 0xFFFF
                    words
=================== ============================================ ============ ===============

For example, 65,537 unknown headers after ``rst_n`` leave ``MALFORMED`` at
0x0001 in revision A and at 0xFFFF in revision B.

A status report and the arrival reports of a window close are written in
either order, each whole.
The report step itself is never interleaved with another report.

Registers
---------

All registers are 16 bits wide and are written by register write packets.
They cannot be read back. A register write takes effect at the end of its
packet.

======== =============== ======= ===========================================
Address  Name            Reset   Function
======== =============== ======= ===========================================
``0x00`` ``CONTROL``     0x0000  bit 0 ``ENABLE``: acquisition runs;
                                 bit 1 ``IRQ_ENABLE``; other bits read as 0
``0x01`` ``REF_LENGTH``  0x0200  reference length ``L``; bits 9 to 0, values
                                 below 4 give 4 and above 512 give 512
``0x02`` ``WINDOW``      0x0400  window length ``W`` in active sets; values
                                 below 2 give 2
``0x03`` ``THRESHOLD``   0x0100  peak threshold above the noise floor
``0x04`` ``NOMINAL``     0x0000  nominal up-to-down spacing ``S0`` in sets,
                                 bits 11 to 0; 0 turns the seed off
``0x05`` ``TOLERANCE``   0x0010  seed tolerance in sets, bits 7 to 0
``0x06`` ``MAG_SHIFT``   0x000A  magnitude shift ``s``, bits 3 to 0
======== =============== ======= ===========================================

The correlator reads ``REF_LENGTH``, ``MAG_SHIFT`` and ``WINDOW`` when it
takes a set, so a write during a set applies from the next set on.
The detectors read ``THRESHOLD`` at each magnitude update, so a write during
a set applies to that set's rounds that end after it: which of the set's
detectors see the new value is free.
The report step reads ``NOMINAL`` and ``TOLERANCE`` once, when it starts.
Writing ``CONTROL.ENABLE`` to 0 stops taking new sets. A set in progress and
a set already waiting are still correlated and can still close a window.

``irq`` is 1 while ``CONTROL.IRQ_ENABLE`` is 1 and the report memory holds a
report whose first byte has not yet been sent.
``irq`` follows its condition within two ``clk`` cycles, and a first byte
counts as sent when the output port chooses it.

Resets
------

``rst_n``
  Asserts asynchronously in every domain, also while ``rx_clk`` is stopped.
  It is released in the ``clk`` domain two ``clk`` edges after ``rst_n``
  rises, and in the ``rx_clk`` domain two ``rx_clk`` edges after it rises.
  Everything returns to the reset values above, all counters clear, both
  FIFOs empty, ``tx_valid`` goes to 0 and the output port takes no byte. The
  history and coefficient memories keep whatever they hold, which after
  power-up is unknown, so the host loads both references after power-up.
  A byte on the input port is taken from the third rising edge of
  ``rx_clk`` after ``rst_n`` rises. Bytes before that are lost.
  A packet cut by the reset is lost without being counted.

Acquisition reset packet
  Acts at the end of its packet, in one core cycle. It stops the
  correlation of the set in progress without reporting it, clears the
  detectors, the held up-chirp arrivals, the timestamp, the history write
  position, ``correlator_cycles`` and the count of sets taken, and drops a
  report step in progress together with the reports it has not yet written.
  A status request waiting behind that step is still written.
  It leaves alone the receiver with its waiting set, its counters and both
  FIFOs, the reports already in the report memory, the output port, the
  registers and both references.
  The waiting set, if any, is taken next, as the first set after the clear,
  also with ``CONTROL.ENABLE`` at 0.

``rx_clk`` stopped
  The receiver simply waits. A packet cut by the stop is truncated by the
  next byte with ``rx_sop`` at 1 once the clock runs again, and that byte is
  taken as the start of a new packet. ``rst_n`` still acts with ``rx_clk``
  stopped, and the receiver then leaves reset two ``rx_clk`` edges after the
  clock restarts.

Requests that meet
------------------

History memory
  A channel's history word is written when the correlator takes the second
  set of a pair, one cycle before the first round of that set reads the
  memory, so a round always sees the set's own pair. The newest sample of a
  set that starts a pair is read from the pair register in the receiver.

Coefficient memory
  Reference loads are refused while acquisition runs. After
  ``CONTROL.ENABLE`` goes to 0, a set in progress or waiting can still read
  the memory, and a load that arrives during those sets can change the taps
  they use: the outcome for those two sets is free. A host that waits 200 us
  after stopping is never affected.

Report memory
  The report step, status reports and the output port share it. Reports are
  written whole, and the output port reads only complete reports.

Registers
  A register write lands at the end of its packet. Where it meets a set in
  progress, the rules under Registers give which set sees it.

Sample sets
  One set can wait. A set that completes while one waits is dropped, as is a
  set that completes while acquisition is stopped.

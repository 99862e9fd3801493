"""Reference model of Tympanum-CDA at the level of report and status packets."""

import heapq
import itertools
import math
from collections import deque
from dataclasses import dataclass

import numpy as np

CLK_NS = 7.512
RX_NS = 38.461
TX_BYTE_NS = 60.096
MARGIN_NS = 250.0

# A packet acts at most this many clk cycles after the rx_clk edge that takes its
# last byte, with no further rx_clk edge: two synchronizer stages behind a pointer
# that can miss the first clk edge, the FIFO read, the parser and the action.
PACKET_CYCLES = 7

MAGNITUDE_LIMIT = (1 << 19) - 1
REPORT_SLOTS = 32
CHANNELS = 8
DETECTORS = 16
TAPS = 512

HEADER_LENGTH = {0x10: 25, 0x20: 4, 0x30: 1025, 0x31: 1025, 0x40: 1, 0x50: 1}

CONTROL, REF_LENGTH, WINDOW, THRESHOLD, NOMINAL, TOLERANCE, MAG_SHIFT = range(7)
REGISTER_RESET = {
    CONTROL: 0x0000,
    REF_LENGTH: 0x0200,
    WINDOW: 0x0400,
    THRESHOLD: 0x0100,
    NOMINAL: 0x0000,
    TOLERANCE: 0x0010,
    MAG_SHIFT: 0x000A,
}


class ModelError(Exception):
    """A stimulus that leaves the outcome free or breaks a rule of the specification."""


def clamp_register(address, value):
    if address == CONTROL:
        return value & 0x3
    if address == REF_LENGTH:
        return min(max(value & 0x3FF, 4), 512)
    if address == WINDOW:
        return max(value, 2)
    if address == NOMINAL:
        return value & 0xFFF
    if address == TOLERANCE:
        return value & 0xFF
    if address == MAG_SHIFT:
        return value & 0xF
    return value & 0xFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed24(value):
    return signed(value, 24)


# Arithmetic

def magnitude(real, imaginary, shift):
    larger = max(abs(real), abs(imaginary))
    smaller = min(abs(real), abs(imaginary))
    return min(MAGNITUDE_LIMIT, (larger + smaller // 2) >> shift)


def magnitudes(real, imaginary, shift):
    a = np.abs(real)
    b = np.abs(imaginary)
    estimate = (np.maximum(a, b) + np.minimum(a, b) // 2) >> shift
    return np.minimum(estimate, MAGNITUDE_LIMIT)


def correlate(window, taps):
    """Sixteen correlations of an (L, 8, 2) sample window against two (L, 2) tap arrays."""
    a = window[:, :, 0].astype(np.int64)
    b = window[:, :, 1].astype(np.int64)
    real = np.empty(DETECTORS, dtype=np.int64)
    imaginary = np.empty(DETECTORS, dtype=np.int64)
    for reference in range(2):
        p = taps[reference][:, 0].astype(np.int64)
        q = taps[reference][:, 1].astype(np.int64)
        real[8 * reference:8 * reference + 8] = p @ a + q @ b
        imaginary[8 * reference:8 * reference + 8] = p @ b - q @ a
    return real, imaginary


def interpolate(left, peak, right):
    denominator = 2 * peak - left - right
    if denominator < 1:
        raise ModelError("peak without a rise")
    fraction = (128 * abs(left - right)) // denominator
    if right > left:
        return fraction
    if right < left:
        return -fraction
    return 0


def arrival_time(timestamp, phi):
    return (256 * timestamp + phi) % (1 << 24)


def scale_seed(down_arrival, up_arrival, nominal, tolerance):
    deviation = signed24(down_arrival - up_arrival) - 256 * nominal
    if abs(deviation) > 256 * tolerance:
        return None
    size = min(32767, (256 * abs(deviation)) // nominal)
    return size if deviation > 0 else -size


def arrival_report(channel, reference, tau, peak, floor, seed):
    header = 0x80 | (0x10 if seed is not None else 0) | (reference << 3) | channel
    sigma = (seed or 0) & 0xFFFF
    return bytes([
        header,
        (tau >> 16) & 0xFF, (tau >> 8) & 0xFF, tau & 0xFF,
        (peak >> 16) & 0xFF, (peak >> 8) & 0xFF, peak & 0xFF,
        (floor >> 16) & 0xFF, (floor >> 8) & 0xFF, floor & 0xFF,
        sigma >> 8, sigma & 0xFF,
    ])


def status_report(cycles, sets, dropped, truncated, malformed, reports_dropped, flags, timestamp):
    fields = [cycles, sets, dropped, truncated, malformed, reports_dropped]
    body = b"".join(value.to_bytes(2, "big") for value in fields)
    return bytes([0xC0]) + body + bytes([flags]) + timestamp.to_bytes(2, "big")


# Peak detectors

@dataclass
class Peak:
    peak: int
    left: int
    right: int
    time: int
    floor: int

    def arrival(self):
        return arrival_time(self.time, interpolate(self.left, self.peak, self.right))


class DetectorBank:
    def __init__(self):
        self.clear()

    def clear(self):
        self.m1 = [0] * DETECTORS
        self.m2 = [0] * DETECTORS
        self.floor = [0] * DETECTORS
        self.best = [None] * DETECTORS
        self.window_count = 0
        self.up_arrival = [None] * CHANNELS

    def step(self, values, previous_timestamp, threshold, window):
        """One active set; returns True when the window closes at this set."""
        for i in range(DETECTORS):
            m = int(values[i])
            m1 = self.m1[i]
            f = self.floor[i]
            if m1 > self.m2[i] and m1 >= m and m1 > f + threshold:
                if self.best[i] is None or m1 > self.best[i].peak:
                    self.best[i] = Peak(m1, self.m2[i], m, previous_timestamp, f)
            self.floor[i] = f + (m - f) // 64
            self.m2[i] = m1
            self.m1[i] = m

        closes = self.window_count >= window
        self.window_count = 1 if closes else self.window_count + 1
        return closes

    def report_step(self, nominal, tolerance):
        reports = []
        for channel in range(CHANNELS):
            up = self.best[channel]
            down = self.best[channel + 8]
            order = [(0, up), (1, down)]
            if up is not None and down is not None:
                if signed24(down.arrival() - up.arrival()) < 0:
                    order.reverse()
            for reference, peak in order:
                if peak is None:
                    continue
                tau = peak.arrival()
                seed = None
                if reference == 0:
                    self.up_arrival[channel] = tau
                elif self.up_arrival[channel] is not None and nominal != 0:
                    seed = scale_seed(tau, self.up_arrival[channel], nominal, tolerance)
                reports.append(arrival_report(channel, reference, tau, peak.peak, peak.floor, seed))
        self.best = [None] * DETECTORS
        return reports


def report_step_ns(count):
    """Latest time of a report step's count-th report, and of the end of a step of count reports."""
    return (50 + 40 * count) * CLK_NS


# Timing corners

@dataclass(frozen=True)
class Corner:
    """Each class of timing runs early (-1) or late (+1) against the others."""
    rx: int = 1
    sync: int = 1
    core: int = 1
    tx: int = 1


ALL_CORNERS = [Corner(*signs) for signs in itertools.product((-1, 1), repeat=4)]


@dataclass
class ByteEvent:
    edge: float
    value: int
    sop: bool


@dataclass
class Report:
    data: bytes
    written: float
    sent: int = 0
    freed: float = None


class Chip:
    def __init__(self, corner=Corner()):
        self.corner = corner
        self.taps = np.zeros((2, TAPS, 2), dtype=np.int64)
        self.tap_known = np.zeros((2, TAPS), dtype=bool)
        self.written = []
        self.log = []
        self.generation = 0
        self.events = []
        self.sequence = itertools.count()
        self.tx_ready = True
        self.tx_queue = deque()
        self.tx_slot = 0.0
        self.tx_last_end = 0.0
        self.resident = []
        self.max_resident = 0
        self.reset_window = None
        self.power_up()

    # Reset state

    def power_up(self):
        self.registers = dict(REGISTER_RESET)
        self.register_written = {address: -math.inf for address in REGISTER_RESET}
        self.dropped = 0
        self.truncated = 0
        self.malformed = 0
        self.reports_dropped = 0
        self.packet = None
        self.waiting = None
        self.status_pending = False
        self.acquisition_clear()

    def acquisition_clear(self):
        self.generation += 1
        self.current = None
        self.report_busy = False
        self.report_end = -math.inf
        self.timestamp = 0
        self.previous_timestamp = 0
        self.sets_taken = 0
        self.correlator_cycles = 0
        self.clear_detectors()

    def clear_detectors(self):
        self.detectors = DetectorBank()
        self.since_clear = 0
        self.history = deque(maxlen=TAPS)

    @property
    def enable(self):
        return self.registers[CONTROL] & 1

    def busy(self):
        return self.current is not None or self.report_busy or self.waiting is not None

    def taps_unread(self):
        """No report depends on the taps that the set in progress or the waiting set reads."""
        current_idle = self.current is None or self.current["number"] < self.current["length"]
        waiting_idle = self.waiting is None or self.since_clear + 1 < self.registers[REF_LENGTH]
        return current_idle and waiting_idle

    # Core events

    def schedule(self, time, kind, data=None, generation=None):
        generation = self.generation if generation is None else generation
        heapq.heappush(self.events, (time, next(self.sequence), generation, kind, data))

    def advance(self, time):
        while self.events and self.events[0][0] <= time:
            event_time, _, generation, kind, data = heapq.heappop(self.events)
            if generation not in (self.generation, "any"):
                continue
            getattr(self, "on_" + kind)(event_time, data)

    def try_take(self, time):
        if self.current is not None or self.report_busy or self.waiting is None:
            return
        samples = self.waiting
        self.waiting = None
        length = self.registers[REF_LENGTH]
        self.since_clear += 1
        self.history.append(samples)
        self.current = {
            "taken": time,
            "length": length,
            "shift": self.registers[MAG_SHIFT],
            "number": self.since_clear,
            "previous": self.previous_timestamp,
            "window": np.array(list(self.history)[-length:]) if self.since_clear >= length else None,
        }
        self.log.append(("set_taken", time, f"t={self.timestamp} number={self.since_clear}"))
        self.previous_timestamp = self.timestamp
        self.timestamp = (self.timestamp + 1) & 0xFFFF
        self.sets_taken = (self.sets_taken + 1) & 0xFFFF
        duration = (4 * length + 32) * CLK_NS
        if self.corner.core > 0:
            duration += 4 * CLK_NS + MARGIN_NS
        else:
            duration -= MARGIN_NS
        self.schedule(time + duration, "correlation_end")

    def on_correlation_end(self, time, _):
        work = self.current
        self.current = None
        self.correlator_cycles = min(65535, max(self.correlator_cycles, 4 * work["length"] + 32))
        if work["number"] < work["length"]:
            self.try_take(time)
            return

        for address in (THRESHOLD, WINDOW):
            if work["taken"] < self.register_written[address] <= time:
                raise ModelError(f"register {address} written while a set is in progress at {time:.0f} ns")
        length = work["length"]
        if not self.tap_known[:, :length].all():
            raise ModelError("correlation uses taps that were never loaded")
        real, imaginary = correlate(work["window"], self.taps[:, :length])
        values = magnitudes(real, imaginary, work["shift"])
        closes = self.detectors.step(values, work["previous"], self.registers[THRESHOLD], self.registers[WINDOW])
        if not closes:
            self.try_take(time)
            return

        reports = self.detectors.report_step(self.registers[NOMINAL], self.registers[TOLERANCE])
        self.report_busy = True
        late = self.corner.core > 0
        for index, report in enumerate(reports):
            self.schedule(time + (report_step_ns(index + 1) + MARGIN_NS if late else 0.0), "report_write", report)
        self.report_end = time + (report_step_ns(len(reports)) + MARGIN_NS if late else 0.0)
        self.report_start = time
        self.schedule(self.report_end, "report_step_end")

    def on_report_write(self, time, report):
        self.write_report(time, report)

    def on_report_step_end(self, time, _):
        for address in (NOMINAL, TOLERANCE):
            if self.report_start < self.register_written[address] <= time:
                raise ModelError(f"register {address} written during a report step at {time:.0f} ns")
        self.report_busy = False
        self.try_take(time)

    def on_status(self, time, _):
        self.status_pending = False
        if self.busy():
            raise ModelError(f"status request meets a set in progress or waiting at {time:.0f} ns")
        length = self.registers[REF_LENGTH]
        if self.since_clear == length - 1:
            raise ModelError("status request on the set before the detectors turn active")
        flags = self.enable | (2 if self.since_clear >= length else 0) | (4 if self.waiting is not None else 0)
        report = status_report(self.correlator_cycles, self.sets_taken, self.dropped, self.truncated,
                               self.malformed, self.reports_dropped, flags, self.timestamp)
        self.write_report(time, report)

    # Report memory and output port

    def write_report(self, time, data):
        self.tx_advance(time)
        self.resident = [report for report in self.resident if report.freed is None or report.freed > time]
        if len(self.resident) >= REPORT_SLOTS:
            self.reports_dropped = (self.reports_dropped + 1) & 0xFFFF
            self.log.append(("report_dropped", time, data))
            return
        report = Report(data, time)
        self.resident.append(report)
        self.max_resident = max(self.max_resident, len(self.resident))
        self.tx_queue.append(report)
        self.written.append(data)
        self.log.append(("report_written", time, data))

    def tx_advance(self, time):
        slow = self.corner.tx > 0
        while self.tx_queue and self.tx_ready:
            report = self.tx_queue[0]
            latency = 3 * 8 * CLK_NS + MARGIN_NS if slow else 0.0
            start = max(self.tx_slot, report.written + latency)
            if start > time:
                return
            if report.sent == 0 and not slow:
                report.freed = max(report.written, start - MARGIN_NS)
            report.sent += 1
            self.tx_slot = start + TX_BYTE_NS
            if report.sent == len(report.data):
                if slow:
                    report.freed = self.tx_slot + MARGIN_NS
                self.tx_last_end = self.tx_slot
                self.tx_queue.popleft()

    def on_tx_ready(self, time, value):
        self.tx_advance(time)
        self.tx_ready = value
        if value:
            self.tx_slot = max(self.tx_slot, time)

    # Receiver

    def receive(self, time, value, sop):
        if sop:
            open_packet = self.packet
            if open_packet is not None and not open_packet["discard"]:
                self.truncated = (self.truncated + 1) & 0xFFFF
                self.log.append(("truncated", time, open_packet["data"][0]))
            self.packet = None
            refused = value in (0x30, 0x31) and self.enable
            if value not in HEADER_LENGTH or refused:
                self.malformed = (self.malformed + 1) & 0xFFFF
                self.packet = {"discard": True}
                return
            if value in (0x30, 0x31) and not self.taps_unread():
                raise ModelError(f"reference load meets an active set at {time:.0f} ns")
            if value in (0x30, 0x31) and self.busy():
                self.log.append(("load_meets_idle_sets", time, value))
            self.packet = {"discard": False, "data": [value], "length": HEADER_LENGTH[value]}
        else:
            if self.packet is None or self.packet["discard"]:
                return
            self.packet["data"].append(value)

        data = self.packet["data"]
        if data[0] in (0x30, 0x31) and len(data) > 1 and (len(data) - 1) % 8 == 0:
            self.write_taps(data[0] & 1, (len(data) - 1) // 8 - 1, data[-8:])
        if len(data) == self.packet["length"]:
            self.packet = None
            self.complete(time, data)

    def write_taps(self, reference, group, data):
        for index in range(4):
            tap = 4 * group + index
            self.taps[reference, tap, 0] = signed(data[2 * index], 8)
            self.taps[reference, tap, 1] = signed(data[2 * index + 1], 8)
            self.tap_known[reference, tap] = True

    def complete(self, time, data):
        header = data[0]
        if header == 0x10:
            self.log.append(("set_complete", time, None))
            if not self.enable:
                return
            if self.waiting is not None:
                self.dropped = (self.dropped + 1) & 0xFFFF
                self.log.append(("set_dropped", time, None))
                return
            samples = np.zeros((CHANNELS, 2), dtype=np.int64)
            for channel in range(CHANNELS):
                high, middle, low = data[1 + 3 * channel:4 + 3 * channel]
                samples[channel, 0] = signed((high << 4) | (middle >> 4), 12)
                samples[channel, 1] = signed(((middle & 0xF) << 8) | low, 12)
            self.waiting = samples
            self.try_take(time)
        elif header == 0x20:
            self.register_write(time, data[1], (data[2] << 8) | data[3])
        elif header == 0x40:
            if not self.status_pending:
                self.status_pending = True
                latency = 4 * CLK_NS + MARGIN_NS if self.corner.core > 0 else 0.0
                # the acquisition reset leaves a status request in flight alone
                self.schedule(time + latency, "status", generation="any")
        elif header == 0x50:
            if self.report_busy:
                raise ModelError(f"acquisition reset meets a report step at {time:.0f} ns")
            self.log.append(("acquisition_reset", time, self.current is not None))
            self.acquisition_clear()
            self.try_take(time)

    def register_write(self, time, address, value):
        if address not in REGISTER_RESET:
            return
        old_enable = self.enable
        self.registers[address] = clamp_register(address, value)
        self.register_written[address] = time
        if address == REF_LENGTH or (address == CONTROL and self.enable and not old_enable):
            if self.busy():
                raise ModelError(f"detector clear meets a set in progress at {time:.0f} ns")
            self.clear_detectors()

    # Chip reset and sync

    def on_chip_reset(self, time, release):
        self.tx_advance(time)
        if self.tx_queue or self.tx_last_end + MARGIN_NS > time:
            raise ModelError(f"rst_n while reports are in the report memory at {time:.0f} ns")
        self.events = []
        self.power_up()
        self.resident = []
        self.tx_queue = deque()
        self.reset_window = (time, release)

    def on_sync(self, time, _):
        self.log.append(("sync", time, self.current is not None))
        self.timestamp = 0

    def on_sync_fall(self, time, _):
        self.log.append(("sync_fall", time, self.current is not None))

    # Stimulus

    def run(self, words):
        external = []
        order = itertools.count()
        for time, kind, data in bench_timeline(words, self.corner):
            external.append((time, next(order), kind, data))
        external.sort()
        for time, _, kind, data in external:
            self.advance(time)
            if kind == "byte":
                if self.reset_window and data.edge < self.reset_window[1] + 2 * RX_NS:
                    continue
                self.receive(time, data.value, data.sop)
            elif kind == "end":
                if not self.tx_ready:
                    raise ModelError("stimulus ends with tx_ready at 0")
            else:
                getattr(self, "on_" + kind)(time, data)
        self.advance(math.inf)
        self.tx_advance(math.inf)
        return self.written


def bench_timeline(words, corner):
    """Times in ns of what the bench does, with the latency of each class of timing applied."""
    late = corner.rx > 0
    time = 0.0
    bytes_seen = []
    timed = []
    port_ns = RX_NS

    def clock(cycles):
        nonlocal time
        for _ in range(cycles):
            time += port_ns

    for word in words:
        kind = word >> 28
        count = word & 0x0FFFFFFF
        if kind == 0x0:
            clock(1)
            bytes_seen.append(ByteEvent(time, word & 0xFF, bool(word & 0x100)))
        elif kind == 0x1:
            clock(count)
        elif kind == 0x2:
            # high for the word's count of clk cycles (8 for none), then low for 8
            high = (word & 0xFFFF) or 8
            if count >> 16 or high < 4:
                raise ModelError(f"sync word {word:08x} breaks the 4-cycle minimum or its format")
            sync_latency = 5 * CLK_NS + MARGIN_NS if corner.sync > 0 else -MARGIN_NS
            timed.append((time + sync_latency, "sync", None))
            timed.append((time + sync_latency + high * CLK_NS, "sync_fall", None))
            cycles = math.ceil((high + 8) * CLK_NS / RX_NS)
            clock(cycles + 1 if late else cycles)
        elif kind == 0x3:
            value = bool(word & 1)
            slow = corner.tx > 0
            if value == slow:
                timed.append((time + TX_BYTE_NS + MARGIN_NS, "tx_ready", value))
            else:
                timed.append((time - MARGIN_NS, "tx_ready", value))
            clock(1 if late else 0)
        elif kind == 0x4:
            time += count + (RX_NS if late else 0.0)
        elif kind == 0x5:
            start = time
            clock(math.ceil(count / RX_NS) + (1 if late else 0))
            timed.append((start, "chip_reset", start + count))
        elif kind == 0x7:
            # capture mode from here on: the port takes a byte in every clk cycle
            start = time
            time += count + CLK_NS
            timed.append((start, "chip_reset", start + count))
            port_ns = CLK_NS
        elif kind == 0xF:
            timed.append((time, "end", None))
            break
        else:
            raise ModelError(f"unknown stimulus word {word:08x}")

    for event in bytes_seen:
        if late:
            when = event.edge + PACKET_CYCLES * CLK_NS + MARGIN_NS
        else:
            when = event.edge - MARGIN_NS
        timed.append((when, "byte", event))
    return timed


def expected_reports(words, corners=ALL_CORNERS):
    """Reports of the stimulus, checked to be the same in every timing corner."""
    results = []
    for corner in corners:
        chip = Chip(corner)
        try:
            reports = chip.run(words)
        except ModelError as error:
            raise ModelError(f"{corner}: {error}") from None
        results.append((corner, reports, chip))
    reference_corner, reference, chip = results[-1]
    for corner, reports, _ in results[:-1]:
        if reports != reference:
            index = next((i for i, (a, b) in enumerate(zip(reports, reference)) if a != b),
                         min(len(reports), len(reference)))
            raise ModelError(f"outcome depends on timing: {corner} and {reference_corner} differ "
                             f"at report {index} ({len(reports)} and {len(reference)} reports)")
    return reference, chip

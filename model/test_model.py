"""Checks of the reference model against cases worked by hand from the interface specification."""

import numpy as np
import pytest

from make_cases import Stimulus, hfm_reference, correlation_ns
from tympanum_model import (
    REF_LENGTH, WINDOW, MAG_SHIFT, CONTROL, TOLERANCE, NOMINAL,
    Chip, Corner, DetectorBank, ModelError,
    arrival_time, clamp_register, expected_reports, interpolate, magnitude, scale_seed,
)


def feed(bank, magnitudes, threshold, window, nominal=0, tolerance=16):
    """Runs one active set per row; returns the reports of every window close."""
    closes = []
    for number, row in enumerate(magnitudes):
        if bank.step(row, number - 1, threshold, window):
            closes.append(bank.report_step(nominal, tolerance))
    return closes


def lobe(values, detector, center, height):
    values[center - 1, detector] = height // 2
    values[center, detector] = height
    values[center + 1, detector] = height // 2


# Arithmetic

def test_magnitude_rounds_then_shifts():
    assert magnitude(-1000, 301, 0) == 1150
    assert magnitude(-1000, 301, 3) == 143
    assert magnitude(5, 3, 1) == 3


def test_magnitude_saturates():
    assert magnitude(1 << 28, -(1 << 27), 0) == (1 << 19) - 1
    assert magnitude(1 << 28, -(1 << 27), 10) == ((1 << 28) + (1 << 26)) >> 10


def test_phi_at_its_limits():
    assert interpolate(40, 100, 100) == 128
    assert interpolate(99, 100, 0) == -((128 * 99) // 101)
    assert interpolate(50, 100, 50) == 0
    with pytest.raises(ModelError):
        interpolate(100, 100, 100)


def test_arrival_time_wraps_below_zero():
    assert arrival_time(0, -128) == 0xFFFF80
    assert arrival_time(0xFFFF, 127) == 0xFFFF7F


def test_seed_values():
    up = 256 * 3500
    assert scale_seed(up + 256 * 1000 + 64, up, 1000, 16) == 16
    assert scale_seed(up + 256 * 1000 - 64, up, 1000, 16) == -16
    assert scale_seed(up + 256 * 1000, up, 1000, 16) == 0
    assert scale_seed(up + 256 * 1016, up, 1000, 16) == 1048
    assert scale_seed(up + 256 * 1016 + 1, up, 1000, 16) is None
    assert scale_seed(up + 256 * 2, up, 1, 255) == 32767


def test_register_clamps():
    assert clamp_register(REF_LENGTH, 2) == 4
    assert clamp_register(REF_LENGTH, 0xFC11) == 17
    assert clamp_register(REF_LENGTH, 0x03FF) == 512
    assert clamp_register(WINDOW, 1) == 2
    assert clamp_register(MAG_SHIFT, 0x00FB) == 0xB
    assert clamp_register(CONTROL, 0xFFFF) == 3
    assert clamp_register(TOLERANCE, 0x1234) == 0x34
    assert clamp_register(NOMINAL, 0xF123) == 0x123


# Peak detectors

def test_floor_rounds_towards_minus_infinity():
    bank = DetectorBank()
    bank.floor[0] = 10
    bank.step([0] * 16, 0, 0, 100)
    assert bank.floor[0] == 9


def test_plateau_gives_one_candidate_at_its_start():
    values = np.zeros((8, 16), dtype=int)
    values[3:6, 0] = (1 << 19) - 1
    closes = feed(DetectorBank(), values, 0, 7)
    assert len(closes) == 1 and len(closes[0]) == 1
    report = closes[0][0]
    assert int.from_bytes(report[1:4], "big") == 256 * 3 + 128
    assert int.from_bytes(report[4:7], "big") == (1 << 19) - 1


def test_peak_on_last_set_of_window_is_reported_once():
    # W = 4: window 1 holds sets 0 to 3 and closes at set 4
    values = np.zeros((12, 16), dtype=int)
    values[2, 0] = 100
    values[3, 0] = 400
    values[4, 0] = 300
    values[5, 0] = 200
    closes = feed(DetectorBank(), values, 10, 4)
    assert len(closes) == 2
    assert len(closes[0]) == 1
    report = closes[0][0]
    assert report[0] == 0x80
    assert int.from_bytes(report[1:4], "big") == 256 * 3 + 64
    assert int.from_bytes(report[4:7], "big") == 400
    assert closes[1] == []


def test_straddling_pairs_of_the_specification():
    # W = 4,000, S0 = 1,000, pings every 4,000 sets
    values = np.zeros((8002, 16), dtype=int)
    lobe(values, 0, 3500, 100)
    lobe(values, 8, 4500, 100)
    lobe(values, 0, 7500, 100)
    closes = feed(DetectorBank(), values, 10, 4000, nominal=1000, tolerance=16)
    assert [len(reports) for reports in closes] == [1, 2]
    up, (down, next_up) = closes[0][0], closes[1]
    assert up[0] == 0x80 and int.from_bytes(up[1:4], "big") == 256 * 3500
    assert down[0] == 0x98 and int.from_bytes(down[1:4], "big") == 256 * 4500
    assert down[10:12] == b"\x00\x00"
    assert next_up[0] == 0x80 and int.from_bytes(next_up[1:4], "big") == 256 * 7500


def test_down_without_held_up_has_no_seed():
    values = np.zeros((20, 16), dtype=int)
    lobe(values, 11, 5, 100)
    closes = feed(DetectorBank(), values, 10, 12, nominal=5, tolerance=200)
    assert closes[0][0][0] == 0x8B


# Packets and timing

def small_setup(length=4):
    stimulus = Stimulus()
    stimulus.idle(4)
    references = [hfm_reference(length, True, np.random.default_rng(1)),
                  hfm_reference(length, False, np.random.default_rng(2))]
    stimulus.configure(references, length=length, window=3, threshold=0, shift=2, control=1)
    return stimulus


def test_truncated_load_writes_whole_groups_of_four():
    chip = Chip(Corner())
    data = [0x30] + list(range(1, 30))
    for index, value in enumerate(data):
        chip.receive(0.0, value, index == 0)
    chip.receive(0.0, 0x40, True)
    assert chip.truncated == 1
    assert chip.tap_known[0].sum() == 12
    assert chip.taps[0, 11, 1] == 24


def test_malformed_and_stray_bytes():
    chip = Chip(Corner())
    for value, sop in [(0x12, False), (0x77, True), (0x10, False), (0x20, True), (0x06, False),
                       (0x00, False), (0x05, False), (0x99, False)]:
        chip.receive(0.0, value, sop)
    assert (chip.malformed, chip.truncated) == (1, 0)
    assert chip.registers[MAG_SHIFT] == 5


def test_bunched_sets_wait_then_drop():
    stimulus = small_setup(length=128)
    for _ in range(3):
        stimulus.sample_set([(0, 0)] * 8)
    stimulus.idle_ns(2 * correlation_ns(128) + 2000)
    stimulus.status()
    stimulus.idle(50)
    stimulus.end()
    reports, chip = expected_reports(stimulus.words)
    assert reports[-1][5:7] == b"\x00\x01"
    assert reports[-1][3:5] == b"\x00\x02"


def test_status_request_racing_a_set_is_refused():
    stimulus = small_setup()
    stimulus.sample_set([(0, 0)] * 8)
    stimulus.status()
    stimulus.end()
    with pytest.raises(ModelError):
        expected_reports(stimulus.words)


@pytest.mark.parametrize("sets_before, refused", [(0, False), (63, True)])
def test_load_after_a_stop_is_refused_only_behind_an_active_set(sets_before, refused):
    stimulus = small_setup(64)
    for _ in range(sets_before):
        stimulus.sample_set([(0, 0)] * 8)
        stimulus.idle_ns(correlation_ns(64) + 1000)
    stimulus.sample_set([(0, 0)] * 8)
    stimulus.write(CONTROL, 0)
    stimulus.load(0, hfm_reference(64, True, np.random.default_rng(3)))
    stimulus.end()
    if refused:
        with pytest.raises(ModelError, match="meets an active set"):
            expected_reports(stimulus.words)
    else:
        expected_reports(stimulus.words)


def test_sync_racing_a_set_is_refused():
    stimulus = small_setup()
    for _ in range(8):
        stimulus.sample_set([(100, -100)] * 8)
        stimulus.idle(300)
    stimulus.sample_set([(0, 0)] * 8)
    stimulus.sync()
    stimulus.idle_ns(20000)
    stimulus.status()
    stimulus.idle(50)
    stimulus.end()
    with pytest.raises(ModelError, match="depends on timing"):
        expected_reports(stimulus.words)


def test_long_sync_level_clears_the_timestamp_once():
    stimulus = small_setup(64)
    stimulus.sample_set([(0, 0)] * 8)
    stimulus.sample_set([(0, 0)] * 8)
    stimulus.sync(400)
    stimulus.idle_ns(2 * correlation_ns(64) + 2000)
    stimulus.status()
    stimulus.idle(50)
    stimulus.end()
    reports, _ = expected_reports(stimulus.words)
    assert reports[-1][14:16] == b"\x00\x01"


@pytest.mark.parametrize("word", [0x20000003, 0x20010000])
def test_sync_word_below_four_cycles_or_malformed_is_refused(word):
    stimulus = small_setup()
    stimulus.words.append(word)
    stimulus.end()
    with pytest.raises(ModelError, match="sync word"):
        expected_reports(stimulus.words)

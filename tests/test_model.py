import filecmp
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import acs_model as acs  # noqa: E402
import make_cases  # noqa: E402


# HELPERS
def stimulus(cycles, bits, states=None, codes=None):
    frame = np.zeros(cycles, dtype=np.int64)
    frame[list(bits)] = 1
    state = np.zeros(cycles, dtype=np.int64) if states is None else np.asarray(states)
    if codes is None:
        codes = np.random.default_rng(1).integers(0, 256, cycles)
    return acs.Stimulus(codes=np.asarray(codes), frame=frame, state=state, ready=np.ones(cycles, dtype=np.int64),
                        resets=[acs.Reset(cycle=0, corr=True, reg=True, length=16)])


def frames_of(result):
    return [(frame.start, frame.end - frame.start, frame.kept) for frame in result.frames]


def check_hand_worked(correct_state):
    """Coefficients worked by hand from the formula in the interface specification."""
    table = acs.identity_table()
    frames = 2
    offset = acs.FRAME_OFFSET * frames
    words = [offset + 5000, offset + 2500, offset - 2500, offset] + [offset] * 252
    power, valid, coefficients = correct_state(words, frames, table)
    # Z = 5000, e = 13, R = floor(2**29 / 5000) = 107374
    assert (power, valid) == (5000, True)
    # D = 2500 << 3 = 20000, M = floor(20000 * 107374 / 2**17) = 16383
    assert coefficients[1] == 16383
    # floor rounds the negative lag away from zero: M = -16384
    assert coefficients[2] == -16384
    assert coefficients[3] == 0
    assert coefficients[0] == 0x7FFF


# PRODUCTS AND LAGS
def test_product_table():
    expected = {(0, 0): 18, (0, 1): 12, (0, 2): 6, (0, 3): 0, (1, 1): 10, (1, 2): 8, (1, 3): 6,
                (2, 2): 10, (2, 3): 12, (3, 3): 18}
    for (first, second), value in expected.items():
        assert acs.product(first, second) == value
        assert acs.product(second, first) == value


def test_lags_match_direct_sum():
    rng = np.random.default_rng(7)
    codes = rng.integers(0, 256, 200)
    samples = acs.unpack_samples(codes)
    levels = acs.LEVELS[samples]
    lags = acs.frame_lags(levels, 100, 164)
    for lag in (0, 1, 3, 4, 63, 64, 128, 255):
        direct = 0
        for cycle in range(100, 164):
            for k in range(4):
                sample = 4 * cycle + k
                direct += acs.product(samples[sample], samples[sample - lag])
        assert lags[lag] == direct


def test_sample_order_in_word():
    assert list(acs.unpack_samples([0b11100100])) == [0, 1, 2, 3]


def test_saturated_frame_fits_counter():
    levels = acs.LEVELS[acs.unpack_samples(np.full(200, 0xFF))]
    lags = acs.frame_lags(levels, 100, 164)
    assert (lags == 4608).all()
    assert lags.max() < 1 << 13


# KEEP RULE
def test_state_change_on_boundary():
    bits = range(40, 1000, 64)
    states = np.zeros(1000, dtype=np.int64)
    states[40 + 3 * 64:] = 1
    result = acs.run(stimulus(1000, bits, states))
    kept = [frame.kept for frame in result.frames]
    # first frame after reset, then the frame that starts with the new state
    assert kept[:6] == [False, True, True, False, True, True]


def test_state_change_off_boundary():
    bits = range(40, 1000, 64)
    states = np.zeros(1000, dtype=np.int64)
    states[40 + 3 * 64 + 20:] = 1
    result = acs.run(stimulus(1000, bits, states))
    kept = [frame.kept for frame in result.frames]
    assert kept[:7] == [False, True, True, False, False, True, True]
    assert result.frames[5].state == 1


def test_state_glitch_of_one_cycle():
    bits = range(40, 1000, 64)
    states = np.zeros(1000, dtype=np.int64)
    states[40 + 2 * 64 + 63] = 2
    result = acs.run(stimulus(1000, bits, states))
    assert [frame.kept for frame in result.frames][:6] == [False, True, False, False, True, True]


# FRAME BITS
def test_misplaced_frame_bit_lengthens_frame():
    bits = [40, 104, 168, 208] + list(range(272, 1000, 64))
    result = acs.run(stimulus(1000, bits))
    frames = frames_of(result)
    assert frames[2] == (168, 104, False)
    assert frames[3] == (272, 64, False)
    assert frames[4] == (336, 64, True)


def test_misplaced_bit_one_cycle_late():
    bits = [40, 104, 169] + list(range(233, 1000, 64))
    frames = frames_of(acs.run(stimulus(1000, bits)))
    assert frames[2] == (168, 65, False)
    assert frames[3] == (233, 64, False)
    assert frames[4] == (297, 64, True)


def test_misplaced_bit_one_cycle_early():
    bits = [40, 104, 167] + list(range(231, 1000, 64))
    frames = frames_of(acs.run(stimulus(1000, bits)))
    assert frames[1] == (104, 127, False)
    assert frames[2] == (231, 64, False)


def test_missing_frame_bit_keeps_phase():
    bits = [40, 104] + list(range(232, 1000, 64))
    frames = frames_of(acs.run(stimulus(1000, bits)))
    assert [length for _, length, _ in frames] == [64] * len(frames)
    assert all(kept for _, _, kept in frames[1:])


def test_first_frame_bit_aligns():
    bits = [77] + list(range(141, 1000, 64))
    frames = frames_of(acs.run(stimulus(1000, bits)))
    assert frames[0] == (77, 64, False)
    assert frames[1][2]


# CORRECTION
def test_offset_removal():
    table = acs.identity_table()
    words = [acs.FRAME_OFFSET * 3 + 7000] + [acs.FRAME_OFFSET * 3] * 255
    power, valid, coefficients = acs.correct_state(words, 3, table)
    assert power == 7000
    assert coefficients[1:] == [0] * 255


def test_offset_removal_is_signed():
    table = acs.identity_table()
    words = [acs.FRAME_OFFSET + 4096, acs.FRAME_OFFSET - 4096] + [acs.FRAME_OFFSET] * 254
    power, valid, coefficients = acs.correct_state(words, 1, table)
    assert coefficients[1] == -32767


def test_coefficient_formula():
    check_hand_worked(acs.correct_state)


def test_large_power_shifts_right():
    frames = 40
    offset = acs.FRAME_OFFSET * frames
    words = [offset + 100000, offset + 50000] + [offset] * 254
    power, valid, coefficients = acs.correct_state(words, frames, acs.identity_table())
    # e = 17, R = floor(2**33 / 100000) = 85899, D = 25000, M = 16383
    assert power == 100000
    assert coefficients[1] == 16383


def test_lag_zero_saturates():
    for power in (1, 3, 255, 4096, 65535, 65536, 1 << 30):
        words = [acs.FRAME_OFFSET + power] + [acs.FRAME_OFFSET] * 255
        assert acs.correct_state(words, 1, acs.identity_table())[2][0] == 0x7FFF


def test_lag_beyond_zero_lag_clamps():
    words = [acs.FRAME_OFFSET + 1000, acs.FRAME_OFFSET + 20000, acs.FRAME_OFFSET - 20000] + [acs.FRAME_OFFSET] * 253
    coefficients = acs.correct_state(words, 1, acs.identity_table())[2]
    assert coefficients[1] == 32767
    assert coefficients[2] == -32767


def test_identity_table():
    table = acs.identity_table()
    assert table[0] == 1024 << 16
    assert table[31] == (1024 << 16) | 31744
    for magnitude in list(range(0, 32768, 97)) + [1023, 1024, 32767]:
        assert acs.van_vleck(magnitude, table) == magnitude
        assert acs.van_vleck(-magnitude, table) == -magnitude


def test_table_segment_and_slope():
    table = acs.identity_table()
    table[2] = (512 << 16) | 3000
    assert acs.van_vleck(2048 + 512, table) == 3000 + 256
    assert acs.van_vleck(-(2048 + 1023), table) == -(3000 + 511)
    table[31] = (0xFFFF << 16) | 0xFFFF
    assert acs.van_vleck(32000, table) == 32767


def test_state_without_frames_is_invalid():
    words = acs.bank_words(1, [0, 4, 0, 0], [np.full(256, 99999)] * 4, False, acs.identity_table())
    header = words[0]
    assert header == (1 << 24) | (1 << 22)
    assert words[1:130] == [0] * 129
    assert words[130] & 0xFFFFF == 4
    assert (words[130] >> 20) & 3 == 1
    assert len(words) == 520


def test_overrun_flag_in_every_header():
    words = acs.bank_words(0, [1, 1, 1, 1], [np.full(256, acs.FRAME_OFFSET + 10)] * 4, True, acs.identity_table())
    assert all(words[130 * state] >> 25 & 1 for state in range(4))


# REGISTER READS
def test_int_frames_write_is_clamped():
    case = stimulus(600, range(40, 600, 64))
    case.ops = [acs.RegOp(cycle=120, write=True, address=acs.INT_FRAMES, data=5),
                acs.RegOp(cycle=200, write=False, address=acs.INT_FRAMES)]
    result = acs.run(case)
    assert result.reads == [(1, 32, 0xFFFFFFFF)]


def test_write_near_frame_end_is_refused():
    case = stimulus(600, range(40, 600, 64))
    case.ops = [acs.RegOp(cycle=160, write=True, address=acs.CONTROL, data=1)]
    with pytest.raises(acs.ScheduleError):
        acs.run(case)


def test_request_after_held_write_lands_later():
    case = stimulus(600, range(40, 600, 64))
    case.ops = [acs.RegOp(cycle=150, write=True, address=acs.INT_FRAMES, data=40, release=250),
                acs.RegOp(cycle=266, write=False, address=acs.INT_FRAMES)]
    model = acs.Model(case)
    assert model.landing(150) == (150, 150 + acs.LANDING)
    assert model.landing(266) == (266, 250 + acs.RELEASE_TAIL + acs.ACCEPT_LATE + acs.LANDING)


def test_held_clear_keeps_a_later_overrun():
    case = make_cases.backpressure()
    result = acs.run(case.stimulus())
    overruns = [cycle for cycle, _, outcome in result.decisions if outcome == "overrun"]
    assert len(overruns) == 13
    held = next(op for op in case.ops if op.release)
    assert held.cycle < overruns[6] < held.release
    after = next(index for index, op in enumerate(case.ops) if op.cycle > held.release)
    assert result.reads[[index for index, _, _ in result.reads].index(after)][1:] == (0x1D, 0xFFFFFFFF)


def test_first_kept_frame_after_each_reset_is_read_alone():
    case = make_cases.resets_unload()
    result = acs.run(case.stimulus())
    levels = acs.LEVELS[acs.unpack_samples(case.codes)]
    resets = [reset for reset in case.resets if reset.cycle > 0]
    after = [bank for bank in result.banks if bank.epoch > 0]
    assert len(resets) == len(after) == 3
    for reset, bank in zip(resets, after):
        first_kept = next(frame for frame in result.frames if frame.start > reset.cycle and frame.kept)
        assert (bank.bank, bank.counts) == (0, [0, 1, 29, 0])
        assert first_kept.state == 1
        assert (bank.sums[1] == acs.frame_lags(levels, first_kept.start, first_kept.end)).all()
    assert all(must == moved for must, moved in result.epochs)


# A BROKEN MODEL MUST FAIL
def test_broken_model_fails():
    def without_offset(words, frames, table):
        return acs.correct_state([word + acs.FRAME_OFFSET * frames for word in words], frames, table)

    def rounded_toward_zero(words, frames, table):
        power, valid, coefficients = acs.correct_state(words, frames, table)
        return power, valid, [value + 1 if value < 0 else value for value in coefficients]

    for broken in (without_offset, rounded_toward_zero):
        with pytest.raises(AssertionError):
            check_hand_worked(broken)


# GENERATED CASES
def test_committed_cases_are_current(tmp_path):
    committed = ROOT / "tests" / "cases"
    if not committed.exists():
        pytest.fail("tests/cases is missing; run model/make_cases.py")
    for builder in make_cases.RUNS:
        case = builder()
        result = acs.run(case.stimulus())
        make_cases.write_case(case, result, tmp_path / case.name)
        for path in (tmp_path / case.name).iterdir():
            assert filecmp.cmp(path, committed / case.name / path.name, shallow=False), f"{case.name}/{path.name}"

import numpy as np
import pytest

from model import checks
from model.vectors import DEFAULT_TAPS

OFFSET_RUNS = ("rate_low", "rate_high", "ppm_plus", "ppm_minus", "gaps")


def bias_case(rate, gain):
    return pytest.param(rate, gain, id=f"{rate:06X}-gain{gain}")


@pytest.mark.parametrize("rate, gain", [bias_case(rate, gain)
                                        for rate in checks.BIAS_RATES for gain in checks.BIAS_GAINS])
def test_estimator_bias(rate, gain):
    bias, residual = checks.estimator_bias(rate, gain)
    assert np.abs(bias).max() <= checks.TOLERANCE
    assert np.abs(residual).max() <= checks.TOLERANCE


@pytest.mark.parametrize("offset_ppm, gain", [pytest.param(offset, gain, id=f"{offset:+.0f}ppm-gain{gain}")
                                              for offset in checks.OFFSETS_PPM for gain in checks.OFFSET_GAINS])
def test_estimator_bias_off_rate(offset_ppm, gain):
    bias, residual = checks.estimator_bias(0x400000, gain, offset_ppm)
    assert np.abs(bias).max() <= checks.TOLERANCE
    assert np.abs(residual).max() <= checks.TOLERANCE


@pytest.mark.parametrize("offset_ppm, gain", [pytest.param(offset, gain, id=f"{offset:+.0f}ppm-gain{gain}")
                                              for offset in checks.OFFSETS_PPM for gain in checks.OFFSET_GAINS])
def test_symbol_position_off_rate(offset_ppm, gain):
    # The matched run holds every symbol at one timing phase, so its spread is a little lower.
    exact = checks.offset_position_errors(offset_ppm, gain)
    matched = checks.offset_position_errors(0.0, gain)
    assert len(exact) > 10000
    assert abs(exact.mean()) <= checks.TOLERANCE / 4
    assert exact.std() <= 1.25 * matched.std() + checks.TOLERANCE / 16


@pytest.mark.parametrize("gain", (2, 4))
def test_rate_write_of_true_ratio(gain):
    # RATE written to the symbols' own ratio once the loop has settled: no block leaves the tolerance
    errors = checks.rate_write_errors(gain, 0x4001A3)
    assert np.abs(errors[checks.RATE_WRITE_BLOCK - 1:]).max() <= checks.TOLERANCE


@pytest.mark.parametrize("gain", (4, 7))
def test_one_invalid_word_per_block(gain):
    # a single bubble in every block must not stop the loop or the angle smoothing
    errors = checks.bubble_errors(gain)[-checks.OFFSET_SETTLED_SPAN:]
    assert abs(errors.mean()) <= checks.TOLERANCE / 4
    assert np.abs(errors).max() <= checks.TOLERANCE


def test_rate_offset_run_settled():
    exact, _ = checks.position_errors("rate_offset", checks.OFFSET_RUN_SETTLED_BLOCK)
    assert len(exact) > 5000
    assert np.abs(exact).max() <= checks.TOLERANCE


@pytest.mark.parametrize("name", OFFSET_RUNS)
def test_symbol_position(name):
    exact, _ = checks.position_errors(name)
    assert len(exact) > 1000
    assert np.abs(exact).max() <= checks.TOLERANCE


@pytest.mark.parametrize("name", [run.name for run in checks.RUNS])
def test_symbol_count(name):
    count = checks.symbol_count(name)
    assert count["transmitted"] > 1000
    assert count["missing"] == 0
    assert count["repeated"] == 0


@pytest.mark.parametrize("name", [run.name for run in checks.RUNS])
def test_window_bases(name):
    ranges = checks.base_range(name)
    assert -3 <= ranges[0][0] and ranges[0][1] <= 3
    assert ranges[1] == (0, 0) or 1 <= ranges[1][0] and ranges[1][1] <= 3


def test_slips_each_way():
    skipped = checks.symbol_count("ppm_plus")
    doubled = checks.symbol_count("ppm_minus")
    assert skipped["empty words"] - skipped["double words"] >= 2
    assert doubled["double words"] - doubled["empty words"] >= 2


def test_gap_data_ignored():
    packets, beats = checks.gap_difference("gaps")
    assert packets == 0
    assert beats == 0


@pytest.mark.parametrize("taps", [taps for taps in (6, 8, 10) if taps != DEFAULT_TAPS])
def test_other_tap_counts(taps):
    stimulus, result = checks.simulation("gaps")
    other = stimulus.simulate(taps)
    assert [s.position for s in other.symbols] == [s.position for s in result.symbols]
    changed = [a.valid != b.valid for a, b in zip(other.symbols, result.symbols)]
    assert 0 < sum(changed) < 60

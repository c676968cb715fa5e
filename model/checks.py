from functools import lru_cache

import numpy as np

from model.accumulator import ONE
from model.block import APPLY_BLOCK, configurations
from model.estimator import BLOCK_WORDS, PREFILTER_DELAY, PhaseEstimator, complete_blocks, correlate
from model.signal import Transmission
from model.vectors import DEFAULT_TAPS, RUNS, Run, Stimulus

TOLERANCE = 1 / 16  # samples

BIAS_RATES = (0x400000, 0x3FC28F, 0x403D71, 0x4001A3, 0x3FFE5D)
BIAS_GAINS = (2, 3, 4, 5, 6)
BIAS_TIMINGS = (0.6, 2.6)
BIAS_BLOCKS = 600
SETTLED_BLOCK = 300

# RATE held at 4 while the transmission is off it
OFFSETS_PPM = (50.0, -50.0, 100.0, -100.0, 400.0, -400.0)
OFFSET_GAINS = tuple(range(8))
OFFSET_SETTLED_SPAN = 600  # blocks compared at the end of each run
OFFSET_RUN_SETTLED_BLOCK = 250
RATE_WRITE_BLOCKS = 1200
RATE_WRITE_BLOCK = 600
BUBBLE_WORD = 10  # the one invalid word of every block


def offset_blocks(gain):
    """Run length off RATE: the loop settles in about 2^(k+2) blocks above k = 4."""
    return {5: 1600, 6: 2400, 7: 4400}.get(gain, 1200)


def circular(error, rate):
    return (error + rate / 2) % rate - rate / 2


# ESTIMATOR BIAS

@lru_cache(maxsize=None)
def bias_stimulus(rate, timing, offset_ppm=0.0, blocks=BIAS_BLOCKS):
    words = blocks * BLOCK_WORDS
    transmission = Transmission(words, rate / ONE * (1 + offset_ppm * 1e-6), timing, seed=21)
    return transmission, correlate(transmission.i, transmission.q, np.ones(words, dtype=bool))


@lru_cache(maxsize=None)
def block_errors(rate, gain, timing, offset_ppm=0.0, blocks=BIAS_BLOCKS):
    """Error of every block's position estimate against the transmitted timing, in samples."""
    transmission, sums = bias_stimulus(rate, timing, offset_ppm, blocks)
    period = transmission.rate
    estimator = PhaseEstimator()
    errors = []
    for n, configuration in enumerate(configurations(blocks, rate, gain, True)):
        position, _, valid = estimator.step(sums[n], *configuration)
        if valid:
            start = 4 * BLOCK_WORDS * n - PREFILTER_DELAY
            truth = (transmission.instants[0] - start) % period - PREFILTER_DELAY
            errors.append(circular(position / ONE - truth, period))
    return np.array(errors)


def estimator_bias(rate, gain, offset_ppm=0.0):
    """Mean settled error per timing, against the transmitted timing and against gain 2^0."""
    if offset_ppm:
        blocks = offset_blocks(gain)
        settled = blocks - OFFSET_SETTLED_SPAN
    else:
        blocks, settled = BIAS_BLOCKS, SETTLED_BLOCK
    bias = []
    residual = []
    for timing in BIAS_TIMINGS:
        smoothed = block_errors(rate, gain, timing, offset_ppm, blocks)[settled:].mean()
        unsmoothed = block_errors(rate, 0, timing, offset_ppm, blocks)[settled:].mean()
        bias.append(smoothed)
        residual.append(smoothed - unsmoothed)
    return bias, residual


def bubble_errors(gain):
    """Errors with the symbols 100 ppm slow, RATE at 4 and one invalid word in every block."""
    blocks = offset_blocks(gain)
    transmission = Transmission(blocks * BLOCK_WORDS, 4 * (1 + 100e-6), BIAS_TIMINGS[0], seed=21)
    valid = np.ones(blocks * BLOCK_WORDS, dtype=bool)
    valid[BUBBLE_WORD::BLOCK_WORDS] = False
    sums = correlate(transmission.i, transmission.q, valid)
    complete = complete_blocks(valid)
    estimator = PhaseEstimator()
    errors = []
    for n, configuration in enumerate(configurations(blocks, 0x400000, gain, True)):
        position, _, valid_packet = estimator.step(sums[n], *configuration, complete[n])
        if valid_packet:
            start = 4 * BLOCK_WORDS * n - PREFILTER_DELAY
            truth = (transmission.instants[0] - start) % transmission.rate - PREFILTER_DELAY
            errors.append(circular(position / ONE - truth, transmission.rate))
    return np.array(errors)


def rate_write_errors(gain, written_rate):
    """Errors with the symbols 100 ppm slow, RATE at 4 until block 600 and written_rate from it."""
    transmission, sums = bias_stimulus(0x400000, BIAS_TIMINGS[0], 100.0, RATE_WRITE_BLOCKS)
    rates = [0x400000] * RATE_WRITE_BLOCK + [written_rate] * (RATE_WRITE_BLOCKS - RATE_WRITE_BLOCK)
    estimator = PhaseEstimator()
    errors = []
    for n, configuration in enumerate(configurations(RATE_WRITE_BLOCKS, 0x400000, gain, True)):
        if n >= APPLY_BLOCK:
            configuration = (rates[n], gain, True)
        position, _, valid = estimator.step(sums[n], *configuration)
        if valid:
            start = 4 * BLOCK_WORDS * n - PREFILTER_DELAY
            truth = (transmission.instants[0] - start) % transmission.rate - PREFILTER_DELAY
            errors.append(circular(position / ONE - truth, transmission.rate))
    return np.array(errors)


# VECTOR RUNS

@lru_cache(maxsize=None)
def simulation(name, zero_gaps=False):
    run = next(run for run in RUNS if run.name == name)
    stimulus = Stimulus(run, zero_gaps)
    return stimulus, stimulus.simulate()


def lock_block(result):
    return result.locked.index(True)


def position_errors(name, first_block=None):
    """Errors of the emitted symbols from the first locked block on, exact and at the phase centre."""
    stimulus, result = simulation(name)
    start = BLOCK_WORDS * (lock_block(result) if first_block is None else first_block)
    emitted = [symbol for symbol in result.emitted if symbol.word >= start]
    _, exact = stimulus.transmission.nearest([symbol.exact for symbol in emitted])
    _, centre = stimulus.transmission.nearest([symbol.instant for symbol in emitted])
    return exact, centre


@lru_cache(maxsize=None)
def offset_simulation(offset_ppm, gain):
    run = Run(f"offset {offset_ppm:+.0f} ppm gain {gain}", 0x400000, offset_blocks(gain) * BLOCK_WORDS, 1.30, 23,
              gain=gain, offset_ppm=offset_ppm)
    stimulus = Stimulus(run)
    return stimulus, stimulus.simulate()


def offset_position_errors(offset_ppm, gain):
    """Errors of the emitted symbols from the settled block on, with RATE held at 4."""
    stimulus, result = offset_simulation(offset_ppm, gain)
    start = BLOCK_WORDS * (offset_blocks(gain) - OFFSET_SETTLED_SPAN)
    emitted = [symbol for symbol in result.emitted if symbol.word >= start]
    _, exact = stimulus.transmission.nearest([symbol.exact for symbol in emitted])
    return exact


def symbol_count(name, taps=DEFAULT_TAPS):
    """Transmitted and emitted symbol counts over the run after lock, away from its end and gaps."""
    stimulus, result = simulation(name)
    transmission = stimulus.transmission
    start = 4 * BLOCK_WORDS * lock_block(result)
    end = 4 * len(stimulus.valid) - taps // 2 - 1

    # transmitted symbols clear of every invalid word
    invalid = np.flatnonzero(~np.repeat(stimulus.valid, 4))
    wanted = (transmission.instants >= start) & (transmission.instants < end)
    for sample in invalid:
        wanted &= np.abs(transmission.instants - sample) > taps // 2 + 1

    # each emitted symbol against its nearest transmitted one
    index, error = transmission.nearest([symbol.exact for symbol in result.emitted])
    matched = index[np.abs(error) < transmission.rate / 2]
    counts = np.bincount(matched, minlength=len(transmission.instants))

    placed = np.bincount([symbol.word for symbol in result.symbols], minlength=len(stimulus.valid))
    words = slice(start // 4, end // 4)
    return {
        "transmitted": int(wanted.sum()),
        "emitted": int(np.sum(counts[wanted] >= 1)),
        "missing": int(np.sum(counts[wanted] == 0)),
        "repeated": int(np.sum(counts > 1)),
        "empty words": int(np.sum(placed[words] == 0)),
        "double words": int(np.sum(placed[words] == 2)),
        "slips": result.slips[-1],
    }


def base_range(name):
    """Lowest and highest base sample of symbols A and B over a run, (0, 0) when none."""
    _, result = simulation(name)
    ranges = {}
    for slot in (0, 1):
        bases = [symbol.base for symbol in result.symbols if symbol.slot == slot]
        ranges[slot] = (min(bases), max(bases)) if bases else (0, 0)
    return ranges


def gap_difference(name):
    """Blocks whose packet and words whose beat change when the gap data are zeroed."""
    _, random_gaps = simulation(name)
    _, zero_gaps = simulation(name, zero_gaps=True)
    packets = sum(a != b for a, b in zip(random_gaps.packets, zero_gaps.packets))
    beats = sum(a != b for a, b in zip(random_gaps.beats, zero_gaps.beats))
    return packets, beats + abs(len(random_gaps.beats) - len(zero_gaps.beats))


# FIGURES

def main():
    print("estimator bias in samples, against the transmitted timing and against gain 2^0")
    print("rate      gain  " + "  ".join(f"timing {timing:.1f}      " for timing in BIAS_TIMINGS))
    for rate in BIAS_RATES:
        for gain in BIAS_GAINS:
            bias, residual = estimator_bias(rate, gain)
            cells = "  ".join(f"{b:+.4f} {r:+.4f}" for b, r in zip(bias, residual))
            print(f"{rate:06X}  {gain:4d}  {cells}")

    print()
    print("run        lock  position max  rms     at phase centre max  base A   base B")
    for run in RUNS:
        exact, centre = position_errors(run.name)
        _, result = simulation(run.name)
        ranges = base_range(run.name)
        print(f"{run.name:10s} {lock_block(result):4d}  {np.abs(exact).max():.4f}        "
              f"{np.sqrt(np.mean(exact ** 2)):.4f}  {np.abs(centre).max():.4f}               "
              f"{ranges[0][0]:+d}..{ranges[0][1]:+d}  {ranges[1][0]:+d}..{ranges[1][1]:+d}")

    print()
    for run in RUNS:
        print(f"{run.name:10s}", "  ".join(f"{key} {value}" for key, value in symbol_count(run.name).items()))

    print()
    print("gaps: packets changed %d, beats changed %d" % gap_difference("gaps"))


if __name__ == "__main__":
    main()

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import block
from model.accumulator import ONE
from model.signal import Transmission

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
DEFAULT_TAPS = 6


@dataclass
class Run:
    name: str
    rate: int
    words: int
    timing: float  # first transmitted symbol instant, samples
    seed: int
    gain: int = 4
    alphabet: str = "qpsk"
    gaps: tuple = ()  # (first word, length)
    lone_second: int = 0  # two-symbol words whose first symbol a one-word gap removes
    bursts: tuple = ()  # (first word, length) of valid words held at -511 on I and Q
    offset_ppm: float = 0.0  # transmitted samples per symbol against RATE
    noise: float = 3.0  # Gaussian, LSB on I and on Q

    @property
    def samples_per_symbol(self):
        return self.rate / ONE * (1 + self.offset_ppm * 1e-6)


RUNS = (
    Run("workload", 0x400000, 8192, 1.70, 11),
    Run("rate_low", 0x3FC28F, 6144, 0.90, 12),
    Run("rate_high", 0x403D71, 6144, 0.978, 18, alphabet="16apsk"),  # first load gives base -3

    # first skipped or doubled symbol near word 300
    Run("ppm_plus", 0x4001A3, 24000, 0x4001A3 / ONE - 0.12, 14),
    Run("ppm_minus", 0x3FFE5D, 24000, 0.12, 15, gain=5),  # angle smoothed on above GAIN 4

    # 16-word gaps, one across a block boundary, and single words, one of them a block's first word;
    # below R = 4 some words carry two symbols, and lone_second adds gaps that drop only the first
    Run("gaps", 0x3FC28F, 8192, 2.20, 16,
        gaps=((1000, 16), (2552, 16), (3333, 16), (5000, 16), (7000, 16),
              (1500, 1), (1777, 1), (4100, 1), (6001, 1), (6400, 1), (8000, 1)),
        lone_second=4, bursts=((4500, 3),)),

    # RATE left at 4 while the symbols come 100 ppm slower
    Run("rate_offset", 0x400000, 25600, 1.30, 19, alphabet="16apsk", offset_ppm=100.0),
)


class Stimulus:

    def __init__(self, run, zero_gaps=False):
        self.run = run
        self.transmission = Transmission(run.words, run.samples_per_symbol, run.timing, run.alphabet, run.noise,
                                         run.seed)
        self.i = self.transmission.i.copy()
        self.q = self.transmission.q.copy()
        self.valid = np.ones(run.words, dtype=bool)

        # gap words carry random data
        generator = np.random.default_rng(run.seed + 1000)
        self.blank(run.gaps, generator, zero_gaps)
        self.blank(self.lone_second_gaps(), generator, zero_gaps)

        # a full-scale burst drives the top bits of the squarer; its power is flat, so the line
        # sees only its edges
        for first, length in run.bursts:
            self.i[4 * first:4 * (first + length)] = -511
            self.q[4 * first:4 * (first + length)] = -511

    def blank(self, gaps, generator, zero_gaps):
        for first, length in gaps:
            self.valid[first:first + length] = False
            span = slice(4 * first, 4 * (first + length))
            self.i[span] = 0 if zero_gaps else generator.integers(-512, 512, 4 * length)
            self.q[span] = 0 if zero_gaps else generator.integers(-512, 512, 4 * length)

    def lone_second_gaps(self, taps=DEFAULT_TAPS):
        """One-word gaps under the lowest tap of symbol A in words that carry two symbols.

        Symbol B's taps start one word later, so it stays valid and leaves alone in slot 0."""
        if not self.run.lone_second:
            return ()
        result = block.run(self.i, self.q, self.valid, self.run.rate, self.run.gain, True, taps)
        pairs = [symbol for symbol in result.symbols if symbol.slot == 0 and symbol.valid
                 and any(other.word == symbol.word and other.slot == 1 and other.valid for other in result.symbols)]
        chosen = pairs[len(pairs) // 4::max(1, len(pairs) // (2 * self.run.lone_second))][:self.run.lone_second]
        return tuple((symbol.word + ((symbol.base - taps // 2 + 1) >> 2), 1) for symbol in chosen)

    def simulate(self, taps=DEFAULT_TAPS):
        return block.run(self.i, self.q, self.valid, self.run.rate, self.run.gain, True, taps)

    def lines(self):
        lanes = np.stack([self.i.reshape(-1, 4) & 0x3FF, self.q.reshape(-1, 4) & 0x3FF], axis=2)
        for word, valid in enumerate(self.valid):
            data = 0
            for lane in range(4):
                sample_i, sample_q = lanes[word, lane]
                data |= (int(sample_i) | (int(sample_q) << 10)) << (20 * lane)
            yield f"{(int(valid) << 80) | data:021x}"


def held_lock_block(result):
    """First block from whose load on every load of the run leaves the lock set, else the block count."""
    block_index = len(result.locked)
    while block_index > 0 and result.locked[block_index - 1]:
        block_index -= 1
    return block_index


def files(run, taps):
    """Text of the three vector files of one run, with the beat and symbol counts."""
    stimulus = Stimulus(run)
    result = stimulus.simulate(taps)
    symbols = len(result.emitted)
    setup = (run.rate, run.gain, 1, run.words, len(result.beats), symbols, block.APPLY_BLOCK, result.slips[-1],
             held_lock_block(result))
    return {
        "setup.hex": "".join(f"{value:08x}\n" for value in setup),
        "stimulus.hex": "".join(line + "\n" for line in stimulus.lines()),
        "expected.hex": "".join(f"{(keep << 48) | data:014x}\n" for keep, data in result.beats),
    }, len(result.beats), symbols


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.vectors")
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS, choices=(6, 8, 10))
    parser.add_argument("--output", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true", help="compare the files instead of writing them")
    arguments = parser.parse_args()

    # model checks first
    if not arguments.check:
        import pytest
        if pytest.main(["-q", "-p", "no:cacheprovider", str(Path(__file__).parent / "tests")]) != 0:
            sys.exit("model checks failed, no vectors written")

    command = "python3 -m model.vectors" + ("" if arguments.taps == DEFAULT_TAPS else f" --taps {arguments.taps}")
    contents = {"GENERATED": f"Generated by `{command}` for INTERP_TAPS = {arguments.taps}. Do not edit.\n"}
    for run in RUNS:
        texts, beats, symbols = files(run, arguments.taps)
        contents.update({f"{run.name}/{name}": text for name, text in texts.items()})
        print(f"{run.name:10s} {run.words:6d} words {beats:6d} beats {symbols:6d} symbols")

    # compare or write
    if arguments.check:
        stale = [name for name, text in contents.items()
                 if not (arguments.output / name).is_file() or (arguments.output / name).read_text() != text]
        for name in stale:
            print(f"{arguments.output / name} differs from the generator")
        sys.exit(1 if stale else 0)

    for name, text in contents.items():
        (arguments.output / name).parent.mkdir(parents=True, exist_ok=True)
        (arguments.output / name).write_text(text)


if __name__ == "__main__":
    main()

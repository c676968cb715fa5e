import math

import numpy as np

PREFILTER = (-1, 0, 3, 4, 3, 0, -1)
PREFILTER_DELAY = 3
BLOCK_WORDS = 64
TURN_FRACTION = 8  # residual turn in 2^-24 turn per block
TURN_LIMIT = 1 << 19
STATE_GAIN_LIMIT = 4
AGE_LIMIT = 31
GAP_LIMIT = 8  # invalid words that a block may hold and still steer the loop
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
ATAN_TABLE = tuple(math.floor(65536 * math.atan(j / 128) / (2 * math.pi) + 0.5) for j in range(129))


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


# FRONT END

def force(samples, valid):
    """Zero the four samples of every word received with tvalid low."""
    return np.where(np.repeat(np.asarray(valid, dtype=bool), 4), samples, 0)


def prefilter(samples):
    total = np.convolve(np.asarray(samples, dtype=np.int64), np.array(PREFILTER, dtype=np.int64))
    return total[:len(samples)] >> 4


def power(filtered_i, filtered_q):
    return (filtered_i * filtered_i + filtered_q * filtered_q) >> 4


def block_sums(power_samples):
    lanes = np.asarray(power_samples, dtype=np.int64).reshape(-1, BLOCK_WORDS, 4)
    real = np.sum(lanes[:, :, 0] - lanes[:, :, 2], axis=1)
    imaginary = np.sum(lanes[:, :, 3] - lanes[:, :, 1], axis=1)
    return [(wrap(int(x), 23), wrap(int(y), 23)) for x, y in zip(real, imaginary)]


def correlate(samples_i, samples_q, valid):
    power_samples = power(prefilter(force(samples_i, valid)), prefilter(force(samples_q, valid)))
    return block_sums(power_samples)


# BACK END

def rate_constants(rate):
    quotient = (1 << 46) // rate
    difference = quotient - (1 << 24)
    return difference >> 2, (255 * difference) >> 11


def rotate(x, y, angle):
    z = angle
    for i, step in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        x, y, z = wrap(x, 22), wrap(y, 22), wrap(z, 22)
    return x, y


def remove_gain(v):
    return (v >> 1) + (v >> 3) - (v >> 6) - (v >> 9) - (v >> 13) - (v >> 15)


def arctangent(y, x):
    big, small = abs(x), abs(y)
    swapped = small > big
    if swapped:
        big, small = small, big

    ratio = 0 if big == 0 else (128 * small) // big
    turn = ATAN_TABLE[ratio]
    if swapped:
        turn = 16384 - turn
    if x < 0:
        turn = 32768 - turn
    if y < 0:
        turn = 65536 - turn
    return turn % 65536


def saturate(turn):
    return max(-TURN_LIMIT, min(TURN_LIMIT - 1, turn))


def integral_shift(gain):
    """max(k + 2, 6): the pull is 2^-min(k, 4) of the phase error, so this damps at 1 and above."""
    return max(gain + 2, 6)


def complete_blocks(valid):
    """Blocks with at most GAP_LIMIT words received invalid."""
    blocks = np.asarray(valid, dtype=bool).reshape(-1, BLOCK_WORDS)
    return [int(np.sum(~block)) <= GAP_LIMIT for block in blocks]


class PhaseEstimator:

    def __init__(self):
        self.clear()

    def clear(self):
        self.state = (0, 0)  # (sr, si), smoothed at min(k, 4)
        self.output = None  # o, angle with 8 fraction bits, smoothed on at k
        self.residual = 0  # phi, the turn per block that psi leaves
        self.rate = None  # RATE of the previous block
        self.previous = None  # state angle of the previous block
        self.age = 0  # blocks since the hold restarted, saturating
        self.hold_gain = 0  # min(k, 4) of the previous block

    def step(self, sums, rate, gain, enable, complete=True):
        """Packet (pos, rate, valid) of one block from its correlator sums.

        complete is false when more than GAP_LIMIT words of the block were received with tvalid low."""
        if not enable:
            self.clear()
            return 0, rate, False

        # a new RATE is taken as the true ratio
        if rate != self.rate:
            self.residual = 0
        self.rate = rate

        angle, centre = rate_constants(rate)
        turn = angle + (self.residual >> TURN_FRACTION)
        state_gain = min(gain, STATE_GAIN_LIMIT)

        # scale
        scaled_real = sums[0] >> 2
        scaled_imaginary = sums[1] >> 2

        # turn the state
        x, y = rotate(self.state[0], self.state[1], turn)
        turned_real = wrap(remove_gain(x), 20)
        turned_imaginary = wrap(remove_gain(y), 20)

        # smooth
        self.state = (wrap(turned_real + ((scaled_real - turned_real) >> state_gain), 20),
                      wrap(turned_imaginary + ((scaled_imaginary - turned_imaginary) >> state_gain), 20))
        phase = arctangent(self.state[1], self.state[0])

        # hold
        # The loop and the angle smoothing wait 2^min(k, 4) blocks after a clear, a gap or a rise of
        # min(k, 4), for the state to build up. In a long gap the state decays towards zero and its
        # angle follows the rounding, which would otherwise be taken for a turn.
        restart = not complete or state_gain > self.hold_gain
        self.hold_gain = state_gain
        self.age = 1 if restart else min(self.age + 1, AGE_LIMIT)
        settled = self.age > 1 << state_gain

        # output angle, smoothed on by 2^-k along the same turn above k = 4; a block with a gap
        # only turns it
        smoothing = gain > STATE_GAIN_LIMIT and self.output is not None
        predicted = ((self.output or 0) + (turn << 8)) % (1 << 24)
        if smoothing and not complete:
            self.output = predicted
        else:
            shift = gain if smoothing and settled else 0
            self.output = (predicted + (wrap((phase << 8) - predicted, 24) >> shift)) % (1 << 24)

        # timing
        fraction = (centre + (self.residual >> (TURN_FRACTION + 1)) - (self.output >> 8)) % 65536
        symbol = rate - (self.residual >> TURN_FRACTION)
        position = wrap(((fraction * symbol) >> 16) - (PREFILTER_DELAY << 20), 24)

        # residual turn
        # The state's angle moves by the applied turn plus its pull towards the sums, and phi
        # integrates the pull.
        current = phase if self.state != (0, 0) else None
        if current is not None and self.previous is not None and settled:
            pull = wrap(current - self.previous - turn, 16)
            self.residual = saturate(self.residual + ((pull << TURN_FRACTION) >> integral_shift(gain)))
        self.previous = current
        return position, symbol, True


def estimate(samples_i, samples_q, valid, configurations):
    """One packet per block, block n using configurations[n] = (rate, gain, enable)."""
    estimator = PhaseEstimator()
    sums = correlate(samples_i, samples_q, valid)
    return [estimator.step(block, *configuration, complete)
            for block, configuration, complete in zip(sums, configurations, complete_blocks(valid))]

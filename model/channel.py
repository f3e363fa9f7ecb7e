"""Cell model for test jobs: a victim and its aggressor read at 2-bit resolution."""

from dataclasses import dataclass
from math import erf, log, sqrt

import numpy as np

import base_matrix
from base_matrix import CIRCULANT, COLUMNS, DATA_COLUMNS
from sungrebe_model import LLR_LIMIT, MATRIX, Job

# A cell reads -1 for a 0 bit and +1 for a 1 bit, plus noise. The three read
# thresholds cut that into levels 0 (strongly 0) to 3 (strongly 1).
READ_THRESHOLDS = (-0.5, 0.0, 0.5)

# The aggressor's state (its bit and its other page, the hint) pulls the
# victim's read by up to half the coupling either way.
COUPLING = 0.8

NOMINAL_SIGMA = 0.5
LLR_SCALE = 1.9


def victim_offset(aggressor_state):
    return COUPLING * (aggressor_state / 3 - 0.5)


def read_levels(rng, bits, sigma, offset=0.0):
    value = 2.0 * bits - 1.0 + offset + sigma * rng.standard_normal(bits.shape)
    return np.digitize(value, READ_THRESHOLDS)


# Default tables

def level_probabilities(mean, sigma):
    def below(x):
        return 0.5 * (1.0 + erf((x - mean) / (sigma * sqrt(2.0))))

    edges = [below(t) for t in READ_THRESHOLDS]
    return [edges[0], edges[1] - edges[0], edges[2] - edges[1], 1.0 - edges[2]]


def llr(offset, sigma, scale):
    zero = level_probabilities(-1.0 + offset, sigma)
    one = level_probabilities(1.0 + offset, sigma)
    return [int(np.clip(round(scale * log(p0 / p1)), -LLR_LIMIT, LLR_LIMIT)) for p0, p1 in zip(zero, one)]


def llr_tables(sigma=NOMINAL_SIGMA, scale=LLR_SCALE):
    """AGG_LLR[level] and VIC_LLR[4 * level + class] that fit the cell model at sigma."""
    agg = tuple(llr(0.0, sigma, scale))
    by_class = [llr(victim_offset(state), sigma, scale) for state in range(4)]
    vic = tuple(by_class[state][level] for level in range(4) for state in range(4))
    return agg, vic


DEFAULT_AGG_LLR, DEFAULT_VIC_LLR = llr_tables()


# Test jobs

@dataclass
class Pair:
    aggressor: np.ndarray
    victim: np.ndarray
    job: Job


def random_codeword(rng):
    return base_matrix.encode(MATRIX, rng.integers(0, 2, DATA_COLUMNS * CIRCULANT))


def make_pair(seed, aggressor_sigma, victim_sigma):
    """Encode random data for both codewords and read them (a sigma of 0 gives a clean read)."""
    rng = np.random.default_rng(seed)
    aggressor = random_codeword(rng).reshape(COLUMNS, CIRCULANT)
    victim = random_codeword(rng).reshape(COLUMNS, CIRCULANT)
    hints = rng.integers(0, 2, (COLUMNS, CIRCULANT))

    agg_levels = read_levels(rng, aggressor, aggressor_sigma)
    offset = victim_offset(2 * aggressor + hints)
    vic_levels = read_levels(rng, victim, victim_sigma, offset)
    return Pair(aggressor.reshape(-1), victim.reshape(-1), Job(hints, agg_levels, vic_levels))


def raw_errors(pair):
    """Bits whose level reads on the wrong side of the middle threshold, aggressor and victim."""
    agg = int(((pair.job.agg_levels.reshape(-1) >= 2) != pair.aggressor).sum())
    vic = int(((pair.job.vic_levels.reshape(-1) >= 2) != pair.victim).sum())
    return agg, vic


# Jobs in which a right codeword could fall apart in later iterations

STEEP_LEVEL_LLR = (31, 20, -20, -31)


def weak_error_levels(rng, bits, wrong, weak):
    """Levels of a codeword: the wrong side's weak level with probability wrong, the right
    side's weak level with probability weak, and otherwise the right side's strong level."""
    draw = rng.random(bits.shape)
    strong = np.where(bits == 0, 0, 3)
    weak_right = np.where(bits == 0, 1, 2)
    weak_wrong = np.where(bits == 0, 2, 1)
    return np.where(draw < wrong, weak_wrong, np.where(draw < wrong + weak, weak_right, strong))


def unreadable_aggressor_pair(seed):
    """A victim with 0.2 to 0.4% weak errors beside an aggressor whose levels are random."""
    rng = np.random.default_rng(seed)
    aggressor = random_codeword(rng).reshape(COLUMNS, CIRCULANT)
    victim = random_codeword(rng).reshape(COLUMNS, CIRCULANT)
    hints = rng.integers(0, 2, (COLUMNS, CIRCULANT))
    agg_levels = rng.integers(0, 4, (COLUMNS, CIRCULANT))
    vic_levels = weak_error_levels(rng, victim, rng.uniform(0.002, 0.004), 0.3)
    return Pair(aggressor.reshape(-1), victim.reshape(-1), Job(hints, agg_levels, vic_levels))


def steep_pair(seed):
    """Both codewords with 0.1% weak errors, for the tables of STEEP_LEVEL_LLR."""
    rng = np.random.default_rng(seed)
    aggressor = random_codeword(rng).reshape(COLUMNS, CIRCULANT)
    victim = random_codeword(rng).reshape(COLUMNS, CIRCULANT)
    hints = rng.integers(0, 2, (COLUMNS, CIRCULANT))
    agg_levels = weak_error_levels(rng, aggressor, 0.001, 0.3)
    vic_levels = weak_error_levels(rng, victim, 0.001, 0.3)
    return Pair(aggressor.reshape(-1), victim.reshape(-1), Job(hints, agg_levels, vic_levels))

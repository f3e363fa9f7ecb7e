"""Counts, over random jobs, the victims that the model returns wrong after having been right.

    python3 model/collapse_study.py [JOBS]

Three kinds of job, JOBS of each (150 unless given):
  unreadable   victim at 0.2 to 0.4% weak errors, aggressor levels random, reset
               registers: victims whose data bits leave wrong at limit 16
  steep        both codewords at 0.1% weak errors, tables of channel.STEEP_LEVEL_LLR
               for every class: of the jobs whose victim data is right at limit 1,
               those wrong at limit 2, 4, 8 or 16
  noise 0.42   both codewords read at sigma 0.42, the channel model's tables, limit 16:
               jobs with any bit of either codeword wrong
"""

import sys

import numpy as np

from base_matrix import CIRCULANT, DATA_COLUMNS
from channel import (
    DEFAULT_AGG_LLR,
    DEFAULT_VIC_LLR,
    STEEP_LEVEL_LLR,
    make_pair,
    steep_pair,
    unreadable_aggressor_pair,
)
from sungrebe_model import Registers, decode, take_working_copy

DATA_BITS = DATA_COLUMNS * CIRCULANT
STEEP = Registers(16, STEEP_LEVEL_LLR, tuple(v for v in STEEP_LEVEL_LLR for _ in range(4)))


def victim_data_wrong(pair, registers):
    result = decode(pair.job, take_working_copy(registers))
    return int((result.victim_bits[:DATA_BITS] != pair.victim[:DATA_BITS]).sum())


def main():
    jobs = int(sys.argv[1]) if len(sys.argv) > 1 else 150

    unreadable = sum(victim_data_wrong(unreadable_aggressor_pair(seed), Registers()) > 0 for seed in range(jobs))
    print(f"unreadable  {unreadable} of {jobs} victims wrong at limit 16")

    right_at_one = 0
    undone = 0
    for seed in range(jobs):
        pair = steep_pair(10000 + seed)
        if victim_data_wrong(pair, Registers(1, STEEP.agg_llr, STEEP.vic_llr)) == 0:
            right_at_one += 1
            limits = (2, 4, 8, 16)
            undone += any(victim_data_wrong(pair, Registers(n, STEEP.agg_llr, STEEP.vic_llr)) for n in limits)
    print(f"steep       {undone} of {right_at_one} victims right at limit 1 wrong at limit 2, 4, 8 or 16")

    failed = 0
    tables = take_working_copy(Registers(16, DEFAULT_AGG_LLR, DEFAULT_VIC_LLR))
    for seed in range(jobs):
        pair = make_pair(20000 + seed, 0.42, 0.42)
        result = decode(pair.job, tables)
        failed += bool((result.victim_bits != pair.victim).any() or (result.aggressor_bits != pair.aggressor).any())
    print(f"noise 0.42  {failed} of {jobs} jobs with a wrong bit at limit 16")


if __name__ == "__main__":
    np.seterr(all="raise")
    main()

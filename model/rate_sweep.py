#!/usr/bin/env python3
# =============================================================================
# rate_sweep.py    Case files of burst tiles for the merge-rate sweep
# =============================================================================
#
# Writes case files for the testbench, each a run of random tiles of 240
# detections whose runs take blocks of consecutive detections of the merged
# order, from one lane or from two, at a fan-in given on the command line.
# The expected packets come from the reference model, and each tile's four
# full packets are timed as in the bench's rate tiles: 238 cycles from beat
# 1 of the first to beat 30 of the last. make rate-sweep builds the bench at
# FAN_IN 16 and 32 and runs the files.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dlf_model as m            # noqa: E402
import make_cases as cases       # noqa: E402
from make_cases import det       # noqa: E402


def runs_of(blocks, runs, generator):
    # Blocks go to the runs in turn or, for half of them, to a run drawn at
    # random. The runs are sent in falling order of their last range bin, so
    # each starts below the end of the one before. A draw that leaves two
    # runs touching on one range bin is drawn again.
    buckets = [[] for _ in range(runs)]
    for index, block in enumerate(blocks):
        run = index % runs if generator.random() < 0.5 else generator.randrange(runs)
        buckets[run].extend(block)
    lane = sorted([bucket for bucket in buckets if bucket], key=lambda bucket: -m.range_of(bucket[-1]))
    if any(m.range_of(lane[run + 1][0]) >= m.range_of(lane[run][-1]) for run in range(len(lane) - 1)):
        return None
    return [data for bucket in lane for data in bucket]


def entries_of(tile, narrow, generator):
    # Wide tiles draw 240 range bins from the whole range, narrow ones 240
    # keys from a band of 120 range bins, so that runs share range bins.
    if narrow:
        base = (tile % 30) * 128
        keys = sorted(generator.sample(range((base + 8) << 8, (base + 128) << 8), 240))
        return [det(key >> 8, key & 0xFF, tile, snr=generator.randint(20, 900)) for key in keys]
    bins = sorted(generator.sample(range(8, 4088), 240))
    return [det(bin_, generator.randrange(256), tile, snr=generator.randint(20, 900)) for bin_ in bins]


def sweep(name, seed, fan_in, tiles, narrow, out):
    m.FAN_IN = fan_in
    case = cases.Case(name, seed=seed)
    case.write(40, m.OVERLAP, 0)
    case.write(44, m.HOLD_TIMEOUT, 64)
    case.write(48, m.PKT_TIMEOUT, 64)
    case.lane_cycle = [300] * 4
    generator = random.Random(seed)
    cycle = 400
    for tile in range(1, tiles + 1):
        runs = generator.choice([count for count in (4, 8, 12, 16, 24, 32) if count <= fan_in])
        longest = generator.choice([4, 8, 12, 16])
        lanes_used = generator.choice([1, 1, 1, 2])
        while True:
            entries = entries_of(tile, narrow, generator)
            blocks = []
            start = 0
            while start < 240:
                size = generator.randint(1, longest)
                blocks.append(entries[start:start + size])
                start += size
            if lanes_used == 1:
                lane = runs_of(blocks, runs, generator)
                lanes = [lane, [], [], []]
                if lane is not None:
                    break
            else:
                half = runs // 2
                first = runs_of([block for index, block in enumerate(blocks) if index % runs < half], half, generator)
                second = runs_of([block for index, block in enumerate(blocks) if index % runs >= half], half,
                                 generator)
                lanes = [first, second, [], []]
                if first is not None and second is not None:
                    break
        last = case.tile(cycle, tile, lanes)
        case.span(f"t{tile}_runs_{runs}_blocks_{longest}_lanes_{lanes_used}", tile)
        cycle = last + 400
    case.checkpoint(cycle + 200)
    path, packets = case.write_file(out)
    print(f"{path}: {packets} packets, {case.end} cycles")


def border(name, seed, fan_in, draws, out):
    # Tiles whose runs share range bins, with the later runs sent first, and
    # pairs of tiles from lane 0 whose second tile is complete while the
    # first merges, as in the bench's run merge_order, with more random draws
    m.FAN_IN = fan_in
    case = cases.Case(name, seed=seed)
    case.write(40, m.OVERLAP, 0)
    case.write(44, m.HOLD_TIMEOUT, 64)
    case.write(48, m.PKT_TIMEOUT, 64)
    case.lane_cycle = [300] * 4
    generator = random.Random(seed)
    cycle, tile = cases.shared_bins_rate(case, 400, generator, 1, draws)
    cycle, tile = cases.tile_pair_rate(case, cycle, generator, tile, fan_in, draws)
    case.checkpoint(cycle + 200)
    path, packets = case.write_file(out)
    print(f"{path}: {packets} packets, {case.end} cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fan-in", type=int, default=16)
    parser.add_argument("--tiles", type=int, default=40)
    parser.add_argument("--narrow", action="store_true")
    parser.add_argument("--border", action="store_true")
    parser.add_argument("--out", required=True)
    parser.add_argument("name")
    parser.add_argument("seed", type=int)
    arguments = parser.parse_args()
    if arguments.border:
        border(arguments.name, arguments.seed, arguments.fan_in, arguments.tiles, arguments.out)
    else:
        sweep(arguments.name, arguments.seed, arguments.fan_in, arguments.tiles, arguments.narrow, arguments.out)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cycle model of one tile's lanes, banks and arbiters, run over many tiles and fills at once."""

import argparse
import sys

import numpy as np

BANKS = 16
FIFO_ENTRIES = 16
WORD_ENTRIES = 8
BUFFER_LATENCY = 2  # a word read in cycle c can be popped in cycle c+2
RESULT_LATENCY = 3  # accumulators hold the sums three cycles after the last request
INPUTS = 896
DENSITY = 0.2
TILES = 8
FILLS = 30
TARGET_PER_LANE = 0.7

# Start broadcast and done token through the port registers and spine stages. An estimate until the
# RTL is measured.
ROUND_TRIP = 10

HEADER = -1
SCALE = -2
PAD = -3


# WORKLOAD

def lane_region(generator, lists):
    """Bank of every entry of one lane region, HEADER and SCALE for the others, and the end flags."""
    banks = [np.array([HEADER, HEADER])]
    for _ in range(lists):
        features = np.flatnonzero(generator.random(INPUTS) < DENSITY)
        generator.shuffle(features)
        if features.size == 0:
            features = generator.integers(0, INPUTS, size=1)
        banks.append(np.concatenate(([SCALE], features % BANKS)))
    banks = np.concatenate(banks)
    ends = np.zeros(banks.size, dtype=bool)
    ends[np.flatnonzero(banks == SCALE)[1:] - 1] = True
    ends[-1] = True
    return banks, ends


def build_regions(seed, lanes, uneven):
    generator = np.random.default_rng(seed)
    instances = TILES * FILLS
    regions = []
    for _ in range(instances * lanes):
        lists = int(generator.integers(4, 6)) if uneven else 4
        regions.append(lane_region(generator, lists))
    length = max(banks.size for banks, _ in regions)
    if length > 1024:
        raise ValueError("a lane region holds more than 1,024 entries")
    bank = np.full((instances, lanes, length), PAD, dtype=np.int16)
    end = np.zeros((instances, lanes, length), dtype=bool)
    for position, (banks, ends) in enumerate(regions):
        bank[position // lanes, position % lanes, :banks.size] = banks
        end[position // lanes, position % lanes, :ends.size] = ends
    return bank, end


# CYCLE MODEL

def simulate(bank, end, priority_enabled):
    """Retired weight entries and busy cycles of every tile instance."""
    instances, lanes, _ = bank.shape
    lane_ids = np.arange(lanes)[None, :]
    never = np.iinfo(np.int64).max

    length = (bank != PAD).sum(axis=2)
    weights = (bank >= 0).sum(axis=2)
    left = length - 2
    fetched = np.zeros((instances, lanes), dtype=np.int64)
    available = np.zeros_like(fetched)
    in_flight = np.zeros((BUFFER_LATENCY, instances, lanes), dtype=np.int64)
    head = np.zeros_like(fetched)
    request = np.full((instances, lanes), -1, dtype=np.int64)
    result_ready = np.full((instances, lanes), never, dtype=np.int64)
    result_full = np.zeros((instances, lanes), dtype=bool)
    priority = np.zeros((instances, lanes), dtype=bool)
    pointer = np.zeros((instances, BANKS), dtype=np.int64)
    last_buffer_lane = np.ones((instances, lanes // 2), dtype=np.int64)
    drain_pointer = np.zeros(instances, dtype=np.int64)
    finish = np.full(instances, -1, dtype=np.int64)

    cycle = 0
    while (finish < 0).any():
        # Word arrivals
        available += in_flight[-1]
        in_flight[1:] = in_flight[:-1].copy()
        in_flight[0] = 0

        # Accumulators to result registers
        moving = (result_ready <= cycle) & ~result_full
        result_full |= moving
        result_ready[moving] = never

        # Bank arbitration
        entry = np.maximum(request, 0)
        request_bank = np.where(request >= 0, np.take_along_axis(bank, entry[:, :, None], 2)[:, :, 0], PAD)
        request_end = np.where(request >= 0, np.take_along_axis(end, entry[:, :, None], 2)[:, :, 0], False)
        blocked = request_end & (result_ready != never)
        wants_bank = (request_bank >= 0) & ~blocked
        bank_index = np.maximum(request_bank, 0)
        distance = (lane_ids - np.take_along_axis(pointer, bank_index, 1)) % lanes
        key = distance + np.where(priority & priority_enabled, 0, lanes)
        key = np.where(wants_bank, key, 4 * lanes)
        rivals = (bank_index[:, :, None] == bank_index[:, None, :]) & wants_bank[:, None, :]
        beaten = (rivals & (key[:, None, :] < key[:, :, None])).any(axis=2)
        granted = wants_bank & ~beaten
        granted_instances, granted_lanes = np.nonzero(granted)
        pointer[granted_instances, bank_index[granted]] = (granted_lanes + 1) % lanes

        # Request register and FIFO pop
        completed = granted | ((request >= 0) & (request_bank < 0))
        result_ready[completed & request_end] = cycle + RESULT_LATENCY
        left -= (completed & (request_bank != HEADER)).astype(np.int64)
        request[completed] = -1
        loading = (request < 0) & (head < available)
        request[loading] = head[loading]
        head += loading

        # Weight buffer reads, alternated between the two lanes of a buffer
        wants_word = (fetched < length) & (fetched - head + WORD_ENTRIES <= FIFO_ENTRIES)
        even = wants_word[:, 0::2]
        odd = wants_word[:, 1::2]
        serve_odd = odd & (~even | (last_buffer_lane == 0))
        serve_even = even & ~serve_odd
        served = np.zeros_like(wants_word)
        served[:, 0::2] = serve_even
        served[:, 1::2] = serve_odd
        last_buffer_lane = np.where(serve_odd, 1, np.where(serve_even, 0, last_buffer_lane))
        amount = np.where(served, np.minimum(WORD_ENTRIES, length - fetched), 0)
        fetched += amount
        in_flight[0] = amount

        # Drain, one result a cycle
        distance = (lane_ids - drain_pointer[:, None]) % lanes
        candidate = np.where(result_full, distance, lanes)
        chosen = (drain_pointer + candidate.min(axis=1)) % lanes
        draining = candidate.min(axis=1) < lanes
        result_full[np.flatnonzero(draining), chosen[draining]] = False
        drain_pointer = np.where(draining, chosen + 1, drain_pointer) % lanes

        # Priority from entries left, registered
        priority = left * lanes > left.sum(axis=1, keepdims=True)

        # Tile done
        idle = (head >= length) & (request < 0) & (result_ready == never) & ~result_full
        newly_done = idle.all(axis=1) & (finish < 0)
        finish[newly_done] = cycle + 1
        cycle += 1

    return weights.sum(axis=1), finish + ROUND_TRIP


# REPORT

def measure(lanes, uneven, priority_enabled, seed):
    bank, end = build_regions(seed, lanes, uneven)
    entries, busy = simulate(bank, end, priority_enabled)
    tile_rate = entries / busy
    return {
        "lane": entries.sum() / busy.sum() / lanes,
        "tile": entries.sum() / busy.sum(),
        "lowest": tile_rate.min(),
        "under": int((tile_rate.reshape(FILLS, TILES).min(axis=1) < TARGET_PER_LANE * lanes).sum()),
    }


def main():
    parser = argparse.ArgumentParser(description="Entries retired per cycle by the tile cycle model.")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print(f"{TILES} tiles x {FILLS} fills, {INPUTS} inputs at {DENSITY:.0%} density, random indices")
    print("Lanes  Lists a lane  Priority  Lane/cycle  Tile/cycle  Lowest tile  Fills under 0.7/lane")
    for lanes in (6, 8, 10):
        for uneven in (False, True):
            seed = arguments.seed * 1000 + lanes * 10 + int(uneven)
            for priority_enabled in (False, True):
                figures = measure(lanes, uneven, priority_enabled, seed)
                lists = "4 or 5" if uneven else "4"
                priority = "on" if priority_enabled else "off"
                print(f"{lanes:5d}  {lists:>12}  {priority:>8}"
                      f"  {figures['lane']:10.3f}  {figures['tile']:10.2f}  {figures['lowest']:11.2f}"
                      f"  {figures['under']:10d} of {FILLS}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Bit-exact transaction model of npu_top, written from the interface specification."""

import argparse
import sys

import numpy as np

TILES = 8
LANES = 8
BUFFERS = 4
ENTRIES_PER_WORD = 8
REGION_ENTRIES = 1024
FEATURES = 4096
TOKENS = 4
COUNTER_MASK = 0xFFFFFFFF

# ENTRY FIELDS
INDEX_MASK = 0x0FFF
SIGN = 1 << 12
END_OF_LIST = 1 << 13
NULL = 1 << 14

# REGISTER MAP
ID_ADDRESS = 0x000
CONFIG_ADDRESS = 0x004
STREAM_ERRORS_ADDRESS = 0x00C
MBIST_REFUSED_ADDRESS = 0x010
GROUPS_ADDRESS = 0x014
RETIRED_ADDRESS = 0x040
LANE_ERRORS_ADDRESS = 0x060
ID_VALUE = 0x4E505501

# STREAM DESTINATIONS
FILL_DEST = 8
MAX_BEATS = 256

# OUTPUT BEAT FIELDS
LANE_SHIFT = 32
TILE_SHIFT = 35
LIST_SHIFT = 38
PARITY_SHIFT = 47
END_OF_GROUP = 1 << 48


class UndefinedRead(Exception):
    """A lane read a weight entry or an activation that holds no defined value."""


# ENCODING HELPERS

def weight_entry(index=0, subtract=False, end=False, null=False):
    flags = (SIGN if subtract else 0) | (END_OF_LIST if end else 0) | (NULL if null else 0)
    return (index & INDEX_MASK) | flags


def region_entries(lists):
    """Entries of one lane region. lists holds (scale, [(index, subtract), ...]); an empty list is null."""
    body = []
    for scale, weights in lists:
        body.append(scale & 0xFFFF)
        if not weights:
            body.append(weight_entry(null=True, end=True))
            continue
        for position, (index, subtract) in enumerate(weights):
            body.append(weight_entry(index, subtract, position == len(weights) - 1))
    entries = [len(lists), len(body)] + body
    if len(entries) > REGION_ENTRIES:
        raise ValueError("region holds more than 1,024 entries")
    return entries


def weight_load_beats(regions, beats=None):
    """Beats of a weight load from the entry lists of lanes 0 to 7 (missing lanes are written 0)."""
    regions = list(regions) + [[]] * (LANES - len(regions))
    if beats is None:
        words = max((len(region) + ENTRIES_PER_WORD - 1) // ENTRIES_PER_WORD for region in regions)
        beats = max(2, 2 * words)
    result = []
    for beat in range(beats):
        data = 0
        for buffer in range(BUFFERS):
            region = regions[2 * buffer + (beat & 1)]
            first = ENTRIES_PER_WORD * (beat >> 1)
            for slot in range(ENTRIES_PER_WORD):
                if first + slot < len(region):
                    data |= (region[first + slot] & 0xFFFF) << (128 * buffer + 16 * slot)
        result.append(data)
    return result


def fill_beats(activations, beats=MAX_BEATS):
    """Beats of an activation fill from a (4096, 4) array of INT8 values."""
    values = np.asarray(activations, dtype=np.int64) & 0xFF
    words = values[:, 0] | (values[:, 1] << 8) | (values[:, 2] << 16) | (values[:, 3] << 24)
    result = []
    for beat in range(beats):
        data = 0
        for bank in range(16):
            data |= int(words[16 * beat + bank]) << (32 * bank)
        result.append(data)
    return result


def requantize(accumulator, scale, shift):
    rounding = (1 << (shift - 1)) if shift else 0
    value = (accumulator * scale + rounding) >> shift
    return max(-128, min(127, value))


def result_beat(tile, lane, number, parity, outputs):
    packed = 0
    for token, value in enumerate(outputs):
        packed |= (value & 0xFF) << (8 * token)
    return packed | lane << LANE_SHIFT | tile << TILE_SHIFT | number << LIST_SHIFT | parity << PARITY_SHIFT


def end_beat(parity):
    return END_OF_GROUP | parity << PARITY_SHIFT


def drain_word(lane, number, scale, sums):
    """Tile drain beat of one lane result."""
    word = 0
    for token, value in enumerate(sums):
        word |= (value & 0xFFFFF) << (20 * token)
    return word | scale << 80 | number << 96 | lane << 105


class Group:
    """Expected output of one token group: each lane's beats in list order, then the end beat."""

    def __init__(self, parity):
        self.parity = parity
        self.lanes = {}
        self.sums = {}
        self.end = end_beat(parity)

    def sorted_beats(self):
        beats = [beat for key in sorted(self.lanes) for beat in self.lanes[key]]
        return [(beat, 0) for beat in beats] + [(self.end, 1)]


# MODEL

class NpuModel:
    def __init__(self):
        self.weights = np.zeros((TILES, LANES, REGION_ENTRIES), dtype=np.int64)
        self.weights_defined = np.zeros((TILES, LANES, REGION_ENTRIES), dtype=bool)
        self.activations = np.zeros((FEATURES, TOKENS), dtype=np.int64)
        self.activations_defined = np.zeros(FEATURES, dtype=bool)
        self.reset()

    def reset(self):
        # SRAM contents survive rst_n but are not used again until rewritten.
        self.weights_defined[:] = False
        self.activations_defined[:] = False
        self.loaded = np.zeros((TILES, LANES), dtype=bool)
        self.shift = 0
        self.parity = 0
        self.stream_errors = 0
        self.mbist_refused = 0
        self.groups = 0
        self.retired = [0] * TILES
        self.lane_errors = [0] * TILES

    # REGISTER PORT

    def write_register(self, address, data):
        if address & 0xFFC == CONFIG_ADDRESS:
            self.shift = data & 0x1F

    def read_register(self, address):
        address &= 0xFFC
        if address == ID_ADDRESS:
            return ID_VALUE
        if address == CONFIG_ADDRESS:
            return self.shift
        if address == STREAM_ERRORS_ADDRESS:
            return self.stream_errors & COUNTER_MASK
        if address == MBIST_REFUSED_ADDRESS:
            return self.mbist_refused & COUNTER_MASK
        if address == GROUPS_ADDRESS:
            return self.groups & COUNTER_MASK
        if RETIRED_ADDRESS <= address < RETIRED_ADDRESS + 4 * TILES:
            return self.retired[(address - RETIRED_ADDRESS) // 4] & COUNTER_MASK
        if LANE_ERRORS_ADDRESS <= address < LANE_ERRORS_ADDRESS + 4 * TILES:
            return self.lane_errors[(address - LANE_ERRORS_ADDRESS) // 4] & COUNTER_MASK
        return 0

    # INPUT STREAM

    def packet(self, dest, beats):
        """Apply one packet. An activation fill returns the Group it starts, anything else None."""
        if not beats:
            raise ValueError("a packet has at least one beat")
        if dest > FILL_DEST:
            self.stream_errors += 1
            return None
        if len(beats) > MAX_BEATS:
            self.stream_errors += 1
            beats = beats[:MAX_BEATS]
        if dest == FILL_DEST:
            for index, data in enumerate(beats):
                self.write_activation_word(index, data)
            return self.run_group()
        self.loaded[dest, :] = False
        for index, data in enumerate(beats):
            self.write_weight_word(dest, index, data)
        return None

    def write_weight_word(self, tile, index, data):
        parity = index & 1
        first = ENTRIES_PER_WORD * (index >> 1)
        for buffer in range(BUFFERS):
            lane = 2 * buffer + parity
            for slot in range(ENTRIES_PER_WORD):
                self.weights[tile, lane, first + slot] = (data >> (128 * buffer + 16 * slot)) & 0xFFFF
            self.weights_defined[tile, lane, first:first + ENTRIES_PER_WORD] = True
            if index < 2:
                self.loaded[tile, lane] = True

    def write_activation_word(self, index, data):
        for bank in range(16):
            feature = 16 * index + bank
            word = (data >> (32 * bank)) & 0xFFFFFFFF
            for token in range(TOKENS):
                byte = (word >> (8 * token)) & 0xFF
                self.activations[feature, token] = byte - 256 if byte & 0x80 else byte
            self.activations_defined[feature] = True

    # MBIST

    def mbist(self):
        # March C- ends on a w0 element, so a good macro is left all zero.
        self.weights[:] = 0
        self.weights_defined[:] = True
        self.activations[:] = 0
        self.activations_defined[:] = True
        self.loaded[:] = False

    def refuse_mbist(self):
        self.mbist_refused += 1

    # TOKEN GROUP

    def entry(self, tile, lane, position):
        if not self.weights_defined[tile, lane, position]:
            raise UndefinedRead(f"tile {tile} lane {lane} entry {position}")
        return int(self.weights[tile, lane, position])

    def walk_lane(self, tile, lane):
        """Results (list number, scale, sums) of one lane, its retired entries and its region error."""
        results = []
        retired = 0
        position = 2
        count = self.entry(tile, lane, 0)
        for number in range(count):
            if position >= REGION_ENTRIES:
                return results, retired, True
            scale = self.entry(tile, lane, position)
            position += 1
            sums = [0] * TOKENS
            while True:
                if position >= REGION_ENTRIES:
                    return results, retired, True
                entry = self.entry(tile, lane, position)
                position += 1
                retired += 1
                if not entry & NULL:
                    feature = entry & INDEX_MASK
                    if not self.activations_defined[feature]:
                        raise UndefinedRead(f"tile {tile} lane {lane} feature {feature}")
                    for token in range(TOKENS):
                        value = int(self.activations[feature, token])
                        sums[token] += -value if entry & SIGN else value
                if entry & END_OF_LIST:
                    break
            results.append((number, scale, sums))
        return results, retired, False

    def run_group(self):
        group = Group(self.parity)
        for tile in range(TILES):
            for lane in range(LANES):
                if not self.loaded[tile, lane]:
                    continue
                results, retired, error = self.walk_lane(tile, lane)
                self.retired[tile] += retired
                self.lane_errors[tile] += int(error)
                if not results:
                    continue
                group.lanes[(tile, lane)] = [
                    result_beat(tile, lane, number, self.parity,
                                [requantize(value, scale, self.shift) for value in sums])
                    for number, scale, sums in results]
                group.sums[(tile, lane)] = results
        self.groups += 1
        self.parity ^= 1
        return group

    # WORKLOADS

    def run(self, workload):
        """Apply a workload and return its groups in order.

        A workload is a list of transactions, each applied whole and in order:
        ("config", shift), ("write", address, data), ("packet", dest, beats),
        ("mbist",), ("mbist_refused",) and ("reset",).
        """
        groups = []
        for transaction in workload:
            kind = transaction[0]
            if kind == "config":
                self.write_register(CONFIG_ADDRESS, transaction[1])
            elif kind == "write":
                self.write_register(transaction[1], transaction[2])
            elif kind == "packet":
                group = self.packet(transaction[1], transaction[2])
                if group is not None:
                    groups.append(group)
            elif kind == "mbist":
                self.mbist()
            elif kind == "mbist_refused":
                self.refuse_mbist()
            elif kind == "reset":
                self.reset()
            else:
                raise ValueError(f"unknown transaction {kind}")
        return groups


def expected_groups(workload):
    return NpuModel().run(workload)


def check_stream(groups, observed):
    """Compare observed (tdata, tlast) beats with the expected groups and return the mismatches."""
    errors = []
    position = 0
    for number, group in enumerate(groups):
        pending = {key: list(beats) for key, beats in group.lanes.items()}
        while True:
            if position >= len(observed):
                errors.append(f"group {number}: stream ends early")
                return errors
            data, last = observed[position]
            position += 1
            if data & END_OF_GROUP or last:
                left = sum(len(beats) for beats in pending.values())
                if data != group.end or not last:
                    errors.append(f"group {number}: end beat {data:032x} last {last}")
                if left:
                    errors.append(f"group {number}: end of group with {left} results missing")
                break
            key = ((data >> TILE_SHIFT) & 7, (data >> LANE_SHIFT) & 7)
            if not pending.get(key):
                errors.append(f"group {number}: unexpected beat {data:032x}")
            elif pending[key][0] != data:
                errors.append(f"group {number}: tile {key[0]} lane {key[1]} beat {data:032x}, "
                              f"expected {pending[key][0]:032x}")
            else:
                pending[key].pop(0)
    if position < len(observed):
        errors.append(f"{len(observed) - position} beats after the last group")
    return errors


# SELF-TEST

def self_test():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append(f"{name}: got {got!r}, expected {wanted!r}")

    # Requantization
    cases = [
        ((5, 1, 1), 3), ((-5, 1, 1), -2), ((6, 1, 2), 2), ((-6, 1, 2), -1),
        ((-7, 2, 0), -14), ((127, 1, 0), 127), ((128, 1, 0), 127),
        ((-128, 1, 0), -128), ((-129, 1, 0), -128),
        ((254, 1, 1), 127), ((255, 1, 1), 127), ((-256, 1, 1), -128), ((-258, 1, 1), -128),
        ((1000, 300, 8), 127), ((-1000, 300, 8), -128), ((1000, 0, 5), 0),
        ((130688, 65535, 31), 4), ((-130688, 65535, 31), -4), ((1, 1, 31), 0), ((-1, 1, 31), 0),
    ]
    for arguments, wanted in cases:
        expect(f"requantize{arguments}", requantize(*arguments), wanted)

    # Encoding
    lane0 = [2, 5, 1, 5, 0x3009, 2, 0x6000]
    lane5 = [1, 4, 3, 0x1010, 0x1010, 0x2009]
    expect("region lane 0", region_entries([(1, [(5, False), (9, True)]), (2, [])]), lane0)
    expect("region lane 5", region_entries([(3, [(16, True), (16, True), (9, False)])]), lane5)
    load = weight_load_beats([lane0, [], [], [], [], lane5])
    expect("load beat 0", load[0], 0x0000_6000_0002_3009_0005_0001_0005_0002)
    expect("load beat 1", load[1], 0x0000_0000_2009_1010_1010_0003_0004_0001 << 256)

    activations = np.zeros((FEATURES, TOKENS), dtype=np.int64)
    activations[0] = (3, -4, 5, -6)
    activations[5] = (10, 20, 30, 40)
    activations[9] = (1, -2, 3, -128)
    activations[16] = (-128, 127, 0, -1)
    fill = fill_beats(activations, 2)
    expect("fill beat 0", (fill[0] >> 160) & 0xFFFFFFFF, 0x281E140A)
    expect("fill beat 1", fill[1] & 0xFFFFFFFF, 0xFF007F80)

    # Subtract, null list, saturation, parity
    model = NpuModel()
    workload = [("packet", 3, load), ("packet", FILL_DEST, fill),
                ("config", 1), ("packet", FILL_DEST, fill)]
    groups = model.run(workload)
    expect("group 0 sums", groups[0].sums[(3, 0)], [(0, 1, [9, 22, 27, 168]), (1, 2, [0, 0, 0, 0])])
    expect("group 0 tile 3 lane 0", groups[0].lanes[(3, 0)], [0x18_7F1B1609, 0x58_0000_0000])
    expect("group 0 tile 3 lane 5", groups[0].lanes[(3, 5)], [0x1D_8009807F])
    expect("group 0 lanes", sorted(groups[0].lanes), [(3, 0), (3, 5)])
    expect("group 0 end", groups[0].end, 0x1_0000_0000_0000)
    expect("group 1 tile 3 lane 0", groups[1].lanes[(3, 0)], [0x8018_540E0B05, 0x8058_0000_0000])
    expect("group 1 tile 3 lane 5", groups[1].lanes[(3, 5)], [0x801D_8005807F])
    expect("group 1 end", groups[1].end, 0x1_8000_0000_0000)
    expect("drain word", drain_word(5, 0, 3, [257, -256, 3, -126]),
           0xA00_0003_FFF82_00003_FFF00_00101)
    expect("retired after two groups", model.read_register(RETIRED_ADDRESS + 12), 12)
    expect("groups", model.read_register(GROUPS_ADDRESS), 2)
    expect("config", model.read_register(CONFIG_ADDRESS), 1)

    # Short load: lane 5 is not reached and stays idle
    group = model.run([("packet", 3, load[:1]), ("packet", FILL_DEST, fill)])[0]
    expect("short load lanes", sorted(group.lanes), [(3, 0)])
    expect("short load parity", group.lanes[(3, 0)][0] >> PARITY_SHIFT & 1, 0)

    # Region stop
    stop = [2, 1022, 1, weight_entry(5, end=True), 1] + [weight_entry(9)] * 1019
    exact = [1, 1022, 1] + [weight_entry(16)] * 1020 + [weight_entry(16, end=True)]
    over = [2, 1022, 1] + [weight_entry(16)] * 1020 + [weight_entry(16, end=True)]
    long_load = weight_load_beats([[0], stop, [0], exact, [0], over]) + [1]
    expect("long load beats", len(long_load), 257)
    group = model.run([("packet", 6, long_load), ("packet", FILL_DEST, fill)])[0]
    expect("region stop result", group.lanes[(6, 1)], [result_beat(6, 1, 0, 1, [5, 10, 15, 20])])
    expect("exact fit result", group.lanes[(6, 3)], [0x8033_80007F80])
    expect("over count result", [beat & 0xFFFFFFFF for beat in group.lanes[(6, 5)]], [0x80_00_7F_80])
    expect("region stop errors", model.read_register(LANE_ERRORS_ADDRESS + 24), 2)
    expect("region stop retired", model.read_register(RETIRED_ADDRESS + 24), 1020 + 1021 + 1021)
    expect("long packet error", model.read_register(STREAM_ERRORS_ADDRESS), 1)

    # Undefined destination, MBIST, list count 0
    model.run([("packet", 9, [5, 6]), ("mbist",)])
    expect("bad destination error", model.read_register(STREAM_ERRORS_ADDRESS), 2)
    group = model.run([("packet", FILL_DEST, fill)])[0]
    expect("after MBIST", (group.lanes, group.end), ({}, 0x1_0000_0000_0000))
    group = model.run([("packet", 0, [1]), ("packet", FILL_DEST, fill)])[0]
    expect("zero tail lanes", group.lanes, {})
    expect("zero tail errors", model.read_register(LANE_ERRORS_ADDRESS), 1)
    expect("zero tail retired", model.read_register(RETIRED_ADDRESS), 1021)
    expect("groups at end", model.read_register(GROUPS_ADDRESS), 6)

    # Reset
    model.run([("mbist_refused",), ("reset",)])
    expect("counters after reset", [model.read_register(address) for address in (0x4, 0xC, 0x10, 0x14, 0x40)],
           [0, 0, 0, 0, 0])
    try:
        model.run([("packet", 3, load), ("packet", FILL_DEST, fill[:1])])
        failures.append("read of an undefined feature after reset was not flagged")
    except UndefinedRead:
        pass

    # Stream order
    expected = expected_groups(workload)
    stream = expected[0].sorted_beats() + expected[1].sorted_beats()
    expect("stream in order", check_stream(expected, stream), [])
    reordered = [stream[2], stream[0], stream[1]] + stream[3:]
    expect("stream across lanes", check_stream(expected, reordered), [])
    swapped = [stream[1], stream[0]] + stream[2:]
    expect("stream lane order", len(check_stream(expected, swapped)) > 0, True)
    early = [stream[0], stream[3], stream[1], stream[2]] + stream[4:]
    expect("stream early end", len(check_stream(expected, early)) > 0, True)

    for failure in failures:
        print("FAIL", failure)
    print("self-test", "FAIL" if failures else "PASS", f"({len(failures)} failures)")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())

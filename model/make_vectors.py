#!/usr/bin/env python3
"""Write tests/cases/model_vectors.hex, a complete top-level case with its expected output.

The first line is a comment naming this script and its seed, to be skipped with $fgets. Every other
line is one record, a letter and its fields separated by single spaces, in stream order:

    C <shift>                 decimal, write CONFIG before any beat is sent
    W <tdest> <last> <data>   weight-load beat, tdest one hex digit, last 0 or 1, data 128 hex digits
    A <last> <data>           activation-fill beat (TDEST 8)
    E <tdata> <tlast>         expected output beat, tdata 32 hex digits, tlast 0 or 1
    R <address> <value>       expected register value after the last group, 3 and 8 hex digits

Data fields are written most significant digit first, as $fscanf reads them with %h. The E records of
a group follow the A records of the fill that starts it. Within a group the result beats are sorted by
tile, lane and list number, because the order across lanes is free, and the end-of-group beat (tlast 1)
comes last.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import npu_model as npu  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases", "model_vectors.hex")
SHORT_FILL_BEATS = 160


def random_lists(generator, count):
    lists = []
    for _ in range(count):
        scale = int(generator.integers(0, 1 << 16))
        length = int(generator.integers(10, 41))
        indices = generator.choice(npu.FEATURES, size=length, replace=False)
        signs = generator.integers(0, 2, size=length)
        lists.append((scale, [(int(index), bool(sign)) for index, sign in zip(indices, signs)]))
    return lists


def build_workload(seed):
    generator = np.random.default_rng(seed)
    shift = int(generator.integers(16, 19))
    workload = [("config", shift)]

    # Weight loads
    for tile in range(npu.TILES):
        counts = generator.integers(2, 4, size=npu.LANES)
        lane_lists = [random_lists(generator, int(count)) for count in counts]
        lane = int(generator.integers(0, npu.LANES))
        number = int(generator.integers(0, len(lane_lists[lane])))
        lane_lists[lane][number] = (lane_lists[lane][number][0], [])
        if tile == npu.TILES - 1:
            lane_lists[int(generator.integers(0, npu.LANES))] = []
        regions = [npu.region_entries(lists) for lists in lane_lists]
        workload.append(("packet", tile, npu.weight_load_beats(regions)))

    # Activation fills, the second one short so that its upper words keep the first fill
    for beats in (npu.MAX_BEATS, SHORT_FILL_BEATS):
        activations = generator.integers(-128, 128, size=(npu.FEATURES, npu.TOKENS))
        workload.append(("packet", npu.FILL_DEST, npu.fill_beats(activations, beats)))
    return shift, workload


def write_case(path, seed):
    shift, workload = build_workload(seed)
    model = npu.NpuModel()
    model.write_register(npu.CONFIG_ADDRESS, shift)
    lines = [f"# model/make_vectors.py --seed {seed}", f"C {shift}"]
    for transaction in workload[1:]:
        _, dest, beats = transaction
        group = model.packet(dest, beats)
        for number, data in enumerate(beats):
            last = int(number == len(beats) - 1)
            if dest == npu.FILL_DEST:
                lines.append(f"A {last} {data:0128x}")
            else:
                lines.append(f"W {dest:x} {last} {data:0128x}")
        if group is not None:
            lines.extend(f"E {data:032x} {last}" for data, last in group.sorted_beats())

    # Registers
    addresses = [npu.ID_ADDRESS, npu.CONFIG_ADDRESS, npu.STREAM_ERRORS_ADDRESS, npu.GROUPS_ADDRESS]
    addresses += [npu.RETIRED_ADDRESS + 4 * tile for tile in range(npu.TILES)]
    addresses += [npu.LANE_ERRORS_ADDRESS + 4 * tile for tile in range(npu.TILES)]
    lines.extend(f"R {address:03x} {model.read_register(address):08x}" for address in addresses)

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the model case for the top-level testbench.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()
    lines = write_case(arguments.output, arguments.seed)
    counts = {kind: sum(line.startswith(kind + " ") for line in lines) for kind in "CWAER"}
    print(arguments.output, " ".join(f"{kind}={count}" for kind, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())

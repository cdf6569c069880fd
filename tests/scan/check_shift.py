#!/usr/bin/env python3
"""Scan shift verdict"""

import argparse
import collections
import sys

CHAINS = 29
TILES = 4
TILE_CHAINS = 4
FABRIC_CHAIN = 28
MIN_CHECKED_BITS = 256
MIN_MATCHED_BITS = 64
INVERT = str.maketrans("01", "10")


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


# Read a chain list: one line for each flop, chain, position and instance
def chain_lengths(path):
    positions = collections.defaultdict(list)
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 3:
                    positions[int(fields[0])].append(int(fields[1]))
    except (OSError, ValueError) as error:
        fail(f"cannot read the chain list {path}: {error}")
    lengths = {}
    for chain, seen in positions.items():
        if sorted(seen) != list(range(len(seen))):
            fail(f"chain {chain} in {path} has gaps or repeats in its positions")
        lengths[chain] = len(seen)
    return lengths


# Expected length of each top-level chain
def expected_lengths(tile_list, top_list):
    tile = chain_lengths(tile_list)
    top = chain_lengths(top_list)
    for path, chains, allowed in ((tile_list, tile, range(TILE_CHAINS)),
                                  (top_list, top, range(TILES * TILE_CHAINS, CHAINS))):
        unknown = sorted(set(chains) - set(allowed))
        if unknown:
            fail(f"{path} holds chains {unknown}, which the bench does not shift")
    expected = {}
    for chain in range(CHAINS):
        if chain < TILES * TILE_CHAINS:
            source = tile.get(chain % TILE_CHAINS)
        else:
            source = top.get(chain)
        expected[chain] = source
    return expected


# Read the bench's record into one input and one output stream for each chain
def read_record(path):
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read the record {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 3:
            continue
        kind, driven, seen = fields
        if kind == "c" and len(driven) == FABRIC_CHAIN and len(seen) == FABRIC_CHAIN:
            for chain in range(FABRIC_CHAIN):
                inputs[chain].append(driven[FABRIC_CHAIN - 1 - chain])
                outputs[chain].append(seen[FABRIC_CHAIN - 1 - chain])
        elif kind == "h" and len(driven) == 1 and len(seen) == 1:
            inputs[FABRIC_CHAIN].append(driven)
            outputs[FABRIC_CHAIN].append(seen)
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


# Delayed and, for an odd length, inverted input
def expected_output(driven, length):
    delayed = driven[: len(driven) - length]
    return delayed.translate(INVERT) if length % 2 else delayed


# Find the delay, if any, that explains the whole output
def measured_length(driven, seen):
    for delay in range(1, len(driven) - MIN_MATCHED_BITS):
        delayed = driven[: len(driven) - delay]
        if seen[delay:] == delayed.translate(INVERT):
            return delay, "inverted"
        if seen[delay:] == delayed:
            return delay, "not inverted"
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record")
    parser.add_argument("tile_chains")
    parser.add_argument("top_chains")
    arguments = parser.parse_args()

    expected = expected_lengths(arguments.tile_chains, arguments.top_chains)
    inputs, outputs = read_record(arguments.record)

    # Judge each chain
    failures = 0
    for chain in range(CHAINS):
        length = expected[chain]
        driven = inputs[chain]
        seen = outputs[chain]
        if length is None:
            print(f"scan_shift: chain {chain}: FAIL, missing from the chain lists")
            failures += 1
            continue
        checked = len(seen) - length
        if checked < MIN_CHECKED_BITS:
            print(f"scan_shift: chain {chain}: FAIL, length {length}, only {max(checked, 0)} bits shifted out")
            failures += 1
            continue
        if set(driven) - set("01"):
            print(f"scan_shift: chain {chain}: FAIL, the bench drove unknown bits")
            failures += 1
            continue
        wanted = expected_output(driven, length)
        got = seen[length:]
        if got == wanted:
            print(f"scan_shift: chain {chain}: length {length}, {checked} bits checked, PASS")
            continue
        first = next(index for index, (a, b) in enumerate(zip(got, wanted)) if a != b)
        unknown = sum(bit not in "01" for bit in got)
        delay, parity = measured_length(driven, seen)
        found = f"output is the input delayed by {delay}, {parity}" if delay else "output matches no delay"
        print(f"scan_shift: chain {chain}: FAIL, length {length}, first mismatch at shift {first + length} "
              f"(got {got[first]}, expected {wanted[first]}), {unknown} unknown bits; {found}")
        failures += 1

    # Verdict
    if failures:
        fail(f"{failures} of {CHAINS} chains")
    print(f"scan_shift: PASS, {CHAINS} chains")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# lanes_vectors.py : stimulus and expected weights for the lane testbench
# ============================================================================
"""Write issue-bus stimulus and expected lane outputs for dsl_lanes.

One line per clock cycle. The expected line for a cycle is the lane output
bus 11 edges after that cycle's issue. Weights follow STAYLA-DSL
Specification, section 4.4; the testbench checks that the group's features
arrive with the weights.
"""
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
from dsl_tables import EXP_TABLE  # noqa: E402

LATENCY = 11
SCRIPT = "tests/unit/lanes/lanes_vectors.py"


# Reference weight
def weight(bin_index, mean, inv):
    depth = (2 + bin_index) * 128
    distance = depth - mean
    product = distance * inv
    t = max(-32768, min(32767, product >> 8))
    if abs(t) > 12288:
        return 0
    a = abs(t)
    x = (a * a * 47274) >> 28
    n = x >> 12
    f = x & 4095
    segment = f >> 6
    r = f & 63
    c0, c1, c2 = EXP_TABLE[segment]
    y = c0 - ((c1 * r) >> 6) + ((c2 * r * r) >> 12)
    v = y >> n
    return (v + 2048) >> 12


def t_value(bin_index, mean, inv):
    return max(-32768, min(32767, (((2 + bin_index) * 128 - mean) * inv) >> 8))


# Cycle records
def idle():
    return {"rst_n": 1, "group": 0, "mark": 0, "mean": 0, "inv": 0, "features": [0] * 16, "slots": []}


def random_features(rng, extremes=False):
    if extremes:
        return [rng.choice((-128, 127)) for _ in range(16)]
    return [rng.randint(-128, 127) for _ in range(16)]


def group(rng, lanes, mean, inv, bins, valid=None, mark=0, features=None):
    slots = []
    for lane in range(lanes):
        slots.append({
            "valid": 1 if valid is None else valid[lane],
            "bank": rng.randint(0, 7),
            "addr": rng.randint(0, 63),
            "bin": bins[lane],
        })
    return {"rst_n": 1, "group": 1, "mark": mark, "mean": mean, "inv": inv,
            "features": features if features is not None else random_features(rng), "slots": slots}


def sweep_groups(rng, lanes):
    """Every |t| from 0 to 12300 with inv = 1.0, so t equals z - m."""
    cycles = []
    for residue in range(128):
        targets = list(range(residue, 12301, 128))
        for first in range(0, len(targets), lanes):
            chunk = targets[first:first + lanes]
            sign = rng.choice((1, -1))
            chunk = [sign * value for value in chunk]
            low = min(chunk)
            high = max(chunk)
            # z_j = m + t_j must stay inside the bin range 256..16512
            m_low = max(0, 256 - low)
            m_high = min(65535, 16512 - high)
            m_low += (-(m_low + chunk[0])) % 128
            choices = list(range(m_low, m_high + 1, 128))
            mean = rng.choice(choices)
            bins = [(mean + value) // 128 - 2 for value in chunk]
            bins += [rng.randint(0, 127) for _ in range(lanes - len(bins))]
            valid = [1] * len(chunk) + [0] * (lanes - len(chunk))
            cycles.append(group(rng, lanes, mean, 256, bins, valid))
    rng.shuffle(cycles)
    return cycles


def edge_groups(rng, lanes):
    """Bins that land exactly on |t| = 12288 and 12289 for varied inv sigma."""
    cycles = []
    found = 0
    while found < 400:
        inv = rng.randint(256, 32640)
        k = rng.randint(0, 127)
        z = (2 + k) * 128
        target = rng.choice((12288, 12289, -12288, -12289))
        distance = (target * 256) // inv
        for candidate in range(distance - 3, distance + 4):
            mean = z - candidate
            if 0 <= mean <= 65535 and t_value(k, mean, inv) == target:
                bins = [k] + [rng.randint(0, 127) for _ in range(lanes - 1)]
                cycles.append(group(rng, lanes, mean, inv, bins))
                found += 1
                break
    return cycles


def corner_groups(rng, lanes):
    cycles = []
    for mean in (0, 65535, 256, 16512, 128, 8320):
        for inv in (256, 32640, 4096, 1000):
            for bins in ([0] * lanes, [127] * lanes, [rng.randint(0, 127) for _ in range(lanes)]):
                cycles.append(group(rng, lanes, mean, inv, bins, features=random_features(rng, True)))
    # t = 0 in every lane: mean on a bin centre
    for _ in range(40):
        k = rng.randint(0, 127)
        bins = [k] * lanes
        cycles.append(group(rng, lanes, (2 + k) * 128, rng.randint(256, 32640), bins,
                            features=random_features(rng, True)))
    return cycles


def random_group(rng, lanes):
    mean = rng.choice((rng.randint(0, 65535), rng.randint(0, 17000)))
    inv = rng.choice((rng.randint(256, 32640), rng.randint(256, 2048)))
    centre = ((mean + 64) >> 7) - 2
    bins = [min(127, max(0, centre - 8 + rng.randint(0, 15))) for _ in range(lanes)]
    valid = [rng.randint(0, 3) != 0 for _ in range(lanes)]
    mark = 1 if rng.randint(0, 9) == 0 else 0
    return group(rng, lanes, mean, inv, bins, [int(v) for v in valid], mark)


def schedule(rng, lanes):
    cycles = [dict(idle(), rst_n=0) for _ in range(6)]
    # Isolated group for the latency check
    cycles += [idle() for _ in range(3)]
    cycles.append(group(rng, lanes, 1000, 4096, [5] * lanes))
    cycles += [idle() for _ in range(15)]
    bulk = sweep_groups(rng, lanes) + edge_groups(rng, lanes) + corner_groups(rng, lanes)
    bulk += [random_group(rng, lanes) for _ in range(3000)]
    rng.shuffle(bulk)
    for index, record in enumerate(bulk):
        cycles.append(record)
        gap = rng.randint(0, 9)
        if gap == 0:
            cycles += [idle() for _ in range(rng.randint(1, 3))]
        elif gap == 1:
            # garbage with the group flag low must not appear at the output
            junk = random_group(rng, lanes)
            junk["group"] = 0
            junk["mark"] = 0
            for slot in junk["slots"]:
                slot["valid"] = 0
            cycles.append(junk)
        if index == len(bulk) // 2:
            # reset in mid-stream: everything in flight is dropped
            for _ in range(3):
                junk = random_group(rng, lanes)
                junk["rst_n"] = 0
                cycles.append(junk)
    cycles += [idle() for _ in range(LATENCY + 2)]
    return cycles


# Encoding
def encode_input(record, lanes):
    word = record["rst_n"]
    word = (word << 1) | record["group"]
    word = (word << 1) | record["mark"]
    word = (word << 16) | record["mean"]
    word = (word << 16) | record["inv"]
    features = 0
    for channel, value in enumerate(record["features"]):
        features |= (value & 0xFF) << (8 * channel)
    word = (word << 128) | features
    slots = record["slots"] or [{"valid": 0, "bank": 0, "addr": 0, "bin": 0}] * lanes
    for lane in reversed(range(lanes)):
        slot = slots[lane]
        word = (word << 1) | slot["valid"]
        word = (word << 3) | slot["bank"]
        word = (word << 6) | slot["addr"]
        word = (word << 7) | slot["bin"]
    return word


def encode_expected(cycles, index, lanes):
    record = cycles[index]
    window = cycles[index:index + LATENCY]
    alive = all(cycle["rst_n"] for cycle in window) and len(window) == LATENCY
    group_valid = record["group"] if alive else 0
    word = group_valid
    word = (word << 1) | (record["mark"] if alive else 0)
    slots = record["slots"] or [{"valid": 0, "bank": 0, "addr": 0, "bin": 0}] * lanes
    for lane in reversed(range(lanes)):
        slot = slots[lane]
        valid = slot["valid"] if alive else 0
        value = weight(slot["bin"], record["mean"], record["inv"]) if valid else 0
        word = (word << 1) | valid
        word = (word << 3) | (slot["bank"] if valid else 0)
        word = (word << 6) | (slot["addr"] if valid else 0)
        word = (word << 9) | value
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(ROOT / "build/lanes/vectors"))
    args = parser.parse_args()

    # Spot values given in the specification
    assert weight(0, 256, 256) == 256
    assert weight(96, 98 * 128 - 12288, 256) == 3
    assert weight(96, 98 * 128 - 12289, 256) == 0

    rng = random.Random(args.seed)
    cycles = schedule(rng, args.lanes)
    input_width = 163 + 17 * args.lanes
    expected_width = 2 + 19 * args.lanes
    header = f"// Generated by {SCRIPT} --lanes {args.lanes} --seed {args.seed}; do not edit\n"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / f"lanes{args.lanes}_issue.hex", "w") as handle:
        handle.write(header)
        for record in cycles:
            handle.write(f"{encode_input(record, args.lanes):0{(input_width + 3) // 4}x}\n")
    with open(out / f"lanes{args.lanes}_expected.hex", "w") as handle:
        handle.write(header)
        for index in range(len(cycles)):
            handle.write(f"{encode_expected(cycles, index, args.lanes):0{(expected_width + 3) // 4}x}\n")
    print(f"{len(cycles)} cycles written for LANES = {args.lanes}")


if __name__ == "__main__":
    main()

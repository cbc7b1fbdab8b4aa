#!/usr/bin/env python3
# ============================================================================
# front_golden.py : stimulus and expected slots for the front testbench
# ============================================================================
"""Write the ray table, configuration sets, pixel stream and expected
descriptors for tb_front, and the inverse sigma table for tb_inv_sigma.

The arithmetic follows the STAYLA-DSL Specification, sections 4.1 to 4.3.
"""
import argparse
import math
import random
from pathlib import Path

SLOTS = 16
SPARE_COLUMNS = range(1000, 1024)

# Pixel control flags
CHANGE_AT_PREVIOUS = 1
CHANGE_AT_HANDSHAKE = 2
DRAIN_FIRST = 4
TIMED = 8


def rsqrt(index):
    return round((1 << 18) / math.sqrt(index + 0.5))


def inverse_sigma(variance):
    clamped = max(variance, 4)
    leading = 16 - clamped.bit_length()
    exponent = leading >> 1
    normalized = (clamped << (2 * exponent)) & 0xFFFF
    return rsqrt(normalized >> 8) >> (6 - exponent)


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def slots_of(pixel, config, table):
    """Per slot (valid, bank, addr, bin) for one pixel."""
    pitch, tile_x, tile_y, cam_x, cam_y = config
    entry = table[pixel["column"]]
    step_x = signed16(entry & 0xFFFF)
    step_y = signed16(entry >> 16)
    origin_x = cam_x[pixel["camera"]]
    origin_y = cam_y[pixel["camera"]]
    centre = ((pixel["mean"] + 64) >> 7) - 2
    result = []
    for slot in range(SLOTS):
        k = centre - 8 + slot
        px = origin_x + (((2 + k) * step_x) >> 7)
        py = origin_y + (((2 + k) * step_y) >> 7)
        cx = (px - tile_x) >> pitch
        cy = (py - tile_y) >> pitch
        inside = 0 <= cx <= 31 and 0 <= cy <= 15
        valid = 0 <= k <= 127 and inside
        if valid:
            result.append((1, cx & 7, ((cy & 15) << 2) | ((cx >> 3) & 3), k & 127))
        else:
            result.append((0, 0, 0, 0))
    return result


def contention_free(slots):
    """True when each window of four-slot groups holds distinct banks."""
    for window in (slots[0:8], slots[8:16]):
        banks = [bank for valid, bank, _, _ in window if valid]
        if len(banks) != len(set(banks)):
            return False
    return True


def random_config(rng, pitch=None):
    pitch = rng.choice([6, 7, 8, 8, 9]) if pitch is None else pitch
    tile_x = rng.randint(-3000, 3000)
    tile_y = rng.randint(-3000, 3000)
    extent_x = (32 << pitch)
    extent_y = (16 << pitch)
    cam_x = [tile_x + rng.randint(0, extent_x) for _ in range(4)]
    cam_y = [tile_y + rng.randint(0, extent_y) for _ in range(4)]
    clip = lambda v: max(-32768, min(32767, v))
    return (pitch, clip(tile_x), clip(tile_y), [clip(v) for v in cam_x], [clip(v) for v in cam_y])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Ray table
    table = [rng.randint(0, 0xFFFFFFFF) for _ in range(1024)]
    for column in range(0, 8):
        # One cell per bin at a 0.5 m pitch, along x, y or the diagonal
        step_x = [16384, -16384, 16384, -16384, 16384, -16384, 16384, 16384][column]
        step_y = [0, 0, 16384, 16384, -16384, -16384, 8192, -8192][column]
        table[column] = ((step_y & 0xFFFF) << 16) | (step_x & 0xFFFF)
    for column in range(8, 16):
        # Nearly vertical rays: every bin in one cell
        table[column] = ((rng.randint(-20, 20) & 0xFFFF) << 16) | (rng.randint(-20, 20) & 0xFFFF)
    for column in range(16, 200):
        table[column] = ((rng.randint(-2500, 2500) & 0xFFFF) << 16) | (rng.randint(-2500, 2500) & 0xFFFF)

    configs = []
    pixels = []

    def add_pixel(config_index, change, gap, flags=0, last=0, **fields):
        pixel = {
            "features": [rng.randint(0, 255) for _ in range(16)],
            "mean": rng.randint(0, 0x0FFF),
            "variance": rng.randint(0, 0x3FFF),
            "camera": rng.randint(0, 3),
            "column": rng.randint(0, 999),
        }
        pixel.update(fields)
        pixel.update({"config": config_index, "change": change, "gap": gap, "flags": flags, "last": last})
        pixels.append(pixel)

    def new_config(**kwargs):
        configs.append(random_config(rng, **kwargs))
        return len(configs) - 1

    # Random traffic with configuration changes at both boundaries
    current = new_config()
    for index in range(160):
        change = 0
        if index > 0 and rng.random() < 0.08:
            current = new_config()
            change = rng.choice([CHANGE_AT_PREVIOUS, CHANGE_AT_HANDSHAKE])
        column = rng.choice([rng.randint(16, 199), rng.randint(16, 199), rng.randint(0, 999), rng.randint(0, 15)])
        add_pixel(current, change, rng.choice([0, 0, 0, 1, 2, 5, 9]), column=column,
                  mean=rng.choice([rng.randint(0, 0x0FFF), rng.randint(0, 0x2000), rng.randint(0, 0xFFFF)]),
                  last=int(index == 159))

    # Sustained contention-free stream at 0.5 m pitch
    stream = new_config(pitch=7)
    for index in range(48):
        flags = DRAIN_FIRST if index == 0 else 0
        add_pixel(stream, CHANGE_AT_HANDSHAKE if index == 0 else 0, 0, flags=flags,
                  column=rng.randint(0, 7), mean=rng.randint(0, 0x1400), last=int(index == 47))

    # Heavy contention: single-cell rays mixed with random ones, back to back
    current = new_config()
    for index in range(60):
        column = rng.randint(8, 15) if rng.random() < 0.7 else rng.randint(16, 199)
        add_pixel(current, CHANGE_AT_HANDSHAKE if index == 0 else 0, 0, column=column,
                  mean=rng.randint(0x0100, 0x0C00), last=int(index == 59))

    # Edge cases
    for pitch in (0, 15, 4, 12):
        current = new_config(pitch=pitch)
        first = True
        for mean in (0, 1, 63, 64, 191, 192, 0x4000, 0x40FF, 0x4100, 0x7FFF, 0xFFFF, 0x0A00):
            add_pixel(current, CHANGE_AT_PREVIOUS if first else 0, rng.choice([0, 3]), mean=mean,
                      variance=rng.choice([0, 1, 3, 4, 5, 0xFFFF, 0x8000, 0x00FF]),
                      column=rng.choice([0, 255, 256, 511, 512, 767, 768, 999, rng.randint(16, 199)]))
            first = False
    pixels[-1]["last"] = 1
    extreme = len(configs)
    configs.append((8, -32768, 32767, [32767, -32768, 0, 12345], [-32768, 32767, -1, 0]))
    for index in range(12):
        add_pixel(extreme, CHANGE_AT_HANDSHAKE if index == 0 else 0, 1, mean=rng.randint(0, 0xFFFF),
                  column=rng.randint(0, 999), last=int(index == 11))

    # Expected slots and flags for the contention-free check
    timed = 0
    valid_slots = 0
    for index, pixel in enumerate(pixels):
        pixel["slots"] = slots_of(pixel, configs[pixel["config"]], table)
        pixel["inv"] = inverse_sigma(pixel["variance"])
        valid_slots += sum(slot[0] for slot in pixel["slots"])
        previous_timed = index > 0 and (pixels[index - 1]["flags"] & TIMED or pixels[index]["flags"] & DRAIN_FIRST)
        if contention_free(pixel["slots"]) and pixel["gap"] == 0 and (pixel["flags"] & DRAIN_FIRST or previous_timed):
            if pixels[index - 1]["last"] == 0 or pixel["flags"] & DRAIN_FIRST:
                pixel["flags"] |= TIMED
                timed += 1

    # Files
    with open(out / "ray_table.hex", "w") as stream_file:
        for entry in table:
            stream_file.write(f"{entry:08x}\n")
    with open(out / "configs.hex", "w") as stream_file:
        for pitch, tile_x, tile_y, cam_x, cam_y in configs:
            words = [pitch, tile_x, tile_y] + cam_x + cam_y
            stream_file.write("".join(f"{w & 0xFFFF:04x}" for w in reversed(words)) + "\n")
    with open(out / "pixels.hex", "w") as stream_file:
        for pixel in pixels:
            data = 0
            for index, feature in enumerate(pixel["features"]):
                data |= feature << (8 * index)
            data |= pixel["mean"] << 128
            data |= pixel["variance"] << 144
            data |= pixel["camera"] << 160
            data |= pixel["column"] << 162
            data |= rng.randint(0, 15) << 172
            control = (pixel["flags"] << 20) | (pixel["change"] << 16) | (pixel["gap"] << 8) | pixel["config"]
            word = (control << 180) | (pixel["last"] << 176) | data
            stream_file.write(f"{word:064x}\n")
    with open(out / "expected.hex", "w") as stream_file:
        for pixel in pixels:
            word = pixel["inv"]
            for valid, bank, addr, bin_index in reversed(pixel["slots"]):
                word = (word << 17) | (valid << 16) | (bank << 13) | (addr << 7) | bin_index
            stream_file.write(f"{word:072x}\n")
    with open(out / "inv_sigma.hex", "w") as stream_file:
        for variance in range(65536):
            stream_file.write(f"{inverse_sigma(variance):04x}\n")
    with open(out / "counts.txt", "w") as stream_file:
        stream_file.write(f"{len(pixels)} {len(configs)}\n")

    print(f"pixels {len(pixels)}, configurations {len(configs)}, valid slots {valid_slots} "
          f"of {SLOTS * len(pixels)}, timed pixels {timed}")


if __name__ == "__main__":
    main()

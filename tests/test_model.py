# ============================================================================
# test_model.py : unit tests of the reference model
# ============================================================================
import math
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import dsl_tables  # noqa: E402
import stayla_model as model  # noqa: E402
from stayla_model import Config, Pixel  # noqa: E402

SUM_MAX = (1 << 21) - 1
SUM_MIN = -(1 << 21)


def single_slot_config():
    # Bin 0 (1 m) lands in cell 0 and every other bin leaves the tile, because cells are 1/256 m wide.
    return Config(pitch_shift=0, tile=(256, 0), rays={0: (16384, 0)})


def single_slot_pixel(feature, last=False):
    return Pixel([feature] * 16, mean=256, variance=65535, camera=0, column=0, last=last)


# ----------------------------------------------------------------------------
# Inverse sigma
# ----------------------------------------------------------------------------
def test_inv_sigma_limits():
    # RSQRT[64] = round(2^18 / sqrt(64.5)) = 32641
    assert model.inv_sigma(4) == 32641
    assert model.inv_sigma(65535) == 256


def test_inv_sigma_clamps_small_variance():
    for variance in range(4):
        assert model.inv_sigma(variance) == model.inv_sigma(4)
    assert model.inv_sigma(5) < model.inv_sigma(4)


def test_inv_sigma_known_values():
    # 1 m^2 and 4 m^2 normalize to table index 64
    assert model.inv_sigma(256) == 32641 >> 3
    assert model.inv_sigma(1024) == 32641 >> 4


def test_inv_sigma_tracks_exact_value():
    for variance in range(4, 65536):
        exact = 16 * 4096 / math.sqrt(variance)
        assert abs(model.inv_sigma(variance) / exact - 1) < 0.006


# ----------------------------------------------------------------------------
# Weight
# ----------------------------------------------------------------------------
def test_weight_at_centre():
    assert model.weight_from_t(0) == 256
    for bin_index in (0, 17, 127):
        assert model.weight(bin_index, (2 + bin_index) * 128, 32641) == 256


def test_weight_truncation_at_three_sigma():
    assert model.weight_from_t(12288) == 3
    assert model.weight_from_t(-12288) == 3
    assert model.weight_from_t(12289) == 0
    assert model.weight_from_t(-12289) == 0


def test_weight_truncation_through_bins():
    # With inv = 256 the argument t equals z - m in Q8.8 units
    assert model.weight(127, 16512 - 12288, 256) == 3
    assert model.weight(127, 16512 - 12289, 256) == 0
    assert model.weight(0, 256 + 12288, 256) == 3
    assert model.weight(0, 256 + 12289, 256) == 0


def test_weight_saturates_t():
    assert model.weight(127, 0, 32641) == 0
    assert model.weight(0, 65535, 32641) == 0


def test_weight_against_exponential():
    worst = 0.0
    for t in range(-12288, 12289):
        exact = 256 * math.exp(-((t / 4096) ** 2) / 2)
        worst = max(worst, abs(model.weight_from_t(t) - exact))
    assert worst <= 0.54


def test_weight_at_whole_powers():
    # x = 4096 is exactly 2^-1 from the first table entry, and x just past 8192 rounds to 2^-2
    first_a = {}
    for a in range(12289):
        first_a.setdefault((a * a * 47274) >> 28, a)
    assert model.weight_from_t(first_a[4096]) == 128
    assert model.weight_from_t(min(a for x, a in first_a.items() if x >= 8192)) == 64


@pytest.mark.parametrize("t, expected", [(6099, 85), (9117, 22), (11352, 6), (-6099, 85)])
def test_weight_ties_round_up(t, expected):
    # The only t at which 2^-x lands exactly on half an LSB of w (84.5, 21.5 and 5.5)
    assert model.weight_from_t(t) == expected


# ----------------------------------------------------------------------------
# Window and positions
# ----------------------------------------------------------------------------
def test_positions_for_known_ray():
    # Camera 1 at (2 m, 1 m), ray (0.5, 0.25), 1 m cells, mean 10 m
    config = Config(cameras=((0, 0), (512, 256), (0, 0), (0, 0)), rays={5: (8192, 4096)})
    pixel = Pixel([0] * 16, mean=2560, variance=256, camera=1, column=5)
    result = model.slots(config, pixel)

    assert [bin_index for _, _, bin_index in result] == list(range(10, 26))
    assert result[0] == (True, 2 * 32 + 5, 10)
    assert result[15] == (True, 4 * 32 + 8, 25)
    for valid, cell, bin_index in result:
        depth = 1 + 0.5 * bin_index
        assert valid
        assert cell == math.floor(1 + 0.25 * depth) * 32 + math.floor(2 + 0.5 * depth)


def test_positions_negative_and_pitch():
    # 2 m cells, tile origin (-8 m, -4 m), ray pointing back and to the side
    config = Config(pitch_shift=9, tile=(-2048, -1024), rays={1023: (-16384, 8192)})
    pixel = Pixel([0] * 16, mean=2560, variance=256, camera=0, column=1023)
    for valid, cell, bin_index in model.slots(config, pixel):
        depth = 1 + 0.5 * bin_index
        cx = math.floor((-depth + 8) / 2)
        cy = math.floor((0.5 * depth + 4) / 2)
        inside = 0 <= bin_index <= 127 and 0 <= cx <= 31 and 0 <= cy <= 15
        assert valid == inside
        assert cell == (cy * 32 + cx if inside else None)
    # Bin 15 (8.5 m) sits at x = -0.5 m from the tile origin, so it is left of the tile
    assert [valid for valid, _, _ in model.slots(config, pixel)] == [True] * 5 + [False] * 11


def test_window_clipping():
    config = Config(rays={0: (0, 0)})
    low = model.slots(config, Pixel([0] * 16, mean=0, variance=256, camera=0, column=0))
    assert [bin_index for _, _, bin_index in low] == list(range(-10, 6))
    assert [valid for valid, _, _ in low] == [False] * 10 + [True] * 6

    high = model.slots(config, Pixel([0] * 16, mean=65535, variance=256, camera=0, column=0))
    assert high[0][2] == 502
    assert not any(valid for valid, _, _ in high)


def test_window_centre_rounds_to_nearest_bin():
    assert model.center_bin(256) == 0
    assert model.center_bin(256 + 63) == 0
    assert model.center_bin(256 + 64) == 1


def test_missing_ray_is_an_error():
    with pytest.raises(KeyError):
        model.slots(Config(), Pixel([0] * 16, mean=2560, variance=256, camera=0, column=3))


# ----------------------------------------------------------------------------
# Accumulation
# ----------------------------------------------------------------------------
def test_single_slot_setup():
    result = model.slots(single_slot_config(), single_slot_pixel(1))
    assert [(valid, cell) for valid, cell, _ in result if valid] == [(True, 0)]
    assert result[8] == (True, 0, 0)


def test_channel_sum_saturates_at_22_bits_in_stream_order():
    config = single_slot_config()

    rising = [single_slot_pixel(127)] * 65 + [single_slot_pixel(-128)]
    sums, weight_sums = model.accumulate(config, rising)
    assert sums[0] == [SUM_MAX - 32768] * 16
    assert weight_sums[0] == 66 * 256

    falling = [single_slot_pixel(-128)] + [single_slot_pixel(127)] * 66
    sums, _ = model.accumulate(config, falling)
    assert sums[0] == [SUM_MAX] * 16

    sums, _ = model.accumulate(config, [single_slot_pixel(-128)] * 70)
    assert sums[0] == [SUM_MIN] * 16


def test_weight_sum_saturates_at_24_bits():
    # Zero ray and 16 m sigma: all 16 slots land in cell 0 with weights near 256
    config = Config(rays={0: (0, 0)})
    pixel = Pixel([0] * 16, mean=2560, variance=65535, camera=0, column=0)
    inv = model.inv_sigma(pixel.variance)
    per_pixel = sum(model.weight(bin_index, pixel.mean, inv) for _, _, bin_index in model.slots(config, pixel))
    count = ((1 << 24) - 1) // per_pixel

    _, weight_sums = model.accumulate(config, [pixel] * count)
    assert weight_sums[0] == count * per_pixel
    _, weight_sums = model.accumulate(config, [pixel] * (count + 1))
    assert weight_sums[0] == (1 << 24) - 1


def test_clamp_mask_marks_the_clamping_update():
    config = single_slot_config()

    # 64 x 127 x 256 stays below 2^21 - 1, the 65th update clamps
    masks = model.clamp_masks(config, [single_slot_pixel(127)] * 66)
    assert masks == [0] * 64 + [1 << 8] * 2

    # 64 x -128 x 256 reaches -2^21 exactly, which is no clamp
    masks = model.clamp_masks(config, [single_slot_pixel(-128)] * 65)
    assert masks == [0] * 64 + [1 << 8]

    # A clamped sum that moves back in range does not clamp again
    masks = model.clamp_masks(config, [single_slot_pixel(-128)] * 65 + [single_slot_pixel(127)])
    assert masks[-1] == 0


def test_clamp_mask_counts_the_weight_sum():
    config = Config(rays={0: (0, 0)})
    pixel = Pixel([0] * 16, mean=2560, variance=65535, camera=0, column=0)
    inv = model.inv_sigma(pixel.variance)
    weights = [model.weight(bin_index, pixel.mean, inv) for _, _, bin_index in model.slots(config, pixel)]
    count = ((1 << 24) - 1) // sum(weights)

    masks = model.clamp_masks(config, [pixel] * (count + 2))
    assert masks[:count] == [0] * count
    total = count * sum(weights)
    first = next(slot for slot in range(16) if total + sum(weights[:slot + 1]) > (1 << 24) - 1)
    assert masks[count] == (0xFFFF << first) & 0xFFFF
    assert masks[count + 1] == 0xFFFF
    sums, _ = model.accumulate(config, [pixel] * (count + 2))
    assert sums[0] == [0] * 16


def test_clamp_write_edges():
    assert model.clamp_write_edges(100, 0) == []
    assert model.clamp_write_edges(100, 0x0080) == [121]
    assert model.clamp_write_edges(100, 0x0100) == [123]
    assert model.clamp_write_edges(100, 0x8001) == [121, 123]


def test_flag_sets_two_edges_after_the_write():
    trace = model.flag_trace(0, 20, clamp_edges=[10])
    assert [edge for edge, value in trace.items() if value] == list(range(12, 21))


def test_flag_clamp_wins_over_a_clear_in_its_cycle():
    trace = model.flag_trace(0, 20, clamp_edges=[10], clear_edges=[12])
    assert trace[12] and trace[20]

    # One edge later the clear takes effect, and a later clamp sets it again
    trace = model.flag_trace(0, 20, clamp_edges=[10, 15], clear_edges=[13])
    assert trace[12] and not trace[13] and not trace[16] and trace[17]

    # A clear before the set edge leaves the clamp to set the flag
    trace = model.flag_trace(0, 20, clamp_edges=[10], clear_edges=[11])
    assert not trace[11] and trace[12]


def test_flag_reset_flushes_clamps_in_flight():
    # Three reset edges flush a clamp caught at the first of them
    trace = model.flag_trace(0, 20, clamp_edges=[10], reset_edges=[10, 11, 12])
    assert not any(trace.values())

    # Two do not, which is why the reset has a minimum length
    trace = model.flag_trace(0, 20, clamp_edges=[10], reset_edges=[10, 11])
    assert not trace[11] and trace[12]

    # A reset clears a set flag
    trace = model.flag_trace(0, 20, clamp_edges=[2], reset_edges=[8, 9, 10])
    assert trace[7] and not any(trace[edge] for edge in range(8, 21))


def test_status_and_id_values():
    assert model.ID_VALUE == 0x44534C04
    assert model.status_value(True, False, False) == 0x1
    assert model.status_value(True, True, True) == 0x7
    assert model.status_value(False, False, True) == model.STATUS_SATURATED


def test_run_tile_order_and_format():
    config = single_slot_config()
    beats = model.run_tile(config, [single_slot_pixel(127)] * 65 + [single_slot_pixel(-128, last=True)])

    assert len(beats) == 512
    assert [cell for cell, _, _ in beats] == list(range(512))
    assert [last for _, _, last in beats] == [False] * 511 + [True]
    # (2^21 - 1 - 32768) / 16896 = 122.18
    assert beats[0][1] == [122] * 16
    assert all(outputs == [0] * 16 for _, outputs, _ in beats[1:])


def test_run_tile_many_slots():
    # Zero ray: all 16 bins fall in the camera's cell
    config = Config(cameras=((0, 0), (768, 512), (0, 0), (0, 0)), rays={7: (0, 0)})
    features = list(range(-8, 8))
    pixel = Pixel(features, mean=3000, variance=1000, camera=1, column=7, last=True)
    inv = model.inv_sigma(1000)
    weights = [model.weight(bin_index, 3000, inv) for _, _, bin_index in model.slots(config, pixel)]
    total = sum(weights)
    assert 0 < total < 16 * 256

    beats = model.run_tile(config, [pixel])
    cell = 2 * 32 + 3
    assert beats[cell][1] == features
    assert sum(1 for _, outputs, _ in beats if any(outputs)) == 1


def test_pixels_after_tlast_are_an_error():
    config = single_slot_config()
    with pytest.raises(ValueError):
        model.run_tile(config, [single_slot_pixel(1, last=True), single_slot_pixel(1, last=True)])
    with pytest.raises(ValueError):
        model.run_tile(config, [single_slot_pixel(1)])


# ----------------------------------------------------------------------------
# Readout
# ----------------------------------------------------------------------------
def readout_one(total, weight_sum):
    sums = [[0] * 16 for _ in range(512)]
    weight_sums = [0] * 512
    sums[0][0] = total
    weight_sums[0] = weight_sum
    return model.readout(sums, weight_sums)[0][1][0]


@pytest.mark.parametrize(
    "total, weight_sum, expected",
    [
        (1, 2, 0),
        (3, 2, 2),
        (5, 2, 2),
        (7, 2, 4),
        (-1, 2, 0),
        (-3, 2, -2),
        (-5, 2, -2),
        (768, 512, 2),
        (1280, 512, 2),
        (1281, 512, 3),
        (-1279, 512, -2),
    ],
)
def test_readout_round_half_even(total, weight_sum, expected):
    assert readout_one(total, weight_sum) == expected


@pytest.mark.parametrize(
    "total, weight_sum, expected",
    [
        (255, 2, 127),
        (-255, 2, -128),
        (-257, 2, -128),
        (SUM_MAX, 1, 127),
        (SUM_MIN, 1, -128),
        (-128 * 4096, 4096, -128),
        (127 * 4096, 4096, 127),
    ],
)
def test_readout_saturates(total, weight_sum, expected):
    assert readout_one(total, weight_sum) == expected


def test_readout_zero_weight_sum():
    assert readout_one(0, 0) == 0
    assert readout_one(SUM_MAX, 0) == 0
    beats = model.run_tile(Config(rays={0: (0, 0)}), [Pixel([5] * 16, 65535, 256, 0, 0, last=True)])
    assert all(outputs == [0] * 16 for _, outputs, _ in beats)


# ----------------------------------------------------------------------------
# Encodings
# ----------------------------------------------------------------------------
def test_pack_pixel_layout():
    features = [-1] + [0] * 14 + [0x7F]
    word = model.pack_pixel(Pixel(features, mean=0x1234, variance=0xABCD, camera=2, column=0x2A5))
    assert word & 0xFF == 0xFF
    assert (word >> 120) & 0xFF == 0x7F
    assert (word >> 8) & ((1 << 112) - 1) == 0
    assert (word >> 128) & 0xFFFF == 0x1234
    assert (word >> 144) & 0xFFFF == 0xABCD
    assert (word >> 160) & 0x3 == 2
    assert (word >> 162) & 0x3FF == 0x2A5
    assert word >> 172 == 0


def test_pack_pixel_rejects_out_of_range():
    with pytest.raises(ValueError):
        model.pack_pixel(Pixel([128] + [0] * 15, 0, 0, 0, 0))
    with pytest.raises(ValueError):
        model.pack_pixel(Pixel([0] * 16, 0, 0, 0, 1024))


def test_pack_beat_layout():
    assert model.pack_beat([-128] + [0] * 14 + [1]) == (1 << 120) | 0x80
    assert model.pack_beat([-1] * 16) == (1 << 128) - 1


def test_register_writes():
    config = Config(
        pitch_shift=7,
        tile=(-256, 512),
        cameras=((1, -1), (0, 0), (0, 0), (-32768, 32767)),
        rays={3: (-16384, 16383), 0: (1, 2)},
    )
    assert model.register_writes(config) == [
        (0x002, 7),
        (0x003, 0x0200FF00),
        (0x004, 0xFFFF0001),
        (0x005, 0),
        (0x006, 0),
        (0x007, 0x7FFF8000),
        (0x400, 0x00020001),
        (0x403, 0x3FFFC000),
    ]


# ----------------------------------------------------------------------------
# Generated tables
# ----------------------------------------------------------------------------
def test_rtl_tables_match_generator(tmp_path):
    generated = tmp_path / "dsl_tables_pkg.sv"
    dsl_tables.write_package(generated)
    assert generated.read_text() == (ROOT / "rtl" / "dsl_tables_pkg.sv").read_text()


def test_exp_table_widths():
    assert len(dsl_tables.EXP_TABLE) == 64
    for c0, c1, c2 in dsl_tables.EXP_TABLE:
        assert 0 <= c0 < 1 << 21
        assert 0 <= c1 < 1 << 14
        assert 0 <= c2 < 1 << 7
    assert dsl_tables.EXP_TABLE[0][0] == 1 << 20

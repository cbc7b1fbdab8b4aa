# ============================================================================
# stayla_model.py : bit-exact reference model of STAYLA-DSL
# ============================================================================
from dataclasses import dataclass

try:
    from .dsl_tables import EXP_TABLE, RSQRT_TABLE
except ImportError:
    from dsl_tables import EXP_TABLE, RSQRT_TABLE

# Tile and window
TILE_COLUMNS = 32
TILE_ROWS = 16
CELLS = TILE_COLUMNS * TILE_ROWS
BINS = 128
SLOTS = 16
CHANNELS = 16

# Number formats
VARIANCE_FLOOR = 4
T_LIMIT = 12288
LOG2E_HALF = 47274
SUM_MIN = -(1 << 21)
SUM_MAX = (1 << 21) - 1
WEIGHT_SUM_MAX = (1 << 24) - 1

# Register map
REG_ID = 0x000
REG_STATUS = 0x001
REG_CELL_PITCH = 0x002
REG_TILE_ORIGIN = 0x003
REG_CAM_ORIGIN = 0x004
REG_RAY = 0x400
ID_VALUE = 0x44534C04
STATUS_SATURATED = 1 << 2

# Saturation flag timing, edges after the pixel handshake without contention
CLAMP_WRITE_EDGE = (21, 23)      # write register of slots 0..7 and 8..15
FLAG_DELAY = 2                   # clamp register, then the inverted stage


@dataclass
class Config:
    pitch_shift: int = 8
    tile: tuple = (0, 0)
    cameras: tuple = ((0, 0),) * 4
    rays: dict = None


@dataclass
class Pixel:
    features: list
    mean: int
    variance: int
    camera: int
    column: int
    last: bool = False


def _clamp(value, low, high):
    return max(low, min(high, value))


def _check(value, low, high, name):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside [{low}, {high}]")
    return value


def _half(value):
    return value & 0xFFFF


# ----------------------------------------------------------------------------
# Inverse sigma and weight
# ----------------------------------------------------------------------------
def inv_sigma(variance):
    clamped = max(variance, VARIANCE_FLOOR)
    leading_zeros = 16 - clamped.bit_length()
    even_shift = leading_zeros >> 1
    normalized = clamped << (2 * even_shift)
    return RSQRT_TABLE[normalized >> 8] >> (6 - even_shift)


def weight_from_t(t):
    magnitude = abs(t)
    if magnitude > T_LIMIT:
        return 0

    x = (magnitude * magnitude * LOG2E_HALF) >> 28
    whole = x >> 12
    fraction = x & 4095
    c0, c1, c2 = EXP_TABLE[fraction >> 6]
    r = fraction & 63
    power = c0 - ((c1 * r) >> 6) + ((c2 * r * r) >> 12)

    return ((power >> whole) + 2048) >> 12


def weight(bin_index, mean, inv):
    depth = (2 + bin_index) * 128
    product = (depth - mean) * inv
    t = _clamp(product >> 8, -32768, 32767)
    return weight_from_t(t)


# ----------------------------------------------------------------------------
# Window, positions and cells
# ----------------------------------------------------------------------------
def center_bin(mean):
    return ((mean + 64) >> 7) - 2


def slots(config, pixel):
    """Return (valid, cell, bin) for the 16 slots; cell is None when empty."""
    rays = config.rays or {}
    if pixel.column not in rays:
        raise KeyError(f"ray column {pixel.column} not loaded")

    dx, dy = rays[pixel.column]
    ox, oy = config.cameras[_check(pixel.camera, 0, 3, "camera")]
    tile_x, tile_y = config.tile
    first = center_bin(pixel.mean) - SLOTS // 2

    result = []
    for bin_index in range(first, first + SLOTS):
        cell = None
        if 0 <= bin_index < BINS:
            px = ox + (((2 + bin_index) * dx) >> 7)
            py = oy + (((2 + bin_index) * dy) >> 7)
            cx = (px - tile_x) >> config.pitch_shift
            cy = (py - tile_y) >> config.pitch_shift
            if 0 <= cx < TILE_COLUMNS and 0 <= cy < TILE_ROWS:
                cell = cy * TILE_COLUMNS + cx
        result.append((cell is not None, cell, bin_index))
    return result


# ----------------------------------------------------------------------------
# Accumulation and readout
# ----------------------------------------------------------------------------
def update_cell(channel_sums, weight_sum, features, w):
    """Add one slot to a cell in place; return (weight_sum, clamped)."""
    clamped = False
    for channel, feature in enumerate(features):
        total = channel_sums[channel] + feature * w
        channel_sums[channel] = _clamp(total, SUM_MIN, SUM_MAX)
        clamped |= channel_sums[channel] != total
    total = weight_sum + w
    return min(total, WEIGHT_SUM_MAX), clamped or total > WEIGHT_SUM_MAX


def accumulate(config, pixels, clamps=None):
    """Apply every update in stream order; return (sums, weight_sums).

    A list given as clamps receives one mask a pixel, with bit j set when
    slot j clamped a channel sum or the weight sum.
    """
    sums = [[0] * CHANNELS for _ in range(CELLS)]
    weight_sums = [0] * CELLS

    for position, pixel in enumerate(pixels):
        if len(pixel.features) != CHANNELS:
            raise ValueError("a pixel carries 16 features")
        if pixel.last and position != len(pixels) - 1:
            raise ValueError("pixels follow the TLAST pixel")

        inv = inv_sigma(pixel.variance)
        mask = 0
        for slot, (valid, cell, bin_index) in enumerate(slots(config, pixel)):
            if not valid:
                continue
            w = weight(bin_index, pixel.mean, inv)
            weight_sums[cell], clamped = update_cell(sums[cell], weight_sums[cell], pixel.features, w)
            mask |= int(clamped) << slot
        if clamps is not None:
            clamps.append(mask)

    return sums, weight_sums


def clamp_masks(config, pixels):
    clamps = []
    accumulate(config, pixels, clamps)
    return clamps


def divide_round_even(numerator, denominator):
    quotient, remainder = divmod(abs(numerator), denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return -quotient if numerator < 0 else quotient


def readout(sums, weight_sums):
    beats = []
    for cell in range(CELLS):
        if weight_sums[cell] == 0:
            outputs = [0] * CHANNELS
        else:
            outputs = [_clamp(divide_round_even(s, weight_sums[cell]), -128, 127) for s in sums[cell]]
        beats.append((cell, outputs, cell == CELLS - 1))
    return beats


# ----------------------------------------------------------------------------
# Saturation flag
# ----------------------------------------------------------------------------
def clamp_write_edges(handshake_edge, mask):
    """Edges at which a contention-free pixel loads a clamped sum."""
    edges = []
    for half, offset in enumerate(CLAMP_WRITE_EDGE):
        if (mask >> (8 * half)) & 0xFF:
            edges.append(handshake_edge + offset)
    return edges


class SaturationFlag:
    """STATUS.SATURATED, advanced one clk_core edge a call."""

    def __init__(self):
        self.hit = False
        self.pending = False
        self.value = False

    def edge(self, clamp_write=False, clear=False, reset=False):
        # The clamp stages have no reset, so a clamp caught at the first
        # reset edge still passes through them.
        self.value = not reset and ((self.value and not clear) or self.pending)
        self.pending = self.hit
        self.hit = clamp_write
        return self.value


def flag_trace(first_edge, last_edge, clamp_edges=(), clear_edges=(), reset_edges=()):
    """Flag value after each edge from first_edge to last_edge."""
    flag = SaturationFlag()
    clamp_edges, clear_edges, reset_edges = set(clamp_edges), set(clear_edges), set(reset_edges)
    return {edge: flag.edge(edge in clamp_edges, edge in clear_edges, edge in reset_edges)
            for edge in range(first_edge, last_edge + 1)}


def status_value(banks_ready, readout_busy, saturated):
    return (int(saturated) << 2) | (int(readout_busy) << 1) | int(banks_ready)


def run_tile(config, pixels):
    if not pixels or not pixels[-1].last:
        raise ValueError("a tile ends with a TLAST pixel")
    return readout(*accumulate(config, pixels))


# ----------------------------------------------------------------------------
# Port and register encodings
# ----------------------------------------------------------------------------
def pack_pixel(pixel):
    word = 0
    for channel, feature in enumerate(pixel.features):
        word |= (_check(feature, -128, 127, "feature") & 0xFF) << (8 * channel)
    word |= _check(pixel.mean, 0, 0xFFFF, "mean") << 128
    word |= _check(pixel.variance, 0, 0xFFFF, "variance") << 144
    word |= _check(pixel.camera, 0, 3, "camera") << 160
    word |= _check(pixel.column, 0, 1023, "column") << 162
    return word


def pack_beat(outputs):
    word = 0
    for channel, value in enumerate(outputs):
        word |= (_check(value, -128, 127, "output") & 0xFF) << (8 * channel)
    return word


def _pair(x, y, name):
    _check(x, -32768, 32767, name)
    _check(y, -32768, 32767, name)
    return (_half(y) << 16) | _half(x)


def register_writes(config):
    writes = [
        (REG_CELL_PITCH, _check(config.pitch_shift, 0, 15, "pitch_shift")),
        (REG_TILE_ORIGIN, _pair(*config.tile, "tile origin")),
    ]
    for camera, origin in enumerate(config.cameras):
        writes.append((REG_CAM_ORIGIN + camera, _pair(*origin, "camera origin")))
    for column, direction in sorted((config.rays or {}).items()):
        _check(column, 0, 1023, "ray column")
        writes.append((REG_RAY + column, _pair(*direction, "ray")))
    return writes

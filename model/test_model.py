"""Self-test of the reference model (pytest, or run with python3 [--taps 4])."""

import argparse
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dmap_model as model  # noqa: E402
from dmap_model import Channel, Ingress, lerp  # noqa: E402

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TABLES = ROOT / "tests" / "cases" / "tables"
SMOKE = ROOT / "tests" / "cases" / "model_smoke" / "scenario.txt"
TAPS = 8

# hand-worked outputs of the tests below that depend on TAPS
FIRST_TAP_COLUMNS = {
    4: [0, 0, 100, 300, 500, 700, 900, 1100],
    8: [0, 0, 0, 0, 100, 300, 500, 700],
    10: [0, 0, 0, 0, 0, 100, 300, 500],
}
LAST_TAP_COLUMNS = {
    4: [400, 600, 800, 1000, 1200, 1400, 1500, 1500],
    8: [800, 1000, 1200, 1400, 1500, 1500, 1500, 1500],
    10: [1000, 1200, 1400, 1500, 1500, 1500, 1500, 1500],
}
TOP_TAP_ROWS = {4: [0, 3, 9], 8: [0, 0, 3], 10: [0, 0, 0]}


def random_table(seed=1):
    generator = np.random.default_rng(seed)
    return generator.integers(0, 4096, size=(17, 17, 17, 3), dtype=np.int64)


def identity_table():
    grid = np.minimum(256 * np.arange(17), 4095)
    red, green, blue = np.meshgrid(grid, grid, grid, indexing="ij")
    return np.stack([red, green, blue], axis=-1)


def flat_config(table, taps=None):
    config = model.Config(taps or TAPS)
    config.table = table
    return config


# Pixel source

def plain_pixel(x, y, seed, k):
    mask = 0xFFFFFFFF
    ramp = (x * (3 + k) + y * (5 + 2 * k) + seed * 131) % 3504 + 256
    h = (x * 0x9E3779B1 + y * 0x85EBCA77 + seed * 0xC2B2AE3D + k * 0x27D4EB2F) & mask
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & mask
    h ^= h >> 12
    return min(max(ramp + (h & 63) - 32, 0), 4095)


def test_source_pixel_by_hand():
    # Green of pixel (0, 0) with seed 0: ramp 256, hash 0.
    assert model.source_line(1, 0, 0)[0, 1] == 224


def test_source_matches_plain_arithmetic():
    values = model.source_line(4096, 77, 65535)
    for x in (0, 1, 2, 1000, 4095):
        assert [int(v) for v in values[x]] == [plain_pixel(x, 77, 65535, k) for k in (2, 0, 1)]


# Gamut mapper

def test_lerp_by_hand():
    assert lerp(100, 201, 128) == 151
    assert lerp(201, 100, 128) == 151
    assert lerp(0, 3, 128) == 2
    assert lerp(3, 0, 128) == 2
    assert lerp(0, 255, 255) == 254
    assert lerp(7, 4000, 0) == 7


def test_grid_aligned_lookup_returns_entry():
    table = random_table()
    for point in [(0, 0, 0), (15, 15, 15), (3, 9, 14), (15, 0, 7)]:
        pixel = np.array([256 * index for index in point])
        assert list(model.gamut_map(table, pixel)) == list(table[point])


def test_trilinear_cell_by_hand():
    # Corners 1000 + 100 dr + 10 dg + db, all fractions one half:
    # along b 1000 -> 1001, along g -> 1006, along r -> 1056.
    table = np.zeros((17, 17, 17, 3), dtype=np.int64)
    for dr in (0, 1):
        for dg in (0, 1):
            for db in (0, 1):
                table[4 + dr, 2 + dg, 9 + db] = 1000 + 100 * dr + 10 * dg + db
    pixel = np.array([4 * 256 + 128, 2 * 256 + 128, 9 * 256 + 128])
    assert list(model.gamut_map(table, pixel)) == [1056, 1056, 1056]


def test_identity_table():
    codes = np.array([[0, 255, 256], [1000, 2049, 3839], [3840, 4000, 4095]])
    mapped = model.gamut_map(identity_table(), codes)
    assert mapped[0].tolist() == [0, 255, 256]
    assert mapped[1].tolist() == [1000, 2049, 3839]
    # Between 3840 and the clipped 4095 the step is 255, not 256.
    assert mapped[2].tolist() == [3840, 3840 + ((255 * 160 + 128) >> 8), 3840 + 254]


def test_unwritten_entry_is_refused():
    table = np.full((17, 17, 17, 3), -1, dtype=np.int64)
    try:
        model.gamut_map(table, np.array([0, 0, 0]))
    except model.ModelError:
        return
    raise AssertionError("a read of an unwritten entry passed")


# Horizontal and vertical decimators

def single_tap(position, count, value=1024):
    coefficients = [0] * count
    coefficients[position] = value
    return coefficients


def test_unit_gain_horizontal_doubles_input():
    config = model.Config(TAPS)
    rows = np.full((2, 16, 3), 1234, dtype=np.int64)
    assert (model.horizontal_decimate(rows, config.hcoef, TAPS) == 2468).all()


def test_horizontal_centre_and_clamps():
    rows = np.repeat((100 * np.arange(16))[None, :, None], 3, axis=2)
    average = model.horizontal_decimate(rows, model.Config(TAPS).hcoef, TAPS)
    assert average[0, :, 0].tolist() == [100 * (4 * x + 1) for x in range(8)]
    # A lone tap of 0.5 passes its pixel at 13 bits. h[0] reads pixel
    # 2x - T + 1 and h[2T-1] pixel 2x + T, both clamped to the line.
    first = model.horizontal_decimate(rows, single_tap(0, 2 * TAPS), TAPS)
    assert first[0, :, 0].tolist() == FIRST_TAP_COLUMNS[TAPS]
    last = model.horizontal_decimate(rows, single_tap(2 * TAPS - 1, 2 * TAPS), TAPS)
    assert last[0, :, 0].tolist() == LAST_TAP_COLUMNS[TAPS]


def test_horizontal_clips():
    rows = np.full((1, 16, 3), 4095, dtype=np.int64)
    low = single_tap(TAPS - 1, 2 * TAPS, -2048)
    assert (model.horizontal_decimate(rows, low, TAPS) == 0).all()
    high = [0] * (2 * TAPS)
    high[TAPS - 1] = high[TAPS] = 2047
    assert (model.horizontal_decimate(rows, high, TAPS) == 8191).all()


def test_vertical_centre_and_clamps():
    columns = np.repeat((3 * np.arange(16))[:, None, None], 3, axis=2)
    average = model.vertical_decimate(columns, model.Config(TAPS).vcoef, TAPS)
    assert average[:, 0, 0].tolist()[:3] == [2, 8, 14]
    odd = model.vertical_decimate(columns[:3], model.Config(TAPS).vcoef, TAPS)
    assert odd[:, 0, 0].tolist() == [2, 6]
    # v[0] reads row 2y - T/2 + 1, clamped at the top.
    top = model.vertical_decimate(columns, single_tap(0, TAPS, 2047), TAPS)
    assert top[:3, 0, 0].tolist() == TOP_TAP_ROWS[TAPS]


# Matrix and chroma filter

def test_matrix_on_black_white_grey():
    levels = np.array([[512] * 3, [7520] * 3, [4016] * 3])
    luma, cb, cr = model.rgb_to_ycbcr(levels)
    assert luma.tolist() == [512, 7520, 4016]
    assert cb.tolist() == [4096] * 3
    assert cr.tolist() == [4096] * 3


def test_matrix_on_red_and_clip():
    luma, cb, cr = model.rgb_to_ycbcr(np.array([[7520, 512, 512], [0, 0, 8191]]))
    assert (luma[0], cb[0], cr[0]) == (2002, 3275, 7680)
    assert cb[1] == 8191


def test_chroma_filter_by_hand():
    cb = np.array([[100, 200, 300, 400]])
    cr = np.array([[10, 20, 30, 40]])
    assert model.chroma_422(cb, cr).tolist() == [[125, 13, 300, 30]]


# Detail recovery

def bump(amount):
    luma = np.full((3, 3), 1000, dtype=np.int64)
    luma[1, 1] += amount
    return luma


def test_coring_thresholds():
    results = {}
    for amount in (5, 4, -4, -5):
        results[amount] = model.detail_recover(bump(amount), 64, 0, 4, 1)[1, 1]
    assert results == {5: 1006, 4: 1004, -4: 996, -5: 994}


def test_edge_threshold_selects_gain():
    luma = np.array([[1000, 1000, 1100]] * 3, dtype=np.int64)
    assert model.detail_recover(luma, 0, 32, 0, 100)[1, 1] == 982
    assert model.detail_recover(luma, 0, 32, 0, 101)[1, 1] == 1000
    # A threshold of 0 always selects the edge gain.
    assert model.detail_recover(bump(5), 0, 64, 4, 0)[1, 1] == 1006


# Egress

def test_egress_rounding_and_clips():
    luma = np.array([0, 100, 512, 7520, 8147, 8156, 8191])
    luma10, _ = model.egress(luma, luma)
    assert luma10.tolist() == [4, 13, 64, 940, 1018, 1019, 1019]


def test_grey_frame_by_hand():
    # Grey 2048 through the identity table and the reset coefficients gives
    # 4096 at 13 bits, Y10 = C10 = 512.
    rows = np.full((4, 16, 3), 2048, dtype=np.int64)
    words = model.process_frame(rows, flat_config(identity_table()), TAPS)
    assert words.shape == (2, 8)
    assert words[0, 0] == 0x280200
    assert words[0, 7] == 0x180200
    assert words[1, 3] == 0x080200


# Framing

class Source:
    """Drives an Ingress the way the testbench drives the port."""

    def __init__(self, width=16, height=16, taps=None):
        taps = taps or TAPS
        self.ingress = Ingress(taps)
        self.ingress.config = model.Config(taps)
        self.ingress.config.width = width
        self.ingress.config.height = height
        self.ingress.config.table = identity_table()
        self.now = 0
        self.sof = 0
        self.run = True

    def line(self, width, y, tuser=(), tlast=True, count=None, gap=None):
        count = width if count is None else count
        values = model.source_line(count, y, 1)
        for x in range(count):
            number = None
            if x in tuser:
                number = self.sof
                self.sof += 1
            self.ingress.pixel(self.now, values[x], x in tuser, tlast and x == count - 1, self.run, number)
            self.now += 1
            if gap and x == gap[0]:
                self.now += gap[1]
        return values

    def idle(self, cycles):
        self.now += cycles
        self.ingress.advance(self.now)

    def frame(self, width, height, period, first_y=0):
        for y in range(height):
            self.line(width, first_y + y, tuser=(0,) if y == 0 else ())
            self.idle(period - width)

    def finished(self):
        return self.ingress.finished


def test_flush_line_counts():
    assert model.flush_line_count(16, 8) == 5
    assert model.flush_line_count(15, 8) == 6
    assert model.flush_line_count(16, 4) == 3
    assert model.flush_line_count(1, 10) == 7


def test_edge_slots_and_flush_timing():
    source = Source()
    source.frame(16, 16, 64)
    frame = source.finished()[0]
    last_row = 15 * 64
    # An even row count takes T/2 + 1 flush lines, each followed by T + 4 edge slots.
    flush_lines = TAPS // 2 + 1
    assert frame.rows.shape == (16, 16, 3)
    assert frame.flush_lines == flush_lines
    assert frame.flush_period == 64
    assert frame.flush_start == last_row + 64
    assert source.ingress.flush_end == last_row + flush_lines * 64 + 16 + TAPS + 4 - 1
    # A line period below W + 32 is raised to it.
    source = Source()
    source.frame(16, 16, 40)
    assert source.finished()[0].flush_period == 48


def test_short_and_long_lines():
    source = Source()
    rows = [source.line(16, 0, tuser=(0,))]
    source.idle(40)
    rows.append(source.line(16, 1, count=10))
    source.idle(40)
    rows.append(source.line(16, 2, count=21))
    source.idle(40)
    for y in range(3, 16):
        rows.append(source.line(16, y))
        source.idle(40)
    frame = source.finished()[0]
    assert (frame.rows[1, :10] == rows[1]).all()
    assert (frame.rows[1, 10:] == rows[1][9]).all()
    assert (frame.rows[2] == rows[2][:16]).all()
    assert source.ingress.errors == model.SHORT_LINE | model.LONG_LINE


def test_missing_tlast_drops_next_line():
    source = Source()
    source.line(16, 0, tuser=(0,))
    source.idle(40)
    source.line(16, 1, tlast=False)
    source.idle(40)
    for y in range(2, 16):
        source.line(16, y)
        source.idle(40)
    assert source.finished() == []
    source.idle(200000)
    frame = source.finished()[0]
    assert frame.rows.shape[0] == 15
    assert (frame.rows[2] == model.source_line(16, 3, 1)).all()
    assert source.ingress.errors == model.LONG_LINE | model.TIMEOUT


def test_gap_keeps_pixels():
    source = Source()
    source.line(16, 0, tuser=(0,), gap=(5, 3))
    frame = source.ingress.frame
    assert (frame.rows[0] == model.source_line(16, 0, 1)).all()
    assert source.ingress.errors == model.GAP


def test_short_hblank_drops_start_of_line():
    source = Source()
    source.line(16, 0, tuser=(0,))
    source.idle(5)
    values = source.line(16, 1)
    frame = source.ingress.frame
    # The T + 4 edge slots follow the last pixel, so a line that starts 6 cycles
    # later loses its first T - 1 pixels (7 at TAPS = 8) and is then short.
    lost = TAPS - 1
    assert (frame.rows[1][:16 - lost] == values[lost:]).all()
    assert (frame.rows[1][16 - lost:] == values[15]).all()
    assert source.ingress.errors == model.SHORT_HBLANK | model.SHORT_LINE


def test_early_sof_closes_and_skips():
    source = Source()
    source.frame(16, 5, 64)
    values = source.line(16, 5, tuser=(6,))
    source.idle(48)
    source.frame(16, 16, 64, first_y=6)
    assert len(source.finished()) == 1
    frame = source.finished()[0]
    assert frame.number == 0
    assert frame.rows.shape[0] == 6
    assert (frame.rows[5][:6] == values[:6]).all()
    assert (frame.rows[5][6:] == values[5]).all()
    assert source.ingress.errors & model.EARLY_SOF
    assert source.ingress.errors & model.SHORT_VBLANK
    assert source.ingress.errors & model.NO_SOF


def test_timeout_in_line_zero():
    source = Source()
    source.line(16, 0, tuser=(0,), count=5, tlast=False)
    source.idle(2 * 65535 - 1)
    assert source.ingress.frame is not None
    source.idle(2)
    frame = source.finished()[0]
    assert frame.rows.shape[0] == 1
    assert source.ingress.errors == model.TIMEOUT | model.GAP


def test_stopped_channel_drops_without_error():
    source = Source()
    source.run = False
    source.frame(16, 16, 64)
    assert source.finished() == [] and source.ingress.errors == 0
    source.run = True
    source.idle(1000)
    source.frame(16, 16, 64)
    assert source.finished()[0].number == 1
    source.idle(1000)
    source.line(16, 0)
    assert source.ingress.errors == model.NO_SOF


# Registers

def test_register_refusals():
    channel = Channel(TAPS, TABLES)
    channel.advance(1000)
    assert channel.apb_read(model.ADDR_ID)[:2] == (model.ID_VALUE, 0)
    assert channel.apb_write(model.ADDR_ID, 0) is True
    assert channel.apb_write(0x011, 0) is True
    assert channel.apb_read(model.ADDR_TABLE_READ)[1] == 1
    assert channel.apb_write(model.ADDR_FRAME_SIZE, 0x00100012) is True
    assert channel.apb_write(model.ADDR_FRAME_SIZE, 0x00110010) is True
    assert channel.apb_write(model.ADDR_FRAME_SIZE, 0x10001000) is False
    assert channel.apb_write(model.ADDR_HCOEF + 4 * 2 * TAPS, 0) is True
    assert channel.apb_write(model.ADDR_TABLE_INDEX, 0x110000) is True
    assert channel.apb_write(model.ADDR_CTRL, 1) is False
    assert channel.apb_write(model.ADDR_DETAIL_GAIN, 1) is True
    assert channel.apb_write(model.ADDR_CTRL, 0) is False
    assert channel.apb_write(model.ADDR_DETAIL_GAIN, 1) is False


def test_table_index_advance_and_read_back():
    channel = Channel(TAPS, TABLES)
    channel.advance(1000)
    channel.apb_write(model.ADDR_TABLE_INDEX, (3 << 16) | (16 << 8) | 16)
    channel.apb_write(model.ADDR_TABLE_GB, (0x123 << 16) | 0x456)
    channel.apb_write(model.ADDR_TABLE_R, 0x789)
    assert channel.table_index == (4, 0, 0)
    channel.apb_write(model.ADDR_TABLE_INDEX, (3 << 16) | (16 << 8) | 16)
    channel.apb_write(model.ADDR_TABLE_GB, 0)
    channel.apb_write(model.ADDR_TABLE_READ, 0)
    assert channel.apb_read(model.ADDR_TABLE_GB)[0] == (0x123 << 16) | 0x456
    assert channel.apb_read(model.ADDR_TABLE_R)[0] == 0x789
    assert model.next_table_index((16, 16, 16)) == (0, 0, 0)


# End to end

def plain_frame(rows, config, table, taps=None):
    """Scalar datapath written straight from the formulas, for one frame."""
    taps = taps or TAPS
    height = len(rows)
    width = len(rows[0])
    half = width // 2
    hcoef = [model.signed12(h) for h in config["hcoef"]]
    vcoef = [model.signed12(v) for v in config["vcoef"]]

    def clamp(value, high):
        return min(max(value, 0), high)

    def lerp1(a, b, f):
        return a + (((b - a) * f + 128) >> 8)

    def map_pixel(pixel):
        red, green, blue = pixel
        ir, ig, ib = red >> 8, green >> 8, blue >> 8
        fr, fg, fb = red & 255, green & 255, blue & 255
        result = []
        for component in range(3):
            def entry(dr, dg, db):
                return int(table[ir + dr][ig + dg][ib + db][component])
            pg = [lerp1(lerp1(entry(dr, 0, 0), entry(dr, 0, 1), fb), lerp1(entry(dr, 1, 0), entry(dr, 1, 1), fb), fg)
                  for dr in (0, 1)]
            result.append(lerp1(pg[0], pg[1], fr))
        return result

    mapped = [[map_pixel(pixel) for pixel in row] for row in rows]
    columns = [[[clamp((sum(hcoef[k] * mapped[r][clamp(2 * x + k - taps + 1, width - 1)][c] for k in range(2 * taps))
                        + 512) >> 10, 8191) for c in range(3)] for x in range(half)] for r in range(height)]
    lines = (height + 1) // 2
    hd = [[[clamp((sum(vcoef[k] * columns[clamp(2 * y + k - taps // 2 + 1, height - 1)][x][c] for k in range(taps))
                   + 1024) >> 11, 8191) for c in range(3)] for x in range(half)] for y in range(lines)]

    luma = [[0] * half for _ in range(lines)]
    cb = [[0] * half for _ in range(lines)]
    cr = [[0] * half for _ in range(lines)]
    for y in range(lines):
        for x in range(half):
            red, green, blue = hd[y][x]
            luma[y][x] = (3483 * red + 11718 * green + 1183 * blue + 8192) >> 14
            cb[y][x] = clamp(((-1920 * red - 6459 * green + 8379 * blue + 8192) >> 14) + 4096, 8191)
            cr[y][x] = clamp(((8379 * red - 7611 * green - 768 * blue + 8192) >> 14) + 4096, 8191)

    words = []
    for y in range(lines):
        for x in range(half):
            even = x - (x & 1)
            source = cb if x % 2 == 0 else cr
            chroma = (source[y][max(even - 1, 0)] + 2 * source[y][even] + source[y][even + 1] + 2) >> 2

            def at(j, i):
                return luma[clamp(y + j, lines - 1)][clamp(x + i, half - 1)]

            highpass = 8 * at(0, 0) - sum(at(j, i) for j in (-1, 0, 1) for i in (-1, 0, 1) if (j, i) != (0, 0))
            detail = (highpass + 4) >> 3
            core = config["core"]
            if detail > core:
                cored = detail - core
            elif detail < -core:
                cored = detail + core
            else:
                cored = 0
            edge = abs(at(0, 1) - at(0, -1)) + abs(at(1, 0) - at(-1, 0))
            gain = config["gain_edge"] if edge >= config["edge_threshold"] else config["gain_flat"]
            out = clamp(at(0, 0) + ((gain * cored + 32) >> 6), 8191)
            luma10 = min(max((out + 4) >> 3, 4), 1019)
            chroma10 = min(max((chroma + 4) >> 3, 4), 1019)
            tuser = int(x == 0 and y == 0)
            tlast = int(x == half - 1)
            words.append((tuser << 21) | (tlast << 20) | (chroma10 << 10) | luma10)
    return words


def test_datapath_matches_plain_for_every_taps():
    generator = np.random.default_rng(5)
    table = random_table(3)
    for taps in (4, 6, 8, 10):
        rows = generator.integers(0, 4096, size=(7, 20, 3), dtype=np.int64)
        config = model.Config(taps)
        config.table = table
        config.hcoef = [int(v) & 0xFFF for v in generator.integers(-300, 700, size=2 * taps)]
        config.vcoef = [int(v) & 0xFFF for v in generator.integers(-300, 900, size=taps)]
        config.gain_flat, config.gain_edge, config.core = 40, 90, 2
        config.edge_threshold = 300
        plain = plain_frame(rows.tolist(), config.__dict__, table, taps)
        assert model.process_frame(rows, config, taps).ravel().tolist() == plain


def smoke_expectation():
    """Frames of the smoke scenario, read with a plain register map of its own."""
    config = {"hcoef": [0] * (2 * TAPS), "vcoef": [0] * TAPS, "gain_flat": 0, "gain_edge": 0, "core": 0,
              "edge_threshold": 0}
    config["hcoef"][TAPS - 1] = config["hcoef"][TAPS] = 1024
    config["vcoef"][TAPS // 2 - 1] = config["vcoef"][TAPS // 2] = 1024
    table = None
    frames = []
    sof = 0
    for text in SMOKE.read_text().splitlines():
        tokens = text.split("#", 1)[0].split()
        if not tokens:
            continue
        if tokens[0] == "load_table":
            table = model.read_table(TABLES / f"{tokens[1]}.hex")
        elif tokens[0] == "apb_write":
            address, data = int(tokens[1], 0), int(tokens[2], 0)
            if address == 0x010:
                config["width"], config["height"] = data & 0x1FFF, data >> 16
            elif address == 0x020:
                config["gain_flat"], config["gain_edge"] = data & 0xFF, data >> 8
            elif address == 0x024:
                config["core"], config["edge_threshold"] = data & 0xFF, data >> 16
            elif 0x040 <= address < 0x080:
                config["hcoef"][(address - 0x040) // 4] = data
            elif 0x0A0 <= address < 0x0C0:
                config["vcoef"][(address - 0x0A0) // 4] = data
        elif tokens[0] == "frame":
            width, height, seed = (int(t) for t in tokens[1:4])
            rows = [[[plain_pixel(x, y, seed, k) for k in (2, 0, 1)] for x in range(width)] for y in range(height)]
            frames.append((sof, plain_frame(rows, config, table)))
            sof += 1
    return frames


def test_smoke_scenario_end_to_end():
    outputs, messages = model.run_scenario(SMOKE, TAPS)
    assert messages == []
    expected = smoke_expectation()
    assert [number for number, _ in outputs] == [number for number, _ in expected]
    for (_, words), (_, plain) in zip(outputs, expected):
        assert words.ravel().tolist() == plain


def test_core_reset_cuts_open_frame():
    text = "\n".join([
        "reset_both 8", "idle 64", "pclk_ps 1500", "load_table identity",
        "apb_write 0x010 0x00100010 0", "apb_write 0x008 1 0",
        "frame 16 16 1 64 8",
        "line 16 0 2 sof", "idle 48", "line 16 1 2 -", "idle 48",
        "reset_core 8", "idle 64",
        "apb_write 0x010 0x00100010 0", "apb_write 0x008 1 0",
        "frame 16 16 3 64 8", "apb_write 0x008 0 0", "wait_idle 5000",
    ])
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "scenario.txt"
        path.write_text(text + "\n")
        outputs, messages = model.run_scenario(path, TAPS, TABLES)
    assert messages == []
    assert [number for number, _ in outputs] == [0, 2]


# Output checksum

def plain_checksum(words, width=20):
    """The CRC loop of the interface description, bit by bit."""
    crc = 0xFFFFFFFF
    for word in words:
        for i in range(width):
            if (crc ^ (word >> i)) & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc = crc >> 1
    return crc ^ 0xFFFFFFFF


def test_checksum_worked_example():
    # two black pixels and two white ones at Cb = 512
    words = [0x80040, 0x80040, 0x803AC, 0x803AC]
    assert plain_checksum(words) == 0xB4E50370
    assert model.output_checksum(words) == 0xB4E50370


def test_checksum_check_value():
    text = list(b"123456789")
    assert plain_checksum(text, 8) == 0xCBF43926
    assert model.output_checksum(text, 8) == 0xCBF43926


def test_checksum_matches_plain_loop():
    generator = np.random.default_rng(7)
    for count in (0, 1, 3, 40, 32771):
        words = generator.integers(0, 1 << 20, size=count)
        assert model.output_checksum(words) == plain_checksum(words.tolist())


def run_text(lines, taps=None):
    taps = taps or TAPS
    registers = []
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "scenario.txt"
        path.write_text("\n".join(lines) + "\n")
        outputs, messages = model.run_scenario(path, taps, TABLES, registers=registers)
    return outputs, messages, registers


def frame_rows(seed, first, last, period=64):
    lines = []
    for y in range(first, last):
        lines += [f"line 16 {y} {seed} {'sof' if y == 0 else '-'}", f"idle {period - 16}"]
    return lines


def test_cut_frames_change_nothing():
    lines = [
        "reset_both 8", "idle 64", "pclk_ps 1500", "load_table identity",
        "apb_write 0x010 0x00100010 0", "apb_write 0x008 1 0",
        "read_output_registers",
        "frame 16 16 1 64 8",
        "read_output_registers",
    ]
    # source lost in the last row: the timeout closes the frame with 16 rows
    lines += frame_rows(2, 0, 15) + ["line 16 15 2 cut=5", "idle 1500", "read_output_registers"]
    # early start of frame in row 14: 15 rows, still 8 output lines
    lines += frame_rows(3, 0, 14) + ["line 16 14 3 tuser=4", "idle 1500", "read_output_registers"]
    lines += ["read_output_registers_after_frame", "frame 16 16 4 64 8", "read_output_registers"]
    # core reset with a frame in flight
    lines += frame_rows(5, 0, 6) + ["reset_core 8", "idle 64", "read_output_registers"]
    lines += ["apb_write 0x010 0x00100010 0", "apb_write 0x008 1 0", "frame 16 16 6 64 8",
              "read_output_registers"]
    outputs, messages, registers = run_text(lines)
    assert messages == []
    assert [number for number, _ in outputs] == [0, 1, 2, 4, 6]
    assert all(words.shape == (8, 8) for _, words in outputs)
    checksums = {number: plain_checksum((words & 0xFFFFF).ravel().tolist()) for number, words in outputs}
    assert registers == [
        (0, 0), (1, checksums[0]), (1, checksums[0]), (1, checksums[0]),
        (2, checksums[4]), (2, checksums[4]), (0, 0), (1, checksums[6]),
    ]


def test_read_after_frame_waits_for_the_next_complete_frame():
    lines = [
        "reset_both 8", "idle 64", "pclk_ps 1500", "load_table identity",
        "apb_write 0x010 0x00100010 0", "apb_write 0x008 1 0",
        "read_output_registers_after_frame", "frame 16 16 1 64 8", "frame 16 16 2 64 8",
        "read_output_registers_after_frame", "frame 16 16 3 64 8", "idle 2000", "apb_write 0x008 0 0",
    ]
    outputs, messages, registers = run_text(lines)
    assert messages == []
    checksums = [plain_checksum((words & 0xFFFFF).ravel().tolist()) for _, words in outputs]
    assert registers == [(1, checksums[0]), (3, checksums[2])]


def test_output_registers_read_only():
    channel = Channel(TAPS, TABLES)
    channel.advance(1000)
    assert channel.apb_read(model.ADDR_OUT_CHECKSUM)[:2] == (0, 0)
    assert channel.apb_read(model.ADDR_OUT_FRAMES)[:2] == (0, 0)
    assert channel.apb_write(model.ADDR_OUT_CHECKSUM, 1) is True
    assert channel.apb_write(model.ADDR_OUT_FRAMES, 1) is True


def main():
    global TAPS
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--taps", type=int, choices=sorted(TOP_TAP_ROWS), default=TAPS)
    TAPS = parser.parse_args().taps
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"TAPS {TAPS}: {len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Bit-exact reference model of the dmap channel."""

import argparse
import math
import os
import sys
import zlib
from pathlib import Path

# We use no BLAS, so stop numpy from starting a thread per core at import.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

# Register map
ADDR_ID = 0x000
ADDR_TAPS = 0x004
ADDR_CTRL = 0x008
ADDR_STATUS = 0x00C
ADDR_FRAME_SIZE = 0x010
ADDR_LINE_PERIOD = 0x014
ADDR_OUT_CHECKSUM = 0x018
ADDR_OUT_FRAMES = 0x01C
ADDR_DETAIL_GAIN = 0x020
ADDR_DETAIL_CORE = 0x024
ADDR_HCOEF = 0x040
ADDR_VCOEF = 0x0A0
ADDR_TABLE_INDEX = 0x0E0
ADDR_TABLE_GB = 0x0E4
ADDR_TABLE_R = 0x0E8
ADDR_TABLE_READ = 0x0EC

ID_VALUE = 0x444D4150
FRAME_SIZE_RESET = 0x08700F00

# STATUS error bits
SHORT_LINE = 1 << 8
LONG_LINE = 1 << 9
GAP = 1 << 10
SHORT_HBLANK = 1 << 11
EARLY_SOF = 1 << 12
TIMEOUT = 1 << 13
SHORT_VBLANK = 1 << 14
NO_SOF = 1 << 15
ERROR_MASK = 0xFF00
FRAME_DONE = 1 << 16

GRID = 17
LINE_PERIOD_MAX = 65535

# IEEE 802.3 polynomial 0x04C11DB7, bit-reversed for the right-shifting register
CRC_POLYNOMIAL = 0xEDB88320

# Timing estimates for what the specification leaves to the implementation.
# They place APB accesses, resets and IDLE in time. A scenario that keeps APB
# commands where their timing does not matter gets the same output with any
# values here.
APB_ACCESS_PCLK = 5
CORE_RELEASE_PCLK = 4
INPUT_HOLD_AFTER_RESET = 4
PIPELINE_ESTIMATE = 45
PIPELINE_MIN = 16
IDLE_SETTLE = 160
CUT_MARGIN = 64


class ModelError(Exception):
    pass


# Pixel source

def source_line(count, y, seed):
    """Components of pixels 0..count-1 of a generated line, columns R', G', B'."""
    x = np.arange(count, dtype=np.uint64)
    y = np.uint64(y)
    seed = np.uint64(seed)
    mask = np.uint64(0xFFFFFFFF)
    components = []
    for k in range(3):
        ramp = (x * np.uint64(3 + k) + y * np.uint64(5 + 2 * k) + seed * np.uint64(131)) % np.uint64(3504) + np.uint64(256)
        h = (x * np.uint64(0x9E3779B1) + y * np.uint64(0x85EBCA77) + seed * np.uint64(0xC2B2AE3D)
             + np.uint64(k) * np.uint64(0x27D4EB2F)) & mask
        h ^= h >> np.uint64(15)
        h = (h * np.uint64(0x2C1B3C6D)) & mask
        h ^= h >> np.uint64(12)
        value = ramp.astype(np.int64) + (h & np.uint64(63)).astype(np.int64) - 32
        components.append(np.clip(value, 0, 4095))
    green, blue, red = components
    return np.stack([red, green, blue], axis=-1)


# Arithmetic helpers

def signed12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def lerp(a, b, fraction):
    return a + (((b - a) * fraction + 128) >> 8)


# Gamut mapper

def gamut_map(table, pixels):
    """Trilinear lookup of (..., 3) R'G'B' codes in a (17, 17, 17, 3) table."""
    pixels = np.asarray(pixels, dtype=np.int64)
    index = pixels >> 8
    fraction = pixels & 255
    ir, ig, ib = index[..., 0], index[..., 1], index[..., 2]
    fr = fraction[..., 0:1]
    fg = fraction[..., 1:2]
    fb = fraction[..., 2:3]

    corners = {}
    for dr in (0, 1):
        for dg in (0, 1):
            for db in (0, 1):
                corners[dr, dg, db] = table[ir + dr, ig + dg, ib + db]
    if any((corner < 0).any() for corner in corners.values()):
        raise ModelError("a frame reads table entries that were never written")

    along_b = {}
    for dr in (0, 1):
        for dg in (0, 1):
            along_b[dr, dg] = lerp(corners[dr, dg, 0], corners[dr, dg, 1], fb)
    along_g = {dr: lerp(along_b[dr, 0], along_b[dr, 1], fg) for dr in (0, 1)}
    return lerp(along_g[0], along_g[1], fr)


# Horizontal decimator

def horizontal_decimate(rows, hcoef, taps):
    """(R, W, 3) 12-bit rows to (R, W/2, 3) 13-bit HD columns."""
    width = rows.shape[1]
    base = 2 * np.arange(width // 2)
    total = np.zeros((rows.shape[0], width // 2, 3), dtype=np.int64)
    for k in range(2 * taps):
        source = np.clip(base + k - taps + 1, 0, width - 1)
        total += hcoef[k] * rows[:, source, :]
    return np.clip((total + 512) >> 10, 0, 8191)


# Vertical decimator

def vertical_decimate(columns, vcoef, taps):
    """(R, W/2, 3) rows to (ceil(R/2), W/2, 3) HD lines."""
    rows = columns.shape[0]
    lines = (rows + 1) // 2
    base = 2 * np.arange(lines)
    total = np.zeros((lines,) + columns.shape[1:], dtype=np.int64)
    for k in range(taps):
        source = np.clip(base + k - taps // 2 + 1, 0, rows - 1)
        total += vcoef[k] * columns[source]
    return np.clip((total + 1024) >> 11, 0, 8191)


# Matrix and 4:2:2 filter

def rgb_to_ycbcr(rgb):
    red, green, blue = rgb[..., 0], rgb[..., 1], rgb[..., 2]
    luma = (3483 * red + 11718 * green + 1183 * blue + 8192) >> 14
    cb = np.clip(((-1920 * red - 6459 * green + 8379 * blue + 8192) >> 14) + 4096, 0, 8191)
    cr = np.clip(((8379 * red - 7611 * green - 768 * blue + 8192) >> 14) + 4096, 0, 8191)
    return luma, cb, cr


def chroma_422(cb, cr):
    """Chroma sample per HD column: Cb'(x) at even x, Cr'(x-1) at odd x."""
    width = cb.shape[-1]
    even = np.arange(0, width, 2)
    left = np.maximum(even - 1, 0)

    def smooth(component):
        return (component[..., left] + 2 * component[..., even] + component[..., even + 1] + 2) >> 2

    chroma = np.empty_like(cb)
    chroma[..., even] = smooth(cb)
    chroma[..., even + 1] = smooth(cr)
    return chroma


# Detail recovery

def detail_recover(luma, gain_flat, gain_edge, core, edge_threshold):
    lines, width = luma.shape
    padded = np.pad(luma, 1, mode="edge")

    def window(j, i):
        return padded[1 + j:1 + j + lines, 1 + i:1 + i + width]

    centre = window(0, 0)
    neighbours = sum(window(j, i) for j in (-1, 0, 1) for i in (-1, 0, 1) if (j, i) != (0, 0))
    highpass = 8 * centre - neighbours
    detail = (highpass + 4) >> 3
    cored = np.where(detail > core, detail - core, np.where(detail < -core, detail + core, 0))
    edge = np.abs(window(0, 1) - window(0, -1)) + np.abs(window(1, 0) - window(-1, 0))
    gain = np.where(edge >= edge_threshold, gain_edge, gain_flat)
    return np.clip(centre + ((gain * cored + 32) >> 6), 0, 8191)


# Egress

def egress(luma, chroma):
    luma10 = np.clip((luma + 4) >> 3, 4, 1019)
    chroma10 = np.clip((chroma + 4) >> 3, 4, 1019)
    return luma10, chroma10


def output_checksum(words, width=20):
    """CRC-32 of IEEE 802.3 over words of width bits, each shifted in from bit 0.

    zlib runs the same reflected register over bytes taken from bit 0, so the
    whole bytes of the bit stream go through it and the odd bits go one by one.
    """
    words = np.asarray(words, dtype=np.uint64).ravel()
    shifts = np.arange(width, dtype=np.uint64)
    register = 0xFFFFFFFF
    chunk = 32768
    for start in range(0, len(words), chunk):
        bits = ((words[start:start + chunk, None] >> shifts) & np.uint64(1)).astype(np.uint8).ravel()
        whole = len(bits) - len(bits) % 8
        packed = np.packbits(bits[:whole], bitorder="little").tobytes()
        register = zlib.crc32(packed, register ^ 0xFFFFFFFF) ^ 0xFFFFFFFF
        for bit in bits[whole:]:
            register = (register >> 1) ^ CRC_POLYNOMIAL if (register ^ int(bit)) & 1 else register >> 1
    return register ^ 0xFFFFFFFF


def output_words(luma10, chroma10):
    """Output transfers as 22-bit words: TUSER [21], TLAST [20], TDATA [19:0]."""
    words = (chroma10 << 10) | luma10
    words[:, -1] |= 1 << 20
    words[0, 0] |= 1 << 21
    return words


# Whole datapath

class Config:
    """Configuration registers, latched by a frame when it opens."""

    def __init__(self, taps):
        self.width = FRAME_SIZE_RESET & 0x1FFF
        self.height = (FRAME_SIZE_RESET >> 16) & 0x1FFF
        self.hcoef = [0] * (2 * taps)
        self.hcoef[taps - 1] = 1024
        self.hcoef[taps] = 1024
        self.vcoef = [0] * taps
        self.vcoef[taps // 2 - 1] = 1024
        self.vcoef[taps // 2] = 1024
        self.gain_flat = 0
        self.gain_edge = 0
        self.core = 0
        self.edge_threshold = 0
        self.table = None

    def copy(self):
        other = Config.__new__(Config)
        other.__dict__.update(self.__dict__)
        other.hcoef = list(self.hcoef)
        other.vcoef = list(self.vcoef)
        if self.table is not None:
            other.table = self.table.copy()
        return other


def process_frame(rows, config, taps):
    """Output words, (ceil(R/2), W/2), of a frame's R received rows of W pixels."""
    rows = np.asarray(rows, dtype=np.int64)
    mapped = gamut_map(config.table, rows)
    columns = horizontal_decimate(mapped, [signed12(h) for h in config.hcoef], taps)
    lines = vertical_decimate(columns, [signed12(v) for v in config.vcoef], taps)
    luma, cb, cr = rgb_to_ycbcr(lines)
    chroma = chroma_422(cb, cr)
    luma = detail_recover(luma, config.gain_flat, config.gain_edge, config.core, config.edge_threshold)
    return output_words(*egress(luma, chroma))


# Ingress framer

def flush_line_count(rows, taps):
    """Flush lines after a frame of R rows: rows R to T/2 + 2 ceil(R/2)."""
    return taps // 2 + 2 * ((rows + 1) // 2) - rows + 1


class Frame:
    def __init__(self, number, opened, config):
        self.number = number
        self.config = config
        self.width = config.width
        self.height = config.height
        self.rows = []
        self.row = None
        self.count = 0
        self.row_first_slot = None
        self.last_row_first_slot = None
        self.line_start = opened
        self.flush_start = None
        self.output_end = None
        self.cut = False
        self.words = None
        self.checksum = None

    def output(self, taps):
        """Output words of the frame, (ceil(R/2), W/2), computed once."""
        if self.words is None:
            try:
                self.words = process_frame(self.rows, self.config, taps)
            except ModelError as error:
                raise ModelError(f"frame {self.number}: {error}") from None
        return self.words

    def complete(self):
        """True when the frame closed on its HEIGHT-th row."""
        return not self.cut and len(self.rows) == self.height

    def output_checksum(self, taps):
        if self.checksum is None:
            self.checksum = output_checksum(self.output(taps) & 0xFFFFF)
        return self.checksum


class Ingress:
    """Framer at input-cycle resolution.

    Times are the input cycles of the pixels. A slot leaves the ingress a fixed
    number of cycles later, which changes no decision here.
    """

    def __init__(self, taps):
        self.taps = taps
        self.edge_slots = taps + 4
        self.finished = []
        self.reset(0)

    def reset(self, now):
        self.frame = None
        self.flush_end = -1
        self.tail_end = -1
        self.last_slot = -1
        self.last_valid = None
        self.in_line = False
        self.line_period = LINE_PERIOD_MAX
        self.ran_since_run = False
        self.ignore_until = now
        self.errors = 0

    def flag(self, bit):
        self.errors |= bit

    def advance(self, now):
        """Let time run up to cycle now, which has no pixel yet."""
        frame = self.frame
        if frame is None or now <= self.last_valid + 1:
            return
        if frame.row is not None:
            self.flag(GAP)
        fire = self.last_valid + 2 * self.line_period
        if fire < now:
            self.flag(TIMEOUT)
            self.in_line = False
            self.close_early(fire)

    def pixel(self, t, value, tuser, tlast, run, number):
        self.advance(t)
        if t < self.ignore_until:
            return
        frame = self.frame
        self.last_valid = t
        line_start = not self.in_line
        self.in_line = not tlast

        if tuser:
            self.start_of_frame(t, value, tlast, run, number)
            return

        if frame is None:
            if line_start and run and self.ran_since_run:
                self.flag(NO_SOF)
            return

        if line_start:
            self.line_period = min(t - frame.line_start, LINE_PERIOD_MAX)
            frame.line_start = t
            self.begin_row(frame)
        if frame.row is None:
            return

        # A line that starts while fill or edge slots are still going out loses
        # its pixels up to the end of those slots.
        if t <= self.tail_end:
            if line_start:
                self.flag(SHORT_HBLANK)
            if tlast:
                frame.row = None
            return
        self.accept(frame, t, value, tlast)

    def start_of_frame(self, t, value, tlast, run, number):
        if self.frame is not None:
            self.flag(EARLY_SOF)
            self.close_early(t)
            return
        if t <= self.flush_end:
            self.flag(SHORT_VBLANK)
            return
        if not run:
            return
        frame = Frame(number, t, self.config.copy())
        self.frame = frame
        self.ran_since_run = True
        self.line_period = LINE_PERIOD_MAX
        self.begin_row(frame)
        self.accept(frame, t, value, tlast)

    def begin_row(self, frame):
        frame.row = np.empty((frame.width, 3), dtype=np.int64)
        frame.count = 0

    def accept(self, frame, t, value, tlast):
        if frame.count == 0:
            frame.row_first_slot = t
        frame.row[frame.count] = value
        frame.count += 1
        self.last_slot = t
        if tlast:
            if frame.count < frame.width:
                self.flag(SHORT_LINE)
            self.end_row(frame, t)
        elif frame.count == frame.width:
            self.flag(LONG_LINE)
            self.end_row(frame, t)

    def end_row(self, frame, t):
        """Complete the row with fill slots and follow it with its edge slots."""
        fill = frame.width - frame.count
        frame.row[frame.count:] = frame.row[frame.count - 1]
        frame.rows.append(frame.row)
        frame.last_row_first_slot = frame.row_first_slot
        frame.row = None
        self.tail_end = t + fill + self.edge_slots
        self.last_slot = self.tail_end
        if len(frame.rows) == frame.height:
            self.close(frame, t)

    def close_early(self, t):
        """Close on EARLY_SOF or TIMEOUT: a partial row is completed by fill.

        The frame is cut even when the fill completes its HEIGHT-th row.
        """
        frame = self.frame
        frame.cut = True
        if frame.row is not None and frame.count > 0:
            self.end_row(frame, t)
            if self.frame is None:
                return
        frame.row = None
        self.close(frame, t)

    def close(self, frame, t):
        rows = len(frame.rows)
        period = max(self.line_period, frame.width + 32)
        first = max(frame.last_row_first_slot + period, self.tail_end + 1, t + 1)
        lines = flush_line_count(rows, self.taps)
        last = first + (lines - 1) * period
        self.flush_end = last + frame.width + self.edge_slots - 1
        self.last_slot = self.flush_end
        frame.flush_start = first
        frame.flush_period = period
        frame.flush_lines = lines
        frame.output_end = last + frame.width + self.taps + 2 + PIPELINE_ESTIMATE
        frame.rows = np.stack(frame.rows)
        self.finished.append(frame)
        self.frame = None

    def busy(self, now):
        return self.frame is not None or now <= self.flush_end

    def drained(self, now):
        """True, False, or None where the pipeline depth decides."""
        if self.busy(now):
            return False
        if self.last_slot < 0:
            return True
        if now <= self.last_slot + PIPELINE_MIN:
            return False
        if now > self.last_slot + IDLE_SETTLE:
            return True
        return None


# Register file and scenario

class Channel:
    def __init__(self, taps, tables, clk_ps=740, report=None):
        self.taps = taps
        self.tables = Path(tables)
        self.clk_ps = clk_ps
        self.pclk_ps = 10000
        self.report = report or (lambda message: None)
        self.now = 0
        self.sof_count = 0
        self.core_release = None
        self.table = np.full((GRID, GRID, GRID, 3), -1, dtype=np.int64)
        self.table_files = {}
        self.ingress = Ingress(taps)
        self.core_resets = []
        self.register_lines = []
        self.armed = []
        # first and last cycle in which the last write of 1 to FRAME_DONE may have landed
        self.done_clear = (-1, -1)
        self.reset_registers()

    def reset_registers(self):
        self.run = False
        self.config = Config(self.taps)
        self.table_index = (0, 0, 0)
        self.staged = [0, 0, 0]
        self.config.table = self.table
        self.ingress.config = self.config

    # time

    def pclk_cycles(self, count):
        return math.ceil(count * self.pclk_ps / self.clk_ps)

    def advance(self, cycles):
        self.now += cycles
        self.ingress.advance(self.now)

    # status

    def idle(self):
        if self.run:
            return False
        return self.ingress.drained(self.now)

    def status(self):
        """STATUS value and the mask of bits the model is sure of."""
        idle = self.idle()
        value = self.ingress.errors
        known = 0xFFFFFFFE
        if idle is not None:
            value |= int(idle)
            known |= 1
        if self.ingress.busy(self.now):
            value |= 2
        done = self.frame_done(self.now)
        if done is None:
            known &= ~FRAME_DONE
        elif done:
            value |= FRAME_DONE
        return value, known

    def frame_done(self, time):
        """FRAME_DONE in a clk cycle: True, False, or None where the pipeline depth decides.

        A complete frame sets it as its output ends, and a core reset or a write of 1 clears it.
        """
        since = max((reset for reset in self.core_resets if reset <= time), default=-1)
        first, last = self.done_clear
        ends = [frame.output_end for frame in self.ingress.finished
                if frame.complete() and since < frame.output_end]
        if any(max(last, since) + CUT_MARGIN < end < time - CUT_MARGIN for end in ends):
            return True
        if any(first - CUT_MARGIN <= end <= last + CUT_MARGIN or abs(end - time) <= CUT_MARGIN for end in ends):
            return None
        return any(max(last, since) < end < time for end in ends)

    # APB

    def decode(self, address):
        """Kind of a register: ro, rw, w1c, cfg, cfg_wo, or None when not in the map."""
        fixed = {
            ADDR_ID: "ro", ADDR_TAPS: "ro", ADDR_CTRL: "rw", ADDR_STATUS: "w1c",
            ADDR_FRAME_SIZE: "cfg", ADDR_LINE_PERIOD: "ro", ADDR_OUT_CHECKSUM: "ro",
            ADDR_OUT_FRAMES: "ro", ADDR_DETAIL_GAIN: "cfg",
            ADDR_DETAIL_CORE: "cfg", ADDR_TABLE_INDEX: "cfg", ADDR_TABLE_GB: "cfg",
            ADDR_TABLE_R: "cfg", ADDR_TABLE_READ: "cfg_wo",
        }
        if address in fixed:
            return fixed[address]
        if address % 4 == 0 and ADDR_HCOEF <= address < ADDR_HCOEF + 8 * self.taps:
            return "cfg"
        if address % 4 == 0 and ADDR_VCOEF <= address < ADDR_VCOEF + 4 * self.taps:
            return "cfg"
        return None

    def in_core_reset_window(self, start):
        if self.core_release is None:
            return False
        return start < self.core_release + self.pclk_cycles(CORE_RELEASE_PCLK)

    def write_allowed(self, address, data, start):
        """False when refused, True when accepted, None when timing decides."""
        kind = self.decode(address)
        if kind is None or kind == "ro":
            return False
        if kind.startswith("cfg"):
            if not self.value_accepted(address, data):
                return False
            idle = self.idle()
            if idle is False:
                return False
            if idle is None:
                return None
        if self.in_core_reset_window(start):
            return None
        return True

    def value_accepted(self, address, data):
        if address == ADDR_FRAME_SIZE:
            width = data & 0x1FFF
            height = (data >> 16) & 0x1FFF
            return 16 <= width <= 4096 and width % 4 == 0 and 16 <= height <= 4096 and height % 2 == 0
        if address == ADDR_TABLE_INDEX:
            return all(((data >> shift) & 0x1F) <= 16 for shift in (0, 8, 16))
        return True

    def apply_write(self, address, data):
        config = self.config
        if address == ADDR_CTRL:
            run = bool(data & 1)
            if run and not self.run:
                self.ingress.ran_since_run = False
            self.run = run
        elif address == ADDR_STATUS:
            self.ingress.errors &= ~(data & ERROR_MASK)
        elif address == ADDR_FRAME_SIZE:
            config.width = data & 0x1FFF
            config.height = (data >> 16) & 0x1FFF
        elif address == ADDR_DETAIL_GAIN:
            config.gain_flat = data & 0xFF
            config.gain_edge = (data >> 8) & 0xFF
        elif address == ADDR_DETAIL_CORE:
            config.core = data & 0xFF
            config.edge_threshold = (data >> 16) & 0x3FFF
        elif ADDR_HCOEF <= address < ADDR_HCOEF + 8 * self.taps:
            config.hcoef[(address - ADDR_HCOEF) // 4] = data & 0xFFF
        elif ADDR_VCOEF <= address < ADDR_VCOEF + 4 * self.taps:
            config.vcoef[(address - ADDR_VCOEF) // 4] = data & 0xFFF
        elif address == ADDR_TABLE_INDEX:
            self.table_index = ((data >> 16) & 0x1F, (data >> 8) & 0x1F, data & 0x1F)
        elif address == ADDR_TABLE_GB:
            self.staged[1] = data & 0xFFF
            self.staged[2] = (data >> 16) & 0xFFF
        elif address == ADDR_TABLE_R:
            self.staged[0] = data & 0xFFF
            self.table[self.table_index] = self.staged
            self.table_index = next_table_index(self.table_index)
        elif address == ADDR_TABLE_READ:
            self.staged = [int(v) for v in self.table[self.table_index]]

    def read_value(self, address):
        """Register value, or None for an entry that was never written."""
        config = self.config
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_TAPS:
            return self.taps
        if address == ADDR_CTRL:
            return int(self.run)
        if address == ADDR_STATUS:
            return self.status()[0]
        if address == ADDR_FRAME_SIZE:
            return (config.height << 16) | config.width
        if address == ADDR_LINE_PERIOD:
            return self.ingress.line_period
        if address == ADDR_OUT_CHECKSUM:
            return self.output_registers(self.now)[1]
        if address == ADDR_OUT_FRAMES:
            return self.output_registers(self.now)[0]
        if address == ADDR_DETAIL_GAIN:
            return (config.gain_edge << 8) | config.gain_flat
        if address == ADDR_DETAIL_CORE:
            return (config.edge_threshold << 16) | config.core
        if ADDR_HCOEF <= address < ADDR_HCOEF + 8 * self.taps:
            return config.hcoef[(address - ADDR_HCOEF) // 4]
        if ADDR_VCOEF <= address < ADDR_VCOEF + 4 * self.taps:
            return config.vcoef[(address - ADDR_VCOEF) // 4]
        if address == ADDR_TABLE_INDEX:
            red, green, blue = self.table_index
            return (red << 16) | (green << 8) | blue
        if min(self.staged) < 0:
            return None
        if address == ADDR_TABLE_GB:
            return (self.staged[2] << 16) | self.staged[1]
        if address == ADDR_TABLE_R:
            return self.staged[0]
        return 0

    def apb_write(self, address, data, expected_error=None):
        start = self.now
        self.advance(self.pclk_cycles(APB_ACCESS_PCLK))
        allowed = self.write_allowed(address, data, start)
        if allowed is None:
            allowed = expected_error is None or expected_error == 0
        elif expected_error is not None and expected_error != int(not allowed):
            self.report(f"write 0x{address:03X} = 0x{data:X}: model expects PSLVERR = {int(not allowed)}")
        if allowed:
            self.apply_write(address, data)
            if address == ADDR_STATUS and data & FRAME_DONE:
                self.done_clear = (start, self.now)
        return not allowed

    def apb_read(self, address):
        """(data, error, mask of bits the model is sure of)."""
        start = self.now
        self.advance(self.pclk_cycles(APB_ACCESS_PCLK))
        kind = self.decode(address)
        if kind is None or kind == "cfg_wo":
            return 0, 1, 0xFFFFFFFF
        if self.in_core_reset_window(start):
            return 0, None, 0
        if address == ADDR_STATUS:
            value, known = self.status()
            return value, 0, known
        value = self.read_value(address)
        if value is None:
            return 0, 0, 0
        return value, 0, 0xFFFFFFFF

    # output checksum

    def output_registers(self, time):
        """(OUT_FRAMES, OUT_CHECKSUM) in a clk cycle, from the frames whose output ended before it."""
        since = max((reset for reset in self.core_resets if reset <= time), default=-1)
        complete = [frame for frame in self.ingress.finished
                    if frame.complete() and since < frame.output_end < time]
        if not complete:
            return 0, 0
        return len(complete) & 0xFFFF, complete[-1].output_checksum(self.taps)

    def frame_end_near(self, first, last):
        """A complete frame whose output ends between two cycles, give or take the pipeline estimate."""
        for frame in self.ingress.finished:
            if frame.complete() and first - CUT_MARGIN <= frame.output_end <= last + CUT_MARGIN:
                return frame
        return None

    def read_output_registers(self):
        start = self.now
        frames, first_error, _ = self.apb_read(ADDR_OUT_FRAMES)
        checksum, checksum_error, _ = self.apb_read(ADDR_OUT_CHECKSUM)
        again, again_error, _ = self.apb_read(ADDR_OUT_FRAMES)
        if (first_error, checksum_error, again_error) != (0, 0, 0):
            self.report("read_output_registers: the reads may meet the core reset")
        frame = self.frame_end_near(start, self.now)
        if frame is not None:
            self.report(f"read_output_registers: output frame {frame.number} ends during the reads")
        if frames != again:
            self.report("read_output_registers: OUT_FRAMES changes between the reads")
        self.register_lines.append((again, checksum))

    def arm_output_registers(self, line):
        self.register_lines.append(None)
        self.armed.append((self.now, "registers", len(self.register_lines) - 1, line))

    def arm_status(self, mask, data, line):
        """A STATUS read in the first access after the next complete frame's end, where the
        model knows FRAME_DONE alone."""
        self.armed.append((self.now, "status", (mask, data), line))

    def arm_frame_done_clear(self, line):
        """A write of 1 to FRAME_DONE that lands near the next complete frame's end."""
        self.armed.append((self.now, "clear", None, line))

    def armed_target(self, start):
        """The next complete output frame after a cycle, and the frame before it that
        sends all its lines although it was cut."""
        lookalike = None
        for frame in self.ingress.finished:
            if frame.output_end <= start:
                continue
            if frame.complete():
                return frame, lookalike
            if lookalike is None and (len(frame.rows) + 1) // 2 == frame.height // 2:
                lookalike = frame
        return None, lookalike

    def settle_armed_reads(self, final=False):
        """Fill in the armed reads whose frame is known, and wait until they are over."""
        pending = []
        ready = self.now
        names = {"registers": "read_output_registers_after_frame", "status": "status_after_frame",
                 "clear": "clear_at_frame_end"}
        for start, kind, item, line in self.armed:
            name = names[kind]
            target, lookalike = self.armed_target(start)
            if lookalike is not None:
                self.report(f"{name} (line {line}): cut frame {lookalike.number} sends all its lines first")
            if target is None:
                if final:
                    raise ModelError(f"{name} (line {line}): no complete frame follows")
                self.report(f"{name} (line {line}): the frame it waits for has not closed before this APB command")
                pending.append((start, kind, item, line))
                continue
            if kind == "registers":
                self.register_lines[item] = self.output_registers(target.output_end + 1)
                accesses = 3
            elif kind == "status":
                mask, data = item
                if mask & ~data & FRAME_DONE:
                    self.report(f"{name} (line {line}): model expects FRAME_DONE = 1")
                accesses = 1
            else:
                self.done_clear = (target.output_end - CUT_MARGIN, target.output_end + CUT_MARGIN)
                accesses = 2
            ready = max(ready, target.output_end + 1 + self.pclk_cycles(1 + accesses * APB_ACCESS_PCLK))
        self.armed = pending
        if not final and ready > self.now:
            self.advance(ready - self.now)

    # tables

    def table_file(self, name):
        if name not in self.table_files:
            self.table_files[name] = read_table(self.tables / f"{name}.hex")
        return self.table_files[name]

    def load_table(self, name):
        entries = self.table_file(name)
        refused = self.apb_write(ADDR_TABLE_INDEX, 0)
        for red in range(GRID):
            for green in range(GRID):
                for blue in range(GRID):
                    r_value, g_value, b_value = entries[red, green, blue]
                    refused |= self.apb_write(ADDR_TABLE_GB, (int(b_value) << 16) | int(g_value))
                    refused |= self.apb_write(ADDR_TABLE_R, int(r_value))
        if refused:
            self.report(f"load_table {name}: the model refuses some of its writes")

    def check_table(self, name, stride):
        entries = self.table_file(name)
        for index in range(0, GRID ** 3, stride):
            red, green, blue = index // 289, index // 17 % 17, index % 17
            self.apb_write(ADDR_TABLE_INDEX, (red << 16) | (green << 8) | blue, 0)
            self.apb_write(ADDR_TABLE_READ, 0, 0)
            self.apb_read(ADDR_TABLE_GB)
            self.apb_read(ADDR_TABLE_R)
            if list(self.staged) != [int(v) for v in entries[red, green, blue]]:
                self.report(f"check_table {name}: entry {index} differs from the loaded table")
                return

    # video

    def line(self, width, y, seed, flags):
        count = width
        has_last = True
        tuser = set()
        gaps = {}
        for flag in flags:
            name, _, argument = flag.partition("=")
            if name == "sof":
                tuser.add(0)
            elif name == "len":
                count = parse_number(argument)
            elif name == "notlast":
                has_last = False
            elif name == "cut":
                count = parse_number(argument)
                has_last = False
            elif name == "gap":
                position, _, cycles = argument.partition(":")
                gaps[parse_number(position)] = gaps.get(parse_number(position), 0) + parse_number(cycles)
            elif name == "tuser":
                tuser.add(parse_number(argument))
            else:
                raise ModelError(f"unknown line flag {flag}")

        tlast = count - 1 if has_last else None
        values = source_line(count, y, seed)
        ingress = self.ingress
        t = self.now
        for x in range(count):
            number = None
            if x in tuser:
                number = self.sof_count
                self.sof_count += 1
            ingress.pixel(t, values[x], x in tuser, x == tlast, self.run, number)
            t += 1 + gaps.get(x, 0)
        self.now = t

    def frame(self, width, height, seed, period, vblank):
        if period < width:
            raise ModelError("line period shorter than the line")
        for y in range(height):
            self.line(width, y, seed, ["sof"] if y == 0 else [])
            self.advance(period - width)
        self.advance(vblank * period)

    def wait_idle(self, limit):
        start = self.now
        access = self.pclk_cycles(APB_ACCESS_PCLK)
        if self.run:
            self.report("wait_idle with RUN = 1: IDLE never rises")
            self.advance(limit)
            return
        ingress = self.ingress
        if ingress.frame is not None:
            self.advance(ingress.last_valid + 2 * ingress.line_period + 1 - self.now)
        ready = max(start, ingress.last_slot + IDLE_SETTLE + 1)
        self.advance(max(ready - self.now, 0) + access)
        if self.now - start > limit:
            self.report(f"wait_idle {limit}: the channel settles after about {self.now - start} cycles")

    # resets

    def reset(self, core, apb, cycles):
        self.ingress.advance(self.now)
        length = self.pclk_cycles(cycles)
        if core:
            self.core_resets.append(self.now)
            self.cut_frames(self.now)
            self.ingress.reset(self.now + length + INPUT_HOLD_AFTER_RESET)
            self.reset_registers()
        self.advance(length)
        if core:
            self.core_release = self.now

    def cut_frames(self, now):
        kept = []
        for frame in self.ingress.finished:
            if abs(frame.output_end - now) <= CUT_MARGIN:
                self.report(f"core reset near the end of output frame {frame.number}: whether it is cut depends on the pipeline")
            if frame.output_end < now:
                kept.append(frame)
        self.ingress.finished = kept
        self.ingress.frame = None

    def finish(self):
        ingress = self.ingress
        if ingress.frame is not None:
            self.report(f"frame {ingress.frame.number} is still open at the end and closes by its timeout")
            ingress.advance(ingress.last_valid + 2 * ingress.line_period + 1)
        for frame in ingress.finished:
            if frame.output_end > self.now:
                self.report(f"the scenario ends before output frame {frame.number} has left")
        self.settle_armed_reads(final=True)
        return ingress.finished


def next_table_index(index):
    red, green, blue = index
    blue += 1
    if blue == GRID:
        blue = 0
        green += 1
        if green == GRID:
            green = 0
            red = (red + 1) % GRID
    return red, green, blue


def read_table(path):
    """Entries (17, 17, 17, 3) as R', G', B' from a table file."""
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.split("#", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    if len(values) != GRID ** 3:
        raise ModelError(f"{path}: {len(values)} entries, expected {GRID ** 3}")
    packed = np.array(values, dtype=np.int64).reshape(GRID, GRID, GRID)
    return np.stack([(packed >> 24) & 0xFFF, packed & 0xFFF, (packed >> 12) & 0xFFF], axis=-1)


def parse_number(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text)


def run_scenario(path, taps, tables=None, clk_ps=740, report=None, registers=None):
    """Execute a scenario and return its output frames, each (number, words).

    A registers list, when given, receives (OUT_FRAMES, OUT_CHECKSUM) for each
    read_output_registers and read_output_registers_after_frame command.
    """
    path = Path(path)
    if tables is None:
        tables = path.resolve().parent.parent / "tables"
    messages = []

    def note(message):
        messages.append(f"{path}:{line_number}: {message}")
        if report:
            report(messages[-1])

    line_number = 0
    channel = Channel(taps, tables, clk_ps, note)
    with open(path) as handle:
        for line_number, text in enumerate(handle, 1):
            tokens = text.split("#", 1)[0].split()
            if tokens:
                execute(channel, tokens, note, line_number)
    line_number = "end"
    try:
        frames = channel.finish()
        outputs = [(frame.number, frame.output(taps)) for frame in frames]
    except ModelError as error:
        raise ModelError(f"{path}: {error}") from None
    if registers is not None:
        registers.extend(channel.register_lines)
    return outputs, messages


# Commands that use the APB, so they wait for armed reads to finish
APB_COMMANDS = ("apb_write", "apb_read", "status", "load_table", "check_table", "wait_idle",
                "read_output_registers", "read_output_registers_after_frame", "status_after_frame",
                "clear_at_frame_end")


def execute(channel, tokens, note, line=None):
    command, arguments = tokens[0], tokens[1:]
    numbers = lambda: [parse_number(a) for a in arguments]
    if command in APB_COMMANDS:
        channel.settle_armed_reads()
    if command == "pclk_ps":
        channel.pclk_ps = numbers()[0]
    elif command == "apb_write":
        address, data, error = numbers()
        channel.apb_write(address, data, error)
    elif command == "apb_read":
        address, data, mask, error = numbers()
        value, model_error, known = channel.apb_read(address)
        if model_error is not None and model_error != error:
            note(f"read 0x{address:03X}: model expects PSLVERR = {model_error}")
        elif (value ^ data) & mask & known:
            note(f"read 0x{address:03X}: model expects 0x{value & mask:08X} under mask 0x{mask:08X}")
    elif command == "status":
        mask, data = numbers()
        value, _, known = channel.apb_read(ADDR_STATUS)
        if (value ^ data) & mask & known:
            note(f"status: model expects 0x{value & mask:08X} under mask 0x{mask:08X}")
    elif command == "load_table":
        channel.load_table(arguments[0])
    elif command == "check_table":
        channel.check_table(arguments[0], parse_number(arguments[1]))
    elif command == "idle":
        channel.advance(numbers()[0])
    elif command == "line":
        width, y, seed = (parse_number(a) for a in arguments[:3])
        flags = arguments[3] if len(arguments) > 3 else "-"
        channel.line(width, y, seed, [] if flags == "-" else flags.split(","))
    elif command in ("frame", "run_workload"):
        channel.frame(*numbers())
    elif command == "wait_idle":
        channel.wait_idle(numbers()[0])
    elif command in ("reset_core", "reset_apb", "reset_both"):
        channel.reset(command != "reset_apb", command != "reset_core", numbers()[0])
    elif command == "read_output_registers":
        channel.read_output_registers()
    elif command == "read_output_registers_after_frame":
        channel.arm_output_registers(line)
    elif command == "status_after_frame":
        mask, data = numbers()
        channel.arm_status(mask, data, line)
    elif command == "clear_at_frame_end":
        channel.arm_frame_done_clear(line)
    else:
        raise ModelError(f"unknown command {command}")


def main():
    parser = argparse.ArgumentParser(description="Expected output of a dmap scenario.")
    parser.add_argument("scenario")
    parser.add_argument("--taps", type=int, default=8)
    parser.add_argument("--tables", help="folder of the table files (default: tables beside the case folder)")
    parser.add_argument("--clk-ps", type=int, default=740)
    parser.add_argument("--strict", action="store_true", help="fail where the scenario and the model disagree")
    parser.add_argument("--registers", help="file for the OUT_FRAMES and OUT_CHECKSUM values that the scenario reads")
    options = parser.parse_args()
    if options.taps not in (4, 6, 8, 10):
        parser.error("TAPS must be 4, 6, 8 or 10")

    report = lambda message: print(f"warning: {message}", file=sys.stderr)
    registers = []
    try:
        outputs, messages = run_scenario(options.scenario, options.taps, options.tables, options.clk_ps, report,
                                         registers)
    except (ModelError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    scenario = Path(options.scenario)
    header = f"# Generated by model/dmap_model.py from {scenario.parent.name}/{scenario.name} with TAPS={options.taps}; do not edit"
    if options.registers:
        values = [f"{frames:04x} {checksum:08x}" for frames, checksum in registers]
        Path(options.registers).write_text("\n".join([header] + values) + "\n")
    lines = [header]
    for number, words in outputs:
        lines.append(f"# frame {number}")
        lines.extend(f"{word:06x}" for word in words.ravel())
    sys.stdout.write("\n".join(lines) + "\n")
    if messages and options.strict:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

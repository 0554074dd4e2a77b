#!/usr/bin/env python3
import argparse
import json
import math
import os
import random
import re
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
TABLES_PATH = os.path.join(HERE, "..", "rtl", "dorado_tables_pkg.sv")

# OFDM FRAME STRUCTURE (EN 300 744, 2K mode)

FFT_SIZE = 2048
CARRIERS = 1705
DATA_CARRIERS = 1512
SYMBOLS_PER_FRAME = 68
FRAMES_PER_SUPERFRAME = 4
FIRST_BIN = 1196

# EN 300 744, continual pilots, 2K mode
CONTINUAL_PILOTS = (
    0, 48, 54, 87, 141, 156, 192, 201, 255, 279, 282, 333, 432, 450, 483,
    525, 531, 618, 636, 714, 759, 765, 780, 804, 873, 888, 918, 939, 942,
    969, 984, 1050, 1101, 1107, 1110, 1137, 1140, 1146, 1206, 1269, 1323,
    1377, 1491, 1683, 1704,
)

# EN 300 744, TPS carriers, 2K mode
TPS_CARRIERS = (
    34, 50, 209, 346, 413, 569, 595, 688, 790, 901, 1073, 1219, 1262, 1286,
    1469, 1594, 1687,
)

TPS_SYNC_WORD = "0011010111101110"
TPS_LENGTH = "010111"
BCH_GENERATOR = (1 << 14) | (1 << 9) | (1 << 8) | (1 << 6) | (1 << 5) | (1 << 4) | (1 << 2) | (1 << 1) | 1

# CELL VALUES

QPSK_SCALE = 11585
QAM16_SCALE = 5181
QAM64_SCALE = 2528
PILOT_AMPLITUDE = 21845
TPS_AMPLITUDE = 16384

QAM16_LEVEL = {(0, 0): 3, (0, 1): 1, (1, 1): -1, (1, 0): -3}
QAM64_LEVEL = {
    (0, 0, 0): 7, (0, 0, 1): 5, (0, 1, 0): 1, (0, 1, 1): 3,
    (1, 0, 0): -7, (1, 0, 1): -5, (1, 1, 0): -1, (1, 1, 1): -3,
}

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767

# FILTER BANK

FB_SLOTS = 6
FB_COS = (32768, 16384, -16384, -32768, -16384, 16384)
FB_SIN = (0, 28378, 28378, 0, -28378, -28378)
FB_CHANNEL_DELAY = 3


def saturate(values):
    return np.clip(values, SAMPLE_MIN, SAMPLE_MAX)


def bits_per_cell(constellation):
    return (2, 4, 6, 6)[constellation]


def guard_length(guard):
    return 64 << guard


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# GENERATED TABLES

def read_tables(path=TABLES_PATH):
    with open(path) as handle:
        text = handle.read()
    tables = {}
    for name in ("FB_TAPS", "RS_TAPS"):
        tables[name] = int(re.search(rf"localparam int {name} = (\d+);", text).group(1))
    for name in ("FB_COEFF", "RS_COEFF", "TWIDDLE_COS"):
        body = re.search(rf"{name} \[0:\d+\] = '\{{(.*?)\}};", text, re.S).group(1)
        values = []
        for item in body.replace("\n", " ").split(","):
            item = item.strip()
            sign = -1 if item.startswith("-") else 1
            values.append(sign * int(item.lstrip("-").split("'sd")[1]))
        tables[name] = values
    if len(tables["FB_COEFF"]) != 6 * tables["FB_TAPS"] or len(tables["RS_COEFF"]) != tables["RS_TAPS"]:
        raise ValueError("table lengths do not match their sizes")
    return tables


def twiddles():
    """W(t) for t = 0 to 1023 as integer (cos, sin) arrays."""
    angle = [2 * math.pi * t / FFT_SIZE for t in range(FFT_SIZE // 2)]
    cos = np.array([round_half_away(16384 * math.cos(a)) for a in angle], dtype=np.int64)
    sin = np.array([round_half_away(16384 * math.sin(a)) for a in angle], dtype=np.int64)
    return cos, sin


def check_twiddle_table(table):
    cos, sin = twiddles()
    for t in range(FFT_SIZE // 2):
        if t <= 512:
            expected = (table[t], table[512 - t])
        else:
            expected = (-table[1024 - t], table[t - 512])
        if expected != (cos[t], sin[t]):
            raise AssertionError(f"TWIDDLE_COS disagrees with W({t})")


# PILOTS, TPS AND INTERLEAVER

def reference_prbs():
    """w_k for k = 0 to 1704 from x^11 + x^2 + 1, all ones at carrier 0."""
    register = 0x7FF
    bits = []
    for _ in range(CARRIERS):
        bits.append(register & 1)
        feedback = (register ^ (register >> 2)) & 1
        register = (register >> 1) | (feedback << 10)
    return bits


def symbol_interleaver():
    """H(q) for q = 0 to 1511 (EN 300 744, symbol interleaver, 2K mode)."""
    # R' bit 9..0 goes to R bit 0, 7, 5, 1, 8, 2, 6, 9, 3, 4
    destination = {9: 0, 8: 7, 7: 5, 6: 1, 5: 8, 4: 2, 3: 6, 2: 9, 1: 3, 0: 4}
    permutation = []
    shift = 0
    for i in range(FFT_SIZE):
        if i == 2:
            shift = 1
        elif i > 2:
            top = (shift ^ (shift >> 3)) & 1
            shift = (shift >> 1) | (top << 9)
        value = (i % 2) << 10
        for source, target in destination.items():
            value |= ((shift >> source) & 1) << target
        if value < DATA_CARRIERS:
            permutation.append(value)
    return permutation


def bch_parity(message_bits):
    """Parity of the (67,53) shortened BCH code, most significant bit first."""
    remainder = 0
    for bit in message_bits + [0] * 14:
        remainder = (remainder << 1) | bit
        if remainder >> 14:
            remainder ^= BCH_GENERATOR
    return [(remainder >> (13 - i)) & 1 for i in range(14)]


def field(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def tps_bits(frame, config):
    sync = [int(c) for c in TPS_SYNC_WORD]
    if frame % 2:
        sync = [1 - b for b in sync]
    constellation = min(config["constellation"], 2)
    info = (
        sync
        + [int(c) for c in TPS_LENGTH]
        + field(frame, 2)
        + field(constellation, 2)
        + field(config["hierarchy"], 3)
        + field(config["rate_hp"], 3)
        + field(config["rate_lp"], 3)
        + field(config["guard"], 2)
        + [0, 0]
        + [0] * 14
    )
    return [0] + info + bch_parity(info)


def carrier_layout(symbol):
    """Roles of carriers 0 to 1704 in symbol l of a frame."""
    scattered = set(range(3 * (symbol % 4), CARRIERS, 12))
    pilots = scattered | set(CONTINUAL_PILOTS)
    tps = set(TPS_CARRIERS)
    data = [k for k in range(CARRIERS) if k not in pilots and k not in tps]
    if len(data) != DATA_CARRIERS or pilots & tps:
        raise AssertionError(f"symbol {symbol} has {len(data)} data carriers")
    return sorted(pilots), sorted(tps), data


class Modulator:
    """Per-symbol arithmetic of one channel, shared by every channel."""

    def __init__(self, tables):
        self.tables = tables
        self.prbs = np.array(reference_prbs(), dtype=np.int64)
        self.interleaver = np.array(symbol_interleaver(), dtype=np.int64)
        self.layouts = [carrier_layout(l) for l in range(4)]
        self.cos, self.sin = twiddles()
        check_twiddle_table(tables["TWIDDLE_COS"])
        self.bitreverse = np.array([int(f"{i:011b}"[::-1], 2) for i in range(FFT_SIZE)], dtype=np.int64)

    # MAPPER

    def cell_values(self, cells, constellation):
        cells = np.asarray(cells, dtype=np.int64)
        y = [(cells >> i) & 1 for i in range(6)]
        if constellation == 0:
            return (1 - 2 * y[0]) * QPSK_SCALE, (1 - 2 * y[1]) * QPSK_SCALE
        if constellation == 1:
            level = np.array([[3, 1], [-3, -1]], dtype=np.int64)
            return level[y[0], y[2]] * QAM16_SCALE, level[y[1], y[3]] * QAM16_SCALE
        level = np.zeros((2, 2, 2), dtype=np.int64)
        for key, value in QAM64_LEVEL.items():
            level[key] = value
        return level[y[0], y[2], y[4]] * QAM64_SCALE, level[y[1], y[3], y[5]] * QAM64_SCALE

    def data_order(self, cells, parity):
        """Cells in data-carrier order after the symbol interleaver."""
        cells = np.asarray(cells, dtype=np.int64)
        carried = np.empty(DATA_CARRIERS, dtype=np.int64)
        if parity == 0:
            carried[self.interleaver] = cells
        else:
            carried[:] = cells[self.interleaver]
        return carried

    def map_symbol(self, cells, count, config):
        """Bins 0 to 2047 (I, Q) of the symbol computed count-th since the start."""
        symbol = count % SYMBOLS_PER_FRAME
        frame = (count // SYMBOLS_PER_FRAME) % FRAMES_PER_SUPERFRAME
        pilots, tps, data = self.layouts[symbol % 4]
        carrier_i = np.zeros(CARRIERS, dtype=np.int64)
        carrier_q = np.zeros(CARRIERS, dtype=np.int64)

        pilots = np.array(pilots)
        carrier_i[pilots] = (1 - 2 * self.prbs[pilots]) * PILOT_AMPLITUDE

        bits = tps_bits(frame, config)
        differential = sum(bits[1:symbol + 1]) % 2
        tps = np.array(tps)
        carrier_i[tps] = (1 - 2 * self.prbs[tps]) * (1 - 2 * differential) * TPS_AMPLITUDE

        carried = self.data_order(cells, count % 2)
        value_i, value_q = self.cell_values(carried, config["constellation"])
        carrier_i[data] = value_i
        carrier_q[data] = value_q

        bins_i = np.zeros(FFT_SIZE, dtype=np.int64)
        bins_q = np.zeros(FFT_SIZE, dtype=np.int64)
        where = (np.arange(CARRIERS) + FIRST_BIN) % FFT_SIZE
        bins_i[where] = carrier_i
        bins_q[where] = carrier_q
        return bins_i, bins_q

    # IFFT

    def ifft(self, bins_i, bins_q):
        """In-place DIF IFFT. Returns memory contents, sample x[n] at address bitreverse(n)."""
        re = np.array(bins_i, dtype=np.int64)
        im = np.array(bins_q, dtype=np.int64)
        for stage in range(11):
            half = (FFT_SIZE // 2) >> stage
            re = re.reshape(-1, 2, half)
            im = im.reshape(-1, 2, half)
            a_re, b_re = re[:, 0, :], re[:, 1, :]
            a_im, b_im = im[:, 0, :], im[:, 1, :]
            t = np.arange(half) << stage
            w_re = self.cos[t]
            w_im = self.sin[t]
            d_re = a_re - b_re
            d_im = a_im - b_im
            top_re = saturate((a_re + b_re + 1) >> 1)
            top_im = saturate((a_im + b_im + 1) >> 1)
            bottom_re = saturate((d_re * w_re - d_im * w_im + (1 << 14)) >> 15)
            bottom_im = saturate((d_re * w_im + d_im * w_re + (1 << 14)) >> 15)
            re = np.stack([top_re, bottom_re], axis=1).reshape(-1)
            im = np.stack([top_im, bottom_im], axis=1).reshape(-1)
        return re, im

    def natural_order(self, memory_i, memory_q):
        return memory_i[self.bitreverse], memory_q[self.bitreverse]

    # RESAMPLER

    def resample(self, x_i, x_q, outputs):
        """y[m] for m = 0 to outputs - 1 from the playout samples x[n]."""
        coeff = np.array(self.tables["RS_COEFF"], dtype=np.int64)
        m = np.arange(outputs)
        r = (4 * m) // 7
        p = (4 * m) % 7
        result = []
        for x in (x_i, x_q):
            padded = np.concatenate([np.zeros(6, dtype=np.int64), np.asarray(x, dtype=np.int64)])
            total = np.zeros(outputs, dtype=np.int64)
            for j in range(6):
                total += coeff[7 * j + p] * padded[r - j + 6]
            result.append(saturate((total + 2048) >> 12))
        return result


# CELL STREAMS

def cell_stream(channel):
    """Cells the bench sends on one channel, as (tdata, tlast) pairs."""
    generator = random.Random(channel["seed"])
    width = bits_per_cell(channel["constellation"])
    runs = sorted(channel.get("bad", []), key=lambda run: run["before"])
    stream = []

    def send(count, tlast):
        for index in range(count):
            stream.append((generator.getrandbits(width), tlast and index == count - 1))

    for symbol in range(channel["symbols"]):
        for run in runs:
            if run["before"] == symbol:
                send(run["cells"], run["tlast"])
        send(DATA_CARRIERS, True)
    for run in runs:
        if run["before"] >= channel["symbols"]:
            send(run["cells"], run["tlast"])
    return stream


def accepted_symbols(stream):
    """Symbols the cell FIFO keeps, and the number of symbols it drops."""
    symbols = []
    dropped = 0
    current = []
    discarding = False
    for data, last in stream:
        if discarding:
            discarding = not last
            continue
        current.append(data)
        if len(current) == DATA_CARRIERS:
            if last:
                symbols.append(current)
            else:
                dropped += 1
                discarding = True
            current = []
        elif last:
            dropped += 1
            current = []
    return symbols, dropped


# CHANNEL AND TOP

def play_schedule(symbol_count, late, boundaries):
    """Symbol played after each boundary b = 1 .. boundaries, None for an underflow."""
    played = []
    next_symbol = 0
    for boundary in range(1, boundaries + 1):
        if boundary in late or next_symbol >= symbol_count:
            played.append(None)
        else:
            played.append(next_symbol)
            next_symbol += 1
    return played


class Channel:
    def __init__(self, modulator, config):
        self.config = config
        stream = cell_stream(config)
        self.symbols, self.dropped = accepted_symbols(stream)
        self.bins = []
        self.memory = []
        self.samples = []
        for count, cells in enumerate(self.symbols):
            bins = modulator.map_symbol(cells, count, config)
            memory = modulator.ifft(*bins)
            self.bins.append(bins)
            self.memory.append(memory)
            self.samples.append(modulator.natural_order(*memory))

    def period(self):
        return FFT_SIZE + guard_length(self.config["guard"])

    def playout(self, ticks):
        guard = guard_length(self.config["guard"])
        period = self.period()
        self.schedule = self.schedule_until((ticks - 1) // period)
        x_i = np.zeros(ticks, dtype=np.int64)
        x_q = np.zeros(ticks, dtype=np.int64)
        order = np.concatenate([np.arange(FFT_SIZE - guard, FFT_SIZE), np.arange(FFT_SIZE)])
        for boundary, symbol in enumerate(self.schedule, start=1):
            if symbol is None:
                continue
            start = boundary * period
            stop = min(start + period, ticks)
            x_i[start:stop] = self.samples[symbol][0][order[:stop - start]]
            x_q[start:stop] = self.samples[symbol][1][order[:stop - start]]
        return x_i, x_q

    def schedule_until(self, boundaries):
        return play_schedule(len(self.symbols), set(self.config.get("late", [])), boundaries)

    def underflow_boundaries(self, boundaries):
        return [b for b, symbol in enumerate(self.schedule_until(boundaries), start=1) if symbol is None]


def filter_bank(channel_outputs, slots, frames, tables):
    """z[n] for n = 0 to 3 frames - 1, with every channel started at frame 0."""
    u_i = np.zeros((FB_SLOTS, frames), dtype=np.int64)
    u_q = np.zeros((FB_SLOTS, frames), dtype=np.int64)
    for (y_i, y_q), slot in zip(channel_outputs, slots):
        if slot >= FB_SLOTS:
            continue
        count = min(len(y_i), frames - FB_CHANNEL_DELAY)
        u_i[slot, FB_CHANNEL_DELAY:FB_CHANNEL_DELAY + count] += y_i[:count]
        u_q[slot, FB_CHANNEL_DELAY:FB_CHANNEL_DELAY + count] += y_q[:count]

    v_i = np.zeros((FB_SLOTS, frames), dtype=np.int64)
    v_q = np.zeros((FB_SLOTS, frames), dtype=np.int64)
    for p in range(FB_SLOTS):
        sum_i = np.zeros(frames, dtype=np.int64)
        sum_q = np.zeros(frames, dtype=np.int64)
        for k in range(FB_SLOTS):
            c = FB_COS[(k * p) % FB_SLOTS]
            s = FB_SIN[(k * p) % FB_SLOTS]
            sum_i += u_i[k] * c - u_q[k] * s
            sum_q += u_i[k] * s + u_q[k] * c
        v_i[p] = (sum_i + (1 << 14)) >> 15
        v_q[p] = (sum_q + (1 << 14)) >> 15

    coeff = np.array(tables["FB_COEFF"], dtype=np.int64)
    depth = 2 * tables["FB_TAPS"]
    r = np.arange(frames)
    z_i = np.zeros((frames, 3), dtype=np.int64)
    z_q = np.zeros((frames, 3), dtype=np.int64)
    for i in range(3):
        p = 3 * (r % 2) + i
        total_i = np.zeros(frames, dtype=np.int64)
        total_q = np.zeros(frames, dtype=np.int64)
        for t in range(depth):
            older = r - t
            valid = older >= 0
            source = np.where(valid, older, 0)
            total_i += np.where(valid, coeff[i + 3 * t] * v_i[p, source], 0)
            total_q += np.where(valid, coeff[i + 3 * t] * v_q[p, source], 0)
        z_i[:, i] = saturate((total_i + (1 << 14)) >> 15)
        z_q[:, i] = saturate((total_q + (1 << 14)) >> 15)
    return z_i.reshape(-1), z_q.reshape(-1)


def boundary_frame(tick):
    """Frame in which a channel tick falls, counted from the start frame."""
    return (7 * tick) // 4


class Scenario:
    def __init__(self, scenario, tables=None):
        self.tables = tables or read_tables()
        self.modulator = Modulator(self.tables)
        self.frames = scenario["frames"]
        self.outputs = max(self.frames - FB_CHANNEL_DELAY, 0)
        ticks = (4 * max(self.outputs - 1, 0)) // 7 + 1
        self.channels = []
        channel_outputs = []
        slots = []
        for config in scenario["channels"]:
            if not config["run"]:
                self.channels.append(None)
                continue
            channel = Channel(self.modulator, config)
            channel.x = channel.playout(ticks)
            channel.y = self.modulator.resample(*channel.x, self.outputs)
            self.channels.append(channel)
            channel_outputs.append(channel.y)
            slots.append(config["slot"])
        self.z = filter_bank(channel_outputs, slots, self.frames, self.tables)

    def status(self):
        """Expected status bits per channel: bit 0 underflow, bit 1 cell error."""
        result = []
        for channel in self.channels:
            if channel is None:
                result.append(0)
                continue
            boundaries = (4 * self.frames) // (7 * channel.period()) + 1
            underflow = any(boundary_frame(b * channel.period()) < self.frames for b in channel.underflow_boundaries(boundaries))
            result.append(int(underflow) | (int(channel.dropped > 0) << 1))
        return result

    def close_boundaries(self, margin=32):
        """Boundaries within margin frames of the end of the compared window."""
        close = []
        for number, channel in enumerate(self.channels):
            if channel is None:
                continue
            period = channel.period()
            for boundary in range(1, (4 * (self.frames + margin)) // (7 * period) + 2):
                if abs(boundary_frame(boundary * period) - self.frames) < margin:
                    close.append((number, boundary))
        return close


# OUTPUT FILES

def sample_words(values_i, values_q):
    return [f"{(int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF):08x}" for i, q in zip(values_i, values_q)]


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def dump(scenario_path, outdir):
    with open(scenario_path) as handle:
        scenario = Scenario(json.load(handle))
    os.makedirs(outdir, exist_ok=True)
    for number, channel in enumerate(scenario.channels):
        if channel is None:
            continue
        for count in range(len(channel.symbols)):
            write_lines(os.path.join(outdir, f"bins_{number}_{count}.hex"), sample_words(*channel.bins[count]))
            write_lines(os.path.join(outdir, f"ifft_{number}_{count}.hex"), sample_words(*channel.samples[count]))
            write_lines(os.path.join(outdir, f"ifft_mem_{number}_{count}.hex"), sample_words(*channel.memory[count]))
        write_lines(os.path.join(outdir, f"play_{number}.hex"), sample_words(*channel.x))
        write_lines(os.path.join(outdir, f"rs_{number}.hex"), sample_words(*channel.y))
    write_lines(os.path.join(outdir, "fb.hex"), sample_words(*scenario.z))
    print(f"wrote {outdir}, status {scenario.status()}")


# SELF CHECKS

def demap(values_i, values_q, constellation):
    """Hard decisions back to cell bits from the Gray levels."""
    cells = np.zeros(len(values_i), dtype=np.int64)
    if constellation == 0:
        pairs = [((values_i < 0), 0), ((values_q < 0), 1)]
        for bit, position in pairs:
            cells |= bit.astype(np.int64) << position
        return cells
    scale = QAM16_SCALE if constellation == 1 else QAM64_SCALE
    table = QAM16_LEVEL if constellation == 1 else QAM64_LEVEL
    inverse = {level: key for key, level in table.items()}
    for component, values in enumerate((values_i, values_q)):
        for index, value in enumerate(values):
            key = inverse[int(value) // scale]
            for position, bit in enumerate(key):
                cells[index] |= bit << (component + 2 * position)
    return cells


def check_decode(modulator, cells, count, config):
    """Decode a mapped symbol back to its cells through the inverse interleaver."""
    bins_i, bins_q = modulator.map_symbol(cells, count, config)
    carriers = (np.arange(CARRIERS) + FIRST_BIN) % FFT_SIZE
    _, _, data = modulator.layouts[count % SYMBOLS_PER_FRAME % 4]
    decided = demap(bins_i[carriers[data]], bins_q[carriers[data]], config["constellation"])
    parity = count % 2
    recovered = np.empty(DATA_CARRIERS, dtype=np.int64)
    for q in range(DATA_CARRIERS):
        if parity == 0:
            recovered[q] = decided[modulator.interleaver[q]]
        else:
            recovered[modulator.interleaver[q]] = decided[q]
    mask = (1 << bits_per_cell(config["constellation"])) - 1
    wrong = int(np.count_nonzero(recovered != (np.asarray(cells) & mask)))
    if wrong:
        raise AssertionError(f"symbol {count}: {wrong} cells do not decode back")
    unused = np.setdiff1d(np.arange(FFT_SIZE), carriers)
    if np.any(bins_i[unused]) or np.any(bins_q[unused]):
        raise AssertionError("an unused bin is not zero")


def check_tps(modulator, config, frame):
    """Recover a frame's TPS bits by differential detection and check them."""
    previous = None
    bits = [0]
    for symbol in range(SYMBOLS_PER_FRAME):
        count = frame * SYMBOLS_PER_FRAME + symbol
        bins_i, _ = modulator.map_symbol([0] * DATA_CARRIERS, count, config)
        signs = np.sign(bins_i[(np.array(TPS_CARRIERS) + FIRST_BIN) % FFT_SIZE])
        reference = 1 - 2 * modulator.prbs[list(TPS_CARRIERS)]
        if symbol == 0 and not np.array_equal(signs, reference):
            raise AssertionError("TPS of symbol 0 is not the reference sign")
        if previous is not None:
            changes = signs != previous
            if changes.any() != changes.all():
                raise AssertionError(f"TPS carriers disagree in symbol {symbol}")
            bits.append(int(changes.all()))
        previous = signs
    sync = "".join(str(b) for b in bits[1:17])
    expected = TPS_SYNC_WORD if frame % 2 == 0 else "".join("1" if c == "0" else "0" for c in TPS_SYNC_WORD)
    if sync != expected:
        raise AssertionError(f"TPS sync word {sync}")
    codeword = 0
    for bit in bits[1:]:
        codeword = (codeword << 1) | bit
    for shift in range(66 - 14, -1, -1):
        if codeword >> (shift + 14) & 1:
            codeword ^= BCH_GENERATOR << shift
    if codeword:
        raise AssertionError("TPS codeword is not a multiple of the BCH generator")
    if bits[23:25] != field(frame, 2) or bits[36:38] != field(config["guard"], 2):
        raise AssertionError("TPS frame or guard field is wrong")


def check_ifft(modulator, cells, count, config, limit=2.0):
    bins_i, bins_q = modulator.map_symbol(cells, count, config)
    memory = modulator.ifft(bins_i, bins_q)
    x_i, x_q = modulator.natural_order(*memory)
    reference = np.fft.ifft(bins_i + 1j * bins_q)
    error = (x_i + 1j * x_q) - reference
    rms = float(np.sqrt(np.mean(np.abs(error) ** 2)))
    if rms > limit:
        raise AssertionError(f"IFFT error {rms:.2f} LSB RMS against numpy")
    return rms


def check_resampler(modulator, generator, limit=1.0):
    """Polyphase resampler against zero stuffing by 7, the full filter and keeping every fourth sample."""
    ticks = 700
    x_i = np.array([generator.randint(-2000, 2000) for _ in range(ticks)], dtype=np.int64)
    x_q = np.array([generator.randint(-2000, 2000) for _ in range(ticks)], dtype=np.int64)
    outputs = (7 * ticks) // 4
    y_i, y_q = modulator.resample(x_i, x_q, outputs)
    stuffed = np.zeros(7 * ticks, dtype=complex)
    stuffed[::7] = x_i + 1j * x_q
    filtered = np.convolve(stuffed, np.array(modulator.tables["RS_COEFF"], dtype=float))[:7 * ticks]
    reference = filtered[::4][:outputs] / 4096
    rms = float(np.sqrt(np.mean(np.abs((y_i + 1j * y_q) - reference) ** 2)))
    if rms > limit:
        raise AssertionError(f"resampler error {rms:.2f} LSB RMS against the direct form")
    return rms


def check_filter_bank(tables, generator, limit=1.0):
    """Filter bank against interpolating every slot by 3 and shifting it by 8 k MHz."""
    frames = 400
    outputs = []
    for _ in range(FB_SLOTS):
        outputs.append((
            np.array([generator.randint(-3000, 3000) for _ in range(frames)], dtype=np.int64),
            np.array([generator.randint(-3000, 3000) for _ in range(frames)], dtype=np.int64),
        ))
    z_i, z_q = filter_bank(outputs, list(range(FB_SLOTS)), frames + FB_CHANNEL_DELAY, tables)
    n = np.arange(3 * frames) + 3 * FB_CHANNEL_DELAY
    reference = np.zeros(3 * frames, dtype=complex)
    for slot, (y_i, y_q) in enumerate(outputs):
        stuffed = np.zeros(3 * frames, dtype=complex)
        stuffed[::3] = y_i + 1j * y_q
        filtered = np.convolve(stuffed, np.array(tables["FB_COEFF"], dtype=float))[:3 * frames] / 32768
        reference += filtered * np.exp(2j * np.pi * slot * n / FB_SLOTS)
    produced = (z_i + 1j * z_q)[3 * FB_CHANNEL_DELAY:]
    rms = float(np.sqrt(np.mean(np.abs(produced - reference) ** 2)))
    if rms > limit:
        raise AssertionError(f"filter bank error {rms:.2f} LSB RMS against the direct form")
    return rms


def check_drop_rule():
    """Symbols kept and lost for misaligned runs before good symbol 1."""
    cases = [
        # cells, tlast, symbols kept, symbols dropped
        (100, True, 3, 1),
        (100, False, 2, 1),
        (1512, True, 4, 0),
        (1512, False, 2, 1),
        (2000, True, 3, 1),
        (2000, False, 2, 1),
    ]
    for cells, tlast, kept, dropped in cases:
        channel = {"seed": 5, "constellation": 0, "symbols": 3, "bad": [{"before": 1, "cells": cells, "tlast": tlast}]}
        stream = cell_stream(channel)
        symbols, count = accepted_symbols(stream)
        if (len(symbols), count) != (kept, dropped):
            raise AssertionError(f"{cells} cells, tlast {tlast}: kept {len(symbols)}, dropped {count}")
        good = [data for data, _ in stream[-DATA_CARRIERS:]]
        if symbols[-1] != good:
            raise AssertionError("the last kept symbol is not the last one sent")


def check_playout(modulator):
    """Cyclic prefix, late symbols and underflow of one channel."""
    config = {"run": True, "constellation": 1, "guard": 1, "hierarchy": 0, "rate_hp": 0, "rate_lp": 0,
              "slot": 0, "seed": 9, "symbols": 2, "late": [2], "bad": []}
    channel = Channel(modulator, config)
    period = channel.period()
    guard = period - FFT_SIZE
    x_i, x_q = channel.playout(6 * period)
    if channel.schedule != [0, None, 1, None, None]:
        raise AssertionError(f"schedule {channel.schedule}")
    for boundary, symbol in ((1, 0), (3, 1)):
        start = boundary * period
        played = x_i[start:start + period] + 1j * x_q[start:start + period]
        natural = channel.samples[symbol][0] + 1j * channel.samples[symbol][1]
        if not (np.array_equal(played[guard:], natural) and np.array_equal(played[:guard], natural[-guard:])):
            raise AssertionError(f"symbol {symbol} is not played with its prefix")
    silent = np.concatenate([np.arange(period), np.arange(2 * period, 3 * period), np.arange(4 * period, 6 * period)])
    if np.any(x_i[silent]) or np.any(x_q[silent]):
        raise AssertionError("a period without a swap is not zero")


def self_check():
    tables = read_tables()
    modulator = Modulator(tables)

    first = [int(v) for v in modulator.interleaver[:6]]
    if first != [0, 1024, 16, 1025, 128, 1056]:
        raise AssertionError(f"H(0..5) = {first}")
    if sorted(modulator.interleaver.tolist()) != list(range(DATA_CARRIERS)):
        raise AssertionError("H is not a permutation")
    print("interleaver  H(0..5) = 0 1024 16 1025 128 1056, permutation of 1512")

    generator = random.Random(7)
    for constellation in range(3):
        config = {"constellation": constellation, "guard": 0, "hierarchy": 0, "rate_hp": 1, "rate_lp": 0}
        for count in (0, 1, 70, 139):
            cells = [generator.getrandbits(8) for _ in range(DATA_CARRIERS)]
            check_decode(modulator, cells, count, config)
    print("mapper       every constellation decodes back to its cells, even and odd symbols")

    config = {"constellation": 2, "guard": 3, "hierarchy": 1, "rate_hp": 2, "rate_lp": 4}
    for frame in range(4):
        check_tps(modulator, config, frame)
    print("tps          sync words, BCH codewords and fields of frames 0 to 3")

    worst = 0.0
    for constellation in range(3):
        config = {"constellation": constellation, "guard": 0, "hierarchy": 0, "rate_hp": 0, "rate_lp": 0}
        for count in range(4):
            cells = [generator.getrandbits(8) for _ in range(DATA_CARRIERS)]
            worst = max(worst, check_ifft(modulator, cells, count, config))
    print(f"ifft         worst error {worst:.2f} LSB RMS against numpy.fft.ifft")

    check_drop_rule()
    print("cell fifo    misaligned runs of 100, 1512 and 2000 cells, with and without tlast")
    check_playout(modulator)
    print("playout      cyclic prefix, a late symbol and underflow periods")

    rms = check_resampler(modulator, generator)
    print(f"resampler    error {rms:.2f} LSB RMS against the direct form")
    rms = check_filter_bank(tables, generator)
    print(f"filter bank  error {rms:.2f} LSB RMS against the direct form")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Bit-true model of the Dorado-EXC channels and filter bank.")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check", help="run the self checks")
    dump_parser = commands.add_parser("dump", help="write the intermediate results of a scenario")
    dump_parser.add_argument("scenario")
    dump_parser.add_argument("outdir")
    args = parser.parse_args()
    if args.command == "check":
        return self_check()
    dump(args.scenario, args.outdir)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import math
import os
import sys

# Pin BLAS to one thread, because the machine is shared.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

CHANNEL_EDGE_MHZ = 1705 / 2048 * 64 / 7 / 2
TICK_RATE_MHZ = 64 / 7

RS_PHASES = 7
RS_TAPS = 42
RS_RATE_MHZ = 64.0
RS_BRANCH_SUM = 8 << 12
RS_IMAGE_WEIGHT = 10.0

FB_PHASES = 3
FB_RATE_MHZ = 48.0
FB_STOP_MHZ = 8.0
FB_BRANCH_SUM = 1 << 15
FB_STOP_WEIGHT = 10.0

TWIDDLE_POINTS = 2048
TWIDDLE_UNIT = 16384


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# FILTER DESIGN

def least_squares_fir(taps, rate, bands):
    """Linear-phase FIR with weighted least-squares error over the bands.

    Every band is (low, high, gain, weight) in the units of rate.
    """
    odd = taps % 2
    unknowns = taps // 2 + odd
    offsets = np.arange(unknowns) - (taps - 1) / 2
    rows = []
    targets = []
    for low, high, gain, weight in bands:
        points = max(int((high - low) / rate * 8000), 16)
        freqs = np.linspace(low, high, points)
        basis = 2 * np.cos(2 * np.pi * np.outer(freqs / rate, offsets))
        if odd:
            basis[:, -1] /= 2
        rows.append(math.sqrt(weight) * basis)
        targets.append(math.sqrt(weight) * gain * np.ones(points))
    half = np.linalg.lstsq(np.vstack(rows), np.concatenate(targets), rcond=None)[0]
    return np.concatenate([half, half[::-1][odd:]])


def quantize_polyphase(prototype, phases, branch_sum):
    """Round to integers and trim every polyphase branch to branch_sum.

    Branch p and its mirror branch (phases - 1 - p, or the same branch) are
    trimmed together so the filter stays symmetric.
    """
    taps = len(prototype)
    scaled = prototype * (phases * branch_sum / prototype.sum())
    coeff = [round_half_away(value) for value in scaled]
    for phase in range(phases):
        members = list(range(phase, taps, phases))
        error = branch_sum - sum(coeff[i] for i in members)
        if error == 0:
            continue
        largest = max(members, key=lambda i: abs(coeff[i]))
        mirror = taps - 1 - largest
        if mirror == largest:
            coeff[largest] += error
        elif mirror in members:
            if error % 2:
                raise ValueError(f"branch {phase} cannot be trimmed symmetrically")
            coeff[largest] += error // 2
            coeff[mirror] += error // 2
        else:
            coeff[largest] += error
            coeff[mirror] += error
    for phase in range(phases):
        if sum(coeff[phase::phases]) != branch_sum:
            raise ValueError(f"branch {phase} sum is not {branch_sum}")
    if coeff != coeff[::-1]:
        raise ValueError("coefficients lost their symmetry")
    if max(coeff) > 32767 or min(coeff) < -32768:
        raise ValueError("a coefficient does not fit 16 bits")
    return coeff


def magnitude(coeff, rate, freqs):
    index = np.arange(len(coeff))
    return np.abs(np.exp(-2j * np.pi * np.outer(freqs / rate, index)) @ np.array(coeff, dtype=float))


def figures(coeff, rate, dc_gain, passband, stopbands):
    passband_gain = magnitude(coeff, rate, np.linspace(0, passband, 2000)) / dc_gain
    ripple = 20 * math.log10(passband_gain.max() / passband_gain.min())
    worst = 0.0
    for low, high in stopbands:
        worst = max(worst, magnitude(coeff, rate, np.linspace(low, high, 4000)).max() / dc_gain)
    return ripple, -20 * math.log10(worst)


def resampler_design():
    bands = [(0.0, CHANNEL_EDGE_MHZ, 1.0, 1.0)]
    stopbands = []
    for image in (1, 2, 3):
        low = image * TICK_RATE_MHZ - CHANNEL_EDGE_MHZ
        high = min(image * TICK_RATE_MHZ + CHANNEL_EDGE_MHZ, RS_RATE_MHZ / 2)
        bands.append((low, high, 0.0, RS_IMAGE_WEIGHT))
        stopbands.append((low, high))
    prototype = least_squares_fir(RS_TAPS, RS_RATE_MHZ, bands)
    coeff = quantize_polyphase(prototype, RS_PHASES, RS_BRANCH_SUM)
    ripple, attenuation = figures(coeff, RS_RATE_MHZ, RS_PHASES * RS_BRANCH_SUM, CHANNEL_EDGE_MHZ, stopbands)
    return coeff, ripple, attenuation


def filter_bank_design(fb_taps):
    taps = 2 * FB_PHASES * fb_taps
    bands = [
        (0.0, CHANNEL_EDGE_MHZ, 1.0, 1.0),
        (FB_STOP_MHZ, FB_RATE_MHZ / 2, 0.0, FB_STOP_WEIGHT),
    ]
    prototype = least_squares_fir(taps, FB_RATE_MHZ, bands)
    coeff = quantize_polyphase(prototype, FB_PHASES, FB_BRANCH_SUM)
    ripple, attenuation = figures(coeff, FB_RATE_MHZ, FB_PHASES * FB_BRANCH_SUM, CHANNEL_EDGE_MHZ, [(FB_STOP_MHZ, FB_RATE_MHZ / 2)])
    return coeff, ripple, attenuation


# TWIDDLES

def twiddle_cos_table():
    return [round_half_away(TWIDDLE_UNIT * math.cos(2 * math.pi * t / TWIDDLE_POINTS)) for t in range(513)]


def twiddle_from_table(table, t):
    if t <= 512:
        return table[t], table[512 - t]
    return -table[1024 - t], table[t - 512]


def check_twiddles(table):
    for t in range(1024):
        angle = 2 * math.pi * t / TWIDDLE_POINTS
        for value in (TWIDDLE_UNIT * math.cos(angle), TWIDDLE_UNIT * math.sin(angle)):
            if abs(abs(value) - math.floor(abs(value)) - 0.5) < 1e-6:
                raise ValueError(f"twiddle {t} lies too close to a rounding tie")
        direct = (round_half_away(TWIDDLE_UNIT * math.cos(angle)), round_half_away(TWIDDLE_UNIT * math.sin(angle)))
        if twiddle_from_table(table, t) != direct:
            raise ValueError(f"twiddle {t}: table gives {twiddle_from_table(table, t)}, formula {direct}")


# PACKAGE TEXT

def literal(value):
    if value < 0:
        return f"-16'sd{-value}"
    return f"16'sd{value}"


def table_lines(name, values, per_line=8):
    lines = [f"  localparam logic signed [15:0] {name} [0:{len(values) - 1}] = '{{"]
    for start in range(0, len(values), per_line):
        chunk = ", ".join(literal(v) for v in values[start:start + per_line])
        tail = "," if start + per_line < len(values) else ""
        lines.append(f"    {chunk}{tail}")
    lines.append("  };")
    return lines


def package_text(fb_taps, rs_coeff, fb_coeff, twiddle):
    lines = [
        "// Generated by model/gen_tables.py, do not edit.",
        "package dorado_tables_pkg;",
        "",
        "  // FILTER BANK",
        f"  localparam int FB_TAPS = {fb_taps};",
        "",
    ]
    lines += table_lines("FB_COEFF", fb_coeff)
    lines += [
        "",
        "  // RESAMPLER",
        f"  localparam int RS_TAPS = {RS_TAPS};",
        "",
    ]
    lines += table_lines("RS_COEFF", rs_coeff)
    lines += [
        "",
        "  // IFFT TWIDDLES",
        "  // W(t) for t up to 512 is (TWIDDLE_COS[t], TWIDDLE_COS[512 - t]), and above 512",
        "  // it is (-TWIDDLE_COS[1024 - t], TWIDDLE_COS[t - 512]).",
    ]
    lines += table_lines("TWIDDLE_COS", twiddle)
    lines += ["", "endpackage", ""]
    return "\n".join(lines)


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Write the filter and twiddle package.")
    parser.add_argument("--fb-taps", type=int, default=3, choices=range(3, 7), metavar="3..6")
    parser.add_argument("--output", default=os.path.join(here, "..", "rtl", "dorado_tables_pkg.sv"))
    args = parser.parse_args()

    rs_coeff, rs_ripple, rs_attenuation = resampler_design()
    fb_coeff, fb_ripple, fb_attenuation = filter_bank_design(args.fb_taps)
    twiddle = twiddle_cos_table()
    check_twiddles(twiddle)

    print(f"resampler    {RS_TAPS} taps, passband 0 to {CHANNEL_EDGE_MHZ:.3f} MHz ripple {rs_ripple:.2f} dB, "
          f"image bands attenuated {rs_attenuation:.1f} dB")
    print(f"filter bank  {len(fb_coeff)} taps, passband 0 to {CHANNEL_EDGE_MHZ:.3f} MHz ripple {fb_ripple:.2f} dB, "
          f"stopband from {FB_STOP_MHZ:.1f} MHz attenuated {fb_attenuation:.1f} dB")
    print("twiddles     513 entries, symmetry matches W(t) for t = 0 to 1023")

    with open(args.output, "w", newline="\n") as handle:
        handle.write(package_text(args.fb_taps, rs_coeff, fb_coeff, twiddle))
    print(f"wrote {os.path.relpath(args.output)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

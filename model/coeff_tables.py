#!/usr/bin/env python3
"""Print the resampler's and the filter bank's integer taps as the plan document's tables.

The resampler's taps h are read from a generated package (rtl/dorado_tables_pkg.sv by default; release 1.2's
is build/eco/src/rtl/dorado_tables_pkg.sv after make eco-src), laid out as h[7j + p] with a row for each phase
p. The filter bank's prototype g is designed by gen_tables.filter_bank_design for each accepted FB_TAPS, laid
out as g[i + 3t] with a row for each i, and checked against the package where its FB_TAPS matches. The output
is the literal blocks that the plan document (Dorado-EXC plan, Playout and resampler, and Filter bank
arithmetic) holds.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_tables  # noqa: E402


def package_table(text, name):
    match = re.search(name + r" \[0:(\d+)\] = '\{(.*?)\};", text, re.S)
    if not match:
        raise SystemExit(f"coeff_tables: the package has no {name}")
    values = []
    for item in match.group(2).replace("\n", " ").split(","):
        item = item.strip()
        sign = -1 if item.startswith("-") else 1
        values.append(sign * int(item.lstrip("-").split("'sd")[1]))
    if len(values) != int(match.group(1)) + 1:
        raise SystemExit(f"coeff_tables: {name} has {len(values)} entries, not {int(match.group(1)) + 1}")
    return values


def package_int(text, name):
    match = re.search(r"localparam int " + name + r" = (\d+);", text)
    if not match:
        raise SystemExit(f"coeff_tables: the package has no {name}")
    return int(match.group(1))


def block(row_name, column_name, rows, columns, value):
    width = max(len(str(value(r, c))) for r in range(rows) for c in range(columns))
    width = max(width, len(str(columns - 1))) + 1
    lines = [f"    {row_name}\\{column_name}" + "".join(f"{c:>{width}}" for c in range(columns)).rjust(width * columns)]
    lead = len(f"{row_name}\\{column_name}")
    for r in range(rows):
        lines.append(f"    {r:>{lead}}" + "".join(f"{value(r, c):>{width}}" for c in range(columns)))
    return "\n".join(lines)


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--package", default=os.path.join(here, "..", "rtl", "dorado_tables_pkg.sv"))
    parser.add_argument("--what", choices=("resampler", "filter-bank"), required=True)
    args = parser.parse_args()

    with open(args.package) as handle:
        text = handle.read()

    if args.what == "resampler":
        h = package_table(text, "RS_COEFF")
        phases = gen_tables.RS_PHASES
        if len(h) % phases or package_int(text, "RS_TAPS") != len(h):
            raise SystemExit(f"coeff_tables: {len(h)} resampler taps are not whole branches of RS_TAPS")
        sums = {sum(h[p::phases]) for p in range(phases)}
        print(f"h, {len(h)} taps, h[7j + p] (every branch sums to {sorted(sums)[0]}"
              f"{'' if len(sums) == 1 else ', NOT EQUAL: ' + str(sorted(sums))}):")
        print()
        print(block("p", "j", phases, len(h) // phases, lambda p, j: h[phases * j + p]))
        return 0 if len(sums) == 1 else 1

    built = package_int(text, "FB_TAPS")
    for fb_taps in range(3, 7):
        g, _, _ = gen_tables.filter_bank_design(fb_taps)
        if fb_taps == built and g != package_table(text, "FB_COEFF"):
            raise SystemExit(f"coeff_tables: the design at FB_TAPS = {fb_taps} differs from the package's FB_COEFF")
        print(f"g at FB_TAPS = {fb_taps}, {len(g)} taps, g[i + 3t]:")
        print()
        print(block("i", "t", 3, len(g) // 3, lambda i, t: g[i + 3 * t]))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

# The ECO's synthesis is release 1.1's netlist with the patched modules in place of the old ones. A module belongs
# to the swapped instance when its uniquified name carries that instance's path. The rest keep release 1.1's
# mapping, which the final netlist also keeps, so equivalence is proved module against module there.
MODULE = re.compile(r"^module (\S+)\s*\(.*?^endmodule\s*$", re.S | re.M)


def modules(text):
    found = {}
    order = []
    for match in MODULE.finditer(text):
        found[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return found, order


def instance_block(module_text, instance):
    match = re.search(rf"^  \S+\s+{re.escape(instance)} \(\n.*?^  \);\n", module_text, re.S | re.M)
    if not match:
        sys.exit(f"rs_eco_synth: no instance {instance} in the top module")
    return match


def main():
    parser = argparse.ArgumentParser(description="Splice the patched instance's modules into release 1.1's netlist.")
    parser.add_argument("--base", required=True, help="release 1.1's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched sources' synthesized netlist")
    parser.add_argument("--top", default="dorado_chan")
    parser.add_argument("--instance", default="u_resampler")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base, base_order = modules(open(args.base).read())
    patched, patched_order = modules(open(args.patched).read())
    path = f"${args.top}.{args.instance}"
    swapped = [name for name in base_order if path in name and (name.endswith(path) or f"{path}." in name)]
    added = [name for name in patched_order if path in name and (name.endswith(path) or f"{path}." in name)]
    if not swapped or not added:
        sys.exit(f"rs_eco_synth: no module of {args.instance} in one of the netlists")
    if args.top not in base or args.top not in patched:
        sys.exit(f"rs_eco_synth: no module {args.top}")

    top = base[args.top]
    old = instance_block(top, args.instance)
    new = instance_block(patched[args.top], args.instance)
    top = top[:old.start()] + new.group(0) + top[old.end():]

    lines = ["// Release 1.1's netlist with the patched modules of " + args.instance + ", written by rs_eco_synth.py."]
    for name in base_order:
        if name in swapped:
            continue
        lines.append(top if name == args.top else base[name])
    lines += [patched[name] for name in added]
    with open(args.out, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")
    print(f"rs_eco_synth: {len(swapped)} modules of {args.instance} replaced by {len(added)}, "
          f"{len(base_order) - len(swapped)} kept, written to {args.out}")


if __name__ == "__main__":
    main()

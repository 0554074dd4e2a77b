"""Gate area and internal antenna ratio of each input port of a routed block, from its DEF and the LEFs.

Writes one line a port: name, the gate area that the port drives inside (um2) and the ratio of the routed metal
inside to that area. The abstract that the top reads carries neither.
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF: default widths and each cell pin's gate area
widths = {}
gates = {}
for path in args.lef:
    text = open(path).read()
    for layer, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        found = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if re.search(r"TYPE\s+ROUTING", body) and found:
            widths[layer] = float(found.group(1))
    for macro, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
            areas = [float(area) for area in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin_body)]
            if areas:
                gates[(macro, pin)] = max(areas)

# DEF
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+", text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0], re.M))
pins_text = text.split("\nPINS", 1)[1].split("END PINS")[0]
inputs = {re.match(r"\s*-\s+(\S+)", pin).group(1) for pin in pins_text.split(";") if "DIRECTION INPUT" in pin}
nets_text = text.split("\nNETS", 1)[1].split("END NETS")[0]

ports = {}
for entry in nets_text.split(";\n"):
    head = re.match(r"\s*-\s+(\S+)", entry)
    if not head:
        continue
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
    port_names = [pin for owner, pin in connections if owner == "PIN" and pin in inputs]
    if not port_names:
        continue
    gate = sum(gates.get((masters.get(owner, ""), pin), 0.0) for owner, pin in connections if owner != "PIN")

    # Each segment counts its length and one width at its ends; vias and patches are left out.
    metal = 0.0
    routed = entry[entry.index("+ ROUTED") + 2:] if "+ ROUTED" in entry else ""
    for layer, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s+\(\s*(\S+)\s+(\S+)", routed):
        if layer not in widths:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        length = (abs(float(x2) - float(x1)) + abs(float(y2) - float(y1))) / units
        metal += (length + widths[layer]) * widths[layer]
    for name in port_names:
        ports[name] = (gate, metal / gate if gate else 0.0)

with open(args.out, "w") as out:
    for name in sorted(ports):
        gate, ratio = ports[name]
        out.write(f"{name} {gate:.5f} {ratio:.2f}\n")
print(f"{len(ports)} input ports, internal ratio at most {max((ratio for _, ratio in ports.values()), default=0.0):.1f}")

"""Summary of a strict antenna report: one line per net, worst ratio first, and the verdict."""
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
METAL_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
VIA_NAMES = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def fail(message):
    print(f"ANTENNA GDS FAIL: {message}")
    sys.exit(1)


try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    fail(f"no readable report ({error})")

categories = {category.findtext("name") for category in root.iter("category") if category.findtext("name")}
expected = {f"Ant.b_{name}" for name in METAL_NAMES} | {f"Ant.d_{name}" for name in VIA_NAMES} | {"Ant.a", "Ant.c"}
if not expected <= categories:
    fail(f"report sections missing: {sorted(expected - categories)}")

# NETS
# Every gate of a net carries the same ratios, so the ratios name the net.
nets = {}
other = []
for item in root.find("items") or []:
    category = item.findtext("category").strip("'")
    cell = item.findtext("cell")
    ratios = {}
    polygon = None
    for value in item.find("values") or []:
        text = value.text or ""
        found = re.match(r"\[#(\w+)_ratio\] float: (\S+)", text)
        if found:
            ratios[found.group(1)] = float(found.group(2))
        elif text.startswith("polygon:") and polygon is None:
            points = [tuple(map(float, point.split(","))) for point in re.findall(r"[-\d.]+,[-\d.]+", text)]
            polygon = (min(x for x, _ in points), min(y for _, y in points))
    stage = category.split("_", 1)[1] if "_" in category else ""
    if category.startswith("Ant.b_") and stage in METAL_NAMES:
        layers = METALS[: METAL_NAMES.index(stage) + 1]
    elif category.startswith("Ant.d_") and stage in VIA_NAMES:
        layers = VIAS[: VIA_NAMES.index(stage) + 1]
    else:
        other.append(f"{category} at {polygon} in {cell}")
        continue
    if not all(layer in ratios for layer in layers):
        fail(f"unparsed item in {category}: ratios {sorted(ratios)}")
    key = (cell, category[:5], tuple(sorted((name, round(value, 3)) for name, value in ratios.items())))
    ratio = sum(ratios[layer] for layer in layers)
    net = nets.setdefault(key, {"ratio": 0.0, "stage": "", "gates": set(), "cell": cell})
    net["gates"].add(polygon)
    if ratio > net["ratio"]:
        net["ratio"] = ratio
        net["stage"] = stage

# REPORT
for net in sorted(nets.values(), key=lambda net: -net["ratio"]):
    x, y = min(net["gates"])
    print(f"{net['ratio']:9.1f} on {net['stage']:<9} {len(net['gates']):3d} gates, first at ({x:.3f}, {y:.3f}) in {net['cell']}")
for line in other:
    print(line)
if nets or other:
    worst = max((net["ratio"] for net in nets.values()), default=0.0)
    print(f"ANTENNA GDS FAIL: {len(nets)} nets over the ratio limit (worst {worst:.1f}), {len(other)} other markers")
    sys.exit(1)
print("ANTENNA GDS PASS: no gate over the ratio limits")

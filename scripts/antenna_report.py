"""Summary of the strict antenna check's report (scripts/antenna_strict.sh).

Usage: antenna_report.py ANTENNA.lyrdb [DEF]

Reads KLayout's report database, groups the reported gates by net (gates whose per-layer ratios are
equal belong to one net in the deck's evaluation) and prints, for each net, the lowest layer over
its limit with the cumulative ratio there, the highest cumulative ratio, and the instance under
each gate. With a DEF, the instance is the placed cell or SRAM whose outline holds the gate, and
for a gate inside an SRAM the nearest SRAM signal pin is named as such (it is not traced through the
SRAM's metal). Exits 0 only when the report holds no item; an item or a value that it cannot read
is a failure.
"""
import os
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
LAYER_RATIOS = ["m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio",
                "v4_ratio", "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio"]
LIMITS = {"b": 200.0, "d": 20.0}


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


def read_items(path):
    try:
        root = ET.parse(path).getroot()
    except (ET.ParseError, OSError) as error:
        fail(f"cannot read {path}: {error}")
    items = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = {}
        shape = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif re.match(r"^(polygon|box|edge-pair|edge|path): ", text):
                shape = text
            else:
                fail(f"unread value {text!r} in {category}")
        if shape is None:
            fail(f"an item of {category} has no shape")
        points = [tuple(float(c) for c in p.split(",")) for p in re.findall(r"(-?[\d.]+,-?[\d.]+)", shape)]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        items.append((category, values, x, y))
    return items


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        in_port = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = []
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    pin, in_port = None, False
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin, in_port = None, False
                elif words[0] == "RECT" and in_port and pin:
                    x1, y1, x2, y2 = (float(w) for w in words[1:5])
                    pins[macro].append((pin, (x1 + x2) / 2, (y1 + y2) / 2))
    return sizes, pins


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        cells.append((name, master, float(x) / units, float(y) / units, w, h, orient))
    return cells


def pin_position(cell, px, py):
    name, master, x, y, w, h, orient = cell
    if orient == "N":
        return x + px, y + py
    if orient == "S":
        return x + w - px, y + h - py
    if orient == "FN":
        return x + w - px, y + py
    if orient == "FS":
        return x + px, y + h - py
    return None


def main():
    items = read_items(sys.argv[1])
    cells, pins = [], {}
    if len(sys.argv) > 2:
        pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
        lefs = [f"{pdk}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
        lefs += [f"{pdk}/sg13g2_sram/lef/{name}" for name in sorted(os.listdir(f"{pdk}/sg13g2_sram/lef"))]
        sizes, pins = read_lef_sizes(lefs)
        cells = read_def(sys.argv[2], sizes)

    def where(x, y):
        for cell in cells:
            name, master, cx, cy, w, h, orient = cell
            if cx <= x <= cx + w and cy <= y <= cy + h:
                if w * h > 1000 and pins.get(master):
                    near = []
                    for pin, px, py in pins[master]:
                        position = pin_position(cell, px, py)
                        if position:
                            near.append((abs(position[0] - x) + abs(position[1] - y), pin))
                    if near:
                        return f"{name} ({master}, nearest pin {min(near)[1]})"
                return f"{name} ({master})"
        return "no instance"

    nets = {}
    for category, values, x, y in items:
        key = tuple(values.get(name) for name in LAYER_RATIOS)
        nets.setdefault(key, []).append((category, values, x, y))
    print(f"antenna: {len(items)} reported items on {len(nets)} nets")
    for key, group in sorted(nets.items(), key=lambda entry: min(entry[1][0][2:])):
        categories = sorted({category for category, _, _, _ in group})
        worst = []
        for category in categories:
            values = next(v for c, v, _, _ in group if c == category)
            match = re.match(r"^Ant\.([bd])_(\w+)$", category)
            if match:
                rule, layer = match.groups()
                sums = METAL_SUMS[METALS.index(layer)] if rule == "b" else VIA_SUMS[VIAS.index(layer)]
                if sums not in values:
                    fail(f"{category} without {sums}")
                order = METALS.index(layer) if rule == "b" else VIAS.index(layer)
                worst.append((rule, order, layer, values[sums]))
        gates = sorted({where(x, y) for _, _, x, y in group} if cells else {f"({x:.2f}, {y:.2f})" for _, _, x, y in group})
        if worst:
            first = min(worst, key=lambda w: (w[0], w[1]))
            peak = max(w[3] for w in worst)
            print(f"  {first[3]:.0f} on {first[2]} against {LIMITS[first[0]]:.0f} (highest {peak:.0f}); "
                  f"{len(group)} items at {gates[:4]}{' ...' if len(gates) > 4 else ''}; rules {', '.join(categories)}")
        else:
            print(f"  rules {', '.join(categories)}; {len(group)} items at {gates[:4]}")
    if items:
        print("ANTENNA FAIL")
        sys.exit(1)
    print("ANTENNA PASS")


main()

# Floorplan and scan target check
import re
import sys

import odb

database_path = sys.argv[1]
settings_path = sys.argv[2] if len(sys.argv) > 2 else "flow/settings.mk"
failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


# Read the settings
settings = {}
with open(settings_path) as file:
    for line in file:
        match = re.match(r"^([A-Z_0-9]+)\s*\??=\s*(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
width = float(settings["CORE_WIDTH"])
height = float(settings["CORE_HEIGHT"])
halo = float(settings["MACRO_HALO"])
keepout_size = float(settings["KEEPOUT_SIZE"])
target = float(settings["TARGET_UTILIZATION"])
tolerance = float(settings["UTILIZATION_TOLERANCE"])

# Open the database
print(f"Reading {database_path}", flush=True)
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def microns(value):
    return value / units


def box_microns(box):
    return (microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


# Check the outline
die = box_microns(block.getDieArea())
core = box_microns(block.getCoreArea())
expected = (0.0, 0.0, width, height)
row_height = 3.78
core_fits = core[:2] == (0.0, 0.0) and 0 <= width - core[2] < 0.48 and 0 <= height - core[3] < row_height
report("outline", die == expected and core_fits,
       f"die {die}, core {core} (whole rows and sites), settings {width} x {height} um")
report("shape", abs(width / height - 1.5) < 1e-3, f"width over height {width / height:.4f}, 3:2 wanted")

# Collect the macros with their halos on the edges without pins
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
keepout = (width - keepout_size, height - keepout_size, width, height)
excluded = []
for inst in macros:
    x1, y1, x2, y2 = box_microns(inst.getBBox())
    if inst.getOrient() == "MX":
        excluded.append((x1 - halo, y1 - halo, x2 + halo, y2))
    else:
        excluded.append((x1 - halo, y1, x2 + halo, y2 + halo))
excluded.append(keepout)


# Measure the union of rectangles clipped to the core on a grid of their edges
def union_area(rectangles):
    clipped = [(max(r[0], 0), max(r[1], 0), min(r[2], width), min(r[3], height)) for r in rectangles]
    xs = sorted({value for r in clipped for value in (r[0], r[2])})
    ys = sorted({value for r in clipped for value in (r[1], r[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cell = (xs[i], ys[j], xs[i + 1], ys[j + 1])
            if any(overlaps(cell, r) for r in clipped):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


# Check the utilization
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in cells)
free_area = core[2] * core[3] - union_area(excluded)
utilization = cell_area / free_area
report("utilization", abs(utilization - target) <= tolerance,
       f"{100 * utilization:.1f}% ({cell_area:.0f} um2 of cells over {free_area:.0f} um2 free), "
       f"target {100 * target:.0f}% within {100 * tolerance:.0f} points")

# Report the density of each region
# The stacks reach down to their lowest strip SRAM and its halo.
stack_bottom = {}
for inst in macros:
    found = re.search(r"g_half\[(\d)\]", inst.getName().replace("\\", ""))
    if found:
        bottom = microns(inst.getBBox().yMin()) - halo
        stack_bottom[found.group(1)] = min(stack_bottom.get(found.group(1), height), bottom)
regions = {
    "lag array column": (float(settings["COLUMN_X1"]), 0, float(settings["COLUMN_X2"]), height),
    "west stack": (0, stack_bottom["0"], float(settings["COLUMN_X1"]), height),
    "east stack": (float(settings["COLUMN_X2"]), stack_bottom["1"], width, height),
    "south-west": (0, 0, float(settings["COLUMN_X1"]), stack_bottom["0"]),
    "south-east": (float(settings["COLUMN_X2"]), 0, width, stack_bottom["1"]),
}
rows = [box_microns(row.getBBox()) for row in block.getRows()]
for name, region in regions.items():
    row_area = sum(max(0, min(r[2], region[2]) - max(r[0], region[0])) * max(0, min(r[3], region[3]) - max(r[1], region[1]))
                   for r in rows)
    area = 0.0
    for inst in cells:
        x, y = inst.getLocation()
        if region[0] <= microns(x) < region[2] and region[1] <= microns(y) < region[3]:
            area += microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
    density = area / row_area if row_area else 0.0
    print(f"INFO  density of {name}: {100 * density:.1f}% ({area:.0f} um2 of cells in {row_area:.0f} um2 of rows)")

# Check the keep-out
inside = [inst.getName() for inst in block.getInsts() if overlaps(box_microns(inst.getBBox()), keepout)]
report("keep-out cells", not inside, f"{len(inside)} instances in the keep-out {keepout}")
inside = [row.getName() for row in block.getRows() if overlaps(box_microns(row.getBBox()), keepout)]
report("keep-out rows", not inside, f"{len(inside)} rows in the keep-out")
signal_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
shapes = 0
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {box.getTechLayer().getName()}
            if layers & signal_layers and overlaps(box_microns(box), keepout):
                shapes += 1
    wire = net.getWire()
    if wire is not None and overlaps(box_microns(wire.getBBox()), keepout):
        decoder = odb.dbWireShapeItr()
        decoder.begin(wire)
        shape = odb.dbShape()
        while decoder.next(shape):
            if shape.getTechLayer() is not None and shape.getTechLayer().getName() in signal_layers \
                    and overlaps((microns(shape.xMin()), microns(shape.yMin()), microns(shape.xMax()), microns(shape.yMax())), keepout):
                shapes += 1
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() in signal_layers and overlaps(box_microns(box), keepout):
                shapes += 1
report("keep-out shapes", shapes == 0, f"{shapes} Metal1 to Metal5 shapes in the keep-out")

# Check the pin sides and layers
sides = {"west": [], "east": [], "south": []}
wrong = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = "west" if name.startswith("pix_") else "east" if name.startswith("dfl_") else "south"
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x1, y1, x2, y2 = box_microns(box)
            edge = {"west": x1 == 0, "east": x2 == width, "south": y1 == 0}[side]
            if not edge or box.getTechLayer().getName() not in ("Metal2", "Metal3"):
                wrong.append(f"{name} at ({x1}, {y1}) on {box.getTechLayer().getName()}")
    sides[side].append(name)
report("pin sides", not wrong and all(sides.values()),
       f"{len(sides['west'])} west, {len(sides['east'])} east, {len(sides['south'])} south; misplaced: {wrong[:5]}")

# Check that no signal pin touches a supply shape on its layer
# The supply's via stacks reach the Metal1 rails along the die edge, and their pads on Metal2 to
# Metal5 lie where the edge pins are.
def supply_shapes_near_edges(margin):
    shapes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                pieces = []
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for cut in via.getBoxes():
                        pieces.append((cut.getTechLayer(), (microns(cut.xMin() + x), microns(cut.yMin() + y),
                                                            microns(cut.xMax() + x), microns(cut.yMax() + y))))
                else:
                    pieces.append((box.getTechLayer(), box_microns(box)))
                for layer, area in pieces:
                    if layer is None:
                        continue
                    if area[0] < margin or area[1] < margin or area[2] > width - margin or area[3] > height - margin:
                        shapes.append((layer.getName(), net.getName(), area))
    return shapes


edge_supply = supply_shapes_near_edges(2.0)
touching = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            area = box_microns(box)
            for layer, net, shape in edge_supply:
                if layer == box.getTechLayer().getName() and overlaps(area, shape):
                    entry = f"{bterm.getName()} with {net} on {layer} at ({area[0]}, {area[1]})"
                    if entry not in touching:
                        touching.append(entry)
report("pins clear of supply", not touching,
       f"{len(touching)} signal pins touch a supply shape on their layer: {touching[:5]}")

# Check the macro orientations
wrong = []
for inst in macros:
    name = inst.getName().replace("\\", "")
    wanted = "R0" if re.search(r"\.u_ref\.u_macro$", name) else "MX"
    if inst.getOrient() != wanted:
        wrong.append(f"{name} {inst.getOrient()} (wanted {wanted})")
report("macro orientation", len(macros) == 14 and not wrong, f"{len(macros)} SRAMs, wrong: {wrong}")

# Check the supply taps
sites = {"north": [width / 6, width / 2, 5 * width / 6], "south": [width / 4, 3 * width / 4]}
tap_width = float(settings["TAP_WIDTH"])
gap = float(settings["TAP_SPACING"])
taps = {"VDD": [], "VSS": []}
other = []
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() != "TopMetal2":
                other.append(bterm.getName())
            taps[bterm.getNet().getName()].append(box_microns(box))
missing = []
for edge, centers in sites.items():
    for center in centers:
        for net, x1 in (("VDD", center - gap / 2 - tap_width), ("VSS", center + gap / 2)):
            found = [t for t in taps[net] if abs(t[0] - x1) < 0.01 and abs(t[2] - t[0] - tap_width) < 0.01
                     and (t[3] == height if edge == "north" else t[1] == 0)]
            if not found:
                missing.append(f"{net} at x {x1:.1f} on the {edge} edge")
report("supply taps", not missing and not other and all(len(t) == 5 for t in taps.values()),
       f"{len(taps['VDD'])} VDD and {len(taps['VSS'])} VSS taps on TopMetal2; missing: {missing}; other layers: {other}")
topmetal2 = 0
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                if not any(overlaps(box_microns(box), t) for t in taps.get(net.getName(), [])):
                    topmetal2 += 1
report("TopMetal2 use", topmetal2 == 0, f"{topmetal2} TopMetal2 shapes outside the taps")

# Check the routing layers
top = settings["MAX_ROUTING_LAYER"]
high = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireShapeItr()
    decoder.begin(net.getWire())
    shape = odb.dbShape()
    while decoder.next(shape):
        layer = shape.getTechLayer()
        if layer is not None and layer.getName() in ("TopMetal1", "TopMetal2"):
            high += 1
report("routing layers", top == "Metal5" and high == 0, f"top routing layer {top}, {high} signal shapes above it")

# Check the scan chains
# A chain starts at scan_in[i] and runs from each flop's Q to the next SCD, through any buffers
# and the lock-up latch, until it reaches scan_out[i].
PASS_THROUGH = {"sg13g2_dllrq_1": ("D", "Q")}


def scan_step(net):
    """Return the SCD pins, the latches and the ports that a net reaches through buffers."""
    scan_pins, latches, ports = [], [], [bterm.getName() for bterm in net.getBTerms()]
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SCD":
                scan_pins.append(inst)
            elif master in PASS_THROUGH and pin == PASS_THROUGH[master][0]:
                latches.append(inst)
                pending.append(inst.findITerm(PASS_THROUGH[master][1]).getNet())
            elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                pending.append(inst.findITerm("X").getNet())
    return scan_pins, latches, ports


chains, latch_count, ends, first_stage_ends = [], 0, 0, []
for index in range(8):
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm else None
    length, visited, last = 0, set(), None
    while net is not None:
        scan_pins, latches, ports = scan_step(net)
        scan_pins = [inst for inst in scan_pins if inst.getName() not in visited]
        if len(scan_pins) != 1:
            if f"scan_out[{index}]" in ports and last is not None:
                ends += 1
                if "stage1" in last:
                    first_stage_ends.append(last)
            break
        latch_count += len(latches)
        flop = scan_pins[0]
        visited.add(flop.getName())
        last = flop.getName()
        length += 1
        output = flop.findITerm("Q")
        net = output.getNet() if output else None
    chains.append(length)
flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf"))
stitched = sum(chains) > 0
report("scan chains", stitched and max(chains) - min(chains) <= 1 and sum(chains) == flops and ends == 8,
       f"lengths {chains} of {flops} scan flops, {ends} of 8 reach their scan_out"
       + ("" if stitched else "; the chains are not stitched yet"))
report("scan lock-up", not stitched or latch_count == 1, f"{latch_count} lock-up latches in the chains")
report("scan chain ends", not first_stage_ends, f"{len(first_stage_ends)} chains end on a synchronizer first stage"
       + (f" ({', '.join(first_stage_ends)})" if first_stage_ends else ""))

# Read the open items
# A failed check whose key (floorplan_ and its name with underscores) stands in signoff/pending
# stays a failure in the output but does not fail the run.
pending = {}
with open("signoff/pending") as file:
    for line in file:
        fields = line.split(None, 1)
        if fields and not line.startswith("#"):
            pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""

# Verdict
open_items = [name for name in failures if "floorplan_" + name.replace(" ", "_").replace("-", "_") in pending]
for name in open_items:
    key = "floorplan_" + name.replace(" ", "_").replace("-", "_")
    print(f"OPEN  {name}: pending, {pending[key]}", flush=True)
unlisted = [name for name in failures if name not in open_items]
if unlisted:
    print(f"FAIL  {len(unlisted)} checks failed: {', '.join(unlisted)}", flush=True)
    sys.exit(1)
if open_items:
    print(f"OPEN  floorplan checks pass but for {len(open_items)} pending: {', '.join(open_items)}", flush=True)
    sys.exit(0)
print("PASS  all floorplan checks", flush=True)

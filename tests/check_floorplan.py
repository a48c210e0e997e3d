import os
import re
import sys
from collections import Counter

import odb

# With --final the checks read the final database, for an ECO that has no placement stage
final = "--final" in sys.argv[1:]
results_dir, config_path = [argument for argument in sys.argv[1:] if argument != "--final"]
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def load(name):
    path = f"{results_dir}/{name}"
    if not os.path.isfile(path):
        print(f"FAIL no database {path}")
        print("floorplan: 1 failures")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


settings = {}
for line in open(config_path):
    match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)", line)
    if match:
        settings[match.group(1)] = match.group(2).strip()

database, block = load("6_final.odb" if final else "3_place.odb")
dbu = block.getDbUnitsPerMicron()
tech = database.getTech()

# outline
outline = [float(value) for value in settings["DIE_AREA"].split()]
corners = {(round(x * dbu), round(y * dbu)) for x, y in zip(outline[0::2], outline[1::2])}
polygon = {(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()}
check(polygon == corners, f"die polygon {sorted(polygon)} is not DIE_AREA")
width = max(x for x, _ in polygon)
height = max(y for _, y in polygon)
inner = [(x, y) for x, y in corners if 0 < x < width and 0 < y < height]
check(len(corners) == 6 and len(inner) == 1, "the outline is not an L with one inner corner")
notch_x, notch_y = inner[0] if inner else (width, height)
notch_share = (width - notch_x) * (height - notch_y) / (width * height)
check(abs(width / height - 2.0) < 0.01, f"bounding box is {width / height:.3f}:1, not 2:1")
check(0.28 <= notch_share <= 0.32, f"notch takes {notch_share:.1%} of the box")


def in_notch(box):
    return box.xMax() > notch_x and box.yMax() > notch_y


# starting utilization: the synthesized cells and the macros over the rows of the L
if final:
    # The floorplan's rows filled the core polygon exactly, and the final database keeps
    # that polygon while its rows are cut at the macros, so the polygon's area is used.
    # The synthesized cells are counted from the netlist, with the masters of the database.
    points = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
    core_area = abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2
    netlist_path = f"{results_dir}/1_2_yosys.v"
    if not os.path.isfile(netlist_path):
        print(f"FAIL no synthesized netlist {netlist_path}")
        print("floorplan: 1 failures")
        sys.exit(1)
    cells = Counter(re.findall(r"^\s+([A-Za-z_]\w*)\s+\S+\s*\($", open(netlist_path).read(), re.M))
    cell_area = 0
    for name, count in cells.items():
        master = database.findMaster(name)
        check(master is not None, f"{name} of the synthesized netlist is no master of the database")
        if master:
            cell_area += count * master.getWidth() * master.getHeight()
    check(sum(cells.values()) > 0, f"no cells in {netlist_path}")
else:
    _, start = load("2_1_floorplan.odb")
    core_area = sum(row.getSiteCount() * row.getSite().getWidth() * row.getSite().getHeight() for row in start.getRows())
    _, synthesized = load("1_synth.odb")
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in synthesized.getInsts())
utilization = cell_area / core_area
print(f"start utilization {utilization:.1%} of {core_area / dbu / dbu:.0f} um2")
check(0.51 <= utilization <= 0.53, f"start utilization {utilization:.1%}, target 52%")

# macros: orientation, grids, inside the core
rows = block.getRows()
row_origin_x = min(row.getOrigin()[0] for row in rows)
row_origin_y = min(row.getOrigin()[1] for row in rows)
site = rows[0].getSite()
grid = tech.getManufacturingGrid()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 24, f"{len(macros)} macros, expected 24")
for inst in macros:
    x, y = inst.getLocation()
    name = inst.getName()
    # pins face west (R0, MX) or east (MY, R180); book macros are also mirrored about x
    check(inst.getOrient() in ("R0", "MY", "MX", "R180"), f"{name} is {inst.getOrient()}")
    check(x % grid == 0 and y % grid == 0, f"{name} is off the manufacturing grid")
    check((x - row_origin_x) % site.getWidth() == 0, f"{name} is off the site grid")
    check((y - row_origin_y) % site.getHeight() == 0, f"{name} is off the row grid")
    check(inst.isFixed(), f"{name} is not fixed")
    check(not in_notch(inst.getBBox()), f"{name} lies in the notch")

# keep-outs: no standard cell within the halo of a macro
halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
keepouts = []
for inst in macros:
    box = inst.getBBox()
    keepouts.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))


def overlap(box, keepout):
    left, bottom, right, top = keepout
    return min(box.xMax(), right) > max(box.xMin(), left) and min(box.yMax(), top) > max(box.yMin(), bottom)


intruders = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    intruders += any(overlap(box, keepout) for keepout in keepouts)
    check(not in_notch(box), f"{inst.getName()} lies in the notch")
check(intruders == 0, f"{intruders} cells inside macro keep-outs")

# the notch: no rows, straps or routing, and every routing layer obstructed
for row in rows:
    x, y = row.getOrigin()
    row_right = x + row.getSiteCount() * row.getSite().getWidth()
    row_top = y + row.getSite().getHeight()
    check(not (row_right > notch_x and row_top > notch_y), f"row {row.getName()} reaches into the notch")
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            check(not in_notch(box), f"{net.getName()} has a strap in the notch")
    # the wire's bounding box comes back as an optional that Python cannot read, so its shapes are walked
    wire = net.getWire()
    if wire:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        routed_in_notch = False
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                routed_in_notch |= in_notch(piece.shape.getBox())
        check(not routed_in_notch, f"{net.getName()} is routed in the notch")
routing_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if obstruction.getBBox().getTechLayer() and obstruction.getBBox().xMin() <= notch_x
           and obstruction.getBBox().yMin() <= notch_y and obstruction.getBBox().xMax() >= width
           and obstruction.getBBox().yMax() >= height}
check(set(routing_layers) <= blocked, f"notch open on {sorted(set(routing_layers) - blocked)}")

# routing layers
check(routing_layers == [f"M{level}" for level in range(1, 8)], f"routing layers are {routing_layers}")
check(settings.get("MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER is not M7")

# pins: edge and layer per interface
centroid_x = ((width * height) * width / 2 - (width - notch_x) * (height - notch_y) * (width + notch_x) / 2) \
    / (width * height - (width - notch_x) * (height - notch_y))


def edge_of(box):
    """the edge a pin sits on, and whether that edge runs north-south"""
    if box.xMin() == 0:
        return "west", True
    if box.xMax() == width:
        return "east", True
    if box.yMin() == 0:
        return "south", False
    if box.xMax() == notch_x and box.yMin() >= notch_y:
        return "notch", True
    if box.yMax() == notch_y and box.xMin() >= notch_x:
        return "notch", False
    return "inside", False


rules = [
    (r"upd0_", "west", lambda box: box.yMin() >= height / 2),
    (r"upd1_", "west", lambda box: box.yMax() <= height / 2),
    (r"snap_", "east", lambda box: box.yMax() <= notch_y),
    (r"ts_", "notch", lambda box: abs(box.xMin() - notch_x) + abs(box.yMin() - notch_y) <= 40 * dbu),
    (r"clk$", "south", lambda box: abs(box.xMin() - centroid_x) <= 10 * dbu),
    (r"(reg_|rst_n|scan_)", "south", lambda box: True),
]
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(layers == {"M7"}, f"supply {name} has pins on {sorted(layers)}, expected M7 straps")
        continue
    pins = bterm.getBPins()
    check(len(pins) == 1 and pins[0].getPlacementStatus() != "NONE", f"{name} is not placed")
    if not pins:
        continue
    box = pins[0].getBoxes()[0]
    layer = box.getTechLayer()
    edge, upright = edge_of(box)
    expected_layers = ("M4", "M6") if upright else ("M5",)
    check(layer.getName() in expected_layers, f"{name} on {layer.getName()} at the {edge} edge")
    rule = next((rule for rule in rules if re.match(rule[0], name)), None)
    check(rule is not None, f"{name} belongs to no interface")
    if rule:
        check(edge == rule[1] and rule[2](box), f"{name} at {box.xMin() / dbu:.2f} {box.yMin() / dbu:.2f} ({edge})")

for failure in failures[:40]:
    print("FAIL", failure)
print(f"floorplan: {len(failures)} failures")
sys.exit(1 if failures else 0)

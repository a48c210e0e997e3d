import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "coquina_bse"

# Pins come from the same database shapes in the LEF and the GDS, so they agree to the
# LEF's 1 nm grid. 5 nm is a fifth of the narrowest pin (24 nm on M4 and M5): a pin moved
# by a track or by its own width fails.
POSITION_TOLERANCE_UM = 0.005

# write_timing_model and the flat analysis run the same delay calculation on the same
# parasitics, so setup and hold agree to rounding, and the clock-to-output tables are
# timed at the pins with the constraints' load among their points, so they agree at that
# load. 2 ps is a quarter of the 8 ps hold uncertainty.
SETUP_HOLD_TOLERANCE_PS = 2.0
OUTPUT_TOLERANCE_PS = 2.0


def database_counts(path, lefs):
    if path.endswith(".v"):
        # a synthesized netlist is linked against the LEFs, as the flow makes its synthesis database
        from openroad import Design, Tech

        tech = Tech()
        for lef in lefs:
            tech.readLef(lef)
        design = Design(tech)
        design.readVerilog(path)
        design.link(DESIGN)
        block = design.getBlock()
    else:
        import odb

        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        block = database.getChip().getBlock()
    instances = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        instances[instance.getName().replace("\\", "")] = [master.getType(), master.getName()]
    nets = {}
    connections = {}
    for net in block.getNets():
        name = net.getName().replace("\\", "")
        nets[name] = net.getSigType()
        for terminal in net.getITerms():
            instance = terminal.getInst().getName().replace("\\", "")
            connections.setdefault(instance, {})[terminal.getMTerm().getName()] = name
    ports = [bterm.getName().replace("\\", "") for bterm in block.getBTerms()]
    print(json.dumps({"instances": instances, "nets": nets, "ports": ports, "connections": connections}))


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"check_views: {'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(checks, views, manifest, label):
    missing = []
    changed = []
    for entry in manifest["files"]:
        path = views / entry["path"]
        if not path.is_file():
            missing.append(entry["path"])
        elif path.stat().st_size != entry["bytes"] or sha256(path) != entry["sha256"]:
            changed.append(entry["path"])
    return checks.result(label, bool(manifest["files"]) and not missing and not changed,
                         f"{len(manifest['files'])} files with their checksums, commit {manifest['commit'][:12]}, "
                         f"database {manifest['database']['path']}, sign-off run {manifest['signoff_run']['path']}"
                         + (f"; missing {missing[0]}" if missing else "") + (f"; checksum differs {changed[0]}" if changed else ""))


# LEF

def parse_lef(path):
    tokens = re.findall(r"[^\s;]+|;", Path(path).read_text())
    lef = {"size": None, "pins": {}, "obs": {}}
    index = 0
    pin = None
    layer = None
    in_obs = False
    while index < len(tokens):
        token = tokens[index]
        if token == "SIZE":
            lef["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 4
            continue
        if token == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][tokens[index + 1]] = pin
            in_obs = False
            index += 2
            continue
        if token == "OBS":
            in_obs = True
            pin = None
            index += 1
            continue
        if token == "END" and index + 1 < len(tokens) and pin is not None and tokens[index + 1] in lef["pins"]:
            pin = None
            index += 2
            continue
        if token == "DIRECTION" and pin is not None:
            pin["direction"] = tokens[index + 1]
        elif token == "USE" and pin is not None:
            pin["use"] = tokens[index + 1]
        elif token == "LAYER":
            layer = tokens[index + 1]
        elif token == "RECT":
            box = tuple(float(value) for value in tokens[index + 1:index + 5])
            if in_obs:
                lef["obs"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer,) + box)
            index += 5
            continue
        index += 1
    return lef


def outline_from_config(config_path):
    text = Path(config_path).read_text()
    match = re.search(r"^export DIE_AREA\s*=\s*(.+)$", text, re.M)
    values = [float(value) for value in match.group(1).split()]
    return list(zip(values[0::2], values[1::2]))


def kit_layer_names(lyt_path):
    text = Path(lyt_path).read_text()
    names = {}
    for name, layer, datatype in re.findall(r"'(\S+?) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def read_gds(gds_path, lyt_path):
    import klayout.db as kdb

    names = kit_layer_names(lyt_path)
    layout = kdb.Layout()
    layout.read(str(gds_path))
    top = layout.top_cell()
    unit = layout.dbu
    pins = []
    labels = []
    boundary = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        name = names.get((info.layer, info.datatype), "")
        shapes = top.shapes(layer_index)
        if name.endswith(".PIN"):
            for shape in shapes.each():
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    box = shape.bbox()
                    pins.append((name[:-4], box.left * unit, box.bottom * unit, box.right * unit, box.top * unit))
        elif name.endswith(".LABEL"):
            for shape in shapes.each(kdb.Shapes.STexts):
                text = shape.text
                labels.append((name[:-6], text.string, text.x * unit, text.y * unit))
        elif name == "DIEAREA":
            for shape in shapes.each():
                polygon = shape.polygon
                boundary.append([(point.x * unit, point.y * unit) for point in polygon.each_point_hull()])
    box = top.bbox()
    return {
        "name": top.name,
        "box": (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit),
        "pins": pins,
        "labels": labels,
        "boundary": boundary,
    }


def region_of(boxes, scale=1000):
    import klayout.db as kdb

    region = kdb.Region()
    for box in boxes:
        region.insert(kdb.Box(*(round(value * scale) for value in box[-4:])))
    region.merge()
    return region


def check_lef(checks, lef, gds, outline, label):
    import klayout.db as kdb

    tolerance = POSITION_TOLERANCE_UM
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box_size = (max(xs) - min(xs), max(ys) - min(ys))
    gds_size = (gds["box"][2] - gds["box"][0], gds["box"][3] - gds["box"][1])
    size_ok = (
        lef["size"] is not None
        and all(abs(a - b) <= tolerance for a, b in zip(lef["size"], box_size))
        and all(abs(a - b) <= tolerance for a, b in zip(gds_size, box_size))
    )
    checks.result(f"{label} size", size_ok,
                  f"LEF {lef['size']}, GDS {gds_size[0]:.3f} x {gds_size[1]:.3f}, floorplan box {box_size[0]:g} x {box_size[1]:g}")

    die = kdb.Polygon([kdb.Point(round(x * 1000), round(y * 1000)) for x, y in outline])
    die_region = kdb.Region(die)
    gds_outline_ok = len(gds["boundary"]) == 1 and sorted(
        (round(x, 3), round(y, 3)) for x, y in gds["boundary"][0]) == sorted((round(x, 3), round(y, 3)) for x, y in outline)
    checks.result(f"{label} GDS outline", gds_outline_ok,
                  f"{len(gds['boundary'])} outline polygon(s) on DIEAREA, floorplan L {len(outline)} vertices")

    # pins against the GDS
    lef_shapes = [(name,) + shape for name, pin in lef["pins"].items() for shape in pin["shapes"]]
    unmatched = []
    remaining = {}
    for layer, x1, y1, x2, y2 in gds["pins"]:
        remaining.setdefault(layer, []).append((x1, y1, x2, y2))
    for name, layer, x1, y1, x2, y2 in lef_shapes:
        candidates = remaining.get(layer, [])
        found = None
        for index, (gx1, gy1, gx2, gy2) in enumerate(candidates):
            if max(abs(x1 - gx1), abs(y1 - gy1), abs(x2 - gx2), abs(y2 - gy2)) <= tolerance:
                found = index
                break
        if found is None:
            unmatched.append(f"{name} {layer} ({x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f})")
        else:
            candidates.pop(found)
    extra = sum(len(value) for value in remaining.values())
    checks.result(f"{label} pin shapes against the GDS", not unmatched and not extra,
                  f"{len(lef_shapes)} LEF shapes, {len(gds['pins'])} GDS pin shapes, "
                  f"{len(unmatched)} without a GDS twin, {extra} GDS shapes left over"
                  + (f"; first: {unmatched[0]}" if unmatched else ""))

    wrong = []
    labelled = set()
    for layer, text, x, y in gds["labels"]:
        pin = lef["pins"].get(text)
        inside = pin is not None and any(
            shape[0] == layer and shape[1] - tolerance <= x <= shape[3] + tolerance
            and shape[2] - tolerance <= y <= shape[4] + tolerance for shape in pin["shapes"])
        if inside:
            labelled.add(text)
        else:
            wrong.append(f"{text} on {layer} at ({x:.3f}, {y:.3f})")
    unlabelled = sorted(set(lef["pins"]) - labelled)
    checks.result(f"{label} pin names and layers against the GDS labels", not wrong and not unlabelled,
                  f"{len(gds['labels'])} labels, {len(labelled)} of {len(lef['pins'])} LEF pins named in the GDS"
                  + (f"; label off its pin: {wrong[0]}" if wrong else "")
                  + (f"; no label: {unlabelled[0]}" if unlabelled else ""))

    # pins against the floorplan
    off_edge = []
    supply_off = []
    edges = []
    for index in range(len(outline)):
        edges.append((outline[index], outline[(index + 1) % len(outline)]))
    for name, pin in lef["pins"].items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            pin_box = kdb.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000))
            inside = (kdb.Region(pin_box) - die_region).is_empty()
            if pin["use"] in ("POWER", "GROUND"):
                if layer != "M7" or not inside:
                    supply_off.append(f"{name} {layer}")
                continue
            touches = False
            for (ax, ay), (bx, by) in edges:
                if ax == bx and min(ay, by) - tolerance <= y1 and y2 <= max(ay, by) + tolerance:
                    touches |= abs(x1 - ax) <= tolerance or abs(x2 - ax) <= tolerance
                if ay == by and min(ax, bx) - tolerance <= x1 and x2 <= max(ax, bx) + tolerance:
                    touches |= abs(y1 - ay) <= tolerance or abs(y2 - ay) <= tolerance
            if not (inside and touches and layer in ("M4", "M5", "M6")):
                off_edge.append(f"{name} {layer} ({x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f})")
    signal_count = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    supply = {name: len(pin["shapes"]) for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    checks.result(f"{label} pins on the L outline", not off_edge and not supply_off and len(supply) == 2,
                  f"{signal_count} signal pins on M4 to M6 at the edges, supply straps on M7 {supply}"
                  + (f"; off the outline: {off_edge[0]}" if off_edge else "")
                  + (f"; supply off M7 or outside: {supply_off[0]}" if supply_off else ""))

    # obstructions: the L on M1 to M7, nothing in the notch, nothing over a pin
    box = kdb.Region(kdb.Box(round(min(xs) * 1000), round(min(ys) * 1000), round(max(xs) * 1000), round(max(ys) * 1000)))
    notch = box - die_region
    problems = []
    for index in range(1, 8):
        layer = f"M{index}"
        obstruction = region_of(lef["obs"].get(layer, []))
        pins = region_of([shape for shape in lef_shapes if shape[1] == layer])
        if not (obstruction & notch).is_empty():
            problems.append(f"{layer} obstructed in the notch")
        if not (obstruction & pins).is_empty():
            problems.append(f"{layer} obstruction over a pin")
        free = die_region - obstruction
        # what is left open must lie within a pitch (64 nm at most) of a pin
        if not (free - pins.sized(100)).is_empty():
            problems.append(f"{layer} open away from the pins, {free.area() / 1e6:.3f} um2 open")
    checks.result(f"{label} obstructions", not problems,
                  f"M1 to M7 cover the L except pin clearances, notch {notch.area() / 1e6:.0f} um2 free"
                  + (f"; {problems[0]}" if problems else ""))


# Liberty

def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,]', text)
    position = 0

    def parse_group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                node["attributes"][name] = value
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = parse_group()
                    child["type"] = name
                    child["arguments"] = arguments
                    node["groups"].append(child)
                else:
                    node["attributes"].setdefault(name, []).append(arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
        return node

    return parse_group()


def liberty_pins(node, found=None):
    if found is None:
        found = {}
    for group in node["groups"]:
        if group["type"] == "pin":
            found[group["arguments"][0]] = group
        liberty_pins(group, found)
    return found


def table_value(group, load):
    values = [float(value) for value in ",".join(group["attributes"]["values"][0]).replace('"', "").split(",") if value.strip()]
    if "index_1" not in group["attributes"]:
        return values[0]
    index = [float(value) for value in ",".join(group["attributes"]["index_1"][0]).split(",") if value.strip()]
    if len(index) == 1:
        return values[0]
    # linear between the two nearest points, and beyond the ends along the end segment
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def model_figures(liberty, groups, loads):
    pins = liberty_pins(liberty)
    figures = {}
    falling = []
    for name, direction, clock, ports in groups:
        for port in ports:
            pin = pins.get(port)
            if pin is None:
                continue
            for timing in (group for group in pin["groups"] if group["type"] == "timing"):
                if timing["attributes"].get("related_pin") != clock:
                    continue
                kind = timing["attributes"].get("timing_type")
                if kind in ("setup_falling", "hold_falling", "falling_edge"):
                    falling.append(f"{port} {kind}")
                    continue
                if kind in ("setup_rising", "hold_rising"):
                    label = kind.split("_")[0]
                    for constraint in (group for group in timing["groups"] if group["type"] in ("rise_constraint", "fall_constraint")):
                        value = table_value(constraint, 0.0)
                        key = (name, label)
                        if key not in figures or value > figures[key][0]:
                            figures[key] = (value, port)
                elif kind == "rising_edge":
                    for delay in (group for group in timing["groups"] if group["type"] in ("cell_rise", "cell_fall")):
                        value = table_value(delay, loads.get(port, 0.0))
                        key = (name, "clock_to_output_max")
                        if key not in figures or value > figures[key][0]:
                            figures[key] = (value, port)
    return figures, falling


def model_pin_arrivals(liberty, groups, loads):
    pins = liberty_pins(liberty)
    arrivals = {}
    for name, direction, clock, ports in groups:
        for port in ports if direction == "output" else []:
            for timing in (group for group in pins.get(port, {"groups": []})["groups"] if group["type"] == "timing"):
                if timing["attributes"].get("related_pin") == clock and timing["attributes"].get("timing_type") == "rising_edge":
                    for delay in (group for group in timing["groups"] if group["type"] in ("cell_rise", "cell_fall")):
                        arrivals[(port, delay["type"][5:])] = table_value(delay, loads.get(port, 0.0))
    return arrivals


# SDC and port groups

def sdc_statements(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def port_groups(statements):
    clocks = {}
    loads = {}
    for line in statements:
        match = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$", line)
        if match:
            clocks[match.group(3)] = (match.group(1), match.group(2))
        match = re.match(r"set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]$", line)
        if match:
            loads[match.group(2)] = float(match.group(1))
    groups = {}
    for port, (direction, clock) in clocks.items():
        prefix = re.sub(r"\d", "", port.split("[")[0].split("_")[0])
        name = f"{prefix}_{'in' if direction == 'input' else 'out'}_{clock}"
        groups.setdefault((name, direction, clock), []).append(port)
    return [(name, direction, clock, sorted(ports)) for (name, direction, clock), ports in sorted(groups.items())], loads


def flat_timing(corner, views, work, groups):
    work.mkdir(parents=True, exist_ok=True)
    # the model's own constraints, with zero port delays in place of the budgets and the
    # mode's port loads, at which the model is read
    statements = sdc_statements(views / f"sdc/{DESIGN}_{corner}.model.sdc")
    kept = [line for line in statements if not re.match(r"set_(input|output)_delay\b", line)]
    kept += [line for line in sdc_statements(views / f"sdc/{DESIGN}.func.sdc") if line.startswith("set_load ")]
    (work / f"flat_{corner}.sdc").write_text("\n".join(kept) + "\n")
    with open(work / f"groups_{corner}.txt", "w") as handle:
        for name, direction, clock, ports in groups:
            handle.write(" ".join([name, direction, clock] + ["{" + port + "}" for port in ports]) + "\n")
    environment = dict(os.environ,
                       CHECK_LIBRARIES=str(views / f"lib/{DESIGN}_{corner}.libraries"),
                       CHECK_NETLIST=str(views / f"verilog/{DESIGN}.final.v"),
                       CHECK_DESIGN=DESIGN,
                       CHECK_SPEF=str(views / f"spef/{DESIGN}_{corner}.spef"),
                       CHECK_SDC=str(work / f"flat_{corner}.sdc"),
                       CHECK_GROUPS=str(work / f"groups_{corner}.txt"))
    log = work / f"flat_{corner}.log"
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / "tests/check_views.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    figures = {}
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "FLAT" and fields[4] != "none":
            figures[(fields[1], fields[2], fields[3])] = {"value": float(fields[4]), "detail": fields[5:]}
        if len(fields) == 4 and fields[0] == "PIN" and fields[3] != "none":
            figures[("pin", fields[1], fields[2])] = {"value": float(fields[3]), "detail": []}
    if status != 0:
        figures = {}
    return figures, log


def setup_false_outputs(statements):
    ports = set()
    for line in statements:
        if line.startswith("set_false_path -setup") and " -to " in line:
            ports.update(re.findall(r"get_ports \{(\S+)\}", line))
    return ports


def check_liberty(checks, corner, liberty_path, groups, loads, flat, label, false_outputs=frozenset()):
    if not Path(liberty_path).is_file():
        return checks.result(f"{label} {corner} model", False, f"no Liberty {liberty_path}")
    liberty = parse_liberty(liberty_path)
    figures, falling = model_figures(liberty, groups, loads)
    if not flat:
        return checks.result(f"{label} {corner} model", False, "no flat timing to compare with")
    rows = []
    absent = []
    worst = {"setup": 0.0, "hold": 0.0, "clock_to_output_max": 0.0}
    failures = []
    for name, direction, clock, ports in groups:
        kinds = ["clock_to_output_max"] if direction == "output" else ["setup", "hold"]
        for kind in kinds:
            model = figures.get((name, kind))
            nominal = flat.get(("nominal", name, kind))
            derated = flat.get(("ocv", name, kind))
            if model is None and nominal is None:
                absent.append(f"{name} {kind}")
                continue
            # the model keeps an arrival at every output, a false path or not
            if kind.startswith("clock") and set(ports) <= false_outputs:
                absent.append(f"{name} {kind} (model {model[0]:.1f} ps)" if model else f"{name} {kind}")
                continue
            if model is None or nominal is None:
                failures.append(f"{name} {kind}: {'no model arc' if model is None else 'no flat path'}")
                continue
            difference = model[0] - nominal["value"]
            tolerance = OUTPUT_TOLERANCE_PS if kind.startswith("clock") else SETUP_HOLD_TOLERANCE_PS
            worst[kind] = max(worst[kind], abs(difference))
            if abs(difference) > tolerance:
                failures.append(f"{name} {kind} model {model[0]:.1f} flat {nominal['value']:.1f} ps")
            detail = nominal["detail"]
            latency = float(detail[detail.index("latency") + 1]) if "latency" in detail else float("nan")
            minimum = flat.get(("nominal", name, "clock_to_output_min"))
            rows.append((name, kind, model[0], nominal["value"], difference,
                         derated["value"] if derated else float("nan"), latency,
                         minimum["value"] if (minimum and kind.startswith("clock")) else None))
    print(f"  {'corner':<6} {'group':<18} {'figure':<20} {'model':>8} {'flat':>8} {'diff':>6} {'flat OCV':>9} {'latency':>8} {'flat min':>9}")
    for row in rows:
        print(f"  {corner:<6} {row[0]:<18} {row[1]:<20} {row[2]:8.1f} {row[3]:8.1f} {row[4]:6.1f} {row[5]:9.1f} {row[6]:8.1f}"
              + (f" {row[7]:9.1f}" if row[7] is not None else ""))
    if absent:
        print(f"  {corner} not compared, a false path or a constant in func: {', '.join(absent)}")

    # each output pin on its own, since the largest of a group hides the others
    pin_arrivals = model_pin_arrivals(liberty, groups, loads)
    pin_worst = 0.0
    for (port, transition), model in sorted(pin_arrivals.items()):
        nominal = flat.get(("pin", port, transition))
        if nominal is None:
            failures.append(f"{port} clock-to-output {transition}: no flat arrival")
            continue
        difference = model - nominal["value"]
        pin_worst = max(pin_worst, abs(difference))
        if abs(difference) > OUTPUT_TOLERANCE_PS:
            failures.append(f"{port} clock-to-output {transition} model {model:.1f} flat {nominal['value']:.1f} ps")

    if falling:
        failures.append(f"falling-edge arcs not compared: {falling[0]}")
    if not rows or not pin_arrivals:
        failures.append("nothing compared")
    return checks.result(f"{label} {corner} model against flat timing", not failures,
                         f"{len(rows)} figures, largest difference setup {worst['setup']:.2f}, hold {worst['hold']:.2f}, "
                         f"clock-to-output {worst['clock_to_output_max']:.2f} ps, "
                         f"{len(pin_arrivals)} pin arcs within {pin_worst:.2f} ps "
                         f"(limits {SETUP_HOLD_TOLERANCE_PS:g}, {SETUP_HOLD_TOLERANCE_PS:g}, {OUTPUT_TOLERANCE_PS:g})"
                         + (f"; {failures[0]}" if failures else ""))


# netlists

def verilog_counts(path, module):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    statements = []
    current = []
    # escaped names end at white space and may hold ';'
    for token in re.findall(r"\\\S+|[^\s;]+|;", text):
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    inside = False
    nets = set()
    instances = {}
    connections = {}
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            inside = statement[1].split("(")[0] == module
            continue
        if not inside:
            continue
        if head == "endmodule":
            inside = False
            continue
        if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            words = " ".join(statement[1:])
            match = re.match(r"\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)", words)
            names = (match.group(3) if match else words).split(",")
            for name in (value.strip() for value in names if value.strip()):
                name = name.lstrip("\\")
                if match:
                    low, high = sorted((int(match.group(1)), int(match.group(2))))
                    nets.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    nets.add(name)
            continue
        if head in ("assign", "endmodule") or head.startswith("endmodule"):
            continue
        if len(statement) >= 2 and "(" in "".join(statement[1:3]):
            name = statement[1].split("(")[0].lstrip("\\")
            instances[name] = head
            # an open pin is kept as "", and one on a constant or a concatenation as None,
            # which is not compared
            pins = connections.setdefault(name, {})
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]*)\s*(?=[)])", " ".join(statement[1:])):
                pins[pin] = None if re.match(r"\d*'[bBdDhH]", net) else net.lstrip("\\")
            for pin in re.findall(r"\.(\w+)\s*\(\s*[{\d]", " ".join(statement[1:])):
                pins[pin] = None
    if not instances and not nets:
        raise ValueError(f"no module {module} in {path}")
    return instances, nets, connections


def check_netlist(checks, label, netlist, counts, physical):
    if counts is None:
        return checks.result(label, False, "no database counts")
    try:
        instances, nets, connections = verilog_counts(netlist, DESIGN)
    except (OSError, ValueError) as error:
        return checks.result(label, False, str(error))
    if "connections" not in counts:
        return checks.result(label, False, "no connections in the database counts")
    database = counts["instances"]
    physical_types = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")
    expected = {name for name, (kind, master) in database.items()
                if physical or not (kind.startswith(physical_types) or re.match(r"(TAPCELL|FILLER|DECAP)", master))}
    missing = expected - set(instances)
    extra = set(instances) - expected
    wrong_master = [name for name in set(instances) & expected if instances[name] != database[name][1]]
    database_nets = {name for name, kind in counts["nets"].items() if physical or kind not in ("POWER", "GROUND")}
    net_missing = database_nets - nets
    net_extra = nets - database_nets - set(counts["ports"])

    # The pins' nets, so that a netlist of another wiring with the same names (a scan chain
    # in an older order) fails. Bus pins of the macros are written as concatenations and
    # supplies only in the physical netlist, so neither is compared.
    compared = 0
    rewired = []
    for name in sorted(set(instances) & expected):
        pins = connections.get(name, {})
        database_pins = {pin: net for pin, net in counts["connections"].get(name, {}).items()
                         if "[" not in pin and (physical or counts["nets"].get(net) not in ("POWER", "GROUND"))}
        for pin in sorted(set(pins) | set(database_pins)):
            if pins.get(pin, "") is None:
                continue
            compared += 1
            if pins.get(pin, "") != database_pins.get(pin, ""):
                rewired.append(f"{name}/{pin} on '{pins.get(pin, '')}', database '{database_pins.get(pin, '')}'")
    ok = not missing and not extra and not wrong_master and not net_missing and not net_extra and not rewired and compared > 0
    return checks.result(label, ok,
                         f"{len(instances)} cells against {len(expected)} in the database"
                         + ("" if physical else f" ({len(database) - len(expected)} taps and fill left out)")
                         + f", {len(nets)} nets and ports against {len(database_nets)} nets and {len(counts['ports'])} ports"
                         + f", {compared} pin connections"
                         + (f"; missing {len(missing)}, e.g. {sorted(missing)[0]}" if missing else "")
                         + (f"; extra {len(extra)}, e.g. {sorted(extra)[0]}" if extra else "")
                         + (f"; other master {len(wrong_master)}, e.g. {wrong_master[0]}" if wrong_master else "")
                         + (f"; nets missing {len(net_missing)}, e.g. {sorted(net_missing)[0]}" if net_missing else "")
                         + (f"; nets extra {len(net_extra)}, e.g. {sorted(net_extra)[0]}" if net_extra else "")
                         + (f"; on other nets {len(rewired)}, e.g. {rewired[0]}" if rewired else ""))


def read_database_counts(database, work, lefs=()):
    cache = work / (Path(database).stem + ".counts.json")
    if cache.is_file() and cache.stat().st_mtime > Path(database).stat().st_mtime:
        counts = json.loads(cache.read_text())
        if "connections" in counts:
            return counts
    if not Path(database).is_file():
        return None
    command = ["openroad", "-python", "-threads", "1", "-no_init", "-no_splash", "-exit", __file__, "--database-counts", str(database)]
    if str(database).endswith(".v"):
        if not lefs:
            print(f"check_views: no LEFs given to link {database}")
            return None
        command += ["--lefs", " ".join(lefs)]
    run = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith("{")]
    if run.returncode != 0 or not lines:
        print(run.stdout[-2000:], run.stderr[-2000:])
        return None
    cache.write_text(lines[-1])
    return json.loads(lines[-1])


# corrupted copies

def self_test(checks, views, work, gds, outline, groups, loads, flat, counts, scan_counts):
    work.mkdir(parents=True, exist_ok=True)
    seen = Checks()

    lef_text = (views / f"lef/{DESIGN}.lef").read_text()
    moved = re.sub(r"(PIN ts_tick\b.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+)",
                   lambda match: f"{match.group(1)}{float(match.group(2)) + 0.048:.3f} {match.group(3)} "
                                 f"{float(match.group(4)) + 0.048:.3f}",
                   lef_text, count=1, flags=re.S)
    relayered = re.sub(r"(PIN upd0_valid\b.*?LAYER )M\d", r"\1M3", lef_text, count=1, flags=re.S)
    resized = lef_text.replace("SIZE 378 BY 189", "SIZE 378 BY 190")
    notched = lef_text.replace("  OBS\n", "  OBS\n    LAYER M3 ;\n      RECT 200.000 150.000 210.000 160.000 ;\n", 1)
    cases = [
        ("LEF pin moved by one M5 track", moved, "pin shapes against the GDS"),
        ("LEF pin on another layer", relayered, "pin shapes against the GDS"),
        ("LEF size one micron taller", resized, "size"),
        ("LEF obstruction in the notch", notched, "obstructions"),
    ]
    for title, text, expect in cases:
        path = work / "corrupt.lef"
        path.write_text(text)
        before = seen.failed
        print(f"self-test: {title}")
        check_lef(seen, parse_lef(path), gds, outline, "corrupt LEF")
        checks.result(f"self-test {title}", seen.failed > before, f"{seen.failed - before} check(s) failed as they must")

    corrupt = json.loads((views / "manifest.json").read_text())
    corrupt["files"][0]["sha256"] = "0" * 64
    before = seen.failed
    print(f"self-test: manifest with a wrong checksum for {corrupt['files'][0]['path']}")
    check_manifest(seen, views, corrupt, "corrupt manifest")
    checks.result("self-test manifest with a wrong checksum", seen.failed > before, f"{seen.failed - before} check(s) failed as they must")

    corner = "SS"
    liberty_text = (views / f"lib/{DESIGN}_{corner}.lib").read_text()
    shifted = re.sub(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)',
                     lambda match: match.group(1) + f"{float(match.group(2)) + 25.0:.5f}", liberty_text, count=1)
    slow_output = re.sub(r'(timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)',
                         lambda match: match.group(1) + ",".join(f"{float(value) + 25.0:.5f}" for value in match.group(2).split(",")),
                         liberty_text, count=1)
    for title, text in [("Liberty setup 25 ps late on one pin (the driving cell's share)", shifted),
                        ("Liberty clock-to-output 25 ps late on one pin", slow_output)]:
        path = work / "corrupt.lib"
        path.write_text(text)
        before = seen.failed
        print(f"self-test: {title}")
        check_liberty(seen, corner, path, groups, loads, flat.get(corner), "corrupt Liberty",
                      setup_false_outputs(sdc_statements(views / f"sdc/{DESIGN}.func.sdc")))
        checks.result(f"self-test {title}", text != liberty_text and seen.failed > before,
                      f"{seen.failed - before} check(s) failed as they must")

    netlist_text = (views / f"verilog/{DESIGN}.final.v").read_text()
    dropped = re.sub(r"\n\s*\w+_ASAP7_75t_\w+ [^;]*;", "", netlist_text, count=1)
    path = work / "corrupt.v"
    path.write_text(dropped)
    before = seen.failed
    print("self-test: netlist with one cell left out")
    check_netlist(seen, "corrupt netlist against the final database", path, counts, False)
    checks.result("self-test netlist with one cell left out", seen.failed > before, f"{seen.failed - before} check(s) failed as they must")

    # two neighbouring links of a chain exchanged, as an older stitch would leave them
    scan_text = (views / f"verilog/{DESIGN}.scan.v").read_text()
    links = list(re.finditer(r"\.SI\((\\\S+ |[^\s()]+)\)", scan_text))
    pair = next(((a, b) for a, b in zip(links, links[1:]) if a.group(1) != b.group(1)), None)
    swapped = scan_text
    if pair:
        first, second = pair
        swapped = (scan_text[:first.start(1)] + second.group(1) + scan_text[first.end(1):second.start(1)]
                   + first.group(1) + scan_text[second.end(1):])
    path = work / "corrupt.scan.v"
    path.write_text(swapped)
    before = seen.failed
    print("self-test: scan netlist with two chain links exchanged")
    check_netlist(seen, "corrupt scan netlist against the scan database", path, scan_counts, False)
    checks.result("self-test scan netlist with two chain links exchanged", swapped != scan_text and seen.failed > before,
                  f"{seen.failed - before} check(s) failed as they must")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database-counts")
    parser.add_argument("--views", default=str(ROOT / "build/views"))
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
    parser.add_argument("--work", default=None)
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--lefs", default="")
    arguments = parser.parse_args()
    if arguments.database_counts:
        database_counts(arguments.database_counts, arguments.lefs.split())
        return 0

    views = Path(arguments.views)
    work = Path(arguments.work) if arguments.work else views.parent / (views.name + "_check")
    work.mkdir(parents=True, exist_ok=True)
    checks = Checks()
    manifest_path = views / "manifest.json"
    if not manifest_path.is_file():
        checks.result("manifest", False, f"no {manifest_path}")
        print(f"check_views: {checks.passed} passed, {checks.failed} failed")
        return 1
    manifest = json.loads(manifest_path.read_text())
    check_manifest(checks, views, manifest, "manifest")

    platform = Path(manifest["platform"]["path"])
    outline = outline_from_config(arguments.config)
    gds = None
    try:
        gds = read_gds(views / f"gds/{DESIGN}.gds", platform / "KLayout/asap7.lyt")
    except (OSError, RuntimeError) as error:
        checks.result("GDS", False, str(error))
    if gds is not None:
        try:
            check_lef(checks, parse_lef(views / f"lef/{DESIGN}.lef"), gds, outline, "LEF")
        except OSError as error:
            checks.result("LEF", False, str(error))

    corners = arguments.corners.split()
    flat = {}
    groups, _ = port_groups(sdc_statements(views / f"sdc/{DESIGN}_{corners[0]}.model.sdc"))
    _, loads = port_groups(sdc_statements(views / f"sdc/{DESIGN}.func.sdc"))
    with ThreadPoolExecutor(max_workers=len(corners)) as pool:
        runs = {corner: pool.submit(flat_timing, corner, views, work, groups) for corner in corners}
    for corner in corners:
        figures, log = runs[corner].result()
        flat[corner] = figures
        if not figures:
            checks.result(f"flat timing {corner}", False, f"sta failed or printed nothing, see {log}")
        (work / f"flat_{corner}.json").write_text(json.dumps({" ".join(key): value for key, value in figures.items()}, indent=1))
    false_outputs = setup_false_outputs(sdc_statements(views / f"sdc/{DESIGN}.func.sdc"))
    for corner in corners:
        check_liberty(checks, corner, views / f"lib/{DESIGN}_{corner}.lib", groups, loads, flat[corner], "Liberty",
                      false_outputs)

    netlist_counts = {}
    for netlist, physical in [("synth", False), ("scan", False), ("final", False), ("lvs", True)]:
        path = f"verilog/{DESIGN}.{netlist}.v"
        database = manifest["netlists"][netlist]
        counts = read_database_counts(database, work, arguments.lefs.split())
        netlist_counts[netlist] = counts
        check_netlist(checks, f"{netlist} netlist against {Path(database).name}", views / path, counts, physical)

    if arguments.self_test:
        if gds is None or None in (netlist_counts["final"], netlist_counts["scan"]) or not flat.get("SS"):
            checks.result("self-test", False, "the checks above must run first")
        else:
            self_test(checks, views, work / "self_test", gds, outline, groups, loads, flat,
                      netlist_counts["final"], netlist_counts["scan"])

    print(f"check_views: {checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"check_views: FAIL could not run: {error!r}")
        print("check_views: 0 passed, 1 failed")
        sys.exit(1)

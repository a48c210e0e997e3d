import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

ABOVE_STACK = {"V7", "M8", "V8", "M9", "V9"}


def fail(message):
    print(f"gds_layers: FAIL {message}")
    sys.exit(1)


def kit_layers(properties_path, technology_path):
    """layer/datatype to layer name, from the kit's layer properties and stream map"""
    names = {}
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        label = (entry.findtext("name") or "").split()
        if source and len(label) >= 4:
            names[(int(source.group(1)), int(source.group(2)))] = label[3]
    for table in ElementTree.parse(technology_path).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'(\S+?) : (\d+)/(\d+)'", table.text or ""):
            names.setdefault((int(layer), int(datatype)), name.split(".")[0])
    return names


if len(sys.argv) != 2:
    fail("usage: check_gds_layers.py GDS")
path = Path(sys.argv[1])
if not path.is_file():
    fail(f"no GDS {path}")

# The trimmed platform no longer names M8 and above, so the names come from the full kit.
kit = Path(os.environ.get("ASAP7_KLAYOUT_DIR", f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7/KLayout"))
try:
    names = kit_layers(kit / "asap7.lyp", kit / "asap7.lyt")
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the kit's layer map in {kit}: {error}")
missing = {"M7", "V7", "M8", "V8", "M9", "V9"} - set(names.values())
if missing:
    fail(f"the layer map in {kit} does not name {sorted(missing)}")

layout = kdb.Layout()
try:
    layout.read(str(path))
except RuntimeError as error:
    fail(f"cannot read {path}: {error}")
tops = layout.top_cells()
if not tops:
    fail(f"{path} holds no cell")

# Shapes are counted once per placement: each cell's own shapes times the number of times
# that the top cells place it, so child cells count without flattening the layout.
placements = {top.cell_index(): 1 for top in tops}
for index in layout.each_cell_top_down():
    for instance in layout.cell(index).each_inst():
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + placements.get(index, 0) * instance.size()
found = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    count = sum(layout.cell(index).shapes(layer_index).size() * times for index, times in placements.items())
    if count:
        found[(info.layer, info.datatype)] = count

if not found:
    fail(f"{path} holds no shapes")
offending = []
for key, count in sorted(found.items()):
    name = names.get(key)
    if name is None or name in ABOVE_STACK:
        offending.append(f"{key[0]}/{key[1]} ({name or 'not in the kit'}) {count} shapes")

cells = layout.cells()
summary = f"{sum(found.values())} shapes on {len(found)} layers in {cells} cells under {', '.join(top.name for top in tops)}"
if offending:
    for line in offending:
        print(f"  {line}")
    print(f"gds_layers: FAIL {len(offending)} layers above M7 or unknown, {summary}")
    sys.exit(1)
top_metal = max((name for name in map(names.get, found) if re.fullmatch(r"M\d", name or "")), default="none")
print(f"gds_layers: PASS top metal {top_metal}, {summary}")

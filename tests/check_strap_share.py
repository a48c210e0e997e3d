import sys
from pathlib import Path

import odb

LIMIT_PCT = 25.0
LAYERS = ("M6", "M7")

# A track is lost wherever a minimum-width wire centred on it would break the spacing to a
# strap: within the strap's edges widened by the technology's spacing for the strap's width
# (the wide-metal row of the spacing table) plus half the minimum width. The share is the lost
# length over the length of every track inside the core outline.


def fail(message):
    print(f"strap_share: FAIL {message}")
    sys.exit(1)


def corners(points):
    """the polygon's corners, without the collinear points that odb keeps"""
    ring = [(point.getX(), point.getY()) for point in points]
    if len(ring) > 1 and ring[0] == ring[-1]:
        ring.pop()
    kept = []
    for index, (x, y) in enumerate(ring):
        before = ring[index - 1]
        after = ring[(index + 1) % len(ring)]
        if not ((before[0] == x == after[0]) or (before[1] == y == after[1])):
            kept.append((x, y))
    return kept


def core_spans(ring, across, horizontal):
    """intervals of a track line at `across` that lie inside the rectilinear core outline"""
    crossings = []
    for index, start in enumerate(ring):
        end = ring[(index + 1) % len(ring)]
        if horizontal and start[0] == end[0] and min(start[1], end[1]) <= across < max(start[1], end[1]):
            crossings.append(start[0])
        if not horizontal and start[1] == end[1] and min(start[0], end[0]) <= across < max(start[0], end[0]):
            crossings.append(start[1])
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))


def merged_length(intervals, spans):
    total = 0
    last_end = None
    for low, high in sorted(intervals):
        if last_end is not None and low < last_end:
            low = last_end
        if high <= low:
            continue
        for span_low, span_high in spans:
            total += max(0, min(high, span_high) - max(low, span_low))
        last_end = high
    return total


def share(block, layer, supply_nets):
    horizontal = layer.getDirection() == "HORIZONTAL"
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail(f"no track grid on {layer.getName()}")
    patterns = grid.getNumGridPatternsY() if horizontal else grid.getNumGridPatternsX()
    tracks = set()
    for index in range(patterns):
        origin, count, step = grid.getGridPatternY(index) if horizontal else grid.getGridPatternX(index)
        tracks.update(origin + step * position for position in range(count))
    tracks = sorted(tracks)
    if not tracks:
        fail(f"no tracks on {layer.getName()}")
    pitch = min(b - a for a, b in zip(tracks, tracks[1:])) if len(tracks) > 1 else 1

    half_wire = layer.getWidth() // 2
    lost = {}
    straps = 0
    for net in supply_nets:
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer.getName():
                    continue
                straps += 1
                if horizontal:
                    low, high, start, end = box.yMin(), box.yMax(), box.xMin(), box.xMax()
                else:
                    low, high, start, end = box.xMin(), box.xMax(), box.yMin(), box.yMax()
                spacing = layer.findV55Spacing(min(high - low, end - start), end - start)
                reach = spacing + half_wire
                first = (low - reach - tracks[0]) // pitch
                for position in range(max(0, first), len(tracks)):
                    track = tracks[position]
                    if track >= high + reach:
                        break
                    if track > low - reach:
                        lost.setdefault(track, []).append((start - spacing, end + spacing))

    ring = corners(block.getCoreAreaPolygon().getPoints())
    available = 0
    taken = 0
    for track in tracks:
        spans = core_spans(ring, track, horizontal)
        available += sum(high - low for low, high in spans)
        if track in lost:
            taken += merged_length(lost[track], spans)
    if available == 0:
        fail(f"no {layer.getName()} track lies inside the core")
    return 100.0 * taken / available, straps, len(lost), len(tracks)


if len(sys.argv) != 2:
    fail("usage: check_strap_share.py DATABASE")
path = Path(sys.argv[1])
if not path.is_file():
    fail(f"no database {path}")

# read_db aborts the whole session on a file of another kind, so the magic word is checked first
with open(path, "rb") as stream:
    if stream.read(8) != b"EHTABDAN":
        fail(f"{path} is not an OpenDB database")
database = odb.dbDatabase.create()
odb.read_db(database, str(path))
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{path} holds no block")
block = chip.getBlock()
tech = database.getTech()

supply_nets = [block.findNet(name) for name in ("VDD", "VSS")]
if None in supply_nets:
    fail(f"{path} has no VDD or VSS net")

failures = 0
for name in LAYERS:
    layer = tech.findLayer(name)
    if layer is None:
        fail(f"the technology has no layer {name}")
    percent, straps, touched, tracks = share(block, layer, supply_nets)
    if straps == 0:
        print(f"strap_share: FAIL no VDD or VSS strap on {name}")
        failures += 1
        continue
    verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
    failures += verdict == "FAIL"
    print(f"strap_share: {verdict} {name} straps take {percent:.1f}% of the track length "
          f"(limit {LIMIT_PCT:.0f}%), {straps} straps touch {touched} of {tracks} tracks, in {path.name}")
sys.exit(1 if failures else 0)

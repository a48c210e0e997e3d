import re
import sys
from pathlib import Path

import odb

LIMIT_PCT = 35.0

# macros, fill, taps and decaps switch no logic, so they are left out of both counts
EXCLUDED_TYPES = {"BLOCK", "CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
EXCLUDED_NAMES = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def fail(message):
    print(f"vt_share: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_vt_share.py DATABASE")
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

counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "other": 0}
excluded = {}
for inst in chip.getBlock().getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.getType() in EXCLUDED_TYPES:
        excluded[master.getType()] = excluded.get(master.getType(), 0) + 1
        continue
    if EXCLUDED_NAMES.match(name):
        prefix = EXCLUDED_NAMES.match(name).group(1)
        excluded[prefix] = excluded.get(prefix, 0) + 1
        continue
    if name.endswith("_ASAP7_75t_SL"):
        counts["SLVT"] += 1
    elif name.endswith("_ASAP7_75t_L"):
        counts["LVT"] += 1
    elif name.endswith("_ASAP7_75t_R"):
        counts["RVT"] += 1
    else:
        counts["other"] += 1

total = sum(counts.values())
if total == 0:
    fail(f"{path} holds no standard cells")
share = 100.0 * counts["SLVT"] / total
print("cells " + ", ".join(f"{kind} {count}" for kind, count in counts.items()) +
      "; left out " + (", ".join(f"{kind} {count}" for kind, count in sorted(excluded.items())) or "none"))
verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
print(f"vt_share: {verdict} SLVT {share:.1f}% of {total} cells (limit {LIMIT_PCT:.0f}%) in {path.name}")
sys.exit(0 if verdict == "PASS" else 1)

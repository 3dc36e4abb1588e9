# ----------------------------------------------------------------------------
# slvt_share.py: share of SLVT cells in a database
# ----------------------------------------------------------------------------

# Usage: openroad -python -exit scripts/slvt_share.py DATABASE.odb [LIMIT_PCT]

import sys

import odb

LIMIT_PCT = 35.0

if len(sys.argv) < 2:
    print("slvt_share: FAIL, no database given")
    sys.exit(1)
path = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else LIMIT_PCT

db = odb.dbDatabase.create()
if odb.read_db(db, path) is None:
    print(f"slvt_share: FAIL, cannot read {path}")
    sys.exit(1)
block = db.getChip().getBlock()

# Logic cells only: taps, macros and fill have no threshold voltage to choose
counts = {"L": 0, "R": 0, "SL": 0}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    flavour = master.getName().rsplit("_", 1)[-1]
    if flavour not in counts:
        unknown.append(master.getName())
        continue
    counts[flavour] += 1

if unknown:
    print(f"slvt_share: FAIL, {len(unknown)} cells of no known flavour, e.g. {unknown[0]}")
    sys.exit(1)

total = sum(counts.values())
if total == 0:
    print(f"slvt_share: FAIL, no logic cells in {path}")
    sys.exit(1)

share = 100.0 * counts["SL"] / total
print(f"slvt_share: {total} logic cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
verdict = "PASS" if share <= limit else "FAIL"
print(f"slvt_share: {verdict} SLVT {share:.1f}% of cells, limit {limit:.1f}%")
sys.exit(0 if verdict == "PASS" else 1)

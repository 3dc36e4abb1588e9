# ----------------------------------------------------------------------------
# check_top_floorplan.py: top outline, slice row and channel targets
# ----------------------------------------------------------------------------

# Usage: openroad -python -no_init -exit scripts/check_top_floorplan.py
#        TOP.odb SLICE.odb

import os
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT_LIMIT      = 1.2        # longer over shorter die side
CHANNEL_LIMIT_UM  = 10.0       # widest channel beside a slice in its row
SLICE_MASTER      = "corr_slice"
SLICE_NAMES       = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
FLIPS             = ("R0", "MX", "MY", "R180")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

failures = []


def report(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} {message}")
    if not passed:
        failures.append(message)


def load(path):
    if not os.path.isfile(path):
        print(f"check_top_floorplan: FAIL, no database {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        print(f"check_top_floorplan: FAIL, cannot read {path}")
        sys.exit(1)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"check_top_floorplan: FAIL, {path} holds no block")
        sys.exit(1)
    return block


def microns(value):
    return value / dbu


if len(sys.argv) != 3:
    print("check_top_floorplan: FAIL, give the top database and the slice database")
    sys.exit(1)

block = load(sys.argv[1])
slice_block = load(sys.argv[2])
dbu = block.getDbUnitsPerMicron()
print(f"check_top_floorplan: {sys.argv[1]} against {sys.argv[2]}")

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

die = block.getDieArea()
longer = max(die.dx(), die.dy())
shorter = min(die.dx(), die.dy())
aspect = longer / shorter if shorter > 0 else float("inf")
report(aspect <= ASPECT_LIMIT,
       f"die {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um, aspect {aspect:.3f} (at most {ASPECT_LIMIT})")

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER),
                key=lambda inst: inst.getBBox().xMin())
names = tuple(sorted(inst.getName() for inst in slices))
placed = all(inst.isPlaced() for inst in slices)
report(names == SLICE_NAMES and placed,
       f"slices: {len(slices)} {SLICE_MASTER} instances ({' '.join(names) or 'none'}), "
       f"{'all placed' if placed else 'not all placed'}")
if not slices:
    print(f"check_top_floorplan: FAIL (no {SLICE_MASTER} instance)")
    sys.exit(1)

orients = [inst.getOrient() for inst in slices]
report(all(orient in FLIPS for orient in orients),
       f"slice orientations west to east {' '.join(orients)} (flips only, no rotation)")

bottoms = {inst.getBBox().yMin() for inst in slices}
report(len(bottoms) == 1,
       f"slice row: {len(bottoms)} distinct bottom edges, at y = "
       f"{', '.join(f'{microns(y):.3f}' for y in sorted(bottoms))} um")

# The instances must carry the outline that the slice's own check judged
master = slices[0].getMaster()
slice_die = slice_block.getDieArea()
same = master.getWidth() == slice_die.dx() and master.getHeight() == slice_die.dy()
report(same,
       f"slice outline {microns(master.getWidth()):.3f} x {microns(master.getHeight()):.3f} um in the top, "
       f"{microns(slice_die.dx()):.3f} x {microns(slice_die.dy()):.3f} um in the slice database")

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# A slice's neighbour in its row is the nearest macro on either side whose
# span in y meets its own. The channel is the gap between the two, over the
# span that they share.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.isPlaced()]


def neighbour(inst, east):
    box = inst.getBBox()
    centre = box.xMin() + box.xMax()
    best, best_gap = None, None
    for other in macros:
        other_box = other.getBBox()
        if other.getName() == inst.getName():
            continue
        if other_box.yMin() >= box.yMax() or other_box.yMax() <= box.yMin():
            continue
        if (other_box.xMin() + other_box.xMax() > centre) != east:
            continue
        gap = other_box.xMin() - box.xMax() if east else box.xMin() - other_box.xMax()
        if best_gap is None or gap < best_gap:
            best, best_gap = other, gap
    return best


channels = {}
for inst in slices:
    for east in (False, True):
        other = neighbour(inst, east)
        if other is None:
            continue
        west_inst, east_inst = (inst, other) if east else (other, inst)
        west_box, east_box = west_inst.getBBox(), east_inst.getBBox()
        channels[(west_inst.getName(), east_inst.getName())] = {
            "gap": east_box.xMin() - west_box.xMax(),
            "x": (west_box.xMax(), east_box.xMin()),
            "y": (max(west_box.yMin(), east_box.yMin()), min(west_box.yMax(), east_box.yMax())),
        }
row_channels = sorted(channels, key=lambda key: channels[key]["x"][0])

# Cells inside each channel, in one pass over the instances
logic = {key: 0 for key in row_channels}
example = {key: None for key in row_channels}
for inst in block.getInsts():
    master_name = inst.getMaster().getName()
    if inst.getMaster().isBlock() or master_name.startswith(PHYSICAL_PREFIXES) or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for key in row_channels:
        x_low, x_high = channels[key]["x"]
        y_low, y_high = channels[key]["y"]
        if box.xMin() < x_high and box.xMax() > x_low and box.yMin() < y_high and box.yMax() > y_low:
            logic[key] += 1
            if example[key] is None:
                example[key] = f"{inst.getName()} ({master_name})"

# A plain channel carries wires, taps and fill only
for key in row_channels:
    channel = channels[key]
    width = microns(channel["gap"])
    name = f"{key[0]} | {key[1]}"
    report(0 <= width <= CHANNEL_LIMIT_UM,
           f"channel {name}: {width:.3f} um wide (at most {CHANNEL_LIMIT_UM})")
    report(logic[key] == 0,
           f"channel {name}: {logic[key]} logic cells inside"
           + (f", e.g. {example[key]}" if example[key] else ""))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failures:
    print(f"check_top_floorplan: FAIL ({len(failures)} problems)")
    sys.exit(1)
print("check_top_floorplan: PASS")

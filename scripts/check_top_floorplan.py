# ----------------------------------------------------------------------------
# check_top_floorplan.py: top outline, slice row, channels and pin plan
# ----------------------------------------------------------------------------

# Usage: openroad -python -no_init -exit scripts/check_top_floorplan.py
#        TOP.odb SLICE.odb PIN_PLAN.rst

import os
import re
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


if len(sys.argv) != 4:
    print("check_top_floorplan: FAIL, give the top database, the slice database and the pin plan")
    sys.exit(1)

block = load(sys.argv[1])
slice_block = load(sys.argv[2])
dbu = block.getDbUnitsPerMicron()
print(f"check_top_floorplan: {sys.argv[1]} against {sys.argv[2]} and {sys.argv[3]}")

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
# Pin plan
# ----------------------------------------------------------------------------

# The plan's edge sections each hold one table of pin groups. A group lists
# single pins, ranges written as ``bus[0]`` to ``bus[255]``, and buses
# written as ``bus[11:0]``, each in the order written. The groups follow
# each other along the edge in the direction the table's header names.
EDGES = ("south", "west", "north", "east")
TITLE = re.compile(r"^\d+\s+(South|West|North|East) edge\s*$")
RULE = re.compile(r"^=+(\s+=+)+\s*$")
ENTRY = re.compile(r"``([^`]+)``(?:\s+to\s+``([^`]+)``)?")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
SPAN = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


def expand(entry, last):
    if last is not None:
        first_match, last_match = BIT.match(entry), BIT.match(last)
        if not first_match or not last_match or first_match.group(1) != last_match.group(1):
            return None
        low, high = int(first_match.group(2)), int(last_match.group(2))
        step = 1 if high >= low else -1
        return [f"{first_match.group(1)}[{bit}]" for bit in range(low, high + step, step)]
    span = SPAN.match(entry)
    if span:
        left, right = int(span.group(2)), int(span.group(3))
        step = 1 if right >= left else -1
        return [f"{span.group(1)}[{bit}]" for bit in range(left, right + step, step)]
    return [entry]


def read_pin_plan(path):
    if not os.path.isfile(path):
        print(f"check_top_floorplan: FAIL, no pin plan {path}")
        sys.exit(1)
    with open(path) as handle:
        lines = handle.read().splitlines()

    plan = {}
    index = 0
    while index < len(lines):
        title = TITLE.match(lines[index])
        index += 1
        if not title:
            continue
        edge = title.group(1).lower()
        while index < len(lines) and not RULE.match(lines[index]):
            index += 1
        if index + 2 >= len(lines):
            break
        columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[index])]
        header = lines[index + 1]
        direction = re.search(r"(west|east|south|north) to (west|east|south|north)", header)
        if len(columns) != 3 or direction is None:
            report(False, f"pin plan, {edge} edge: table without a pins column and its direction")
            index += 1
            continue
        index += 3

        groups = []
        while index < len(lines) and not RULE.match(lines[index]):
            line = lines[index].ljust(columns[-1][1])
            cells = [line[start:(columns[column + 1][0] if column + 1 < len(columns) else None)].strip()
                     for column, (start, _) in enumerate(columns)]
            if cells[0]:
                groups.append({"name": cells[0], "text": cells[1], "count": cells[2]})
            elif groups and cells[1]:
                groups[-1]["text"] += " " + cells[1]
            index += 1
        index += 1

        names = []
        for group in groups:
            listed = []
            for match in ENTRY.finditer(group["text"]):
                expanded = expand(match.group(1), match.group(2))
                if expanded is None:
                    report(False, f"pin plan, {edge} group {group['name']}: cannot read the range "
                                  f"{match.group(0)}")
                    continue
                listed += expanded
            count = int(group["count"]) if group["count"].isdigit() else None
            report(count == len(listed),
                   f"pin plan, {edge} group {group['name']}: {len(listed)} pins listed, "
                   f"count {group['count'] or 'missing'}")
            names += listed
        plan[edge] = {"names": names, "direction": direction.groups()}
    return plan


plan = read_pin_plan(sys.argv[3])
report(bool(plan), f"pin plan: {len(plan)} edge tables ({' '.join(plan) or 'none'})")

# Each signal port's edge, from the die side that its pin touches, and its
# place along that edge
placed = {edge: [] for edge in EDGES}
unplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        unplaced.append(bterm.getName())
        continue
    box = boxes[0]
    if box.yMin() <= die.yMin():
        edge, position = "south", box.xMin() + box.xMax()
    elif box.xMin() <= die.xMin():
        edge, position = "west", box.yMin() + box.yMax()
    elif box.yMax() >= die.yMax():
        edge, position = "north", box.xMin() + box.xMax()
    elif box.xMax() >= die.xMax():
        edge, position = "east", box.yMin() + box.yMax()
    else:
        unplaced.append(bterm.getName())
        continue
    placed[edge].append((position, bterm.getName()))
report(not unplaced,
       f"ports: {len(unplaced)} without a pin on the die edge" + (f", e.g. {unplaced[0]}" if unplaced else ""))

planned_edge = {}
for edge, entry in plan.items():
    for name in entry["names"]:
        if name in planned_edge:
            report(False, f"pin plan: {name} is listed twice")
        planned_edge[name] = edge

ports = {name for edge in EDGES for _, name in placed[edge]} | set(unplaced)
missing = sorted(ports - set(planned_edge))
extra = sorted(set(planned_edge) - ports)
report(not missing, f"pin plan: {len(missing)} ports not in the plan" + (f", e.g. {missing[0]}" if missing else ""))
report(not extra, f"pin plan: {len(extra)} planned pins that are no port" + (f", e.g. {extra[0]}" if extra else ""))

for edge in EDGES:
    along = placed[edge]
    off_side = [(name, edge) for _, name in along if planned_edge.get(name, edge) != edge]
    report(not off_side,
           f"{edge} edge: {len(along)} pins, {len(off_side)} planned for another edge"
           + (f", e.g. {off_side[0][0]} (planned {planned_edge[off_side[0][0]]})" if off_side else ""))
    if edge not in plan:
        continue

    start, _ = plan[edge]["direction"]
    descending = start in ("east", "north")
    order = [name for _, name in sorted(along, reverse=descending)]
    expected = [name for name in plan[edge]["names"] if name in set(order)]
    actual = [name for name in order if planned_edge.get(name) == edge]
    wrong = [index for index, (want, got) in enumerate(zip(expected, actual)) if want != got]
    first = (f", first at place {wrong[0] + 1}: {actual[wrong[0]]} where the plan has {expected[wrong[0]]}"
             if wrong else "")
    report(not wrong and len(expected) == len(actual),
           f"{edge} edge order, {' to '.join(plan[edge]['direction'])}: {len(wrong)} of {len(actual)} pins "
           f"out of the plan's order{first}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failures:
    print(f"check_top_floorplan: FAIL ({len(failures)} problems)")
    sys.exit(1)
print("check_top_floorplan: PASS")

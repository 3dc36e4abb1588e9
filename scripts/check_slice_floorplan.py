# ----------------------------------------------------------------------------
# check_slice_floorplan.py: slice floorplan, pin and scan targets
# ----------------------------------------------------------------------------

# Usage: openroad -python -exit scripts/check_slice_floorplan.py
#        FLOORPLAN.odb PLACED.odb

import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_PCT     = 54.0
UTILIZATION_TOL_PCT = 2.0      # percentage points, at the floorplan
ASPECT              = 0.5      # width over height of the die
ASPECT_TOL          = 0.01
KEEP_OUT_UM         = 2.16     # rows and cells kept clear of each SRAM
SRAM_ORIENT         = "MY"
SIGNAL_PIN_LAYER    = "M5"
SUPPLY_PIN_LAYER    = "M5"
TOP_LAYER           = "M5"
CHAINS              = 2
CHAIN_SPREAD        = 1        # flops between the longest and shortest chain
NORTH_PREFIXES      = ("rdreq_", "rdrsp_")
SOUTH_PREFIXES      = ("refwr_", "cmd_", "tap_")
PASS_THROUGH        = ("BUF", "INV", "HB")
STORAGE_PREFIXES    = ("DFF", "DHL", "DLL", "SDFL", "ICG")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        print(f"check_slice_floorplan: FAIL, cannot read {path}")
        sys.exit(1)
    return db, db.getChip().getBlock()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def is_physical(master):
    return master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


if len(sys.argv) != 3:
    print("check_slice_floorplan: FAIL, give the floorplan and the placed database")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Floorplan: utilization and outline
# ----------------------------------------------------------------------------

_, floorplan = load(sys.argv[1])
dbu = floorplan.getDbUnitsPerMicron()
core = floorplan.getCoreArea()
die = floorplan.getDieArea()

cell_area = 0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    if not is_physical(master):
        cell_area += master.getWidth() * master.getHeight()
core_area = core.dx() * core.dy()
utilization = 100.0 * cell_area / core_area
print(f"utilization: {utilization:.2f}% of the core (cells and SRAMs, taps excluded)")
if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOL_PCT:
    fail(f"utilization {utilization:.2f}% is not within {UTILIZATION_TOL_PCT} points of {UTILIZATION_PCT}%")

aspect = die.dx() / die.dy()
print(f"outline: {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, aspect {aspect:.4f}")
if abs(aspect - ASPECT) > ASPECT_TOL:
    fail(f"aspect {aspect:.4f} is not within {ASPECT_TOL} of {ASPECT}")

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

db, block = load(sys.argv[2])
tech = db.getTech()
core = block.getCoreArea()
die = block.getDieArea()
keep_out = round(KEEP_OUT_UM * dbu)

# SRAMs: orientation, west edge, keep-outs
srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(srams) != 2:
    fail(f"{len(srams)} SRAMs found, not 2")
for sram in srams:
    name = sram.getName()
    box = sram.getBBox()
    if sram.getOrient() != SRAM_ORIENT:
        fail(f"{name} has orientation {sram.getOrient()}, not {SRAM_ORIENT}")
    if box.xMin() != core.xMin():
        fail(f"{name} is not on the core's west edge")
    zone = odb.Rect(box.xMin() - keep_out, box.yMin() - keep_out, box.xMax() + keep_out, box.yMax() + keep_out)
    for row in block.getRows():
        if overlaps(row.getBBox(), zone):
            fail(f"row {row.getName()} enters the keep-out of {name}")
            break
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced() and overlaps(inst.getBBox(), zone)]
    if intruders:
        fail(f"{len(intruders)} cells in the keep-out of {name}, e.g. {intruders[0]}")

# Pins: sides and layers
for bterm in block.getBTerms():
    name = bterm.getName()
    kind = bterm.getSigType()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"port {name} has no pin shape")
        continue
    layers = {box.getTechLayer().getName() for box in boxes}
    wanted = SUPPLY_PIN_LAYER if kind in ("POWER", "GROUND") else SIGNAL_PIN_LAYER
    if layers != {wanted}:
        fail(f"port {name} is on {sorted(layers)}, not {wanted}")
    if kind in ("POWER", "GROUND"):
        continue
    if name.startswith(NORTH_PREFIXES) and not all(box.yMax() == die.yMax() for box in boxes):
        fail(f"port {name} is not on the north edge")
    if name.startswith(SOUTH_PREFIXES) and not all(box.yMin() == die.yMin() for box in boxes):
        fail(f"port {name} is not on the south edge")

# Routing layers: the flow's limit stored with the database, and no wire above it
top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
if block.getMaxRoutingLayer() != top_level:
    fail(f"the database's top routing layer is level {block.getMaxRoutingLayer()}, not {TOP_LAYER}")
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer() if not wire.isVia() else None
            if layer is not None and layer.getRoutingLevel() > top_level:
                fail(f"supply net {net.getName()} has a wire on {layer.getName()}")
                break

# ----------------------------------------------------------------------------
# Scan: every flop a scan flop, every scan flop on a chain
# ----------------------------------------------------------------------------

scan_flops = []
for inst in block.getInsts():
    master_name = inst.getMaster().getName()
    if master_name.startswith("SDFH"):
        scan_flops.append(inst)
    elif master_name.startswith(STORAGE_PREFIXES) and not master_name.startswith("ICG"):
        fail(f"{inst.getName()} ({master_name}) is not a scan flop")
print(f"scan: {len(scan_flops)} scan flops")


def pass_through(inst):
    return inst.getMaster().getName().startswith(PASS_THROUGH)


def sinks(net):
    # Scan inputs and output ports behind any buffers or inverters
    found, ports = [], []
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
                found.append(inst)
            elif pass_through(inst):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return found, ports


def source_port(net):
    # The port that drives a net through any buffers or inverters
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not pass_through(drivers[0].getInst()):
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return None


enable_misses = [flop.getName() for flop in scan_flops if source_port(flop.findITerm("SE").getNet()) != "scan_en"]
if enable_misses:
    fail(f"{len(enable_misses)} scan flops have SE off scan_en, e.g. {enable_misses[0]}")

on_chain = set()
lengths = []
for chain in range(CHAINS):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None:
        fail(f"no port scan_in[{chain}]")
        continue
    net, length, end = port.getNet(), 0, None
    while True:
        found, ports = sinks(net)
        if len(found) > 1:
            fail(f"chain {chain} forks into {len(found)} scan inputs after {length} flops")
            break
        if not found:
            end = ports
            break
        flop = found[0]
        if flop.getName() in on_chain:
            fail(f"chain {chain} meets {flop.getName()} a second time")
            break
        on_chain.add(flop.getName())
        length += 1
        net = flop.findITerm("QN").getNet()
    lengths.append(length)
    if end != [f"scan_out[{chain}]"]:
        fail(f"chain {chain} ends on {end or 'nothing'}, not scan_out[{chain}]")
    print(f"scan: chain {chain} holds {length} flops")

off_chain = len(scan_flops) - len(on_chain)
if off_chain:
    fail(f"{off_chain} scan flops are on no chain")
if lengths and max(lengths) - min(lengths) > CHAIN_SPREAD:
    fail(f"chains of {min(lengths)} to {max(lengths)} flops are unbalanced")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failures:
    print(f"check_slice_floorplan: FAIL ({len(failures)} problems)")
    sys.exit(1)
print("check_slice_floorplan: PASS")

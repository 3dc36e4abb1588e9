#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py: scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "scan_shift.sv"
BUILD   = ROOT / "build"

LEVELS = {
    "slice": {
        "top":      "corr_slice",
        "chains":   2,
        "netlists": [BUILD / "corr_slice" / "views" / "corr_slice.v"],
        "log":      BUILD / "corr_slice" / "logs" / "3_1_global_place.log",
    },
    "top": {
        "top":      "shannon_corr",
        "chains":   12,
        "netlists": [BUILD / "shannon_corr" / "6_final.v", BUILD / "corr_slice" / "views" / "corr_slice.v"],
        "log":      BUILD / "shannon_corr" / "3_2_stitch.log",
    },
}

SCAN_CELL    = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
STORAGE_CELL = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
MODULE       = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
INSTANCE     = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
FLOW_CHAIN   = re.compile(r"chain (\d+) holds (\d+) flops")
FLOW_PLAIN   = re.compile(r"\((\d+) end registers")
FLOW_WARNING = re.compile(r"WARNING chain \d+ ")
CHAIN_LINE   = re.compile(r"^chain (\d+) length (\d+) inversion (\d) checked (\d+) mismatches (\d+) "
                          r"unknown (\d+) pattern (\d+)$")
BROKEN_LINE  = re.compile(r"^chain (\d+) length none unknown (\d+) of (\d+) samples$")
SCAN_INPUT   = re.compile(r"\.SI\(\s*([^()]*?)\s*\)")


def count_cells(netlists, top):
    """Scan flops and other storage cells below top, through every level."""
    modules = {}
    current = None
    for netlist in netlists:
        with open(netlist, errors="replace") as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    current = modules.setdefault(match.group(1), {})
                    continue
                match = INSTANCE.match(line)
                if match and current is not None:
                    current[match.group(1)] = current.get(match.group(1), 0) + 1

    def total(name):
        scan = 0
        other = 0
        for cell, count in modules.get(name, {}).items():
            if SCAN_CELL.match(cell):
                scan += count
            elif STORAGE_CELL.match(cell):
                other += count
            elif cell in modules:
                child_scan, child_other = total(cell)
                scan += count * child_scan
                other += count * child_other
        return scan, other

    if top not in modules:
        return None, None
    return total(top)


def flow_lengths(log):
    """Chain lengths that the flow reports, the end registers of each chain,
    which load the chain's bit without inverting it, and the flow's warnings
    on chains."""
    lengths = {}
    plain = {}
    warnings = []
    if log.is_file():
        for line in log.read_text(errors="replace").splitlines():
            match = FLOW_CHAIN.search(line)
            if match:
                chain = int(match.group(1))
                lengths[chain] = int(match.group(2))
                registers = FLOW_PLAIN.search(line)
                plain[chain] = int(registers.group(1)) if registers else 0
            elif FLOW_WARNING.search(line):
                warnings.append(line.strip())
    return lengths, plain, warnings


def move_scan_input(netlist, moved, donor, out):
    """Copy the netlist with the SI pin of scan flop moved (counted in file
    order) tied to the net on the SI pin of scan flop donor."""
    lines = netlist.read_text(errors="replace").splitlines(keepends=True)
    pins = []
    inside = False
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            inside = bool(SCAN_CELL.match(match.group(1)))
        if inside:
            pin = SCAN_INPUT.search(line)
            if pin:
                pins.append((number, pin))
            if ");" in line:
                inside = False
    if max(moved, donor) >= len(pins):
        raise ValueError(f"the netlist has only {len(pins)} scan inputs")
    number, pin = pins[moved]
    net = pins[donor][1].group(1)
    lines[number] = lines[number][:pin.start()] + f".SI({net} )" + lines[number][pin.end():]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(lines))
    print(f"scan_shift: {out.name} has the SI pin of scan flop {moved} moved from {pin.group(1)} to {net}")
    return out


def simulate(simulator, level, files, build, depth, threads):
    """Build and run the harness; returns its output and the two run times."""
    top_level = "1" if level == "top" else "0"
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()
    if simulator == "icarus":
        image = build / "scan_shift.vvp"
        command = ["iverilog", "-g2012", "-s", "scan_shift", f"-Pscan_shift.TOP_LEVEL={top_level}",
                   "-o", str(image), str(HARNESS)] + [str(path) for path in files]
        run = ["vvp", "-n", str(image), f"+depth={depth}"]
    else:
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "scan_shift",
                   f"-GTOP_LEVEL={top_level}", "-Mdir", str(build / "obj"), "-o", "scan_shift",
                   str(HARNESS)] + [str(path) for path in files]
        run = [str(build / "obj" / "scan_shift"), f"+depth={depth}"]
    result = subprocess.run(command, capture_output=True, text=True)
    (build / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    built = time.time()
    if result.returncode != 0:
        return None, built - started, 0.0
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=6 * 3600)
    except subprocess.TimeoutExpired:
        return None, built - started, time.time() - built
    (build / "run.log").write_text(" ".join(run) + "\n" + result.stdout + result.stderr)
    output = result.stdout
    if result.returncode != 0:
        output += f"\nsimulator exit code {result.returncode}\n"
    return output, built - started, time.time() - built


def main(argv):
    parser = argparse.ArgumentParser(description="Shift flushes and a pattern through every scan chain")
    parser.add_argument("level", choices=sorted(LEVELS), help="design level")
    parser.add_argument("--netlist", action="append", help="netlist files (default: the level's routed netlists)")
    parser.add_argument("--models", help="file list of cell and SRAM models (default: build/gate/LEVEL/models.f)")
    parser.add_argument("--log", help="flow log with the chain lengths")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--threads", type=int, default=3, help="Verilator build jobs")
    parser.add_argument("--build", help="work folder")
    parser.add_argument("--move-si", metavar="MOVED,DONOR",
                        help="simulate a copy of the first netlist with one SI pin moved, to see the check fail")
    arguments = parser.parse_args(argv)

    level = LEVELS[arguments.level]
    netlists = [Path(name).resolve() for name in arguments.netlist] if arguments.netlist else list(level["netlists"])
    log = Path(arguments.log) if arguments.log else level["log"]
    build = Path(arguments.build) if arguments.build else BUILD / "gate" / f"scan_{arguments.level}_{arguments.simulator}"
    problems = []

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------
    models = Path(arguments.models) if arguments.models else BUILD / "gate" / arguments.level / "models.f"
    missing = [str(path) for path in netlists + [models] if not path.is_file()]
    if missing:
        print("scan_shift: missing files: " + " ".join(missing))
        print("SCAN SHIFT FAIL")
        return 1
    if arguments.move_si:
        try:
            moved, donor = (int(value) for value in arguments.move_si.split(","))
            netlists[0] = move_scan_input(netlists[0], moved, donor, build / f"moved_{netlists[0].name}")
        except ValueError as error:
            print(f"scan_shift: --move-si {arguments.move_si}: {error}")
            print("SCAN SHIFT FAIL")
            return 1

    model_files = [Path(line.strip()) for line in models.read_text().splitlines() if line.strip()]
    missing = [str(path) for path in model_files if not path.is_file()]
    if missing:
        print("scan_shift: missing model files: " + " ".join(missing))
        print("SCAN SHIFT FAIL")
        return 1

    scan_flops, other_storage = count_cells(netlists, level["top"])
    if scan_flops is None:
        print(f"scan_shift: no module {level['top']} in the netlists")
        print("SCAN SHIFT FAIL")
        return 1
    if other_storage:
        problems.append(f"{other_storage} flops or latches are not scan flops")

    # At the top, chains 8 to 11 run through the slices in the RTL, and the
    # stitch stage warns when the netlist does not connect them so
    expected, plain, warnings = flow_lengths(log)
    problems += [f"flow log: {line}" for line in warnings]
    if not expected:
        problems.append(f"no chain lengths in {log}")
    elif sorted(expected) != list(range(level["chains"])):
        problems.append(f"the flow log lists chains {sorted(expected)}, the level has {level['chains']}")

    # Every chain must be flushed before the ones arrive, so the depth covers
    # the longest chain that the flow reports, with room for a longer one.
    longest = max(expected.values()) if expected else -(-scan_flops // level["chains"])
    depth = longest + max(64, longest // 8)

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------
    files = model_files + netlists
    output, build_seconds, run_seconds = simulate(arguments.simulator, arguments.level, files, build,
                                                  depth, arguments.threads)
    print(f"scan_shift: {arguments.simulator}, {level['top']}, depth {depth}, "
          f"build {build_seconds:.0f} s, run {run_seconds:.0f} s, logs in {build}")
    if output is None:
        print("scan_shift: the simulation did not build or did not finish, see " + str(build))
        print("SCAN SHIFT FAIL")
        return 1

    # ------------------------------------------------------------------------
    # Judgement
    # ------------------------------------------------------------------------
    chains = {}
    done = False
    for line in output.splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            values = [int(value) for value in match.groups()]
            chains[values[0]] = {"length": values[1], "inversion": values[2], "checked": values[3],
                                 "mismatches": values[4], "unknown": values[5], "pattern": values[6]}
            continue
        match = BROKEN_LINE.match(line)
        if match:
            chains[int(match.group(1))] = None
            problems.append(f"chain {match.group(1)}: scan_out never carried the flush, "
                            f"{match.group(2)} of {match.group(3)} samples unknown")
            continue
        if line == "SCAN HARNESS DONE":
            done = True
        elif line.startswith(("cycles ", "VCD")) or not line.strip():
            continue
        elif "$finish" in line or line.startswith(("- ", "scan_shift.sv")):
            continue
        else:
            problems.append(f"unexpected simulator line: {line}")
    if not done:
        problems.append("the harness did not finish")

    print(f"{'Chain':<7}{'Length':>8}{'Flow':>8}{'Inverts':>9}{'Checked':>9}{'Wrong':>7}{'Unknown':>9}")
    measured_total = 0
    for chain in range(level["chains"]):
        result = chains.get(chain)
        flow = expected.get(chain)
        flow_text = str(flow) if flow is not None else "-"
        if chain not in chains:
            problems.append(f"chain {chain}: no result line")
            continue
        if result is None:
            print(f"{chain:<7}{'none':>8}{flow_text:>8}")
            continue
        measured_total += result["length"]
        print(f"{chain:<7}{result['length']:>8}{flow_text:>8}{result['inversion']:>9}{result['checked']:>9}"
              f"{result['mismatches']:>7}{result['unknown']:>9}")
        if result["unknown"]:
            problems.append(f"chain {chain}: {result['unknown']} unknown samples at scan_out")
        if result["mismatches"]:
            problems.append(f"chain {chain}: {result['mismatches']} samples differ from the bits shifted in")
        if result["pattern"] <= result["length"]:
            problems.append(f"chain {chain}: pattern of {result['pattern']} bits is not longer than the chain")
        if flow is not None and flow != result["length"]:
            problems.append(f"chain {chain}: {result['length']} flops, the flow reports {flow}")

        # Every flop inverts but the end registers
        inverting = result["length"] - plain.get(chain, 0)
        if result["inversion"] != inverting % 2:
            problems.append(f"chain {chain}: inversion {result['inversion']}, but its {inverting} inverting "
                            f"flops give {inverting % 2}")

    print(f"scan_shift: chains hold {measured_total} flops, the netlists have {scan_flops} scan flops")
    if measured_total != scan_flops:
        problems.append(f"chain lengths add up to {measured_total}, not {scan_flops}")

    for line in problems:
        print(line)
    print("SCAN SHIFT " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

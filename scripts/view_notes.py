# ----------------------------------------------------------------------------
# view_notes.py: notes file of one level's hand-off views
# ----------------------------------------------------------------------------

# Usage: python3 scripts/view_notes.py --design NAME --views DIR
#        --database FINAL.odb --sdc FLOW.sdc --corners slow typical fast
#        --modes func shift --output PORT [--slice SLICE_NOTES] --out FILE
#
# Corners are given from slowest to fastest. The notes are written only when
# every view is there and each corner's model is faster than the one before.

import argparse
import datetime
import hashlib
import os
import re
import sys

SRAM     = "fakeram7_64x256"
PROCESS  = {"slow": "SS", "typical": "TT", "fast": "FF"}
EXTRACTION_RULES = "rcx_patterns.rules"

failures = []


def fail(message):
    print(f"view_notes: FAIL, {message}")
    failures.append(message)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
        return ""
    with open(path, errors="replace") as handle:
        return handle.read()


def block_after(text, start):
    """Text of the brace block that opens at or after start."""
    opening = text.find("{", start)
    if opening < 0:
        return ""
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    return ""


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty_facts(path, port, clock):
    text = read_text(path)
    facts = {"library": None, "voltage": None, "temperature": None, "delays": None}
    if not text:
        return facts

    match = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
    facts["library"] = match.group(1) if match else None
    for key, name in (("voltage", "nom_voltage"), ("temperature", "nom_temperature")):
        match = re.search(rf"^\s*{name}\s*:\s*([-0-9.]+)", text, re.M)
        facts[key] = float(match.group(1)) if match else None

    match = re.search(rf"\bpin\s*\(\s*\"?{re.escape(port)}\"?\s*\)", text)
    if match is None:
        fail(f"{path} has no pin {port}")
        return facts
    pin_text = block_after(text, match.end())
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin_text):
        timing_text = block_after(pin_text, timing.end())
        if not re.search(rf"related_pin\s*:\s*\"{re.escape(clock)}\"", timing_text):
            continue
        if not re.search(r"timing_type\s*:\s*rising_edge", timing_text):
            continue
        rise = re.search(r"\bcell_rise\s*\(", timing_text)
        if rise is None:
            break
        rise_text = block_after(timing_text, rise.end())
        index = re.search(r"index_1\s*\(\s*\"([^\"]+)\"", rise_text)
        values = re.search(r"values\s*\(\s*\"([^\"]+)\"", rise_text)
        if index is None or values is None:
            break
        loads = [float(value) for value in index.group(1).split(",")]
        delays = [float(value) for value in values.group(1).split(",")]
        if len(loads) != len(delays):
            break
        facts["delays"] = list(zip(loads, delays))
        return facts
    fail(f"{path} has no rising-edge cell_rise table from {clock} to {port}")
    return facts


# ----------------------------------------------------------------------------
# Abstract, parasitics, constraints, netlist
# ----------------------------------------------------------------------------

def lef_facts(path, design):
    text = read_text(path)
    facts = {"size": None, "obstructed": [], "supply": {}, "signal_pins": 0}
    if not text:
        return facts
    match = re.search(rf"MACRO {re.escape(design)}\b.*?\n\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S)
    if match is None:
        fail(f"{path} has no macro {design} with a size")
    else:
        facts["size"] = (float(match.group(1)), float(match.group(2)))
    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if match is None:
        fail(f"{path} has no obstructions")
    else:
        facts["obstructed"] = sorted(set(re.findall(r"LAYER (M[0-9])", match.group(1))),
                                     key=lambda layer: int(layer[1:]))
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = pin.group(1), pin.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            facts["supply"][name] = sorted(set(re.findall(r"LAYER (M[0-9])", body)))
        else:
            facts["signal_pins"] += 1
    for net in ("VDD", "VSS"):
        if net not in facts["supply"]:
            fail(f"{path} has no supply pin {net}")
    return facts


def spef_digest(path):
    """Digest of a SPEF without its date line, or None."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
        return None
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def sdc_facts(path, mode):
    text = read_text(path)
    facts = {"clocks": [], "cases": [], "sram_derates": []}
    if not text:
        return facts
    for match in re.finditer(r"^create_clock -name (\S+) -period ([0-9.]+)", text, re.M):
        facts["clocks"].append((match.group(1), float(match.group(2))))
    for match in re.finditer(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", text, re.M):
        facts["cases"].append((match.group(2), match.group(1)))
    for match in re.finditer(rf"^set_timing_derate .*-(early|late) ([0-9.]+) \[get_lib_cells \{{[^}}]*{SRAM}\}}\]",
                             text, re.M):
        if (match.group(1), match.group(2)) not in facts["sram_derates"]:
            facts["sram_derates"].append((match.group(1), match.group(2)))
    if not facts["clocks"]:
        fail(f"{path} creates no clock")
    if not facts["cases"]:
        fail(f"{path} holds no port by case analysis in mode {mode}")
    return facts


def instance_count(netlist_text, master):
    return len(re.findall(rf"^\s*{re.escape(master)}\s+\S+\s*\(", netlist_text, re.M))


# ----------------------------------------------------------------------------
# Notes
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="output port timed from clk")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--slice", help="the slice's notes, for the top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = arguments.design
    views = arguments.views
    view = lambda suffix: os.path.join(views, design + suffix)

    if not os.path.isfile(arguments.database):
        fail(f"no database {arguments.database}")
        sys.exit(1)
    unknown = [corner for corner in arguments.corners if corner not in PROCESS]
    if unknown:
        fail(f"unknown corner {' '.join(unknown)}")
        sys.exit(1)

    if arguments.slice:
        read_text(arguments.slice)
    lef = lef_facts(view(".lef"), design)
    netlist = read_text(view(".v"))
    read_text(view(".gds"))
    libraries = {corner: liberty_facts(view(f"_{corner}.lib"), arguments.output, arguments.clock)
                 for corner in arguments.corners}
    digests = {corner: spef_digest(view(f"_{corner}.spef")) for corner in arguments.corners}
    constraints = {mode: sdc_facts(view(f"_{mode}.sdc"), mode) for mode in arguments.modes}

    # Each corner's library by its own name
    for corner, facts in libraries.items():
        if facts["library"] != f"{design}_{corner}":
            fail(f"{design}_{corner}.lib holds library {facts['library']}")

    # Each corner faster than the one before, at every load
    ordered = [corner for corner in arguments.corners if libraries[corner]["delays"]]
    if len(ordered) == len(arguments.corners):
        for slower, faster in zip(ordered, ordered[1:]):
            for (load, slow_delay), (_, fast_delay) in zip(libraries[slower]["delays"],
                                                           libraries[faster]["delays"]):
                if not fast_delay < slow_delay:
                    fail(f"{arguments.clock} to {arguments.output} at {load:g} fF is {fast_delay:.1f} ps "
                         f"at {faster}, not below {slow_delay:.1f} ps at {slower}")
                    break

    if failures:
        print(f"view_notes: FAIL ({len(failures)} problems), {arguments.out} not written")
        sys.exit(1)

    # ------------------------------------------------------------------------
    # Text
    # ------------------------------------------------------------------------

    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(arguments.database), datetime.timezone.utc)
    database = os.path.basename(arguments.database)
    srams = instance_count(netlist, SRAM)
    slices = instance_count(netlist, "corr_slice")

    lines = [
        f"{design} hand-off views",
        "",
        f"Written by scripts/view_notes.py. Every view below was made from",
        f"{arguments.database}, dated {stamp:%Y-%m-%d %H:%M} UTC ({os.path.getsize(arguments.database):,} bytes).",
        "",
        "1 Views",
        "",
        "The views in this folder are listed below.",
        "",
        f"{'File':<28}  {'View':<22}  {'Corner':<16}  {'Mode':<6}  {'Made from'}",
        f"{'-' * 28}  {'-' * 22}  {'-' * 16}  {'-' * 6}  {'-' * 40}",
        f"{design + '.gds':<28}  {'layout':<22}  {'-':<16}  {'-':<6}  copy of 6_final.gds, streamed from {database}",
        f"{design + '.lef':<28}  {'abstract':<22}  {'-':<16}  {'-':<6}  {database}, write_abstract_lef",
        f"{design + '.v':<28}  {'netlist':<22}  {'-':<16}  {'-':<6}  {database}, write_verilog",
    ]
    for corner in arguments.corners:
        facts = libraries[corner]
        condition = f"{PROCESS[corner]} {facts['voltage']:.2f} V {facts['temperature']:g} C"
        source = f"{database} with {PROCESS[corner]} cells, {os.path.basename(arguments.sdc)} less set_driving_cell"
        if arguments.slice:
            source += f", corr_slice_{corner}.lib"
        lines.append(f"{design + '_' + corner + '.lib':<28}  {'timing model':<22}  {condition:<16}  {'flow':<6}  {source}")
    for corner in arguments.corners:
        lines.append(f"{design + '_' + corner + '.spef':<28}  {'parasitics':<22}  {corner:<16}  {'-':<6}  "
                     f"{database}, extract_parasitics with {EXTRACTION_RULES}")
    for mode in arguments.modes:
        lines.append(f"{design + '_' + mode + '.sdc':<28}  {'constraints':<22}  {'every corner':<16}  {mode:<6}  "
                     f"{os.path.basename(arguments.sdc)} in mode {mode}, resolved on {database}")
    lines.append("")

    lines += [
        "2 Abstract",
        "",
        f"The outline is {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um with {lef['signal_pins']} signal pins.",
        f"Obstructions cover {lef['obstructed'][0]} to {lef['obstructed'][-1]}.",
        "The supply pins are " + " and ".join(f"{net} on {' '.join(layers)}" for net, layers in sorted(lef["supply"].items())) + ".",
        "",
        "3 Timing models and parasitics",
        "",
        f"Each model was written in a session with only its own corner loaded, from",
        f"the flow's constraints (func clocks, scan_en and test_mode free). The",
        f"clock-to-output of {arguments.output} from {arguments.clock} at {libraries[arguments.corners[0]]['delays'][0][0]:g} fF is listed below, and",
        f"it falls from each corner to the next at every load of the table.",
        "",
    ]
    for corner in arguments.corners:
        lines.append(f"  {corner:<8}  {libraries[corner]['delays'][0][1]:8.1f} ps")
    lines.append("")
    distinct = len(set(digests.values()))
    if distinct == 1:
        lines.append(f"The kit has one set of extraction rules, so the {len(digests)} parasitics files are equal")
        lines.append("apart from their date line.")
    else:
        lines.append(f"The {len(digests)} parasitics files differ in {distinct} versions.")
    lines.append("")

    lines += [
        "4 Constraints",
        "",
        "The clocks and the ports held by case analysis in each mode are listed below.",
        "",
        f"  {'Mode':<6}  {'Clocks (period in ps)':<32}  Held by case analysis",
    ]
    for mode in arguments.modes:
        facts = constraints[mode]
        clocks = ", ".join(f"{name} {period:g}" for name, period in facts["clocks"])
        cases = ", ".join(f"{port} {value}" for port, value in facts["cases"])
        lines.append(f"  {mode:<6}  {clocks:<32}  {cases}")
    lines += [
        "",
        "The port budgets count from the register nearest the mean clock arrival",
        "at all three corners (set_input_delay -reference_pin).",
        "",
        "5 Estimates",
        "",
    ]

    derates = constraints[arguments.modes[0]]["sram_derates"]
    derate_text = " and ".join(f"{value} {side}" for side, value in derates) or "no derate"
    if srams or slices:
        lines.append(f"{SRAM} has one timing view, at the typical corner. Every timing model")
        lines.append(f"here and both modes' constraints time its paths from that view, with a cell")
        lines.append(f"derate of {derate_text}, so they are estimates ({srams} SRAMs in this netlist).")
        if slices:
            lines.append(f"The {slices} corr_slice instances are timed by the slice's models of the same")
            lines.append("corner, whose SRAM paths rest on the same view, as the slice's notes say:")
            lines.append(f"{arguments.slice}.")
        lines.append(f"The GDS holds {SRAM} as an empty cell, since the kit has no layout for it.")
    else:
        lines.append("No view here rests on the typical-only SRAM model.")
    lines.append("")

    text = "\n".join(lines)
    with open(arguments.out + ".new", "w") as handle:
        handle.write(text)
    os.replace(arguments.out + ".new", arguments.out)
    print(f"view_notes: {arguments.out} written")


if __name__ == "__main__":
    main()

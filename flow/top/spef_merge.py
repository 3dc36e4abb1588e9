#!/usr/bin/env python3
"""Append the estimated parasitics of named nets to an extracted SPEF file.

Usage: spef_merge.py EXTRACTED ESTIMATED NETS OUTPUT

EXTRACTED is the routed database's SPEF, ESTIMATED the global route's
estimate written by estimate_parasitics -spef_file, NETS a file with one net
name a line. OUTPUT is EXTRACTED with the D_NET section of each named net
from ESTIMATED appended, its name map indices written out as names. Values are
scaled to EXTRACTED's units. A named net that ESTIMATED lacks, one already
in EXTRACTED, an unknown unit, or headers that differ in their delimiters or
design flow stop the script.
"""

import re
import sys

HEADER_KEYS = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SAME_KEYS = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
CAPACITANCE = {"PF": 1e-12, "FF": 1e-15}
RESISTANCE = {"OHM": 1.0, "KOHM": 1e3}
INDEX = re.compile(r"\*(\d+)")


def header(lines):
    found = {}
    for line in lines:
        words = line.split()
        if words and words[0] in HEADER_KEYS:
            found[words[0]] = " ".join(words[1:])
        if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
            break
    return found


def name_map(lines):
    names = {}
    inside = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            inside = True
            continue
        if inside:
            if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER_NETS") \
                    or line.startswith("*GROUND_NETS"):
                break
            words = line.split()
            if len(words) == 2 and words[0].startswith("*"):
                names[words[0][1:]] = words[1]
    return names


def net_sections(lines, names):
    sections = {}
    current = None
    for line in lines:
        if line.startswith("*D_NET"):
            token = line.split()[1]
            match = INDEX.fullmatch(token)
            name = names[match.group(1)] if match else token
            current = [name, []]
        if current is not None:
            current[1].append(line)
            if line.startswith("*END"):
                sections[current[0]] = current[1]
                current = None
    return sections


def spelled(line, names):
    def replace(match):
        index = match.group(1)
        if index not in names:
            raise SystemExit(f"spef_merge.py: index *{index} is not in the estimate's name map")
        return names[index]
    return INDEX.sub(replace, line)


def unit(found, key, table):
    words = found.get(key, "").split()
    if len(words) != 2 or words[1] not in table:
        raise SystemExit(f"spef_merge.py: {key} '{found.get(key)}' is not a unit this script knows")
    return float(words[0]) * table[words[1]]


def number(text, scale):
    return f"{float(text) * scale:.6g}"


def scaled(section, cap_scale, res_scale, names):
    """A D_NET section with names spelled out and values in the new units"""
    out = []
    part = None
    for line in section:
        line = spelled(line, names)
        words = line.split()
        if not words:
            out.append(line)
            continue
        if words[0] == "*D_NET":
            words[2] = number(words[2], cap_scale)
        elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            part = words[0]
        elif part == "*CONN" and "*L" in words:
            index = words.index("*L") + 1
            words[index] = number(words[index], cap_scale)
        elif part == "*CAP":
            words[-1] = number(words[-1], cap_scale)
        elif part == "*RES":
            words[-1] = number(words[-1], res_scale)
        out.append(" ".join(words))
    return out


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    extracted_path, estimated_path, nets_path, output_path = sys.argv[1:]
    with open(extracted_path) as handle:
        extracted = handle.read().splitlines()
    with open(estimated_path) as handle:
        estimated = handle.read().splitlines()
    with open(nets_path) as handle:
        wanted = [line.strip() for line in handle if line.strip()]
    if not wanted:
        raise SystemExit("spef_merge.py: no nets named")

    extracted_header = header(extracted)
    estimated_header = header(estimated)
    for key in SAME_KEYS:
        if extracted_header.get(key) != estimated_header.get(key):
            raise SystemExit(f"spef_merge.py: {key} is '{extracted_header.get(key)}' in {extracted_path} "
                             f"and '{estimated_header.get(key)}' in {estimated_path}")

    cap_scale = unit(estimated_header, "*C_UNIT", CAPACITANCE) / unit(extracted_header, "*C_UNIT", CAPACITANCE)
    res_scale = unit(estimated_header, "*R_UNIT", RESISTANCE) / unit(extracted_header, "*R_UNIT", RESISTANCE)

    extracted_names = set(name_map(extracted).values())
    estimated_names = name_map(estimated)
    sections = net_sections(estimated, estimated_names)
    appended = []
    for net in wanted:
        if net in extracted_names:
            raise SystemExit(f"spef_merge.py: {net} is already in {extracted_path}")
        if net not in sections:
            raise SystemExit(f"spef_merge.py: {net} is not in {estimated_path}")
        appended.extend(scaled(sections[net], cap_scale, res_scale, estimated_names))
        appended.append("")

    with open(output_path, "w") as handle:
        handle.write("\n".join(extracted))
        handle.write("\n\n")
        handle.write("\n".join(appended))
        handle.write("\n")
    print(f"spef_merge.py: {len(wanted)} estimated nets appended to {output_path}")


if __name__ == "__main__":
    main()

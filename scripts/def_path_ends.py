#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_path_ends.py: split the short last segment of routed paths before GDS
# ----------------------------------------------------------------------------
#
# The detailed router ends some paths with a short segment whose end point
# has an extension of 0, after a point with the default extension:
#
#     ... ( 2601 4743 ) ( 2850 * ) ( 2853 * 0 ) ;
#
# OpenROAD's database gives each segment its own end extensions, so the
# segment to (2850, 4743) reaches half a wire width past that point, beyond
# the path's end at 2853. The DEF reader of the GDS step takes the points as
# one path and ends the metal at 2853, so the GDS lacks that piece of metal
# (sign-off's lvs gds/wires: 501 pieces on the top of run top-route-2).
#
# This script ends such a path at the last point with the default extension
# and starts a new path of the same layer and taper there, which reaches the
# point of extension 0. Each segment's metal is then the same in both
# readings. Nothing else in the DEF changes.
#
# Usage: def_path_ends.py IN.def OUT.def
# ----------------------------------------------------------------------------

import re
import sys

TOKEN = re.compile(r"\([^()]*\)|[^\s()]+")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)$")
VIA_NAME = re.compile(r"^[Vv][Ii][Aa](\d)(\d)")
LAYERS = re.compile(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)")
RECT_LAYER = re.compile(r"\+\s*RECT\s+(\S+)")


def via_layers(lines):
    """Layers of each via in the VIAS section, by name."""
    vias = {}
    name = None
    text = []
    for line in lines:
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1)
            text = []
        if name is not None:
            text.append(line)
            if line.rstrip().endswith(";"):
                body = " ".join(text)
                found = LAYERS.search(body)
                if found:
                    vias[name] = (found.group(1), found.group(2))
                else:
                    metals = [m for m in RECT_LAYER.findall(body) if m.upper().startswith("M")]
                    if len(metals) >= 2:
                        vias[name] = (metals[0], metals[-1])
                name = None
    return vias


def other_layer(layer, via, vias):
    """The layer that a path is on after a via."""
    if via in vias:
        bottom, top = vias[via]
    else:
        match = VIA_NAME.match(via)
        if not match:
            raise ValueError(f"def_path_ends.py: via {via} of unknown layers")
        bottom, top = f"M{match.group(1)}", f"M{match.group(2)}"
    if layer == bottom:
        return top
    if layer == top:
        return bottom
    raise ValueError(f"def_path_ends.py: via {via} does not touch layer {layer}")


def split_path(tokens, vias):
    """Tokens of one path (after ROUTED or NEW); returns new tokens and count."""
    layer = tokens[0]
    index = 1
    head = [layer]
    if index < len(tokens) and tokens[index] == "TAPER":
        head.append("TAPER")
        index += 1
    # Points and vias, with the layer of each point
    items = []
    current = layer
    for token in tokens[index:]:
        if token.startswith("("):
            items.append(("point", token, current))
        else:
            if token.upper().startswith("VIA") or token in vias:
                current = other_layer(current, token, vias)
            items.append(("word", token, current))
    if len(items) < 2 or items[-1][0] != "point" or items[-2][0] != "point":
        return tokens, 0
    last = POINT.match(items[-1][1])
    before = POINT.match(items[-2][1])
    if not last or not before:
        raise ValueError(f"def_path_ends.py: unread point in {' '.join(tokens)}")
    if last.group(3) is None or before.group(3) is not None:
        return tokens, 0
    # The point before the last, written out in full
    coords = []
    previous_x = previous_y = None
    for kind, token, _ in items[:-1]:
        if kind == "point":
            match = POINT.match(token)
            x = previous_x if match.group(1) == "*" else match.group(1)
            y = previous_y if match.group(2) == "*" else match.group(2)
            previous_x, previous_y = x, y
    if previous_x is None or previous_y is None:
        raise ValueError(f"def_path_ends.py: path starts with '*': {' '.join(tokens)}")
    out = tokens[:index] + [t for _, t, _ in items[:-1]]
    out += ["NEW"] + [items[-2][2]] + head[1:] + [f"( {previous_x} {previous_y} )", items[-1][1]]
    return out, 1


def rewrite_net(text, vias):
    """One net's statement; returns the new text and the paths split."""
    tokens = TOKEN.findall(text)
    out = []
    split = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(tokens):
            end = index + 1
            while end < len(tokens) and tokens[end] not in ("NEW", "+", ";"):
                end += 1
            path, count = split_path(tokens[index + 1:end], vias)
            out += [token] + path
            split += count
            index = end
        else:
            out.append(token)
            index += 1
    if not split:
        return text, 0
    return "    " + " ".join(out) + "\n", split


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_path_ends.py IN.def OUT.def")
    with open(sys.argv[1]) as handle:
        lines = handle.readlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        sys.exit("def_path_ends.py: no NETS section")
    via_start = [i for i, line in enumerate(lines) if line.startswith("VIAS ")]
    via_end = [i for i, line in enumerate(lines) if line.startswith("END VIAS")]
    vias = via_layers(lines[via_start[0]:via_end[0]]) if via_start else {}

    out = lines[:start + 1]
    net = []
    total = 0
    for line in lines[start + 1:end]:
        if re.match(r"\s*-\s", line) and net:
            text, count = rewrite_net("".join(net), vias)
            out.append(text)
            total += count
            net = []
        net.append(line)
    if net:
        text, count = rewrite_net("".join(net), vias)
        out.append(text)
        total += count
    out += lines[end:]
    with open(sys.argv[2], "w") as handle:
        handle.writelines(out)
    print(f"def_path_ends.py: {total} paths split")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py: flat timing sessions, summary and verdict
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["slow", "fast"]
MODES = ["func", "shift", "shift_free"]
PLACES = [(f"u_slice{index}", direction)
          for index in range(4)
          for direction in ("into", "out", "inside")] + [("top", "own"), ("top", "ports")]
CHECKS = ["setup", "hold"]
SIGNOFF_MODES = {"func": "func", "shift": "shift", "shift_free": "shift"}

# Agreement of the flat port reference with the top session's, in ps
REFERENCE_TOLERANCE = 1.0


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True,
                        help="path with {corner}, or 'none' for a development run")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True, help="path with {corner}")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slice-config", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--slice-liberty", required=True, help="path with {corner}")
    parser.add_argument("--port-reference", choices=["top", "every"], default="top",
                        help="registers whose mean clock arrival places the top's port budgets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Slice port budgets
# ----------------------------------------------------------------------------

def read_budgets(config):
    """Budgets in ps by sign-off mode: input max, output max, input min, output min."""
    with open(config, "rb") as channel:
        ports = tomllib.load(channel).get("timing", {}).get("port", [])
    budgets = {}
    for entry in ports:
        for mode in entry.get("modes", []):
            input_min, input_max = entry["input_ns"]
            output_min, output_max = entry["output_ns"]
            budgets[mode] = [round(value * 1000.0, 3)
                             for value in (input_max, output_max, input_min, output_min)]
    for mode in ("func", "shift"):
        if mode not in budgets:
            sys.exit(f"flat-timing: FAIL ({config} gives no port budgets for mode {mode})")
    return budgets


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(arguments, budgets, corner, mode, view):
    out = Path(arguments.out)
    name = f"{corner}_{mode}" if view == "flat" else f"{corner}_{mode}_top"
    for suffix in (".rpt", ".result", ".endpoints"):
        (out / f"{name}{suffix}").unlink(missing_ok=True)

    environment = dict(os.environ)
    environment.update({
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_OUT": str(out),
        "FLAT_TOP_SPEF": arguments.top_spef.format(corner=corner),
        "FLAT_SDC": arguments.sdc,
    })
    if view == "flat":
        environment.update({
            "FLAT_TOP_NETLIST": arguments.top_netlist,
            "FLAT_SLICE_NETLIST": arguments.slice_netlist,
            "FLAT_SLICE_SPEF": arguments.slice_spef.format(corner=corner),
            "FLAT_BUDGETS": " ".join(str(value) for value in budgets["func" if mode == "func" else "shift"]),
            "FLAT_PORT_REFERENCE": arguments.port_reference,
        })
        command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads),
                   "-exit", "scripts/flat_timing.tcl"]
    else:
        environment.update({
            "FLAT_TOP_ODB": arguments.top_odb,
            "FLAT_SLICE_LIBERTY": arguments.slice_liberty.format(corner=corner),
        })
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads),
                   "-exit", "scripts/flat_reference.tcl"]

    start = time.monotonic()
    with open(out / f"{name}.log", "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
    return {
        "name": name,
        "view": view,
        "corner": corner,
        "mode": mode,
        "status": os.waitstatus_to_exitcode(status),
        "seconds": time.monotonic() - start,
        "memory_gb": usage.ru_maxrss / 1024.0 / 1024.0,
    }


def read_result(out, session):
    """Slacks, splits, counts and failures that the Tcl session wrote."""
    session.update({"slack": {}, "split": {}, "count": {}, "reference": {}, "placement": {},
                    "failures": [], "verdict": None})
    path = out / f"{session['name']}.result"
    if not path.exists():
        session["failures"].append(("error", f"session ended with status {session['status']} and no result"))
        return
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack" and len(fields) == 5:
            session["slack"][tuple(fields[1:4])] = fields[4]
        elif kind == "split" and len(fields) == 9:
            session["split"][tuple(fields[1:4])] = [float(value) if value not in ("INF", "-INF") else value
                                                    for value in fields[4:9]]
        elif kind == "reference" and len(fields) == 6:
            session["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]), int(fields[5]))
        elif kind == "placement" and len(fields) == 3:
            session["placement"][fields[1]] = fields[2]
        elif kind == "count" and len(fields) == 3:
            session["count"][fields[1]] = int(fields[2])
        elif kind == "failure" and len(fields) == 3:
            session["failures"].append((fields[1], fields[2]))
        elif kind == "verdict" and len(fields) == 2 and fields[1] in ("PASS", "FAIL"):
            session["verdict"] = fields[1]
        else:
            raise SystemExit(f"flat-timing: FAIL (unreadable line in {path}: {line!r})")
    if session["verdict"] is None or session["status"] != 0:
        session["failures"].append(("error", f"session ended with status {session['status']}"))


def read_endpoints(out, name):
    """Open endpoints and register clock pins without their active edge."""
    path = out / f"{name}.endpoints"
    opened = set()
    if path.exists():
        for line in path.read_text().splitlines():
            kind, pin = line.split(" ", 1)
            if kind != "constant":
                opened.add((kind, pin))
    return opened


# ----------------------------------------------------------------------------
# Held shift against free shift
# ----------------------------------------------------------------------------

def judge_shift(out, sessions):
    """An endpoint or clock pin left open with scan_en held counts as timed when the
    shift_free session of the same corner times it."""
    by_name = {session["name"]: session for session in sessions}
    for corner in CORNERS:
        held = by_name.get(f"{corner}_shift")
        free = by_name.get(f"{corner}_shift_free")
        if held is None or held["verdict"] is None:
            continue
        if free is None or free["verdict"] is None:
            held["failures"].append(("unconstrained", "no shift_free session to judge the held scan_en against"))
            continue
        free_open = {pin for _, pin in read_endpoints(out, free["name"])}
        held_open = read_endpoints(out, held["name"])
        covered = [pin for _, pin in held_open if pin not in free_open]
        left = [(kind, pin) for kind, pin in held_open if pin in free_open]
        held["covered"] = len(covered)
        if left:
            held["failures"].append(("unconstrained",
                                     f"{len(left)} endpoints or clock pins untimed with scan_en held and free, first {left[0][1]}"))


# ----------------------------------------------------------------------------
# Port reference against the top session
# ----------------------------------------------------------------------------

def judge_references(sessions):
    """Each flat session's reference register, its latency and the mean must match the
    top session of the same corner and sign-off mode, where the slices are macros."""
    by_name = {session["name"]: session for session in sessions}
    for session in sessions:
        if session["view"] != "flat" or session["verdict"] is None:
            continue
        top = by_name.get(f"{session['corner']}_{SIGNOFF_MODES[session['mode']]}_top")
        session["agreement"] = {}
        if top is None or top["verdict"] is None:
            session["failures"].append(("reference", "no top session to compare the port reference with"))
            continue
        for clock in sorted(set(session["reference"]) | set(top["reference"])):
            if clock not in session["reference"] or clock not in top["reference"]:
                session["failures"].append(("reference", f"{clock} has a port reference in one session only"))
                continue
            _, flat_latency, flat_mean, flat_count = session["reference"][clock]
            _, top_latency, top_mean, top_count = top["reference"][clock]
            agrees = (abs(flat_latency - top_latency) <= REFERENCE_TOLERANCE
                      and abs(flat_mean - top_mean) <= REFERENCE_TOLERANCE
                      and flat_count == top_count)
            session["agreement"][clock] = agrees
            if not agrees:
                session["failures"].append(("reference",
                                            f"{clock} reference latency {flat_latency:.1f} ps and mean {flat_mean:.1f} ps "
                                            f"over {flat_count} flops, the top session {top_latency:.1f} ps and "
                                            f"{top_mean:.1f} ps over {top_count}"))


def judge_placements(sessions):
    """Every slice has timed paths into, out of and inside it, setup and hold."""
    for session in sessions:
        if session["view"] != "flat" or session["verdict"] is None:
            continue
        for index in range(4):
            for direction in ("into", "out", "inside"):
                for check in CHECKS:
                    value = session["slack"].get((f"u_slice{index}", direction, check))
                    if value in (None, "INF"):
                        session["failures"].append(("untimed", f"u_slice{index} {direction} {check} has no timed path"))


# ----------------------------------------------------------------------------
# Supported partition budgets
# ----------------------------------------------------------------------------

# Budget, session, direction and check of each window
WINDOWS = [
    ("input max SS",  "slow_func", "into", "setup"),
    ("output max SS", "slow_func", "out",  "setup"),
    ("input min FF",  "fast_func", "into", "hold"),
    ("output min FF", "fast_func", "out",  "hold"),
    ("input min SS",  "slow_func", "into", "hold"),
    ("output min SS", "slow_func", "out",  "hold"),
]


def budget_windows(sessions):
    """Interval of each budget that the flat run supports, per slice: setup at SS
    and hold at FF and SS in func, from the worst of every boundary load."""
    by_name = {session["name"]: session for session in sessions}
    windows = {}
    for key, session_name, direction, check in WINDOWS:
        session = by_name.get(session_name)
        for index in range(4):
            split = session["split"].get((f"u_slice{index}", direction, check)) if session else None
            if split is None or any(isinstance(value, str) for value in split):
                windows[(key, index)] = None
                continue
            _, _, top, part, capture = split
            # Input setup: the top's latest arrival up to what the slice accepts.
            # Output setup: the outside delay that the top needs up to what the
            # slice leaves. Hold mirrors both.
            windows[(key, index)] = {
                ("into", "setup"): (top, part),
                ("out", "setup"): (top, capture - part),
                ("into", "hold"): (part, top),
                ("out", "hold"): (capture - part, top),
            }[(direction, check)]
    return windows


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def number(value):
    if value in ("INF", "-INF", None):
        return "-"
    return f"{float(value):.1f}"


def window_text(window):
    if window is None:
        return f"{'-':>8} {'-':>8}"
    return f"{window[0]:>8.1f} {window[1]:>8.1f}"


def write_summary(arguments, budgets, sessions, verdict, elapsed):
    flat = [session for session in sessions if session["view"] == "flat"]
    tops = {session["name"]: session for session in sessions if session["view"] == "top"}
    lines = ["Flat timing of shannon_corr and its four slices", ""]
    lines += [
        f"Top netlist       {arguments.top_netlist}",
        f"Top parasitics    {arguments.top_spef}",
        f"Top database      {arguments.top_odb} (top sessions, slices as {arguments.slice_liberty})",
        f"Slice netlist     {arguments.slice_netlist}",
        f"Slice parasitics  {arguments.slice_spef}",
        f"Constraints       {arguments.sdc}",
        f"Slice budgets     {arguments.slice_config}: func input {budgets['func'][0]:.0f} ps, output "
        f"{budgets['func'][1]:.0f} ps; shift input {budgets['shift'][0]:.0f} ps, output {budgets['shift'][1]:.0f} ps",
        "SRAM timing       fakeram7_64x256 has a typical view only, so paths through an SRAM are estimates",
        "",
    ]
    if arguments.top_spef == "none":
        lines += ["This is a development run without the top's parasitics. Its slacks are not valid.", ""]
    if arguments.port_reference == "every":
        lines += ["The top's ports count from the mean clock arrival over every flop of the flat netlist, the",
                  "slices' included. Sign-off's top run does not, so this run fails its port reference check.", ""]

    lines += ["1 Sessions", ""]
    lines.append(f"{'Session':<17} {'Setup':>9} {'Hold':>9} {'Open':>7} {'Held':>7} {'Unclocked':>9} "
                 f"{'Time (s)':>9} {'Memory (GB)':>11}   Result")
    for session in flat:
        worst = {}
        for check in CHECKS:
            values = [float(value) for (place, direction, kind), value in session["slack"].items()
                      if kind == check and value != "INF"]
            worst[check] = min(values) if values else None
        result = "PASS" if not session["failures"] else "FAIL"
        lines.append(f"{session['name']:<17} {number(worst['setup']):>9} {number(worst['hold']):>9} "
                     f"{session['count'].get('unconstrained', '-'):>7} {session.get('covered', '-'):>7} "
                     f"{session['count'].get('unclocked', '-'):>9} {session['seconds']:>9.0f} "
                     f"{session['memory_gb']:>11.2f}   {result}")
    for session in tops.values():
        result = "PASS" if not session["failures"] else "FAIL"
        lines.append(f"{session['name']:<17} {'-':>9} {'-':>9} {'-':>7} {'-':>7} {'-':>9} "
                     f"{session['seconds']:>9.0f} {session['memory_gb']:>11.2f}   {result}")
    lines += ["", "Setup and Hold are the worst slacks in ps. Open counts unconstrained endpoints, and Held those of",
              "them, with the register clock pins, that only the shift_free session times. A top session reads the",
              "top's database with the slices as macros and only places the port reference. Time is wall time, and",
              f"memory the session's peak resident size. The sessions ran {arguments.jobs} at a time with "
              f"{arguments.threads} thread each, {elapsed:.0f} s in all.", ""]

    lines += ["2 Port reference", "",
              "The top's port budgets count from the register nearest the mean clock arrival over the top's own",
              "flops. Each flat session is compared with the top session of its corner and sign-off mode, which",
              "reads the routed top with the slices as macros, as sign-off's top run does. Latency is the reference",
              f"register's rising clock latency in ps. Both figures must agree within {REFERENCE_TOLERANCE:.0f} ps "
              "and the flop counts exactly.",
              "In shift, a clock gate whose SE is held at 1 passes no edge in these sessions, so both count only",
              "the ungated flops. Sign-off's own shift run is not compared here.", ""]
    lines.append(f"{'Session':<17} {'Clock':<8} {'Latency':>8} {'Mean':>8} {'Flops':>6} {'Top':>8} {'Top':>8} "
                 f"{'Top':>6}   {'Agree':<5}  Reference register (flat, then top)")
    lines.append(f"{'':<17} {'':<8} {'':>8} {'':>8} {'':>6} {'latency':>8} {'mean':>8} {'flops':>6}")
    for session in flat:
        top = tops.get(f"{session['corner']}_{SIGNOFF_MODES[session['mode']]}_top", {"reference": {}})
        for clock in sorted(set(session["reference"]) | set(top["reference"])):
            flat_pin, flat_latency, flat_mean, flat_count = session["reference"].get(clock, ("-", None, None, "-"))
            top_pin, top_latency, top_mean, top_count = top["reference"].get(clock, ("-", None, None, "-"))
            agrees = session.get("agreement", {}).get(clock)
            same = "same" if flat_pin == top_pin else top_pin
            lines.append(f"{session['name']:<17} {clock:<8} {number(flat_latency):>8} {number(flat_mean):>8} "
                         f"{flat_count:>6} {number(top_latency):>8} {number(top_mean):>8} {top_count:>6}   "
                         f"{'yes' if agrees else 'no':<5}  {flat_pin}, {same}")
    lines.append("")

    lines += ["3 Worst slack by place (ps)", ""]
    placements = {}
    for session in tops.values():
        placements.update(session["placement"])
    lines.append("The slices are placed as follows in the top's database: " +
                 ", ".join(f"u_slice{index} {placements.get(f'u_slice{index}', 'unknown')}" for index in range(4)) + ".")
    lines.append("")
    lines.append(f"{'Place':<18}" + "".join(f" {session['name']:>17}" for session in flat))
    lines.append(f"{'':<18}" + "".join(f" {'setup':>8} {'hold':>8}" for _ in flat))
    for place, direction in PLACES:
        row = f"{place + ' ' + direction:<18}"
        for session in flat:
            row += "".join(f" {number(session['slack'].get((place, direction, check))):>8}" for check in CHECKS)
        lines.append(row)
    lines.append("")

    lines += ["4 Partition budgets supported (ps)", "",
              "Each window holds the slice budgets that the flat run in func supports, counted from the slice's",
              "mean clock arrival and taken over every boundary load. Maximum budgets are read at SS and minimum",
              "budgets at FF and SS. A maximum window runs from the outside delay that the top presents (input) or",
              "needs (output) to what the slice accepts (input) or leaves (output). A minimum window runs from what",
              "the slice needs to the top's earliest outside arrival. One set holds in all four placements when it",
              "lies in every window.", ""]
    windows = budget_windows(sessions)
    keys = [window[0] for window in WINDOWS]
    lines.append(f"{'Slice':<9} {'Placement':<10}" + "".join(f" {key:>17}" for key in keys))
    lines.append(f"{'':<9} {'':<10}" + "".join(f" {'from':>8} {'to':>8}" for _ in keys))
    for index in range(4):
        row = f"{'u_slice' + str(index):<9} {placements.get(f'u_slice{index}', 'unknown'):<10}"
        row += "".join(" " + window_text(windows[(key, index)]) for key in keys)
        lines.append(row)
    common = {}
    for key in keys:
        parts = [windows[(key, index)] for index in range(4)]
        common[key] = None if None in parts else (max(low for low, _ in parts), min(high for _, high in parts))
    lines.append(f"{'all four':<20}" + "".join(" " + window_text(common[key]) for key in keys))
    input_max, output_max, input_min, output_min = budgets["func"]
    present = dict(zip(keys, (input_max, output_max, input_min, output_min, input_min, output_min)))
    row = f"{'present':<20}"
    for key in keys:
        window = common[key]
        inside = window is not None and window[0] <= present[key] <= window[1]
        row += f" {present[key]:>8.1f} {'inside' if inside else 'outside':>8}"
    lines.append(row)
    lines.append("")

    lines += ["5 Failures", ""]
    any_failure = False
    for session in sessions:
        for _, text in session["failures"]:
            lines.append(f"{session['name']:<17} {text}")
            any_failure = True
    if not any_failure:
        lines.append("none")
    lines += ["", verdict]
    (Path(arguments.out) / "summary.txt").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def verdict_line(sessions, development):
    reasons = []
    if development:
        reasons.append("development run without top parasitics")
    left_out = [f"{corner}_{mode}" for corner in CORNERS for mode in MODES
                if not any(session["name"] == f"{corner}_{mode}" for session in sessions)]
    if left_out:
        reasons.append(f"sessions not run: {', '.join(left_out)}")
    kinds = {}
    for session in sessions:
        for kind, _ in session["failures"]:
            if kind != "development":
                kinds.setdefault(kind, []).append(session["name"])
    labels = {
        "setup": "negative setup slack",
        "hold": "negative hold slack",
        "unconstrained": "unconstrained endpoints",
        "unclocked": "register clock pins without a clock",
        "parasitics": "nets without parasitics",
        "names": "SPEF names missing from the netlist",
        "model": "instances without a timing model",
        "coverage": "paths outside the slice and top groups",
        "untimed": "slice paths without a timed path",
        "reference": "port reference unlike the top session's",
        "error": "session error",
    }
    for kind, names in kinds.items():
        unique = sorted(set(names), key=names.index)
        reasons.append(f"{labels.get(kind, kind)} in {', '.join(unique)}")
    if reasons:
        return f"flat-timing: FAIL ({'; '.join(reasons)})"
    return "flat-timing: PASS"


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    budgets = read_budgets(arguments.slice_config)

    development = arguments.top_spef == "none"
    inputs = [arguments.top_netlist, arguments.slice_netlist, arguments.sdc]
    if not development:
        inputs.append(arguments.top_odb)
    for corner in arguments.corners:
        inputs.append(arguments.slice_spef.format(corner=corner))
        if not development:
            inputs.append(arguments.top_spef.format(corner=corner))
            inputs.append(arguments.slice_liberty.format(corner=corner))
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        print(f"flat-timing: FAIL (missing {', '.join(missing)})")
        return 1
    if development:
        print("flat-timing: development run, the top has no parasitics and the run cannot pass")

    # The top sessions need the top's parasitics, so a development run has none
    jobs = [(corner, mode, "flat") for corner in arguments.corners for mode in arguments.modes]
    if not development:
        reference_modes = sorted({SIGNOFF_MODES[mode] for mode in arguments.modes})
        jobs += [(corner, mode, "top") for corner in arguments.corners for mode in reference_modes]

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_session, arguments, budgets, corner, mode, view)
                   for corner, mode, view in jobs]
        sessions = [future.result() for future in futures]
    elapsed = time.monotonic() - start

    for session in sessions:
        read_result(out, session)
    judge_shift(out, sessions)
    judge_references(sessions)
    judge_placements(sessions)

    verdict = verdict_line(sessions, development)
    write_summary(arguments, budgets, sessions, verdict, elapsed)
    print(f"flat-timing: reports in {out}, summary in {out / 'summary.txt'}")
    print(verdict)
    return 0 if verdict == "flat-timing: PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

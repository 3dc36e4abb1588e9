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
          for direction in ("into", "out", "inside")] + [("top", "own")]
CHECKS = ["setup", "hold"]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True,
                        help="path with {corner}, or 'none' for a development run")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True, help="path with {corner}")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slice-config", required=True)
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

def run_session(arguments, budgets, corner, mode):
    out = Path(arguments.out)
    name = f"{corner}_{mode}"
    for suffix in (".rpt", ".result", ".endpoints"):
        (out / f"{name}{suffix}").unlink(missing_ok=True)

    environment = dict(os.environ)
    environment.update({
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_OUT": str(out),
        "FLAT_TOP_NETLIST": arguments.top_netlist,
        "FLAT_TOP_SPEF": arguments.top_spef.format(corner=corner),
        "FLAT_SLICE_NETLIST": arguments.slice_netlist,
        "FLAT_SLICE_SPEF": arguments.slice_spef.format(corner=corner),
        "FLAT_SDC": arguments.sdc,
        "FLAT_BUDGETS": " ".join(str(value) for value in budgets["func" if mode == "func" else "shift"]),
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads),
               "-exit", "scripts/flat_timing.tcl"]

    start = time.monotonic()
    with open(out / f"{name}.log", "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
    return {
        "name": name,
        "corner": corner,
        "mode": mode,
        "status": os.waitstatus_to_exitcode(status),
        "seconds": time.monotonic() - start,
        "memory_gb": usage.ru_maxrss / 1024.0 / 1024.0,
    }


def read_result(out, session):
    """Slacks, splits, counts and failures that the Tcl session wrote."""
    session.update({"slack": {}, "split": {}, "count": {}, "failures": [], "verdict": None})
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
# Summary
# ----------------------------------------------------------------------------

def number(value):
    if value in ("INF", "-INF", None):
        return "-"
    return f"{float(value):.1f}"


def write_summary(arguments, budgets, sessions, verdict, elapsed):
    lines = ["Flat timing of shannon_corr and its four slices", ""]
    lines += [
        f"Top netlist       {arguments.top_netlist}",
        f"Top parasitics    {arguments.top_spef}",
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

    lines += ["1 Sessions", ""]
    lines.append(f"{'Session':<17} {'Setup':>9} {'Hold':>9} {'Open':>7} {'Held':>7} {'Unclocked':>9} "
                 f"{'Time (s)':>9} {'Memory (GB)':>11}   Result")
    for session in sessions:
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
    lines += ["", "Setup and Hold are the worst slacks in ps. Open counts unconstrained endpoints, and Held those of",
              "them, with the register clock pins, that only the shift_free session times. Time is wall time, and",
              f"memory the session's peak resident size. The sessions ran {arguments.jobs} at a time with "
              f"{arguments.threads} thread each, {elapsed:.0f} s in all.", ""]

    lines += ["2 Worst slack by place (ps)", ""]
    lines.append(f"{'Place':<18}" + "".join(f" {session['name']:>17}" for session in sessions))
    lines.append(f"{'':<18}" + "".join(f" {'setup':>8} {'hold':>8}" for _ in sessions))
    for place, direction in PLACES:
        row = f"{place + ' ' + direction:<18}"
        for session in sessions:
            row += "".join(f" {number(session['slack'].get((place, direction, check))):>8}" for check in CHECKS)
        lines.append(row)
    lines.append("")

    lines += ["3 Slice port budgets in func (ps)", "",
              "Each part is the worst over every boundary load, counted from the slice's mean clock arrival. Top is the",
              "outside delay seen (setup, at most the budget) or the earliest outside arrival (hold, at least the budget);",
              "Slice is what the slice accepts (into) or delivers (out) at its edge against its allowance.", ""]
    lines.append(f"{'Session':<10} {'Slice':<9} {'Dir':<5} {'Check':<6} {'Top':>8} {'Budget':>8} "
                 f"{'Slice':>8} {'Allowed':>8}   Holds")
    input_max, output_max, input_min, output_min = budgets["func"]
    for session in sessions:
        if session["mode"] != "func":
            continue
        for index in range(4):
            slice_name = f"u_slice{index}"
            for direction in ("into", "out"):
                for check in CHECKS:
                    split = session["split"].get((slice_name, direction, check))
                    if split is None:
                        continue
                    _, _, top, part, capture = split
                    if "INF" in str(top) or "INF" in str(part):
                        continue
                    budget = {("into", "setup"): input_max, ("into", "hold"): input_min,
                              ("out", "setup"): output_max, ("out", "hold"): output_min}[(direction, check)]
                    allowed = budget if direction == "into" else capture - budget
                    if direction == "into" and check == "setup":
                        holds = top <= budget and part >= allowed
                    elif direction == "into":
                        holds = top >= budget and part <= allowed
                    elif check == "setup":
                        holds = top <= budget and part <= allowed
                    else:
                        holds = top >= budget and part >= allowed
                    lines.append(f"{session['corner']:<10} {slice_name:<9} {direction:<5} {check:<6} {number(top):>8} "
                                 f"{number(budget):>8} {number(part):>8} {number(allowed):>8}   "
                                 f"{'yes' if holds else 'no'}")
    lines.append("")

    lines += ["4 Failures", ""]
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
    for corner in arguments.corners:
        inputs.append(arguments.slice_spef.format(corner=corner))
        if not development:
            inputs.append(arguments.top_spef.format(corner=corner))
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        print(f"flat-timing: FAIL (missing {', '.join(missing)})")
        return 1
    if development:
        print("flat-timing: development run, the top has no parasitics and the run cannot pass")

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_session, arguments, budgets, corner, mode)
                   for corner in arguments.corners for mode in arguments.modes]
        sessions = [future.result() for future in futures]
    elapsed = time.monotonic() - start

    for session in sessions:
        read_result(out, session)
    judge_shift(out, sessions)

    verdict = verdict_line(sessions, development)
    write_summary(arguments, budgets, sessions, verdict, elapsed)
    print(f"flat-timing: reports in {out}, summary in {out / 'summary.txt'}")
    print(verdict)
    return 0 if verdict == "flat-timing: PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

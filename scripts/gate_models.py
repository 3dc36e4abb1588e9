#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_models.py: simulation models of the cells a netlist uses
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

# The platform's own Verilog models cover RVT alone and are built on UDP
# tables, which Verilator does not take, so every model comes from Liberty.
ROOT        = Path(__file__).resolve().parent.parent
LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
SRAM_MODEL  = ROOT / "sim" / "fakeram7_64x256.v"
NETLISTS    = [ROOT / "build" / "corr_slice" / "views" / "corr_slice.v",
               ROOT / "build" / "shannon_corr" / "6_final.v"]

KIT_CELL    = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL    = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE  = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
SRAMS       = {"fakeram7_64x256"}

INSTANCE    = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
MODULE      = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
KEYWORDS    = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# The latch follows ENA | SE while CLK is low and holds while it is high, and
# GCLK is CLK & latch. Liberty describes this cell only by a state table,
# which Yosys does not read, so the model is written here.
CLOCK_GATE_MODEL = """\
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


def banner(name, description):
    rule = "// " + "-" * 76
    return f"{rule}\n// {name}: {description}\n{rule}\n"


def used_cells(netlists):
    """Cell names instantiated in the netlists, less the modules they define."""
    defined = set()
    instantiated = {}
    for netlist in netlists:
        with open(netlist, errors="replace") as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    defined.add(match.group(1))
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    name = match.group(1)
                    instantiated[name] = instantiated.get(name, 0) + 1
    return {name: count for name, count in instantiated.items() if name not in defined}, defined


def liberty_index():
    """Map each cell of the typical-corner Liberty files to its file."""
    index = {}
    for path in sorted(LIBERTY_DIR.glob("asap7sc7p5t_*_TT_nldm_*.lib*")):
        if "_SRAM_" in path.name or "_FAKE" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    index.setdefault(match.group(1), path)
    return index


def main(argv):
    parser = argparse.ArgumentParser(description="Write Verilog models of the kit cells that netlists use")
    parser.add_argument("netlists", nargs="*", help="netlists (default: the slice view and the top's final netlist)")
    parser.add_argument("--out", default=str(ROOT / "build" / "gate" / "models"), help="output folder")
    arguments = parser.parse_args(argv)

    netlists = [Path(name) for name in arguments.netlists] or [path for path in NETLISTS if path.is_file()]
    missing = [str(path) for path in netlists if not path.is_file()]
    if not netlists or missing:
        print("gate_models: missing netlists: " + (" ".join(missing) or "none given or found"))
        print("GATE MODELS FAIL")
        return 1
    if not LIBERTY_DIR.is_dir() or not SRAM_MODEL.is_file():
        print(f"gate_models: missing {LIBERTY_DIR} or {SRAM_MODEL}")
        print("GATE MODELS FAIL")
        return 1

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    cells, defined = used_cells(netlists)

    # ------------------------------------------------------------------------
    # Sort the cells by source
    # ------------------------------------------------------------------------
    index = liberty_index()
    from_liberty = {}
    clock_gates = []
    physical = []
    unknown = []
    for name in sorted(cells):
        if name in SRAMS:
            continue
        if not KIT_CELL.match(name):
            unknown.append(name)
        elif CLOCK_GATE.match(name):
            clock_gates.append(name)
        elif PHYSICAL.match(name):
            physical.append(name)
        elif name in index:
            from_liberty.setdefault(index[name], []).append(name)
        else:
            unknown.append(name)
    if unknown:
        print("gate_models: no model source for " + " ".join(unknown))
        print("GATE MODELS FAIL")
        return 1

    # ------------------------------------------------------------------------
    # Functional models from Liberty
    # ------------------------------------------------------------------------
    # Cells without a function (the clock gates) are skipped by Yosys and
    # written below. opt -purge drops the second state variable that Liberty
    # declares for each flop.
    liberty_names = sorted(name for names in from_liberty.values() for name in names)
    script = out / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in sorted(from_liberty)]
    lines += ["opt -purge",
              "select " + " ".join(liberty_names),
              f"write_verilog -noattr -selected {out / 'cells_body.v'}"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "cells.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("gate_models: Yosys failed, see " + str(out / "cells.log"))
        print("GATE MODELS FAIL")
        return 1
    body = (out / "cells_body.v").read_text()
    written = set(re.findall(r"^module\s+(\S+?)\s*\(", body, re.MULTILINE))
    absent = [name for name in liberty_names if name not in written]
    if absent:
        print("gate_models: Yosys wrote no model for " + " ".join(absent))
        print("GATE MODELS FAIL")
        return 1

    # Yosys writes no timescale, and the testbenches run at 1 ns / 1 ps
    header = banner("cells.v", "kit cell models read from Liberty")
    header += "// Generated by scripts/gate_models.py from the kit's typical Liberty\n"
    header += "`timescale 1ns / 1ps\n\n"
    (out / "cells.v").write_text(header + body)
    (out / "cells_body.v").unlink()

    # ------------------------------------------------------------------------
    # Clock gates and physical cells
    # ------------------------------------------------------------------------
    text = banner("clock_gates.v", "latch-based models of the kit clock gates")
    text += "// Generated by scripts/gate_models.py\n`timescale 1ns / 1ps\n"
    for name in clock_gates:
        text += "\n" + CLOCK_GATE_MODEL.format(name=name)
    (out / "clock_gates.v").write_text(text)

    text = banner("physical.v", "empty models of fill and tap cells")
    text += "// Generated by scripts/gate_models.py\n`timescale 1ns / 1ps\n"
    for name in physical:
        text += f"\nmodule {name} ();\nendmodule\n"
    (out / "physical.v").write_text(text)

    files = [out / "cells.v", out / "clock_gates.v", out / "physical.v", SRAM_MODEL]
    (out / "models.f").write_text("".join(f"{path}\n" for path in files))

    # ------------------------------------------------------------------------
    # Compile check
    # ------------------------------------------------------------------------
    result = subprocess.run(["iverilog", "-g2012", "-o", os.devnull] + [str(path) for path in files],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("gate_models: the models do not compile")
        print("GATE MODELS FAIL")
        return 1

    print(f"gate_models: {len(netlists)} netlists, modules defined there: {' '.join(sorted(defined))}")
    print(f"gate_models: {len(liberty_names)} cells from Liberty, {len(clock_gates)} clock gates, "
          f"{len(physical)} physical cells, SRAM {SRAM_MODEL.name}")
    print(f"gate_models: file list {out / 'models.f'}")
    print("GATE MODELS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

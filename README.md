# Shannon-CORR

Shannon-CORR is the dilated multi-scale local correlation unit of a stereo-and-flow accelerator, in ASAP7 at 1.0 GHz. For every pixel of a 64-pixel-wide reference strip it returns 25 costs, the dot products of the reference pixel (32 signed INT8 channels) with a centre tap and three rings of eight dilated target taps, scaled to 16 bits. The top level `shannon_corr` holds a 16-SRAM line store, the arbiter and two-level return crossbar, the scheduler, the output collector and the AXI4-Lite registers, around four hardened `corr_slice` partitions of two SRAMs and one 32-lane dot product each.

![corr_slice placed](runs/corr_slice_place.png)

The design is **not signed off**. Both levels are placed; neither is routed yet, and no full `signoff run` has been made.

## Targets and results

Each figure names the run that made it (records in `runs/`). Timing at placement uses ideal clocks and placement parasitics, and the SRAM's typical-only model, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | setup +20.4 ps, hold +9.5 ps at placement (`corr_slice`) | slice-place-1 |
| Core clock | 1.0 GHz | setup +48.2 ps, hold +6.5 ps at placement (`shannon_corr`, slices by abstract) | top-place-1 |
| Sustained rate | at least 90% of peak | 99.1% (workload), 96.4% (all rings at dilation 1) | bench on RTL |
| Bank read latency | 9 cycles, every bank | 9 cycles for all eight banks | bank latency on RTL |
| SLVT share | at most 35% of cells | 9.9% (`corr_slice`), 6.8% (`shannon_corr`) | slice-place-1, top-place-1 |
| Partition utilization | 54% start, 1:2 outline | 54.0% at floorplan, core 69.8 x 143.9 um | slice-place-1 |
| Slice cells | about 26,000 | 15,220 at synthesis (LANES = 32) | slice-synth-1 |
| Top's own cells | about 19,000 (ceiling 38,000) | see runs/top-synth-1 | top-synth-1 |
| Static IR drop | 1.0% slice, 2.0% top | not measured yet | |
| DRC, LVS, routing | clean | not routed yet | |

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/pin_plan.rst`), the full RTL of both levels, the testbench (twelve runs passing at both levels under `signoff --only bench`, with mutants and coverage within their bars), the Python reference model, the two Murphi models, the constraints of both modes and levels, the flow of both levels through placement, and the CI checks. Open: clock trees, routing, GDS, hand-off views, the full sign-off at both levels, flat timing across the hierarchy, the scan shift simulation and the review findings still marked open in `doc/design_review.rst`.

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenSTA, Python 3 with pytest, Debian's `rumur` for the Murphi models, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` at every level counts as signed off.

## Use

The test command, run by CI:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,mutants` on both levels, the `corr_slice` flow from an empty folder through detailed placement with its constraint, macro, supply, floorplan, scan and SLVT checks, and `signoff run --early` on both levels.

Other targets: `make slice-place`, `make top-place`, `make model` (Murphi, outside CI), `make latency` (bank read latency on the RTL).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, pin plan, design review table |
| `rtl/` | Verilog of the top (`rtl/top`), the slice (`rtl/slice`) and the SRAM and clock-gate wrappers (`rtl/common`) |
| `sim/` | simulation model of `fakeram7_64x256` |
| `tb/` | testbench and its test plan |
| `model/` | Python reference model and the Murphi models |
| `flow/` | constraints and the flow of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table and run records |
| `tests/cases/` | vectors made by the reference model |

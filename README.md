# Shannon-CORR

Shannon-CORR is the dilated multi-scale local correlation unit of a stereo-and-flow accelerator, in ASAP7 at 1.0 GHz. For every pixel of a 64-pixel-wide reference strip it returns 25 costs, the dot products of the reference pixel (32 signed INT8 channels) with a centre tap and three rings of eight dilated target taps, scaled to 16 bits. The top level `shannon_corr` holds a 16-SRAM line store, the arbiter and two-level return crossbar, the scheduler, the output collector and the AXI4-Lite registers, around four hardened `corr_slice` partitions of two SRAMs and one 32-lane dot product each.

![corr_slice routed](runs/corr_slice_route.png)

The design is **not signed off**. `corr_slice` is routed to GDS and gives SIGNOFF PASS at its own level (run slice-route-1, 28 checks passed). `shannon_corr` is placed and globally routed with no overflow (run top-place-1), but not yet routed, so the top has had no full `signoff run`.

## Targets and results

Each figure names the run that made it (records in `runs/`). Timing at placement uses ideal clocks and placement parasitics, and the SRAM's typical-only model, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, `corr_slice` | 1.0 GHz | setup +55.7 ps (SS), hold +12.5 ps (FF), extracted | slice-route-1 |
| Core clock, `shannon_corr` | 1.0 GHz | setup +48.2 ps, hold +6.5 ps at placement, slices by abstract (estimate) | top-place-1 |
| Sustained rate | at least 90% of peak | 99.1% (workload), 96.4% (all rings at dilation 1), on RTL | function-1 |
| Bank read latency | 9 cycles, every bank | 9 cycles for all eight banks, on RTL | function-1 |
| SLVT share | at most 35% of cells | 9.9% (`corr_slice`), 6.8% (`shannon_corr`) | slice-place-1, top-place-1 |
| Partition outline | 54% start, 1:2 | 54.0% at floorplan, die 74.1 x 148.2 um | slice-synth-1 |
| Top outline | square within 1.2:1, channels at most 10 um | 336.5 x 327.2 um (1.03:1), 10.0 um channels | top-place-1 |
| Static IR drop | 1.0% slice, 2.0% top | 0.34% in the slice (estimate: SRAM power from its view); top not measured | slice-route-1 |
| Slice routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | slice-route-1 |
| Global route overflow | none | 0 at both levels | slice-route-1, top-place-1 |
| Slice cells | about 26,000 | 15,220 at synthesis (LANES = 32) | slice-synth-1 |
| Top's own cells | about 19,000 (limit 38,000) | 48,936 at synthesis, 45,820 without buffers | top-synth-1 |

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/pin_plan.rst`), the full RTL of both levels, the testbench (twelve runs, passing at both levels with mutants and coverage within their bars), the Python reference model, the two Murphi models, the constraints of both modes and levels, the `corr_slice` flow to GDS with its hand-off views and a full sign-off, the top flow through placement and global route, and the CI checks.

Open: the top's scan stitching, clock tree, routing, GDS and full sign-off; flat timing across both levels; the scan shift simulation through every chain; bank latency and rate on the routed netlists; the review findings still marked open in `doc/design_review.rst`; and the items in `signoff/pending`. The RTL is not frozen yet.

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenSTA, Python 3 with pytest, Debian's `rumur` for the Murphi models, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` at every level counts as signed off.

## Use

The test command, run by CI:

    make ci

It prints `ci: 6 passed, 0 failed` when every step has passed. It runs the model tests, `signoff run --only lock,design,bench,mutants` on both levels, the `corr_slice` flow from an empty folder through detailed placement with its constraint, macro, supply, floorplan, scan and SLVT checks, and `signoff run --early` on both levels.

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

# Shannon-CORR

Shannon-CORR is the dilated multi-scale local correlation unit of a stereo-and-flow accelerator, in ASAP7 at 1.0 GHz. For every pixel of a 64-pixel-wide reference strip it returns 25 costs, the dot products of the reference pixel (32 signed INT8 channels) with a centre tap and three rings of eight dilated target taps, scaled to 16 bits. The top level `shannon_corr` holds a 16-SRAM line store, the arbiter and two-level return crossbar, the scheduler, the output collector and the AXI4-Lite registers, around four hardened `corr_slice` partitions of two SRAMs and one 32-lane dot product each.

![corr_slice routed](runs/corr_slice_route.png)

![shannon_corr routed](runs/shannon_corr_route.png)

The design is **not signed off**. `corr_slice` is routed to GDS and gives SIGNOFF PASS at its own level (run slice-route-1, 28 checks; again on rebuilds in top-cts-3 and, from the current RTL, in top-cts-4). `shannon_corr` was routed to GDS once (run top-route-1: detailed route ended with no violation, LVS passes). It misses setup (-148.4 ps) and hold (-145.9 ps), slew and clock limits and IR drop (3.60% against 2.0%), and its gate-level runs on the final netlist are still to be made again; these misses stand in `signoff/pending`, with two `tool:` rows (equiv and rtl: the slices' rewired scan inputs cannot be declared as inserted, and the scan shift simulation stands in). The top has since been rebuilt with a 45 um south band (run top-cts-3) and then with the write queue's select registered a cycle earlier, the south band's registers on a tree branch of their own, hold repair running to its end and a denser supply grid (run top-cts-4): at global route it reads setup -10.1 ps and hold -34.3 ps with the router's parasitics, with 15 overflows. Its detailed route ended with no violation in 66 minutes (run top-route-2), reading setup -55.4 ps and hold -51.7 ps on OpenROAD's extraction before the ECO stage's repair; the ECO's reroute had not ended when this was written, so the rebuilt top has no GDS or sign-off run yet.

## Targets and results

Each figure names the run that made it (records in `runs/`). Timing before routing uses estimated parasitics and the SRAM's typical-only model, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, `corr_slice` | 1.0 GHz | setup +77.8 ps (SS), hold +7.1 ps (FF), extracted, sign-off | top-cts-4 (slice rebuilt from the current RTL) |
| Core clock, `shannon_corr` | 1.0 GHz | **missed**: setup -148.4 ps (SS, 566 endpoints), hold -145.9 ps (SS) and -121.1 ps (FF, 2,247 endpoints), extracted, sign-off; at global route of the rebuilt top setup -10.1 ps and hold -34.3 ps, router's parasitics | top-route-1, top-cts-4 |
| Sustained rate | at least 90% of peak | 99.1% (workload), 96.4% (all rings at dilation 1), on RTL, on the clock-tree netlist and on the routed top with routed slices | function-1, gate-1, top-route-1 |
| Bank read latency | 9 cycles, every bank | 9 cycles for all eight banks, on RTL, on the clock-tree netlist and on the routed top with routed slices | function-1, gate-1, top-route-1 |
| SLVT share | at most 35% of cells | 9.9% (`corr_slice`), 4.7% (`shannon_corr`, after the clock tree) | slice-place-1, top-cts-4 |
| Partition outline | 54% start, 1:2 | 54.0% at floorplan, die 74.1 x 148.2 um | slice-synth-1 |
| Top outline | square within 1.2:1, plain channels at most 10 um | 336.5 x 342.4 um (1.017:1), three channels of 9.960 um with no logic cell (project check passes on the clock-tree database) | top-cts-3 |
| Static IR drop | 1.0% slice, 2.0% top | 0.42% in the slice (estimate: SRAM power from its view); **missed** at the top: 2.81% VDD, 3.60% VSS by sign-off; the grid now in the flow reads 1.95% and 1.87% on OpenROAD's estimate, not yet judged by sign-off | top-cts-4, top-route-1 |
| Slice routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | slice-route-1 |
| Top routing | no violation | 0 router violations after nine passes, 0 antenna violations, sign-off routing and LVS pass; DRC deck not yet finished; the rebuilt top: 0 router violations after eight passes, 0 antenna violations, before its ECO | top-route-1, top-route-2 |
| Global route overflow | none | 0 in the slice; **missed** at the top with a 30 um south band: 187 overflows, 102 of 122 markers below the slice row; with the 45 um band 15 overflows (14 on M6 over the lower bank row) | slice-route-1, top-cts-2, top-cts-4 |
| Scan shift, every chain | flush and pattern intact | 2 slice chains (routed) and 12 top chains (routed top with routed slices) pass | gate-1, top-route-1 |
| Gate-level runs (sign-off) | every run passes | synthesised top 12 of 12 after the slices' assertions wait for reset, again with the registered write select; the final netlist's runs not made since | gate-2, top-cts-4 |
| Four-state reset | no control output unknown | pass on the RTL of both levels | function-2 |
| Coverage | 90% of lines and branches | top 99.7% and 99.7%, slice 100% and 100% | function-2 |
| Slice cells | about 26,000 | 15,220 at synthesis (LANES = 32) | slice-synth-1 |
| Top's own cells | about 19,000 (limit 38,000) | 48,367 at synthesis, 81,455 after the clock tree with 23,369 hold buffers | top-cts-4 |

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/pin_plan.rst`), the full RTL of both levels, the testbench (twelve runs, passing at both levels with mutants and coverage within their bars), the four-state reset run, the Python reference model, the two Murphi models, the constraints of both modes and levels, the `corr_slice` flow to GDS with its hand-off views and a full sign-off, the top flow script by script to GDS and views, the top's scan stitching, clock trees and global route, the scan shift simulation and the flat timing script, and the CI checks.

Open: the ECO stage on the rebuilt top's routed database (run top-route-2: detailed route clean, setup -55.4 ps and hold -51.7 ps on OpenROAD's extraction; the first ECO's partial reroute broke 5,481 untouched nets in the detailed router, and the stage now routes every signal net again from the guides), its final database, GDS and views, and a full sign-off of it, which the rows in `signoff/pending` still describe with top-route-1's figures; the top's IR drop by sign-off on the new grid; the top's gate-level runs on the final netlist; flat timing on the routed netlists, which failed on the top's own paths and on hold across the slice boundary at FF in top-route-1 (up to 28.2 ps), so the partition budgets in `doc/plan.rst` are to be restated; the request queue's last-entry write, which no port-level traffic can reach since the slices run in lock-step (reasoned, not proven, in `tb/README.rst`); the review findings R9 and S1 in `doc/design_review.rst`. The RTL is not frozen: this pass is not complete.

Known weaknesses: the SRAM has only a typical timing view, so SRAM paths are estimates; the slice's DRC ran on 36 of 120 windows (signoff's sampling); the bank 4 output clock-gate enable mutant cannot be reached from the ports (`tb/README.rst`); a slice parasitics file of the wrong corner is caught by the flat timing script only by its name; the scan shift check runs no capture cycle; the scan-enable tree builder and the hand-off view script exist once for each level.

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenSTA, Python 3 with pytest, Debian's `rumur` for the Murphi models, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` at every level counts as signed off.

## Use

The test command, run by CI:

    make ci

It prints `ci: 7 passed, 0 failed` when every step has passed. It runs the model tests, `signoff run --only lock,design,bench,mutants` and `--only coverage` on both levels, the `corr_slice` flow from an empty folder through detailed placement with its constraint, macro, supply, floorplan, scan and SLVT checks, and `signoff run --early` on both levels.

The whole design, from the committed files:

    make signoff

builds both levels to GDS and hand-off views, runs `signoff run` on each level, and then the project's own checks (`make project-checks`: floorplan checks, flat timing, scan shift, bank latency and rate on the routed netlists, the four-state run and coverage). Only `SIGNOFF PASS` at both levels is signed off. Other targets are listed by `make help`; `make model` runs the Murphi models, outside CI.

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

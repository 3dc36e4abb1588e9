# Shannon-CORR

Shannon-CORR is the dilated multi-scale local correlation unit of a stereo-and-flow accelerator, in ASAP7 at 1.0 GHz. For every pixel of a 64-pixel-wide reference strip it returns 25 costs, the dot products of the reference pixel (32 signed INT8 channels) with a centre tap and three rings of eight dilated target taps, scaled to 16 bits. The top level `shannon_corr` holds a 16-SRAM line store, the arbiter and two-level return crossbar, the scheduler, the output collector and the AXI4-Lite registers, around four hardened `corr_slice` partitions of two SRAMs and one 32-lane dot product each.

![corr_slice routed](runs/corr_slice_route.png)

![shannon_corr routed](runs/shannon_corr_route3.png)

The design is **not signed off**. `corr_slice` is routed to GDS and gives SIGNOFF PASS at its own level (run slice-route-1, 28 checks; again from the current RTL in top-cts-4). `shannon_corr` is routed to GDS from the current RTL and has had a full sign-off run (run top-route-2): `SIGNOFF FAIL`, with 20 checks passed, hold met at every corner, LVS clean, the bench, gate-level runs, coverage and mutants passing, and these misses, each listed in `signoff/pending`: setup -19.5 ps on five endpoints and 42 slew pins, all on nets that cross the slice row unbuffered; clock port skew 58 ps (limit 50) and two clock pins 2.3 ps over the clock slew limit; VDD drop 2.49% (limit 2.0%) at the die's south edge; DRC markers on two kinds of supply grid via (563 on 238 windows; the routing check passes since the ECO stage keeps the router's patches); and two `tool:` rows (equiv and rtl: the slices' rewired scan inputs cannot be declared as inserted, and the scan shift simulation stands in). The RTL is frozen (see below).

## Targets and results

Each figure names the run that made it (records in `runs/`). Timing before routing uses estimated parasitics and the SRAM's typical-only model, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, `corr_slice` | 1.0 GHz | setup +77.8 ps (SS), hold +7.1 ps (FF), extracted, sign-off | top-cts-4 (slice rebuilt from the current RTL) |
| Core clock, `shannon_corr` | 1.0 GHz | **missed**: setup -19.5 ps (SS, 5 endpoints, 65.9 ps in all, on nets crossing the slice row), hold +4.7 ps (worst corner), extracted, sign-off; flat timing with the slices -29.2 ps setup, -6.1 ps hold at FF | top-route-2 |
| Sustained rate | at least 90% of peak | 99.1% (workload), 96.4% (all rings at dilation 1), on RTL and on the routed top with routed slices | function-1, top-route-2 |
| Bank read latency | 9 cycles, every bank | 9 cycles for all eight banks, on RTL and on the routed top with routed slices | function-1, top-route-2 |
| SLVT share | at most 35% of cells | 9.9% (`corr_slice`), 4.6% (`shannon_corr`, final database) | slice-place-1, top-route-2 |
| Partition outline | 54% start, 1:2 | 54.0% at floorplan, die 74.1 x 148.2 um | slice-synth-1 |
| Top outline | square within 1.2:1, plain channels at most 10 um | 336.5 x 342.4 um (1.017:1), three channels of 9.960 um with no logic cell (project check on the final database) | top-route-2 |
| Static IR drop | 1.0% slice, 2.0% top | 0.42% in the slice (estimate: SRAM power from its view); **missed** at the top: VDD 2.49% at the south edge, VSS 1.83%, by sign-off | top-cts-4, top-route-2 |
| Slice routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | slice-route-1 |
| Top routing | no violation | router 0 violations after the ECO, sign-off routing rules pass; **missed**: 563 judged DRC markers on supply grid vias (238 of 1,190 windows); LVS passes, GDS equal to the database | top-route-2 |
| Global route overflow | none | 0 in the slice; **missed** at the top with a 30 um south band: 187 overflows, 102 of 122 markers below the slice row; with the 45 um band 15 overflows (14 on M6 over the lower bank row) | slice-route-1, top-cts-2, top-cts-4 |
| Scan shift, every chain | flush and pattern intact | 2 slice chains and 12 top chains (25,451 flops) on the routed top with routed slices pass | top-route-2 |
| Gate-level runs (sign-off) | every run passes | 24 of 24 on the synthesised and the final netlist | top-route-2 |
| Four-state reset | no control output unknown | pass on the RTL of both levels | function-2 |
| Coverage | 90% of lines and branches | top 99.7% and 99.7%, slice 100% and 100% | top-route-2 |
| Slice cells | about 26,000 | 15,220 at synthesis (LANES = 32) | slice-synth-1 |
| Top's own cells | about 19,000 (limit 38,000) | 48,367 at synthesis, 81,455 after the clock tree with 23,369 hold buffers | top-cts-4 |

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/pin_plan.rst`), the full RTL of both levels, the testbench (twelve runs, passing at both levels with mutants and coverage within their bars), the four-state reset run, the Python reference model, the two Murphi models, the constraints of both modes and levels, the `corr_slice` flow to GDS with its hand-off views and a full sign-off, the first full pass of the top (scan stitching, clock trees, global and detailed route, an ECO stage on the routed database, fill, GDS, hand-off views and a full sign-off run, run top-route-2), the project's checks on the routed netlists (floorplan checks, flat timing, scan shift, bank latency, rate, four-state run, coverage), the restated partition budgets (`doc/plan.rst`, section 5), and the CI checks.

Open, each with its cause in `runs/top-route-2.rst` and its row in `signoff/pending`: the top's setup (-19.5 ps) and slew (42 pins) on nets that cross the slice row with no repeater; clock port skew (58 ps against 50) and clock slew (62.3 ps against 60 at TT); VDD drop at the south edge (2.49%); the DRC markers on two supply grid via arrays (M6.W.2, V7.M7.EN.1) that `flow/top/pdn.tcl` has to change; hold across the slice boundary in flat timing (-6.1 ps at FF into `u_slice1`), review finding S1 with it; the request queue's last-entry write, which no port-level traffic can reach since the slices run in lock-step (reasoned, not proven, in `tb/README.rst`).

**RTL freeze.** The RTL is frozen from this pass on (run top-route-2, recorded in `runs/table.rst`): a change to `rtl/` now needs a reason from a report, a review finding or a failing test, recorded in `runs/` with the lines that call for it. Coverage at both levels runs in CI (`make ci`).

Known weaknesses: the SRAM has only a typical timing view, so SRAM paths are estimates; the slice's DRC ran on 36 of 120 windows and the top's on 238 of 1,190 (signoff's sampling); the bank 4 output clock-gate enable mutant cannot be reached from the ports (`tb/README.rst`); a slice parasitics file of the wrong corner is caught by the flat timing script only by its name; the scan shift check runs no capture cycle; the scan-enable tree builder and the hand-off view script exist once for each level; the top carries 23,369 hold buffers from its clock tree stage, mostly on scan links between gated and ungated registers, which a clock-aware chain order would reduce; the ECO stage's reroute of only the changed nets broke untouched nets in the detailed router (cause not traced), so it reroutes every signal net (82 minutes); the flat timing script times ports against a register's clock arrival, sign-off against the clock's source, so their port paths differ (-29.2 ps against sign-off's -16.4 ps from `tgt_data[215]`).

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenSTA, Python 3 with pytest, Debian's `rumur` for the Murphi models, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` at every level counts as signed off. Where the command cannot serve the design, the item stays open in a `signoff/pending` row whose reason starts with `tool:` and the smallest own check stands in: at the top, equiv and rtl cannot be told that scan stitching rewired the slices' scan inputs (`[[inserted]]` takes top-level ports only, tried again with signoff 1.6d), and the scan shift simulation through every chain (`make scan-shift-top`) stands in.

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

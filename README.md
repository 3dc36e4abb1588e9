# Shannon-CORR

Shannon-CORR is the dilated multi-scale local correlation unit of a stereo-and-flow accelerator, in ASAP7 at 1.0 GHz. For every pixel of a 64-pixel-wide reference strip it returns 25 costs, the dot products of the reference pixel (32 signed INT8 channels) with a centre tap and three rings of eight dilated target taps, scaled to 16 bits. The top level `shannon_corr` holds a 16-SRAM line store, the arbiter and two-level return crossbar, the scheduler, the output collector and the AXI4-Lite registers, around four hardened `corr_slice` partitions of two SRAMs and one 32-lane dot product each.

![corr_slice routed](runs/corr_slice_route.png)

![shannon_corr routed](runs/shannon_corr_route3.png)

The design is **not signed off**. `corr_slice` is routed to GDS and gives SIGNOFF PASS at its own level (run slice-route-1, 28 checks; again from the current RTL in top-cts-4). The last full sign-off of `shannon_corr` is run top-route-2 (commit d667399): `SIGNOFF FAIL`, 21 checks passed, hold met at every corner, LVS clean, the bench, gate-level runs, coverage and mutants passing, and the misses listed in `signoff/pending`. Closure work since then changed the RTL, the floorplan, the scan order, the grid and the ECO stage (runs rtl-crossing-1, scan-order-1, top-pdn-1, top-eco-1), and the rebuilt top has reached global route (run top-route-3) but has not been routed in detail or signed off, so its sign-off figures below are still those of top-route-2.

## Targets and results

Each figure names the run that made it (records in `runs/`). Timing before routing uses estimated parasitics and the SRAM's typical-only model, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, `corr_slice` | 1.0 GHz | setup +77.8 ps (SS), hold +7.1 ps (FF), extracted, sign-off | top-cts-4 (slice rebuilt from the current RTL) |
| Core clock, `shannon_corr` | 1.0 GHz | **missed**: setup -19.5 ps (SS, 5 endpoints, 65.9 ps in all, on nets crossing the slice row), hold +4.7 ps (worst corner), extracted, sign-off; flat timing with the slices -19.5 ps setup, -6.1 ps hold at FF into `u_slice1`; the rebuilt top at global route: setup -47.0 ps on the cost skid's clock-gate enable, hold -48.3 ps before the ECO | top-route-2, top-route-3 |
| Sustained rate | at least 90% of peak | 99.1% (workload), 96.4% (all rings at dilation 1), on RTL and on the routed top with routed slices | function-1, top-route-2 |
| Bank read latency | 9 cycles, every bank | 9 cycles for all eight banks, on RTL and on the routed top with routed slices | function-1, top-route-2 |
| SLVT share | at most 35% of cells | 9.9% (`corr_slice`), 4.6% (`shannon_corr`, final database) | slice-place-1, top-route-2 |
| Partition outline | 54% start, 1:2 | 54.0% at floorplan, die 74.1 x 148.2 um | slice-synth-1 |
| Top outline | square within 1.2:1, plain channels at most 10 um | 336.5 x 342.4 um (1.017:1), three channels of 9.960 um with no logic cell (project check on the final database) | top-route-2 |
| Static IR drop | 1.0% slice, 2.0% top | 0.42% in the slice (estimate: SRAM power from its view); **missed** at the top: VDD 2.49% at the south edge, VSS 1.83%, by sign-off; 2.149% with a VDD bump row over the south band; the DRC-clean grid estimates 2.21% on both rails | top-cts-4, top-route-2, top-pdn-1 |
| Slice routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | slice-route-1 |
| Top routing | no violation | router 0 violations after the ECO, sign-off routing rules pass; **missed**: 563 judged DRC markers on supply grid vias (238 of 1,190 windows); LVS passes, GDS equal to the database; the rebuilt grid has no such marker in six windows of the kit's deck | top-route-2, top-pdn-1 |
| Global route overflow | none | 0 in the slice; **missed** at the top: 15 overflows (14 on M6 over the lower bank row), 12 in the rebuilt top (6 on M6) | slice-route-1, top-cts-4, top-route-3 |
| Scan shift, every chain | flush and pattern intact | 2 slice chains and 12 top chains (25,451 flops) on the routed top with routed slices pass | top-route-2 |
| Gate-level runs (sign-off) | every run passes | 24 of 24 on the synthesised and the final netlist | top-route-2 |
| Four-state reset | no control output unknown | pass on the RTL of both levels | function-2 |
| Coverage | 90% of lines and branches | top 99.7% and 99.7%, slice 100% and 100% | top-route-2 |
| Slice cells | about 26,000 | 15,220 at synthesis (LANES = 32) | slice-synth-1 |
| Top's own cells | about 19,000 (limit 38,000) | 48,367 at synthesis, 81,455 after the clock tree with 23,369 hold buffers; rebuilt: 49,523 at synthesis, 67,113 at global route with 10,537 hold buffers | top-cts-4, top-route-3 |

## What is closed and open

Closed: the specification (the plan, the interface document and the pin plan in `doc/`), the full RTL of both levels, the testbench (twelve runs, passing at both levels with mutants and coverage within their bars), the four-state reset run, the Python reference model, the two Murphi models, the constraints of both modes and levels, the `corr_slice` flow to GDS with its hand-off views and a full sign-off, the first full pass of the top (run top-route-2), the hand-off views of both levels per corner and mode with their notes, the integration notes (`doc/integration.rst`), the pin plan check against the database, and the CI checks.

Closure work in progress, each part recorded in `runs/`: every crossing of the slice row is a register-to-register path with SDFHx4 registers fixed at the row's edges, and the slices' scan chains are wired in the RTL (rtl-crossing-1); the stream readies are held low from the first reset delay flop (review finding C2); the scan chains are ordered by clock-gate leaf and side of the row, which cut the hold buffers after the tree from 23,369 to about 10,500 (scan-order-1, top-route-3); the grid's via stacks meet the deck's rules and a VDD bump row stands over the south band (top-pdn-1); the ECO takes its parasitics from a session of its own and reroutes only the nets it changed (top-eco-1); the stream port registers stand under their pins; flat timing counts port paths from sign-off's reference (same -16.4 ps from `tgt_data[215]`).

Open, each with its row in `signoff/pending`: the rebuilt top's detailed route, ECO and sign-off; setup on the cost skid's output clock-gate enable from `cost_ready` (-47.0 ps at global route, the gate's clock pin 300 ps ahead of its registers; planned fix: one gate per register cluster); six scan-enable tree nets over the crossing slew budget (planned fix: clusters split at the slice row); IR on the new grid (2.21% estimate, limited by the stacks at the slices' supply pins); hold into `u_slice1` in flat timing (-6.1 ps at FF), which needs the slice rebuilt with the minimum budgets of the plan's section 5 (-35 ps in, -40 ps out, 700 ps output budget); review findings C1, C2, C6 and C7 (`doc/design_review.rst`); and release 1.0, which waits for a clean-checkout `make signoff`.

**RTL freeze.** The RTL is frozen from this pass on (run top-route-2, recorded in `runs/table.rst`): a change to `rtl/` now needs a reason from a report, a review finding or a failing test, recorded in `runs/` with the lines that call for it. Two changes have been made under that rule: the slice-row crossings and the slices' scan chains (run rtl-crossing-1, from top-route-2's sign-off lines) and the stream readies in reset (review finding C2). Coverage at both levels runs in CI (`make ci`).

Known weaknesses: the SRAM has only a typical timing view, so SRAM paths are estimates; the slice's DRC ran on 36 of 120 windows and the top's on 238 of 1,190 (signoff's sampling); the bank 4 output clock-gate enable mutant cannot be reached from the ports (`tb/README.rst`); a write launch with nine credits instead of eight passes every bench run, since no run fills the write queue, and the bench may not check it inside the design; a slice parasitics file of the wrong corner is caught by the flat timing script only by its name; the scan shift check runs no capture cycle; the scan-enable tree builder and the hand-off view script exist once for each level; the incremental ECO's detailed route still visits the whole die in its first pass, so it was not shown to be shorter than a full reroute (top-eco-1); the top's abstract obstructs M1 to M9, since M8 holds grid straps that are not pins; flat timing in shift counts its port reference over the ungated flops only (23.4 ps from sign-off's at SS); the slice's own scan order stays by location.

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenSTA, Python 3 with pytest, Debian's `rumur` for the Murphi models, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` at every level counts as signed off. Where the command cannot serve the design, the item stays open in a `signoff/pending` row whose reason starts with `tool:` and the smallest own check stands in: at the top, equiv and rtl could not be told that scan stitching rewired the slices' scan inputs (`[[inserted]]` takes top-level ports only, tried again with signoff 1.6d), and the scan shift simulation through every chain (`make scan-shift-top`) stands in. The slices' chains are now wired in the RTL, so the rows go once equiv and rtl pass on the rebuilt top.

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

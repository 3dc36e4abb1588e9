# Shannon-CORR

Shannon-CORR is the dilated multi-scale local correlation unit of a stereo-and-flow accelerator, in ASAP7 at 1.0 GHz. For every pixel of a 64-pixel-wide reference strip it returns 25 costs, the dot products of the reference pixel (32 signed INT8 channels) with a centre tap and three rings of eight dilated target taps, scaled to 16 bits. The top level `shannon_corr` holds a 16-SRAM line store, the arbiter and two-level return crossbar, the scheduler, the output collector and the AXI4-Lite registers, around four hardened `corr_slice` partitions of two SRAMs and one 32-lane dot product each.

![shannon_corr routed](runs/shannon_corr_small.png)

The routed top (run top-route-9), drawn by `flow/image_route.tcl` at 400 pixels (`make top-route`); the record's full picture is `runs/shannon_corr_route9.png`.

Both levels are signed off: `signoff run` gives **SIGNOFF PASS** for `corr_slice` (29 checks; slice-route-4, run again with its restated port budgets in top-route-9 and rebuilt from an empty build folder in record-1, whose sign-off recorded its figures in `runs/signoff.csv`) and for `shannon_corr` (29 checks; top-route-9, flow of commit ba274e7, figures in `runs/signoff.csv`; rebuilt from an empty build folder in record-1, 30 checks with the record check matching every figure), with `signoff/pending` empty. The top was repaired after its detailed route by an ECO in three rounds, each routed again with no violation: the first forms the clock tree's long leaves again by place, and the second and third repair on the previous round's extracted route (top-route-8, top-route-9). The nine project checks of top-route-9 passed on the routed netlists: flat timing across both levels in `func` and `shift` at SS and FF, the scan shift of all 14 chains, bank latency (9 cycles, every bank), rate (99.1%), the floorplan checks, the slice's flow checks with its SLVT share at detailed placement, the four-state run and coverage. The tenth, the SLVT share of each level's final database, passes with 8.5% for `corr_slice` and 7.5% for `shannon_corr` (record-1). `make signoff` on a fresh clone of commit 6d4f4bb, with the build folder's databases of the same files, which make found up to date, gives SIGNOFF PASS at both levels and `project-checks: PASS` (top-route-9, section 6). Release 1.0 is not yet made: its `make signoff` from an empty build folder has not run to the end.

## Targets and results

Each figure names the run that made it (records in `runs/`). Timing before routing uses estimated parasitics and the SRAM's typical-only model, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, `corr_slice` | 1.0 GHz | setup +13.8 ps (SS), hold +1.6 ps (FF, an input), extracted, sign-off, with minimum budgets of -20 ps in and -40 ps out and a 700 ps output budget | slice-route-4, top-route-9, record-1 |
| Core clock, `shannon_corr` | 1.0 GHz | setup +12.9 ps (SS), hold +14.5 ps (SS), +16.3 ps (TT), +8.8 ps (FF), output setup +147.2 ps, in `func` and `shift`, extracted, sign-off; flat timing across both levels setup +12.9 ps, hold +14.5 ps (SS) and +1.8 ps (FF, inside a slice); top-route-8 missed hold by 3.7 ps at SS between the clocks | top-route-9 |
| Sustained rate | at least 90% of peak | 99.1% (workload), 96.4% (all rings at dilation 1, one 64 x 24 frame, start-up included), on RTL and on the routed top with routed slices | function-1, top-route-9 |
| Bank read latency | 9 cycles, every bank | 9 cycles for all eight banks, on RTL and on the routed top with routed slices (2,814 reads, none contended) | function-1, top-route-9 |
| SLVT share | at most 35% of cells | 8.5% of 20,386 logic cells (`corr_slice`) and 7.5% of 61,353 (`shannon_corr`), each on its final database | record-1 |
| Partition outline | 54% start, 1:2 | 54.0% at floorplan, die 74.1 x 148.2 um | slice-synth-1 |
| Top outline | square within 1.2:1, plain channels at most 10 um | 336.5 x 342.4 um (1.017:1), three channels of 9.960 um with no logic cell (project check on the final database) | top-route-2 |
| Static IR drop | 1.0% slice, 2.0% top | slice VDD 0.11%, VSS 0.22% with supply pins every 2.7 um (0.29% and 0.32% before); top VDD 1.42%, VSS 1.393%, by sign-off on the final top (2.49% in top-route-2) | slice-route-3, slice-route-2, top-route-9 |
| Slice routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | slice-route-2 |
| Power | reported | 186.9 mW for one unit in the workload run at TT (sign-off), each slice 18.97 mW of it | top-route-9 |
| Top routing | no violation | router 0 violations after each ECO round; sign-off's routing (0 opens, 0 shorts of 66,016 nets), LVS and DRC pass (no judged marker in the 238 of 1,190 windows that the deck ran on) | top-route-9 |
| Global route overflow | none | 0 in the slice; **missed** at the top: 8 overflows (6 on M6), passed to detailed routing, which left 0 violations | slice-route-2, top-route-6 |
| Clock slew | 60 ps at TT | slice passes; top 48.2 ps at TT, 0 of 16,955 register clock pins over (152.4 ps and 83 over before the leaves were formed again, top-route-7); port register skew 41.5 ps at SS against 50 ps | slice-route-4, top-route-9 |
| Signal slew | 320 ps | slice passes; top 286.8 ps at SS, no pin over at any corner (one pin at 325.3 ps in top-route-8) | slice-route-4, top-route-9 |
| Scan shift, every chain | flush and pattern intact | 2 slice chains and 12 top chains (26,015 flops) on the routed top with routed slices pass | top-route-9 |
| Gate-level runs (sign-off) | every run passes | 24 of 24 on the synthesised and the final netlist, at both levels | top-route-9, rtl-assert-2 |
| Four-state reset | no control output unknown | pass on the RTL of both levels | function-2 |
| Coverage | 90% of lines and branches | top 99.7% and 99.7%, slice 100% and 100% | top-route-9 |
| Slice cells | about 26,000 | 15,220 at synthesis (LANES = 32) | slice-synth-1 |
| Top's own cells | about 19,000 (limit 38,000) | 49,494 at synthesis; 58,305 at global route with 1,913 hold buffers, 61,373 placed after the ECO's three rounds with 3,930 hold buffers (top-route-2: 81,455 after the clock tree with 23,369 hold buffers) | top-route-6, top-route-9, top-route-2 |

## What is closed and open

Closed: the specification (the plan, the interface document and the pin plan in `doc/`), the full RTL of both levels, the testbench (twelve runs, passing at both levels with mutants and coverage within their bars), the four-state reset run, the Python reference model, the two Murphi models, the constraints of both modes and levels, the `corr_slice` flow to GDS with its hand-off views and a full sign-off, the first full pass of the top (run top-route-2), the hand-off views of both levels per corner and mode with their notes, the integration notes (`doc/integration.rst`), the pin plan check against the database, and the CI checks.

Closure work in progress, each part recorded in `runs/`: every crossing of the slice row is a register-to-register path with SDFHx4 registers fixed at the row's edges, and the slices' scan chains are wired in the RTL (rtl-crossing-1), so equiv and rtl now pass at the top (top-route-4); nets that cross the row without registers (scan links, `test_mode`, the scan-enable tree's join) cross between a buffer at each edge of the row, and the cost skid's port-fed clock gate has one copy per leaf (top-route-4); the stream readies are held low from the first reset delay flop, checked by the bench at the skids' reset edge (review finding C2, checks-3); the scan chains of both levels are ordered by clock-gate leaf, and hold is repaired with delay cells, which cut the top's hold buffers from 23,369 to 3,750 and the slice's from 4,385 to 2,913 (scan-order-1, slice-route-2, top-route-4); the slice is rebuilt and signed off with minimum budgets of -20 ps in and -40 ps out and a 700 ps output budget (slice-route-2); the grid's via stacks meet the deck's rules, with no judged DRC marker on the rebuilt top, and a VDD bump row stands over the south band (top-pdn-1, top-route-4); the ECO takes its parasitics from a session of its own (top-eco-1) and routes every signal net again on its updated guides, after the reroute of only the changed nets stopped on DRT-1231 (top-route-6, top-route-7); the top rebuilt on the signed-off slice passes the slice abstract check (top-route-5); the stream port registers stand under their pins (port register skew passed in top-route-4, read 54.7 ps against 50 in top-route-5 and passes at every corner in top-route-6).

Built and run through layout in top-route-6: an end register beside each west scan pin of chains 8 to 11, with which every output budget passes (review finding C6, scan-ends-1); the slice's supply pins every 2.7 um and the SRAM clock feed buffers on M5 supply pairs, with which the static drop passes; M2 to M5 blocked over the slice row's channels and end strips, so that every crossing runs on M7 (review finding C1: the crossings over the limit in top-route-5 ran on M3 in the channels, not on M7 as its record first read); and the write path's assertions of review finding C7 (rtl-assert-1), which leave the netlist unchanged and start at the module's first reset (rtl-assert-2). The ECO of that top, routed again in full, is signed off in top-route-7, with flat timing and every project check passing. The ECO then gained its leaf step and a second round (top-route-8): the long leaves of the tree are formed again by place before the repair, each pocket of far registers on a leaf of its own fed beside its area, and the second round repairs on the first round's extracted route, which closed clock slew and port register skew.

The ECO's third round (top-route-9) repairs on the second round's extracted route, times the port budgets also against the register that sign-off's slow session picks, and gives hold between `clk` and `axi_clk` 10 ps more margin in its repair. It closed the last hold endpoint and the last slew pin, and sign-off gives SIGNOFF PASS at the top.

Open: nothing of sign-off, and `signoff/pending` is empty. Two items of the closure plan were missed after three attempts each and stay open with their best figures: the ECO's route is a full reroute of every signal net (78 to 82 minutes a round), since each incremental reroute of the changed nets stopped on DRT-1231 at a pin of a net that had kept its wires (top-route-4, top-route-5, top-route-6); and global route leaves 8 overflows at the top, 6 of them on M6 (top-route-6, after 15 in top-route-2, 12 in top-route-4 and 14 in top-route-5), which the detailed router clears with 0 violations. Release 1.0 waits for its `make signoff` from an empty build folder.

**RTL freeze.** The RTL is frozen from this pass on (run top-route-2, recorded in `runs/table.rst`): a change to `rtl/` now needs a reason from a report, a review finding or a failing test, recorded in `runs/` with the lines that call for it. Changes made under that rule: the slice-row crossings and the slices' scan chains (run rtl-crossing-1, from top-route-2's sign-off lines), the stream readies in reset (review finding C2), and two assertions outside synthesis with their reset guard (review finding C7, rtl-assert-1 and rtl-assert-2, from the slice's failing gate-level runs), which leave the netlist unchanged. Coverage at both levels runs in CI (`make ci`).

Known weaknesses: `make signoff` from an empty build folder takes about eight hours, 6 hours 13 minutes of them to the top's final views, since the ECO's three rounds each route every signal net again (record-1); the SRAM has only a typical timing view, so SRAM paths are estimates; the slice's DRC ran on 36 of 120 windows and the top's on 238 of 1,190 (signoff's sampling); the bank 4 output clock-gate enable mutant cannot be reached from the ports (`tb/README.rst`); a write launch with nine credits instead of eight passes every bench run, since no run fills the write queue (the queue's free entry assertion fails only with the offer held as well, rtl-assert-1); a slice parasitics file of the wrong corner is caught by the flat timing script only by its name; the scan shift check runs no capture cycle; the scan-enable tree builder and the hand-off view script exist once for each level; the ECO's route is a full reroute of every signal net on the repaired top's guides (82 minutes), so an ECO of a few cells costs as much as a detailed route: the incremental reroute of the changed and neighbouring nets took as long and stopped on DRT-1231 at a new pin in each of three sessions (top-route-6), and a metal-only ECO has no working route yet; a detailed route that follows a stopped one in the same session began with more violations and stalled at 4,462, cause not traced (top-route-5); the tree builder strings leaf registers over up to 180 um despite its 50 um cluster diameter (top-route-7), and the ECO forms those leaves again rather than the tree stage, where the same step doubled the hold buffers (top-route-8); the leaf step does not take an inverter for the builder's dummy load, so one leaf of 6 registers over 78.4 um stays as built (60.6 ps at SS, within the limit at TT); the ECO's first two rounds time port paths against the SDC's reference register, picked over both corners at once, which read one port path 30.6 ps better than sign-off's reference at SS (top-route-8), and the third adds the slow corner's register but not the fast corner's; `axi_clk` reaches its registers 71.5 ps later than `clk` reaches the mean of its own at SS (601.4 against 529.9 ps), so paths from `clk` into `axi_clk` carry that much less hold margin, which the ECO's third round covers with 10 ps more hold margin in its repair instead of a better balanced tree (top-route-9); flat timing's budget windows, each end taken over every boundary pin, leave the slice's 550 ps input budget and its minimum budgets outside on the slice's side, while every boundary path meets setup by 296.4 ps and hold by 23.9 ps (specification, section 5); the ECO's second round estimates from placement, since the first round's stored guides stopped repair_design on RSZ-0074, and its estimate read the open hold path at +10.0 ps (top-route-8); the slice's gate-level runs from ones caught the C7 assertions judging the state before reset, which the bench's runs did not (rtl-assert-2); the crossing register pairs stand evenly over the core's width, not beside their logic, so some drive 100 um to it (top-route-6); the slice's abstract obstructs each layer over the box of its occupied shapes, so a rerouted slice changes its abstract and the top must be rebuilt on it (top-route-4); the top's abstract obstructs M1 to M9, since M8 holds grid straps that are not pins; flat timing in shift counts its port reference over the ungated flops only (23.4 ps from sign-off's at SS).

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenSTA, Python 3 with pytest, Debian's `rumur` for the Murphi models, and the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` at every level counts as signed off. Where the command cannot serve the design, the item stays open in a `signoff/pending` row whose reason starts with `tool:` and the smallest own check stands in. No such row is open: the top's equiv and rtl rows, which stood while scan stitching rewired the slices' scan inputs, went once the slices' chains were wired in the RTL and both checks passed on the rebuilt top (run top-route-4).

## Use

The test command, run by CI:

    make ci

It prints `ci: 8 passed, 0 failed` when every step has passed. It runs the model tests, `signoff run --only lock,design,bench,mutants` and `--only coverage` on both levels, the `corr_slice` flow from an empty folder through detailed placement with its constraint, macro, supply, floorplan, scan and SLVT checks, the SLVT check on a bad input (a 1% limit on that placed slice, which must fail on its share), and `signoff run --early` on both levels.

The whole design, from the committed files:

    make signoff

builds both levels to GDS and hand-off views, runs `signoff run` on each level, and then the project's own checks (`make project-checks`: floorplan checks, the SLVT share of each level's final database, flat timing, scan shift, bank latency and rate on the routed netlists, the four-state run and coverage). Only `SIGNOFF PASS` at both levels is signed off. Other targets are listed by `make help`; `make model` runs the Murphi models, outside CI.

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

=======================================================================
top-route-4: the rebuilt top routed in detail, measured by sign-off
=======================================================================

The top was rebuilt from its floorplan with the rebuilt slice of
slice-route-2 and the flow of commits 6c81eac and f87f4fd: the scan-enable
tree built on each side of the slice row and joined by one buffer pair at
the row's edges, a BUFx12f pair at the row's edges for every other net that
crosses the row without a register pair, one copy of the cost skid's output
clock gate for each leaf of 16 registers, and hold repair with the delay
cells HB1xp67 to HB3xp67. Detailed routing ran at 14 threads, every other
stage at eight.

The stages up to detailed routing read the slice's views of the first
routing of slice-route-2, before its global route stage was given slew
margins; the final views came after. Sign-off compares the slice's abstract
with the one in the top's database, and the two differ in 11 obstruction
shapes (section 4). The top is therefore rebuilt from its floorplan in the
next run; the figures below judge the rest of the design.

1 Trials at global route
========================

Each trial ran from the placement stages with the slice of slice-route-1,
in a scratch folder or in the build folder, and was read at global route.

==========================================  ==============  ===================  ===================  ===================
Figure                                      top-route-3     gates per leaf,      and edge pairs,      and delay cells in
                                                            tree per side        all repairs with     hold repair only
                                                                                 delay cells
==========================================  ==============  ===================  ===================  ===================
Hold buffers after the tree                 10,537          6,632                303                  4,184
Setup at global route (ps)                  -47.0           -35.2 (scan path,    -40.7 (write data    -38.6 (scan path,
                                                            1 GHz)               into an SRAM)        1 GHz)
Overflow                                    12              30                   21                   21
Crossing nets over 256 ps                   6 of 286        6 of 276             4 of 278             2 of 278
Worst crossing net (ps)                     412.3           357.2                270.7                256.9
Cells at global route                       67,113          -                    58,922               59,287
==========================================  ==============  ===================  ===================  ===================

The cost skid's gate is the only one whose enable comes from a port; its
261 registers now hang on 21 gates, and its enable left the worst paths.
The scan-enable tree's crossing nets left the list of slew misses. The
six crossings over budget in the second trial were scan links between the
two sides, the input ``scan_in[6]`` into a chain that starts north of the
row, and ``test_mode``, each buffered by repair at the row's edge and
driving up to 200 um; the edge pairs took them. With the delay cells free
in every repair they became port buffers (an HB3xp67 of 40 ps at FF on an
input), so they are freed for hold repair alone.

2 The run
=========

==========================================  ===========================================
Figure                                      Value
==========================================  ===========================================
Hold buffers                                517 at placement, 3,233 after the tree
                                            (3,750; 10,537 and 23,369 before)
Cells                                       53,275 placed, 58,195 after the tree,
                                            58,302 at global route (67,113 before)
Crossing nets at global route               278; 2 over 256 ps, worst 286.8 ps at
                                            ``_67100_/A``
Overflow at global route                    12, all on M6 (12 before, 6 on M6)
Setup at global route (flow, test ports     -40.0 ps, ``u_slice3`` to ``scan_out[11]``
free)
Hold at global route                        -65.2 ps, into an SRAM's write data
Detailed route                              0 violations after 8 iterations,
                                            78 minutes at 14 threads (30,077, 4,871,
                                            3,452, 62, 6, 5, 5, 0)
==========================================  ===========================================

3 Sign-off of the routed database, before the ECO
=================================================

``signoff run signoff/shannon_corr.toml`` (signoff 1.6d) ran in a scratch
checkout of commit 6c81eac (the same constraints and configuration) on the
final stage's output of the routed database, before the ECO, at five jobs. Its lock check had no lock to read
there (not applicable); CI runs the lock check on main.

==================  ========  =====================================================================
Check               Result    Detail
==================  ========  =====================================================================
equiv               PASS      6 of 6, compared with ``scan_en`` = 0 and ``test_mode`` = 0
rtl                 PASS      6 of 6
lvs                 PASS      7 of 7
structure, design,  PASS
crossings, grid,
placement, sdc,
constrained,
exceptions,
parasitics,
corners, power,
gatesim, bench,
coverage, routing
slack               OPEN      setup -18.2 ps at SS (``u_collector.output_pixel[1]`` to the cost
                              skid's ``out_data[85]``, 10 of 40,414 endpoints, 74.9 ps in all);
                              output setup -33.5 ps (``u_slice3/scan_out[1]`` to ``scan_out[11]``);
                              hold -52.0 ps at SS (``u_core_ctrl.stall_count[11]`` to
                              ``u_axi_slave.s_axi_rdata[11]``, 31 endpoints), -28.8 ps at TT,
                              -29.9 ps at FF (an SRAM address)
electrical          OPEN      120 pins over the 320 ps slew limit at SS, 64 at TT, 73 at FF;
                              worst 496.8 ps at ``_67100_/A``, the far end of a crossing driven
                              by a BUFx3 at the south edge
clocks              OPEN      port register skew passes; clock slew 156.7 ps at TT against 60 ps
                              at ``u_line_store.pair[7].u_bank.read_data[253]``, 46 of 16,947
                              pins over, on bank 7's gated tree: one leaf buffer drives 10
                              sinks spread over 72 x 65 um, since the leaf clusters have no
                              diameter limit
ir                  OPEN      VDD 2.125% (14.9 mV at ``u_slice1``), VSS 2.091% (14.6 mV at
                              ``u_slice2``), against 2.0%; 2.49% and 1.83% in top-route-2
macros              FAIL      the slice's abstract differs from the one in the database in 11
                              obstruction shapes (section 4)
drc                 FAIL      no judged marker in 238 of the die's 1,190 windows (472 M6.W.2 and
                              91 V7.M7.EN.1 in top-route-2); 103,437 markers of 19 rules that
                              stock blocks break too are not judged. It fails only because the
                              pending row for the grid's markers has nothing left under it, and
                              the row is removed
levels, goals       PASS
record              FAIL      the figures moved from top-route-2's in runs/signoff.csv (cell
                              area 10,648 against 12,269 um2, power 186.7 against 193.9 mW, wire
                              length 1,134,100 against 1,091,020 um, hold, synthesis cells and
                              timed endpoints); they are recorded at the next full sign-off
==================  ========  =====================================================================

The run's verdict::

    SIGNOFF FAIL shannon_corr (not signed off): 22 passed; failed: macros, drc, record;
    open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The slack and slew misses are those that the ECO stage repairs; the clock
slew, the drop and the abstract are not. The layout at global route is shown
in shannon_corr_grt6.png and its congestion map in
shannon_corr_grt6_congestion.png.

4 The slice's abstract
======================

The slice's abstract obstructs each layer over the box of its occupied
shapes (``write_abstract_lef -bloat_occupied_layers``). The rerouted slice
moved those boxes, for example on one layer from x = 0.961 to 73.541 um to
x = 1.003 to 72.599 um, and sign-off compares the top's copy with the
current file. The top is rebuilt from its floorplan on the final views.

5 ECO stage
===========

The ECO stage ran on the routed database at ten threads, with the final
slice views. On the extracted parasitics it found setup -31.4 ps and hold
-52.0 ps, and its repair inserted 175 buffers on 140 nets for slew, 265
hold buffers and 16 tie cells and resized 14 cells, leaving setup -33.5 ps
on ``scan_out[11]`` (it could not repair that path) and hold -10.3 ps on
its own estimate. It reported::

    eco.tcl: 0 nets to route again, 64446 keep their wires

No net with wires had changed pins or cells. The repair's connections are
on nets without wires, which are routed from the start; why no routed net's
pins changed under 440 inserted buffers was not traced, and the next run of
the stage has to show that every kept net is still connected as before. Detailed
routing then stopped in its third iteration, 55 minutes in::

    [ERROR DRT-1231] Pin u_xbar_l2.rdrsp_data\[560\]$_DFF_P_/SI does not have access point

This is a pin of a net that the repair did not touch, left without an
access point by a new cell beside it. The stage now takes up that net's
wires too and routes again, up to five times (flow/top/eco.tcl); this was
not yet run.

6 Changes for the next run
==========================

- The top is rebuilt from its floorplan on the slice's final views.
- Every crossing driver is given its strongest cell at global route,
  whatever its estimate (flow/top/global_route.tcl).
- The clock tree's leaf clusters are held to 50 um (flow/top/cts.tcl).
- The ECO stage routes again after DRT-1231, as above.

The rebuild with these changes ran from the floorplan to global route in
this record, at eight threads, on the slice's final views:

==========================================  ==============  ==============
Figure                                      this run        rebuild
==========================================  ==============  ==============
Hold buffers after the tree                 3,233           3,276
Cells at global route                       58,302          58,361
Crossing drivers made strongest             3               251
Crossing nets over 256 ps (estimate)        2 of 278        1 of 278
Worst crossing net (ps, estimate)           286.8           281.0
Overflow                                    12 (M6)         14 (9 on M6,
                                                            5 on M4)
Setup at global route (ps)                  -40.0           -30.9
Hold at global route (ps)                   -65.2           -39.4
==========================================  ==============  ==============

Its worst setup path is again ``u_slice3``'s ``scan_out[1]`` to the
``scan_out[11]`` port (review finding C6), and its worst hold path an
SRAM's write data, which the ECO repairs. Four inputs of one net,
``_72913_`` to ``_72916_``, stand at the head of the slew list in every run
(378.8 ps here); their net is not yet traced. The rebuild was stopped at
global route with the session; it was not routed in detail.

7 Not run
=========

- The ECO stage's result and its sign-off.
- Flat timing, the scan shift simulation, bank latency, rate and the
  four-state run on this top's netlists.
- The top's hand-off views.

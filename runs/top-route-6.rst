===================================================================
top-route-6: crossings held to M7, routed, and read before the ECO
===================================================================

The top was rebuilt with the slice of slice-route-4 and the changes that
top-route-5 and the reading of its global route called for. This record
covers two attempts, the routed database of the second and a sign-off run
of its timing, clock, electrical and drop checks before the ECO. Detailed
routing ran at 14 threads, the ECO at ten and every other stage at eight.

1 Changes
=========

The changes since top-route-5 are listed below.

===========================================  ================================================  ==========
Change                                       Cause                                             Commit
===========================================  ================================================  ==========
M2 to M5 blocked over the slice row's        105 routed nets ran the row's height on M3 or     517645c
channels and end strips at global and        M5 there (section 2)
detailed routing, taken off before fill
Tie cells split at placement, one for each   a TIELO net spanned 240 um at 545.9 ps at         517645c
load                                         global route
repair_design again after the crossing       254 drivers made stronger after a single repair   517645c
drivers are made stronger and legalised      moved cells up to 36.5 um
Each SRAM and slice clock feed buffer        two such buffers were the worst points of the     517645c
moved onto the nearest M5 supply pair        static drop
The row's end strips plain, like its         section 3                                         e90f5ed
channels
The write path's assertions (review          review finding C7; the synthesized netlist is     37a0533
finding C7)                                  unchanged (rtl-assert-1)
===========================================  ================================================  ==========

2 Crossings in top-route-5
==========================

top-route-5 read its crossings as M7 runs of 32.2 ohm per um. A fit of
each routed net's resistance in its extracted parasitics to its wire length
by layer in its DEF, over 27,079 nets of more than 5 um, gives the figures
below (ohm per um).

======  ======  ======  ======  ======  ======
M2      M3      M4      M5      M6      M7
======  ======  ======  ======  ======  ======
29.7    31.3    18.0    19.0    11.9    12.5
======  ======  ======  ======  ======  ======

M7 is the platform's figure. The 4,769 ohm segment was an M3 run in a
channel between two slices. 105 nets ran 100 um or more of the row's height
on M3 or M5, in the three channels, within 1 um of a slice's side where its
abstract leaves the edge open, and in the strips at the row's two ends, at
4.1 to 5.5 kOhm each. The crossings over the slew limit were among them. M2
to M5 are now blocked over those gaps and 2 um into each slice, so that a
crossing has M7 alone.

3 First attempt
===============

The first attempt had the obstructions but not the plain end strips. At
global route it read overflow 36 (24 on M6 over the lower bank row), setup
-81.2 ps into a write queue clock gate's enable, hold -24.0 ps, 2 slew pins
and a worst crossing estimate of 146.2 ps. Detailed routing reached 56
violations at its fifth pass and kept them to its 33rd, where it was
stopped. Every one was a short between an obstruction and a pin of a cell
in a row end strip, 1.8 um wide, where the placer had put logic. The strips
now carry placement blockages, and pdn.tcl removes their rows (2,750 row
pieces in all, with the channels').

4 Global route
==============

The second attempt's global route gave the figures below, on the router's
estimate at SS (setup) and FF (hold).

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Cells at global route                       58,305
Hold buffers                                526 at placement, 1,387 after the tree
Overflow                                    8 (6 on M6, 1 on M2, 1 on M4)
Crossing nets over 256 ps (estimate)        0 of 285, worst 133.6 ps
Setup (ps)                                  -16.7, into a write queue clock gate's enable
Hold (ps)                                   -16.6
Slew pins                                   3, worst 390.4 ps at ``place13186/A``
Clock feed buffers on a supply pair         20 of 20, 19 within 0.5 um after legalisation
==========================================  ==========================================

5 Detailed route
================

The router ended with 0 violations after seven passes in 92 minutes
(29,906, 5,002, 3,516, 137, 2, 2 and 0 violations), with 1,135,013 um of
wire and 855,671 vias. No M3 or M5 segment of the routed DEF spans the
slice row. The routed database is shown in shannon_corr_route6.png.

6 Sign-off before the ECO
=========================

The routed database, with fill and GDS but without the ECO, was signed off
for slack, clocks, electrical and drop in a scratch checkout of commit
e90f5ed at five threads. The results are listed below.

============  =========  =========================================================================
Check         Result     Figures
============  =========  =========================================================================
ir            pass       VDD 1.423% (9.96 mV), VSS 1.383% (9.68 mV), both at ``clkbuf_macro_7``,
                         against 2.0%; the pending row fails as unneeded
clocks        open       port register skew passes at every corner (SS 45.4 ps, TT 37.1 ps,
                         FF 42.4 ps against 50 ps); clock slew 152.0 ps at TT at
                         ``u_core_ctrl.pixel_count[11]``, 83 of 16,955 pins over 60 ps
slack         open       setup -24.5 ps at SS (11 endpoints, ``u_collector.output_buffer[1]`` into
                         ``u_collector.u_skid.out_data[117]``), hold -72.9 ps at SS, -44.3 ps at TT
                         and -30.1 ps at FF (33 to 37 endpoints), which the ECO repairs; output
                         setup passes, ``scan_out[11]`` included (review finding C6)
electrical    open       183 pins over the 320 ps slew limit at SS, 125 at TT, 139 at FF, worst
                         462.7 ps at ``_62120_/B2`` on a high-fanout collector net; capacitance
                         passes
============  =========  =========================================================================

The crossings' far-end slew, read by the flow's crossing procedures on
sign-off's SS parasitics, is at most 147.7 ps at ``row_crossing_135_far/A``
over all 285 crossing nets, against 434.9 ps in top-route-5 (review finding
C1).

6.1 Clock slew
--------------

The worst clock nets on sign-off's SS parasitics are listed below. Slew at
SS runs about 1.4 times that at TT, so 85 ps at SS stands for the 60 ps
limit at TT.

==============================================  =====  =============  ==============  ==========
Net                                             Sinks  Span (um)      Worst at SS     Over 85 ps
==============================================  =====  =============  ==============  ==========
``clknet_leaf_35_clk_south``                    16     179.7 x 18.1   162.6 ps        5
``clknet_leaf_15_u_write_launch.launch_clk``    16     157.9 x 0.5    127.0 ps        16
``clknet_leaf_34_clk_south``                    16     151.0 x 18.4   117.0 ps        10
``clknet_leaf_7_clk_south``                     16     136.3 x 8.9    94.5 ps         5
``clknet_leaf_18_clk_regs``                     16     82.1 x 10.0    90.2 ps         5
``clkbuf_macro_8_net``, an SRAM clock pin       1      about 100      175.4 ps        1
==============================================  =====  =============  ==============  ==========

The tree stage holds leaf clusters to 50 um, yet these leaves each hang 16
registers along one of the crossing register rows at the slice row's south
edge, whose pairs stand evenly over the core's width. Bank 7's gated tree,
the worst in top-route-5, now reads at most 95.7 ps at SS on one level-1
net. The SRAM feed buffers stand at their tree net's driver, so the feed's
whole wire hangs on one BUFx12f. Splitting the long leaves and a second
buffer near each SRAM clock pin were tried (section 8), and neither is in
the flow.

7 ECO stage
===========

The repair on the extracted parasitics inserted 127 buffers on 89 nets for
slew, resized 9 cells, swapped two cells' threshold voltage and removed one
buffer for setup, and inserted 51 hold buffers. On its own estimate it left
setup at +16.4 ps, hold at +10.0 ps (its margin) and no slew pin. The
incremental global route took up the wires of 507 nets, and the nets of
cells beside a new or changed cell, 7,501, were routed again from the
start.

The first session of the ECO's route stopped on DRT-1231 at
``u_collector.fill[2].pixel[1].costs[248]$_DFF_P_/SE`` after 13 minutes,
as the stage allows for. The retry found no cell of that name, since the
database keeps the router's escaped brackets and the retry took them out,
so no retry list was written and the stage failed. Commit 7765361 looks the
name up as the router gives it.

The second session started from the repaired database with that pin's net
on the retry list. It passed the first stop, ended its first pass with
29,467 violations after 27 minutes and its second with 2,272 after 25 more,
and stopped on DRT-1231 two minutes into its third, at
``u_line_store.pair[3].u_bank.read_data[192]$_DFF_P_/SI``. The retry added
that pin's net, and a third session started from the repaired database
again. It ended its first two passes with 29,474 and 2,274 violations and
stopped on DRT-1231 five minutes into its third, at
``u_collector.fill[2].pixel[1].costs[104]$_DFF_P_/SE``, a third pin. Each
session routes the 507 and 7,501 nets of section 7 from the start, so each
stop costs about an hour, and a new pin stops each session. The fourth
session was stopped, and no repaired database is part of this record. The
stage needs the pins that have no access point found before it routes, or
a route that keeps what the stopped session had done. Neither is built.

8 Trials for the clock slew
===========================

Two changes to the tree stage were tried in a scratch build from this
run's placed database through the tree and global route, at five threads.
Neither is in the flow. The first halves every leaf whose registers span
more than 50 um in x and y together until each part spans less, with a
copy of the leaf buffer on the same input net at each part's centre, and
ends each SRAM's clock feed in a second BUFx12f beside its clock pin. The
second is the leaf split alone. Their figures against this run's are
listed below, on the global route's estimate.

=============================  ==============  ===============  ===============
Figure                         This run        Split and feeds  Split alone
=============================  ==============  ===============  ===============
Leaf buffers added             0               159              159
Hold buffers after the tree    1,387           3,030            2,863
Setup (ps)                     -16.7           -34.4            -33.0
Hold (ps)                      -16.6           -14.0            -41.5
Slew pins                      3               4                4
Overflow                       8               9                8
=============================  ==============  ===============  ===============

With the feeds, the four slew pins are the D pins of SRAM read data
registers of banks 4 and 7, at up to 685.7 ps. With the split alone, the
worst is 383.2 ps at the input of ``clkbuf_leaf_35_clk_south``: the copies
hang on the leaf's own input net, which then runs the length of the row.
The split needs buffers of its own between the copies and that net, or
clusters formed by the tree builder, and the tree's balance then has to
be checked against the hold buffers it adds.

9 Not run
=========

Not run on this top: the ECO's result, a full sign-off, DRC, flat timing,
the scan shift simulation of the routed netlists, bank latency and rate on
the routed netlists and the floorplan checks on the final database.

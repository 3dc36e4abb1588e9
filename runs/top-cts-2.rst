==================================================================
top-cts-2: shannon_corr with plain slice channels, to global route
==================================================================

The top flow ran again from its macro placement with the slice channels
kept plain (placement blockages over the three channels, no rows inside
them) and with the macro clock feeds rebuilt. It reached the clock tree with
repair and was globally routed, which left overflow (section 5). Detailed
routing was therefore not started, and the top still has no routed
database, GDS, views or full ``signoff run``. The databases come from the
flow as of commit 2e38136.

1 Stages
========

The stages and their results are listed below. Slack at placement has ideal
clocks, at the clock tree propagated clocks, both with placement
parasitics; setup is in ``func`` terms and hold with ``scan_en`` and
``test_mode`` free.

==================  =========  ==============  ==============  =================================================
Stage               Time       Setup (ps)      Hold (ps)       Notes
==================  =========  ==============  ==============  =================================================
global place        20 min     -               -               timing-driven, density 0.60
detailed place      1 min      +19.7           -1.4            55,184 cells, 24.8% of the core outside macros
clock tree          25 min     -47.0           -155.8          11,136 hold buffers, TNS -92.9 / -25,256 ps
global route        35 min     -               -               187 overflows, 122 markers (section 5)
==================  =========  ==============  ==============  =================================================

After the clock tree the top has 77,148 logic cells, 5.2% of them SLVT
(LVT 28,065, RVT 45,087, SLVT 3,996), which the project's SLVT check passes.

2 Floorplan
===========

The first placement left 21 repair buffers inside the blocked channels, up
to 75 um from their ends, which legalisation could not move within its
stock limit of 100 rows (DPL-0036), and the end caps of the channel rows
failed the row check. The grid stage now removes the 1,650 row pieces
inside the channels and legalisation may move a cell 300 um. On the
placed database the project's top floorplan check passes every item: die
336.528 x 327.240 um (1.028:1), one slice row at y = 30.000 um, three
channels of 9.960 um, and no logic cell in any channel.

3 Clock trees
=============

The first tree of this run hung each macro clock pin through a feed buffer
beside the pin, as in top-cts-1. The tapped tree net then carried the whole
feed wire, its other sinks moved with it, and the slices' registers came
392, 711, 726 and 629 ps against 599 ps for the top's flops. The flow now
places the feed buffer at the tapped net's driver, models the feed delay
and scales it by the one measured. The kept tree's figures are listed
below.

===============================  ======================================
Figure                           Value
===============================  ======================================
``clk`` mean flop arrival        599.1 ps (SS), 327.0 ps (FF)
``axi_clk`` against ``clk``      +19.1 ps (SS), -8.2 ps (FF), 21 buffers
SRAM pins against their target   -10 to +46 ps (target 579.1 ps)
slice registers against flops    +32 to +79 ps (SS), by the slice's view
===============================  ======================================

Before repair 12,891 endpoints missed hold. After repair, an STA session on
the database with placement parasitics counted 1,552 hold endpoints below
zero: 927 scan inputs, 500 D pins and 125 others. The worst, -155.8 ps at
SS, runs from ``u_reference_skid.out_data[131]`` (clocked at 522 ps) into
the scan input of ``u_collector.capture_cost[41]`` (clocked at 774 ps).
Both flops lie below the slice row. The capture flop's leaf comes over the
slices from the middle band through two long-wire buffers, one of them
100 ps, so the cause named in top-cts-1 remains: the south band has no
tree of its own.

One change was tried without being taken into the flow. The flops and
clock gates below the slice row (423 flops and 22 clock gates, about 8,200
flops in all) were moved to a net of their own, driven by a buffer at the
``clk`` port, and the main tree was built first with ``-clk_nets``. Building
the south tree by a second ``clock_tree_synthesis`` in the same session
stopped with CTS-0065 (characterisation table range), and in a new session
on the saved database the tree builder crashed in
``forkRegisterClockNetwork``. The next try builds the south trunk and its
taps by script and lets the tree builder build only below the taps.

4 Paths
=======

The worst paths at placement (ideal clocks) run through the scheduler's
row sequence logic (+19.7 ps, 16 levels). After the clock tree the setup
misses are on clock gate enables and between branches of different
latency, as in top-cts-1.

5 Global route
==============

The stage as first run could not write its congestion markers (ODB-0269:
the marker file's path reached the router unsubstituted), spent over 90
minutes in the router's overflow iterations and was stopped. With the path
fixed (commit 08f066a) and five congestion iterations, global route left
the overflow listed below.

=====  ==========  ==========  ======  ========
Layer  Resource    Demand      Usage   Overflow
=====  ==========  ==========  ======  ========
M2     1,104,044   374,833     34.0%   19
M3     1,483,205   463,494     31.3%   2
M4     1,123,301   473,082     42.1%   69
M5     1,368,190   232,624     17.0%   3
M6     1,589,773   268,144     16.9%   94
M7     2,029,385   105,709     5.2%    0
=====  ==========  ==========  ======  ========

Of the 122 congestion markers, 102 lie below the slice row (y < 30 um),
among the collector's cost registers and the reference data buses; the
router also dropped the non-default rule of 16 clock nets there. The
pictures are shannon_corr_grt2.png and shannon_corr_grt2_congestion.png.

The south band below the slice row (336.5 x 30 um) holds 5,160 um2 of
cells, 51% of its area, and 34,301 nets touch it. In top-cts-1, 733 to
1,399 cells of this logic sat in the channels, which are now plain. Only
251 nets cross the slice row.

6 Taller south band
===================

One floorplan was tried beside the kept one, from the floorplan stage in a
build folder of its own: a south band of 45 um in place of 30 um, which
makes the die 336.528 x 342.360 um (1.017:1). Its global route, with the
stock fifty congestion iterations, left no overflow on any layer (M2 30.3%,
M4 35.8%, M6 14.9% usage). Its clock tree came out deeper: ``clk`` reached
its flops at 734.4 ps (SS) and 401.4 ps (FF), the slices' registers 42 to
93 ps after the top's flops, and after repair setup was -160.0 ps and hold
-308.0 ps (TNS -16,725 and -160,078 ps), and at global route -235.6 ps and
-341.5 ps with the router's parasitics. The band was not taken into the
flow in this run, since the supply bumps given to sign-off follow the die
and the tree needs the south trunk first. The next run takes both: the
45 um band and a south trunk from the ``clk`` port.

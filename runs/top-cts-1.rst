====================================================================
top-cts-1: shannon_corr stitched, clock trees built, globally routed
====================================================================

The top flow ran again from its floorplan on the routed slice's views
(slice-route-1): scan swap, global placement, scan stitching, repair,
detailed placement, clock trees with repair, and global route. Detailed
routing was started on the result and had reached its first optimisation
iteration after 58 minutes when the run was stopped, so the top has no
routed database, GDS, views or full ``signoff run`` yet.

1 Stages
========

The stages and their results are listed below. Slack at the clock tree uses
placement parasitics, at global route the router's, both with propagated
clocks; the worst setup path is in ``func`` terms (``scan_en`` and
``test_mode`` held at 0) and hold with both free.

================  =========  ==============  ==============  ===============================================
Stage             Time       Setup (ps)      Hold (ps)       Notes
================  =========  ==============  ==============  ===============================================
global place      21 min     -               -               timing-driven, density 0.60
scan stitch       1 min      -               -               12 chains, 12 tie cells removed
repair            6 min      +10.0           -               scan enable tree of 1,170 buffers, 662 hold buffers
clock tree        23 min     -12.4           -90.4           14,168 hold buffers, 4,029 endpoints still short
global route      45 min     -183.0          -91.7           no overflow, no repair (section 4)
detailed route    stopped    -               -               first optimisation iteration at 58 minutes
================  =========  ==============  ==============  ===============================================

After the clock tree the top has 73,929 standard cells (10,923 taps apart),
11,634 um2 of cell area, 29.2% of the core outside the macros, and an SLVT
share of 5.4% (LVT 38.3%, RVT 56.3%).

2 Scan chains
=============

Chains 0 to 10 run on ``clk`` and hold 2,328 flops each (chain 10 holds
2,330). Chains 0, 1, 3, 4, 6, 7, 9 and 10 take 1,195 or 1,196 of the top's
flops and end with one slice chain of 1,132 or 1,133 flops, west to east.
Chain 11 holds the 89 flops on ``axi_clk``. The 25,699 flops in all equal
the top's 16,639 and the slices' 4 x 2,265. The scan shift simulation of the
clock-tree netlist (gate-1) measured the same lengths.

3 Clock trees
=============

Three trees were built on the same placement. The first hung each macro
clock pin on a tree net picked once by its arrival. It left ``axi_clk``
461 ps ahead of ``clk`` at SS, and 15,222 hold endpoints before repair, the
worst -477 ps on ``axi_clk`` to ``clk`` paths. The second gave the flops
below the slice row a branch of their own, which the tree builder balanced
by delay buffers: ``clk`` then reached its flops at 820 ps, and hold repair
stopped at its buffer limit (RSZ-0060) with 16,490 endpoints short. The
third, kept, is the first with two corrections: a chain of 19 BUFx4 after
the ``axi_clk`` port, sized by measurement so that ``axi_clk`` is +16.9 ps
from ``clk`` at SS and -6.6 ps at FF, and the macro feeds chosen again up to
five times by their measured miss.

The third tree's figures are listed below.

===============================  ================================
Figure                           Value
===============================  ================================
``clk`` mean flop arrival        549.5 ps (SS), 298.4 ps (FF)
flop arrival spread, SS          502 to 673 ps, 533 to 607 (5% to 95%)
slice registers against flops    -15 to +30 ps (SS), by the slice's view
SRAM pins against their target   -65 to +79 ps (target 20 ps early)
===============================  ================================

4 Causes found
==============

The worst setup path at global route (-183 ps) runs from
``u_collector.output_pixel[1]`` to ``u_collector.u_skid.out_data[64]``. Its
launch flop lies below the slice row and is clocked at 678 ps, through a
leaf buffer whose input comes over a 60 um wire from a buffer in a slice
channel (115 ps in the leaf). The capture flop sits behind the skid's clock
gate, clocked at 501 ps. The same two effects make most of the hold
shortfall: 2,634 of the 4,029 short endpoints after the clock tree are SI
pins between flops of such different branches, and 875 are D pins.

The causes, with the change each one asks for in the next run, are listed
below.

====================================================  ===================================================================
Cause                                                 Next run
====================================================  ===================================================================
Flops below the slice row hang on leaves fed over     A clock trunk of its own for the south band, rooted at the
long wires from the slice channels                    ``clk`` port, balanced against the main tree
Each clock gate drives 256 to 400 flops, so its       Clock gates nearer their flops; cloning alone was tried (below)
subtree adds about 200 ps after the gate
The ``clk`` port sits at the die's south-west         Trunk on M7 with large buffers from the port to the tree's root
corner, 200 ps of repeated wire before the root
Macro feeds chosen by arrival still miss by up to     Feed buffer placed at the chosen net's driver, with the long wire
79 ps                                                 after it
Hold repair on global-route parasitics reroutes       Hold repaired after the tree, and what remains by an ECO stage
after every buffer (not ended after 40 minutes)       on the routed database
Logic in the slice channels (733, 1,170 and 1,399     Placement blockages over the channels; slice positions snapped
cells) and two channels of 10.008 um                  so that no channel exceeds 10.0 um
====================================================  ===================================================================

One change was tried on the same placement without being taken into the
flow: each clock gate of more than 32 flops was cloned, 464 clones in all,
each placed among its flops. Before repair the tree then left 6,105 hold
endpoints below zero (the kept tree's repair found 11,433 below its 10 ps
margin, a count not taken the same way) but setup at -493 ps over 589
endpoints, with ``clk`` reaching its flops at 674 ps at SS, because the
clones join the tree builder's macro tree and the registers are delayed to
match it.

5 Global route
==============

Global routing left no overflow on any layer, as listed below.

=====  ==========  ==========  ======
Layer  Resource    Demand      Usage
=====  ==========  ==========  ======
M2     1,090,800   378,937     34.7%
M3     1,478,774   471,247     31.9%
M4     1,121,581   451,504     40.3%
M5     1,367,149   247,794     18.1%
M6     1,589,187   264,949     16.7%
M7     2,029,423   101,811     5.0%
=====  ==========  ==========  ======

The busiest cut is at the die's centre, with 2,640 routes across the three
bands (755 of 1,388 M2 tracks in the crossbar band). The busiest bank pair
mouth (bank 1) uses 371 of 416 M3 tracks. These figures come from the first
global route of the same clock-tree database, whose repair was then
stopped; the kept run's report file was overwritten by a second copy of the
stage started by mistake, which was ended.

The project's top floorplan check on this database passes the outline
(336.528 x 327.240 um, 1.028:1) and the slice row, and fails the channels:
10.008 um between ``u_slice1`` and ``u_slice2`` and between ``u_slice2`` and
``u_slice3``, and 733, 1,170 and 1,399 logic cells inside the three
channels. ``signoff run --early`` on this database passed lock and
placement.

The placed and routed picture is shannon_corr_grt.png and the congestion
map shannon_corr_grt_congestion.png.

====================================================
top-place-1: shannon_corr placed and globally routed
====================================================

The top flow ran from synthesis through detailed placement and one global
route, with the slices as the abstract of the placed slice (slice-place-1).
Detailed routing was not started.

The floorplan derived from the measured sizes is listed below.

=====================  ==============  =============================
Item                   Plan            Derived
=====================  ==============  =============================
die                    about 350x350   336.528 x 327.240 um (1.03:1)
slice row              30 to 185       30 to 178.23
crossbar channel       185 to 235      178.23 to 228.23
bank rows              235 to 345      228.24 to 275.04, 279.36 to 326.16
slice channels         10 um max       10.0 um
bank pair channel      about 15 um     15.0 um
south pin pitch        about 0.45 um   0.432 um on M5 and M7
=====================  ==============  =============================

The results at placement are listed below.

=========================  ============
Figure                     Value
=========================  ============
func setup WNS, SS         +48.2 ps
func setup TNS             0
hold WNS, FF               +6.5 ps
cells                      54,879
utilization                24.6%
SLVT share                 6.8%
overflow, every layer      0
=========================  ============

The worst path runs from an arbiter queue head's valid through the write
select to the write queue's E3 data (depth 15, +48.2 ps). Global routing
left no overflow and no congestion marker. The worst level-1 cut (west edge
of the east half) carries 1,840 routes against the plan's 1,830, using 748
of 1,388 M2 tracks, 607 of 1,041 M4 and 238 of 781 M6 in the crossbar band,
with 234 M6 routes over the lower bank row. The busiest bank pair mouth
(bank 1) uses 377 of 416 M3 tracks. This covers R10 and the top's part of
R6. The placer put both level-1 halves in the centre columns (x 114 to 226)
rather than in the middle of each half, and timing and routing still pass.

The flow's constraints leave ``scan_en`` and ``test_mode`` free and timed
them at 1 GHz behind 500 ps of input delay. That failed 16,681 SE endpoints
by up to 529 ps and 19 SRAM chip enables by up to 225 ps, paths that neither
sign-off mode times at 1 GHz. Repair therefore ran setup with both held at 0
and hold with both free. The flow's constraints now give these two ports the
ten-cycle setup of the shift period, for the next run.

The top's scan chains are not stitched yet, so its 16,639 SI pins are
undriven. The slice abstract came from before the slice's clock tree, so the
top's tree will need the routed slice's views.

The placed top and its congestion map are in shannon_corr_place.png and
shannon_corr_congestion.png.

The slice's constraints still time ``scan_en`` and ``test_mode`` at 1 GHz in
the flow, which its four-level scan-enable tree meets, so the ten-cycle
setup was not added there while its routed database stands. The tree
builder itself is written twice, in the slice's and the top's repair
stages, and is to become one shared script at the next rerun of either
level.

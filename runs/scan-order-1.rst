==============================================================
scan-order-1: top scan chains by clock-gate leaf and side
==============================================================

The top's scan chains were ordered by location alone, so most scan links
joined flops on different branches of the clock tree, and every chain ran
across the slice row. The stitch stage now orders them by clock-gate leaf,
by side of the slice row and by location (Shannon-CORR Specification,
section 4.5), and
it leaves chains 8 to 11 to the RTL, which connects them through the
slices.

The top's stages from top-cts-4's global placement were run again with the
new stitch: stitch, repair, detailed placement and clock tree, with the
flow as committed otherwise, at four threads on cores 4 to 7. The figures
before are those of top-cts-4's own databases, from the same placement.
Hold buffers were classified by scripts/hold_classes.tcl
(``HOLD_IN=<database> openroad -no_init -exit scripts/hold_classes.tcl``).

1 Cause
=======

scripts/hold_classes.tcl follows each hold buffer (the resizer names them
``hold<number>``) through any buffers to the pins it protects, and classes
it by those pins. For a scan flop's SI pin it traces the source flop
behind any buffers and compares the two flops' clock-gate leaves, the
nearest clock gate on each clock net or else the free clock. On top-cts-4's
tree database it counts 23,369 hold buffers. A buffer whose loads fall in
two classes (a flop output that feeds the next SI and some logic) is
counted under both names together.

Scan links between two leaves are the largest class. The 8,333 links
between two clock gates carried 6,913 buffers alone and the 1,948 links
between a gated and a free flop 1,919, against 46 buffers on the 2,352
links within one gate. A further 5,060 buffers served such a link and
logic together.

2 Order
=======

The 38 clock gates clock 256 to 400 flops each, and about 4,600 flops are
on the free clock. The chains of the new stitch are listed below with the
number of leaf groups that each passes through.

=====  ===========  =====  ===========  ==============================
Chain  Clock        Flops  Leaf groups  Crossings of the slice row
=====  ===========  =====  ===========  ==============================
0      ``clk``      2,328  16           none
1      ``clk``      2,329  12           none
2      ``clk``      2,329  15           none
3      ``clk``      2,329  16           2 (flop to flop)
4      ``clk``      2,329  10           2 (from scan_in, flop to flop)
5      ``clk``      2,329  12           2 (from scan_in, flop to flop)
6      ``clk``      2,329  9            2 (from scan_in, flop to flop)
7      ``axi_clk``  89     1            none
=====  ===========  =====  ===========  ==============================

Chains 8 to 11 are not stitched by the flow. On this run's netlist, which
comes from the RTL before the slices' chains were connected, the stage
prints a warning for each of them (section 5).

A first form of the order let the north chains end on their last northern
flop. Its placement repair found ``scan_out`` over its 500 ps ``func``
budget across the slice row::

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.872 |   -26402.9 |       -2.9 |      1 | scan_out[6]

Every chain now ends on one of the last flops of the south walk, in the
die's west column, and its second crossing is a scan link, which has the
whole cycle. Placement repair then finds no setup violation, as before.

3 Before and after
==================

The hold buffers of the database after the tree are listed below by class.
Both columns include the 810 buffers of placement repair.

===============================================  ==========  =========
Class                                            top-cts-4   this run
===============================================  ==========  =========
scan link, same clock gate                       46          201
scan link, both on the free clock                263         338
scan link, different clock gates                 6,913       10
scan link, gated and free                        1,919       7
scan link from a scan_in port                    19          3
scan link within a leaf, and logic               96          260
scan link between two leaves, and logic          5,060       3
functional, D pins                               1,560       1,815
functional, logic inputs                         3,342       5,564
input ports (D pins and logic)                   3,511       3,498
from a macro output                              4           4
SRAM inputs                                      575         586
slice inputs                                     61          53
output ports                                     0           1
all                                              23,369      12,343
===============================================  ==========  =========

The tree stage's own lines, before and after::

    [INFO RSZ-0046] Found 12632 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -125.908 | -144745.109 | u_line_store.pair[7].u_bank.read_west$_SDFF_PN0_/SI
    [INFO RSZ-0032] Inserted 22559 hold buffers.

    [INFO RSZ-0046] Found 4944 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -89.147 | -88686.805 | u_xbar_east.half_data[1001]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 11533 hold buffers.

Functional paths now take 2,477 more buffers than before. Before, 5,156
buffers on a flop output served its scan link and its logic at once, and
with the scan link gone the logic's own hold needs are counted alone. The
tree itself is the same within about a picosecond: ``clk`` reaches the
flops at 613.2 ps against 612.6 ps (slow corner), and the macro feeds and
the ``axi_clk`` chain come out alike.

The other figures after the tree are listed below (placement parasitics,
setup at SS, hold at FF, ``scan_en`` and ``test_mode`` free).

============================  =================  ================
Figure                        top-cts-4          this run
============================  =================  ================
setup WNS / TNS (ps)          -14.4 / -14.4      -15.4 / -21.1
hold WNS / TNS (ps)           +4.9 / 0           +4.0 / 0
cells after the tree          81,455             70,402
scan links across two leaves  10,281             83
scan links across the row     30                 8
clock tree stage              25 min, 8 threads  8 min, 4 threads
============================  =================  ================

The worst setup endpoint is still ``u_collector.u_skid.u_out_icg``'s
enable, the one setup miss of top-cts-4's tree stage.

4 Links across the slice row
============================

Before, every stripe of the old order ran from the south band to the bank
rows and back, and 30 scan links crossed the slice row, for example
``u_xbar_l2.rdrsp_data[224]`` at (66.7, 196.7) to
``u_ref_dist.port[0].data[64]`` at (52.1, 40.9). The eight links that cross
it now are listed below, from the stitch stage's log and placed after the
tree. The floorplan can place their two ends at the row's edges.

=====  =============================================  ==============  ==================================  ==============
Chain  From                                           at (um)         To                                  at (um)
=====  =============================================  ==============  ==================================  ==============
3      ``u_ref_dist.port[0].data[237]``               (83.5, 42.0)    ``u_target_skid.out_data[3]``       (36.5, 198.6)
3      ``u_write_queue.entry[0].data[4]``             (44.2, 229.4)   ``u_ref_dist.port[0].data[238]``    (84.1, 43.3)
4      ``scan_in[4]``                                 (0.1, 24.3)     ``u_write_queue.entry[0].data[0]``  (43.5, 228.0)
4      ``u_write_queue.beat_row[5]``                  (157.8, 216.7)  ``u_ref_dist.port[0].data[242]``    (83.6, 43.6)
5      ``scan_in[5]``                                 (0.1, 24.5)     ``u_xbar_l2.rdrsp_data[262]``       (156.7, 217.8)
5      ``u_arbiter.queue[3].u_queue.entry_data[17]``  (178.0, 213.7)  ``u_ref_dist.port[0].data[255]``    (82.4, 43.9)
6      ``scan_in[6]``                                 (0.1, 24.7)     ``u_xbar_east.half_data[31]``       (178.8, 214.8)
6      ``u_xbar_l2.rdrsp_data[983]``                  (253.2, 194.3)  ``u_ref_dist.port[0].data[251]``    (82.3, 43.3)
=====  =============================================  ==============  ==================================  ==============

Four chains hold northern flops, since the north side holds 8,400 of the
top's 16,391 flops and an even cut gives it 3.6 chains. The scan ports are
all on the west edge in the south band, so each of those chains crosses
twice, and eight crossings is the least that the balance allows. Flop
names are the netlist's (``$_DFF_P_`` and like suffixes left out).

5 Scan shift simulation
=======================

scripts/scan_shift.py needed no change for the new structure, since it
drives and samples all twelve ``scan_in`` and ``scan_out`` ports and
counts the slices' flops through the hierarchy. It now also fails on the
stitch stage's warning that a slice chain is not connected.

This run's netlist comes from the RTL before the slices' chains were
connected, so its chains 8 to 11 would not flush. The netlist written from
this run's tree database was therefore copied with the connections that
the new RTL makes (``scan_in[8 + s]`` into ``u_slice<s>``'s ``scan_in[0]``,
its ``scan_out[0]`` into its ``scan_in[1]``, its ``scan_out[1]`` onto
``scan_out[8 + s]`` in place of the tie cell), and the stitch log's four
warnings were replaced by the lengths that the stage prints once the
connection is there. On that copy with the routed slice netlist, in
Icarus (1,430 s), every chain flushes and carries its pattern::

    Chain    Length    Flow  Parity  Checked  Wrong  Unknown
    0          2328    2328       0     8408      0        0
    1          2329    2329       1     8407      0        0
    ...
    7            89      89       1    10647      0        0
    8          2265    2265       1     8471      0        0
    ...
    11         2265    2265       1     8471      0        0
    scan_shift: chains hold 25451 flops, the netlists have 25451 scan flops
    SCAN SHIFT PASS

With ``--move-si 100,200`` on the same copy, the SI pin of scan flop 100
(counted in file order) takes the net of scan flop 200, and the check
fails::

    5          1202    2329       0     9534      0        0
    chain 5: 1202 flops, the flow reports 2329
    chain lengths add up to 24324, not 25451
    SCAN SHIFT FAIL

These runs stand in for the routed netlists of the rebuild, which do not
exist yet.

6 Slice
=======

The slice's chains are stitched by its global placement stage, and they
still follow placement alone there. The same grouping was tried on a copy
of that stage: each half of the slice's flops, west and east, is grouped by
leaf, the groups of the half's west part going north by mean height and
those of its east part coming back south. The slice flow then ran from the
slice's grid database through repair, detailed placement and its tree, at
two threads on cores 4 and 5, against the slice's own databases of the
signed-off build. Its hold buffers after the tree are listed below.

===============================================  ==========  =========
Class                                            signed-off  trial
===============================================  ==========  =========
scan link, same clock gate                       82          191
scan link, both on the free clock                135         136
scan link, different clock gates                 192         5
scan link, gated and free                        221         2
scan link from a scan_in port                    7           6
scan link within a leaf, and logic               113         219
scan link between two leaves, and logic          492         0
functional, D pins                               10          38
functional, logic inputs                         469         637
functional, from an input port                   2,285       2,301
SRAM inputs                                      60          56
all                                              4,066       3,591
===============================================  ==========  =========

Scan links across two leaves fall from 573 to 20, and the tree stage
inserts 2,777 hold buffers against 3,244. The slice's main class is its
input ports, about 530 registers whose budget counts from the early mean
arrival. The chains keep 1,133 and 1,132 flops, and the slice's floorplan
check passes on the trial's placement. After the tree, setup reads
+27.3 ps against +29.7 ps, and hold reads -1.2 ps against +13.3 ps. The
one hold miss is a scan link within the free clock, from
``u_dot.g_level[6].g_register.state[325]`` to ``state[316]``, with 37 ps
of skew. Hold repair had left it at +15.0 ps, and the final detailed
placement moved it. The trial's stage is not in the flow.

7 Not run or not checked
========================

Global and detailed routing, sign-off and the project's checks were not
run on this run's database, so its timing figures are the flow's estimate
with placement parasitics. The crossing links are not yet placed at the
row's edges, and their wires are not routed. The RTL that connects the
slices' chains was not in this run's netlist, so the scan shift simulation
ran on an edited copy (section 5), and the stitch stage's check of that
connection has been seen only to warn. The slice's trial order is not in
its flow, and the trial's one hold miss after the tree (section 6) was not
followed to global routing.

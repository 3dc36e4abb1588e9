====================================================================
top-pdn-1: supply via stacks within the kit's rules, south VDD bumps
====================================================================

Sign-off of run top-route-2 left two misses on the top's supply grid: 472
M6.W.2 and 91 V7.M7.EN.1 markers on the via stacks from M5 to M8, and a
static VDD drop of 2.49% along the south edge against the top's 2.0% share.
The grid stage was run again on top-route-2's database before the grid
(2_3_pins) in a scratch folder, the kit's KLayout deck was run on windows of
its supply shapes (section 2), and the drop was read by sign-off's IR check
and estimated by OpenROAD (section 3). The full top flow was not run.

1 Cause and fix
===============

pdngen filled each crossing of a 0.12 um M5 strap and a 1.6 um M8 strap
with one via array per cut layer, 20 rows of V5 and V6 and 21 of V7 at the
78 nm cut pitch:

::

    4180 VIA56_20_1_78_78             M5 120 x 1536, M6 46 x 1536 nm
    4180 via7_8_120_1600_21_1_78_78   M7 32 x 1592, M8 120 x 1592 nm, M7 enclosure 0
    M6.W.2 polygon: (241.570,9.047; 241.570,10.583; 241.624,10.583; 241.624,9.047)
    V7.M7.EN.1 polygon: (231.262,11.619; 231.262,11.651; 231.294,11.651; 231.294,11.619)

M6 runs horizontally, and the deck allows at most 640 nm of it across the
layer, so every stack broke M6.W.2. The V7 array filled the strap's full
height, so its end cuts had no M7 past them. pdngen builds one array per
crossing and cannot split it. A trial with ``-split_cuts`` on M6 and M7 gave
single cuts whose M6 and M7 islands (54 x 32 nm and 32 x 54 nm) are below
the technology LEF's minimum area of 2,188 nm2. It was set aside on that
reading of the LEF, without a run of the router's checker. The stacks now take ``-max_rows 8`` in the core, SRAM
and slice grids: 600 nm of M6, and 11 nm of M7 past the last V7 at both
ends. The V6 pitch of 78 nm and the V8 pitch of 114 nm are unchanged.

With the 1.6 um M8 straps kept, eight rows left 40% of the cuts and raised
the estimated drop by about 0.45 points on both rails (section 3). The M8
straps are therefore 0.64 um wide, the widest strap that an eight-row stack
fills, and stand in pairs 3.6 um apart over the whole core and the slices
(10.8 um in the core and 5.4 um over the slices before). The deck wants 1 um
between long M8 edges, so a pair and its gap take at least 3.28 um. The
slice row's middle is still straddled by a pair. The stack count rises from
4,336 to 8,819, but each stack's M6 and M7 are 600 nm tall instead of
1,536 and 1,592 nm, so the stacks cover about 20% less M6 and M7 than
before. The M8 to M9 arrays have 5 rows of V8 instead of 14.

The lowest bump row, 9.1 um from the south edge, now also has VDD bumps in
the VDD columns (scripts/bump_sources.py). The south band's cells were 25 to
37 um from the nearest VDD row, while VSS had a row at 3 to 15 um. The M9
straps are unchanged, so the generator gives the same feed points on the
rebuilt grid as on top-route-2's database::

    bump_sources: VDD has 56 bumps and 672 feed points
    bump_sources: VSS has 42 bumps and 504 feed points

2 DRC on the supply shapes
==========================

Each window is 12 x 12 um and holds the VDD and VSS wires, vias and the
macros' supply pins within 1 um of it, streamed to GDS and checked with the
flow's KLayout deck for the kit. Markers are counted where they touch the
window. The windows were chosen so that each kind of stack is covered:

========  =====================  ==================================
Window    Box (um)               Stacks
========  =====================  ==================================
south     170, 20 to 182, 32     core grid over the south band
edge      230, 0 to 242, 12      core grid at the south edge
crossbar  120, 210 to 132, 222   core grid in the crossbar band
channel   120, 264 to 132, 276   core grid in a bank channel
sram      140, 260 to 152, 272   SRAM grid over pair 1's east SRAM
slice     190, 110 to 202, 122   slice grid over u_slice2
========  =====================  ==================================

The judged markers in each window are listed below for the earlier grid,
for eight-row stacks on the 1.6 um straps, and for the flow's grid:

========  ====================  =====================  ==========
Window    Earlier grid          Eight rows, 1.6 um     Flow
========  ====================  =====================  ==========
south     3 M6.W.2              0                      0
edge      4 M6.W.2,             0                      0
          2 V7.M7.EN.1
crossbar  2 M6.W.2              0                      0
channel   2 M6.W.2              0                      0
sram      9 M6.W.2              0                      0
slice     10 M6.W.2,            0                      0
          2 V7.M7.EN.1
========  ====================  =====================  ==========

Every window also has markers of V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and
V7.M8.AUX.2, rules that sign-off counts as broken by stock blocks too and
does not judge (in the flow's grid, for example, 54, 90, 51, 51, 168 and
108 V5.M6.AUX.2 markers). No other rule has a marker. The flow's grid was
made by flow/top/pdn.tcl as it stands with this record, and its shapes in
every window are the same as those of the trial checked.

3 Static drop
=============

``signoff run`` with ``--only ir`` (signoff 1.6d) on top-route-2's routed
database, with the new [power] sources and the earlier grid::

    FAIL  ir           1 of 2 items passed, 1664 s
            fail drop/VDD: 2.1491 % (at most 2), 15 mV at clkload1213 (238.302, 2.43)

VSS read 1.83%, as before. The drop over the south band fell from 17.4 to
15.0 mV in its worst 25 um tile, and by 1.1 to 2.4 mV in the other tiles
along the south edge east of x = 175 um. Most of what remains lies below
M8, where the M5 straps carried the south band's current up to 5.4 um to a
stack. The estimate below supports this. With the M8 pairs 3.6 um apart,
the worst cell outside the slices drops 8.3 mV (in the bank band) where it
dropped 14.3 mV in the south band before.

Grids that change straps have no sign-off figure until the top is rebuilt.
They were estimated by OpenROAD's ``analyze_power_grid`` on top-route-2's
database with its signal wires removed and the grid built again by pdngen,
with placement parasitics at TT, sign-off's workload activity from the run
above, 19.4 mW for each slice and 1.5 mW for each SRAM:

==========================================  ==========  ==========  =============
Grid and bumps                              VDD         VSS         Worst point
==========================================  ==========  ==========  =============
1.6 um M8, no south VDD row (top-route-2)   2.37%       1.87%       south edge
1.6 um M8, south VDD row                    2.04%       1.87%       south edge
1.6 um M8, eight-row stacks, south row      2.48%       2.42%       slice pins
0.64 um M8 at 3.6 um, eight-row stacks,     2.21%       2.21%       slice pins
south row (flow)
==========================================  ==========  ==========  =============

The estimate read 0.12 and 0.11 points under sign-off's VDD figure on the
first two rows, and 0.04 points over on VSS. On the flow's grid the south
band's worst cell drops 8.3 mV or less, and the worst points are the slices'
supply pins (u_slice1 at 15.5 mV on VDD, u_slice2 at 15.5 mV on VSS),
against 13.7 and 13.1 mV with the earlier 20-row stacks. The slices' share
of the drop rose because each of their M5 pins now meets 12 cuts per rail
in 5.4 um of height instead of 20.

4 Not run or not checked
========================

- The top was not rebuilt. The flow's grid has no sign-off IR figure, and
  its estimate (2.21% on both rails) is over the top's 2.0% share, so ir
  stays open. More cuts at the slices' pins would need a stack that pdngen
  does not build, such as two eight-row arrays under one wide M8 strap.
- The deck ran only on the six windows of section 2, on the supply shapes
  and the macros' supply pins. Cells, signal wires and fill were left out,
  so spacing from the stacks to signal routing is checked only at the next
  sign-off. The router's checker and LVS were not run on the new grid.
- The effect of the denser stacks on routing over the crossbar band and the
  slices was not measured.
- The estimates use placement parasitics at TT and a fixed slice power.
  Current density is not judged.

=====================================
Shannon-CORR Integration Notes
=====================================

``shannon_corr`` is delivered as one hard macro of 336.528 x 342.360 um
(run top-route-9) that holds the line store, the crossbar, the control and
four hardened ``corr_slice`` partitions. It is routed on M1 to M7 with its
supply mesh on M8 and M9, and it is clocked at 1.0 GHz. The chip carries two
units, one per camera pair. Each unit abuts its own stream switch on its
south edge and takes its registers, test access, clocks and resets on its
west edge. The north and east edges carry no signal pins.

Both levels are signed off: sign-off gives SIGNOFF PASS for ``corr_slice``
(run slice-route-4) and for ``shannon_corr`` (run top-route-9), and every
project check passes on the routed netlists. Section 11 lists the known
weaknesses.

1 Instances on the chip
=======================

The two instances share nothing but the clock source, the resets and the
supplies. Each has its own streams, its own AXI4-Lite port and its own scan
ports. What the chip's floorplan must give each instance is listed below.

==========================  =============================================================
Item                        Requirement
==========================  =============================================================
Outline                     336.528 x 342.360 um, orientation R0, nothing placed or
                            routed over it on M1 to M9
South edge                  abutted by the instance's own stream switch, with the pin
                            order of section 2
West edge                   a routing channel to the AXI4-Lite interconnect, the test
                            controller and the clock and reset sources (section 3)
Bumps                       a VDD and a VSS array over the whole die, at least as dense
                            as the one that sign-off used (section 6)
Clocks                      ``clk`` and ``axi_clk`` from one source, edge-aligned at the
                            instance's ports (section 4)
==========================  =============================================================

A mirrored instance (MY) would reverse the south edge's pin order, so the
stream switch's own order would no longer match. An instance can be
mirrored only together with a mirrored switch.

2 South edge and the stream switch
==================================

The stream switch abuts the south edge with no channel between them. Its
pins must face the unit's pins one to one, in the order of the Shannon-CORR
Pin Plan, section 1: ``tgt_data[0]`` to ``tgt_data[255]``, ``tgt_valid``,
``tgt_ready``, then the same for ``ref_`` and ``cost_``, from west to east.
The pins' placement in the routed database is listed below.

==================  ==============================================================
Property            Value
==================  ==============================================================
Count               774
Position            on the die's south edge, from x = 1.308 um (``tgt_data[0]``)
                    to x = 335.248 um (``cost_ready``)
Pitch               0.432 um, the core's 334.4 um width shared evenly
Layers              M5 and M7, alternating, with ``tgt_data[0]`` on M5
Pin size            0.024 x 0.192 um on M5, 0.032 x 0.256 um on M7
==================  ==============================================================

``scripts/check_top_floorplan.py`` reads the pin plan's tables and fails on
any port that is off its edge or out of its order in the database (``make
top-floorplan-check``).

The three streams are valid/ready streams on ``clk``, as specified in the
Shannon-CORR Interface, section 1.2. Every ready and valid output of the unit
comes from a flop. The outside delay that the switch may take on each
stream, in the ``func`` mode, is listed below. Each budget counts from the
mean clock arrival at the unit's port registers, with a ``BUFx2_ASAP7_75t_R``
driving every input and 4 fF on every output.

===============================  ==========  ================  =================
Ports                            Clock       Input delay (ps)  Output delay (ps)
===============================  ==========  ================  =================
``tgt_valid``, ``tgt_data``,     ``clk``     450               450
``tgt_ready``
``ref_valid``, ``ref_data``,     ``clk``     400               400
``ref_ready``
``cost_ready``, ``cost_valid``,  ``clk``     500               500
``cost_data``
===============================  ==========  ================  =================

3 West edge
===========

The west edge carries 136 pins from 2.1 um to 28.0 um above the die's south
edge, 0.192 um apart on M4 and M6, alternating. Their groups are given in
the Shannon-CORR Pin Plan, section 2. From south to north they are the
clocks and resets, the AXI4-Lite write, response, read address and read data
channels, and the test ports. The budgets at these ports are listed below.

=====================================  ============  ================  =================
Ports                                  Clock         Input delay (ps)  Output delay (ps)
=====================================  ============  ================  =================
``s_axi_*``                            ``axi_clk``   900               900
``rst_n``                              ``clk``       500               -
``axi_rst_n``                          ``axi_clk``   500               -
``scan_in``, ``scan_en``,              ``clk``       500               500
``test_mode``, ``scan_out``
=====================================  ============  ================  =================

These are the ``func`` budgets. In the ``shift`` mode every port's budget
is 4,000 ps of the 10 ns period.

The AXI4-Lite slave has a 12-bit address and 32-bit data and no protection
ports (Shannon-CORR Interface, section 1.3). Each instance needs its own
address window on the chip's interconnect. ``scan_en`` and ``test_mode``
are held at 0 in ``func`` and at 1 in ``shift``. While ``test_mode`` is 1
the SRAM chip enables are held low, so no frame may run.

4 Clocking
==========

``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) must come from one source. Each
rising edge of ``axi_clk`` coincides with every other rising edge of ``clk``,
both with a 50% duty cycle. Every transfer between the two clocks is a
single-cycle synchronous path with no synchronizer, timed with 1.0 ns in
each direction (Shannon-CORR Specification, section 4.1).

The unit was closed with both clocks ideal and aligned at its ports and with
30 ps of setup and 8 ps of hold uncertainty on each. The chip must therefore
deliver ``clk`` and ``axi_clk`` to the unit's two ports with their skew and
jitter inside those figures. The unit's own clock trees start at the ports.
Its timing models carry that insertion delay inside their arcs and no source
latency, so the chip's tree treats the two ports as plain sinks.

In the ``shift`` mode both clocks run at 100 MHz (10 ns), still from one
source and edge-aligned, with ``scan_en`` and ``test_mode`` at 1.

5 Resets
========

Both resets are active low and synchronous, and each is registered by one
flop at entry, so the clocks must run while a reset is asserted. Each reset
can be asserted alone. The core reset reaches the AXI slave first, which
stops taking handshakes, and the core logic follows a few cycles later. At
release the core logic leaves reset first. The cycle-exact behaviour at the
ports, including the first cycle in which each port takes a transfer after
release, is given in the Shannon-CORR Interface, section 5.

The minimum assertion of each reset is listed below. The figures are those
of the Shannon-CORR Specification, section 4.3, which governs where the two
differ, and this table is the only place in this document that gives them.

===============  ============  ========================
Reset            Domain        Minimum assertion
===============  ============  ========================
``rst_n``        ``clk``       4 ``clk`` cycles
``axi_rst_n``    ``axi_clk``   2 ``axi_clk`` cycles
===============  ============  ========================

A sequence that serves both the power-up and a later restart is as follows.

1. Run both clocks and assert ``rst_n`` and ``axi_rst_n`` together, each for
   at least its minimum.
2. Release both. The order is free.
3. Write HEIGHT, DILATION and SHIFT, then CONTROL.COMMIT. The core reset
   clears the pending configuration but keeps the AXI registers, so a COMMIT
   is needed after every ``rst_n`` (Shannon-CORR Specification, section 4.3).
4. Restart both streams at a frame boundary.

6 Supply grid and IR drop
=========================

The unit's supply pins are its M9 straps, VDD and VSS in pairs 5.556 um
apart, with a strap under the middle of every bump column. M8 pairs 0.64 um
wide cross them 3.6 um apart over the whole core, and one pair straddles
the slice row's middle. Via stacks join the M8 straps to the core's M5
straps, to the M5 straps over the SRAMs and to the slices' M5 supply pins.
M6 and M7 carry no supply strap (Shannon-CORR Specification, section 6.3).

Sign-off fed the grid from a bump array that ``scripts/bump_sources.py``
generates from the routed grid into the ``[power]`` table of
``signoff/shannon_corr.toml``. The array is listed below.

=====  =====  ==================  =======================  ===========
Rail   Bumps  Columns x (um)      Rows y (um)              Feed points
=====  =====  ==================  =======================  ===========
VDD    56     25 to 325, step 50  9.1, and 34.1 to 334.1   672
                                  step 50
VSS    42     50 to 300, step 50  9.1 to 309.1, step 50    504
=====  =====  ==================  =======================  ===========

Each bump is taken as a 16 um pad over the M9 straps, with feed points 4 um
apart along every strap of its net under the pad. The rows are set from the
slice row, whose middle lies 10 um above a VSS row and 15 um below a VDD
row. The chip's bump array over each instance must match these positions
relative to the unit's origin, or be denser, for the figures below to hold.

The static drop limit of 3% per rail is shared between the levels, since
their drops add. The shares and the current figures are listed below. Both
figures count from the feed points, so the drop in the package and in the
chip's bump connection comes on top.

=================  =====  ==============================================  ==============
Level              Share  Measured                                        Run
=================  =====  ==============================================  ==============
``corr_slice``     1.0%   VDD 0.11%, VSS 0.22%, SRAM power from its view  slice-route-3
``shannon_corr``   2.0%   VDD 1.42%, VSS 1.393%                           top-route-9
=================  =====  ==============================================  ==============

Each SRAM is taken as 1.5 mW at full read rate. Sign-off's power figure for
one unit is 186.9 mW in the workload run at TT, each slice 18.97 mW of it
(run top-route-9).

7 Partition budgets and flat timing
===================================

Every slice port has a flop next to its pin, and the top drives and samples
every slice port from a flop. One set of budgets holds in all four slice
placements. The slice is built and signed off with the budgets listed
below, counted from the slice's mean clock arrival (Shannon-CORR
Specification, section 5).

===========  ===========  ===========
Budget       ``func``     ``shift``
===========  ===========  ===========
input max    550 ps       4,000 ps
output max   700 ps       4,000 ps
input min    -20 ps       -20 ps
output min   -40 ps       -40 ps
===========  ===========  ===========

Flat timing of the routed top with its four routed slices (``make
flat-timing``) reads both netlists, gives each slice copy its own
parasitics, and times ``func``, ``shift`` and ``shift`` with the test
ports free at SS and FF. On the final netlists (run top-route-9) every
session passes. Every path from the top into a slice meets setup by
296.4 ps and hold by 35.2 ps or more, and every path out of a slice meets
setup by 412.9 ps and hold by 23.9 ps or more. The top presents slice
inputs between -9.1 ps (FF) and 317.4 ps (SS), inside the input budgets.
The specification's section 5 gives the figures for each placement and the
window that flat timing supports for each budget.

8 Scan
======

Every flop is a scan flop (``SDFH``), and its scan path inverts, since the
cell has only QN. The end registers of chains 8 to 11 are the exception:
each takes its SI from the net on its D and does not invert its chain. The
unit has twelve chains on ``scan_in[0]`` to
``scan_in[11]`` and ``scan_out[0]`` to ``scan_out[11]``, shifted at 100 MHz
with ``scan_en`` and ``test_mode`` at 1. Each chain stays in one clock
domain. The chains are listed below, with their lengths from the
Shannon-CORR Specification, section 4.5, which governs them.

=======  ===========  ==========================================================  ============
Chains   Clock        Contents                                                    Flops
=======  ===========  ==========================================================  ============
0 to 6   ``clk``      the top's own flops, stitched by the flow                   2,408 or
                                                                                  2,409
7        ``axi_clk``  the top's own flops, stitched by the flow                   89
8 to 11  ``clk``      chain 8 + s through ``scan_in_q[s]``, both chains of        2,267
                      ``u_slice`` s and ``scan_out_q[s]``
=======  ===========  ==========================================================  ============

The lengths are those of the routed netlists, 26,015 flops in all, read by
the scan shift simulation of the routed top with its routed slices (run
top-route-8). It flushes every chain and shifts a pattern through it with
``scan_en`` and ``test_mode`` at 1, and every chain passed with no
mismatch and no unknown value. Each slice holds two chains of 1,133 and
1,132 flops. The parity that a test program needs for each chain follows
from the number of its flops that invert: chains 3, 6, 7 and 8 to 11 invert
an odd number of times, and the others an even number.

9 Views
=======

``make slice-views`` and ``make top-views`` write each level's views from
its final database into ``build/corr_slice/views`` and
``build/shannon_corr/views``, one openroad session each. Each folder also
holds a notes file, written by ``scripts/view_notes.py``, that names the
database, the corner and the mode of every view. The notes are written only
when every view is present and each corner's timing model is faster than the
one before it. The views of each level are listed below.

======================  ======================  ================================================
File                    View                    Made from
======================  ======================  ================================================
NAME.gds                layout                  the final database, streamed with the cells'
                                                layouts (the slice's GDS merged in the top's)
NAME.lef                abstract                the final database, obstructions on the routed
                                                layers, supply pins on M5 (slice) or M9 (top)
NAME.v                  netlist                 the final database
NAME_CORNER.lib         timing model            the final database with one corner's cells,
                                                from the flow's constraints without
                                                ``set_driving_cell``
NAME_CORNER.spef        parasitics              the final database, extracted with the kit's
                                                rules
NAME_MODE.sdc           constraints             the flow's constraints in the mode, resolved on
                                                the final database
======================  ======================  ================================================

The corners and modes are listed below.

================  ==================  ===============================================
Corner or mode    Conditions          Notes
================  ==================  ===============================================
``slow``          SS, 0.63 V, 100 C   setup
``typical``       TT, 0.70 V, 25 C    power
``fast``          FF, 0.77 V, 0 C     hold
``func``          ``clk`` 1.0 ns,     ``scan_en`` and ``test_mode`` at 0 by case
                  ``axi_clk`` 2.0 ns  analysis
``shift``         every clock 10 ns   ``scan_en`` and ``test_mode`` at 1 by case
                                      analysis
================  ==================  ===============================================

Each timing model is written in a session with only its own corner loaded,
because with several corners loaded the fast model took the slow corner's
clock-to-output and would hide hold misses at the next level. The models are
written from the flow's constraints, with ``func`` clocks and the test ports
free, and without the driving cell, which would otherwise be counted into
every arc. The top's models read the slice's model of the same corner.

The kit has one set of extraction rules, so the three parasitics files of a
level are equal apart from their date line, and equal to sign-off's own
extraction of the same database.

The mode constraints are written by ``write_sdc`` after the flow's SDC has
been read with sign-off's mode name, with every corner loaded. Their port
budgets count from one register clock pin (``-reference_pin``), the one
nearest the mean clock arrival at all three corners. They therefore apply
to the unit's netlist with its parasitics, not to the timing models. They
are meant to be read with one corner loaded in each session, as sign-off
reads them, because a session with all three corners loaded reports a lower
hold slack at the top than sign-off does.

10 Estimates
============

``fakeram7_64x256`` has one timing view, at the typical corner, and no
layout. The views and figures that rest on it are listed below.

- Every timing model of both levels and both modes' constraints time the
  SRAM paths from the typical view, with a cell derate of 0.90 early and
  1.10 late. Bank read and reference buffer paths at SS and FF are
  therefore estimates.
- The top's models take the slices' SRAM paths from the slice's models,
  which rest on the same view.
- Each SRAM is taken as 1.5 mW for power and IR drop.
- Both GDS files hold the SRAM as an empty cell. A chip GDS needs the real
  memory's layout in its place.

11 Known weaknesses
===================

Nothing of sign-off is open at either level. The weaknesses of the design
and of its evidence are listed below.

- SRAM paths are estimates (section 10).
- ``axi_clk`` reaches its registers 71.5 ps later than ``clk`` reaches the
  mean of its own at SS (601.4 against 529.9 ps, run top-route-9), so
  paths from ``clk`` into ``axi_clk`` have that much less hold margin. The
  last repair gave those paths 10 ps more hold margin, and they pass by
  44.0 ps or more at the AXI read data registers.
- Global route leaves 8 overflows on the top, 6 on M6, which the detailed
  router clears with no violation.
- The ECO that closed the top routes every signal net again in each of its
  three rounds, so a metal-only change has no incremental route.
- The kit's deck ran on 238 of the top's 1,190 windows and on 36 of the
  slice's 120.
- The scan shift simulation runs no capture cycle.
- A slice parasitics file of the wrong corner is caught by flat timing only
  through its file name, since the kit's files of all corners are equal.
- Flat timing's budget windows leave the slice's 550 ps input budget and
  its minimum budgets outside on the slice's side, while every boundary
  path has 296.4 ps of setup and 23.9 ps of hold slack or more
  (Shannon-CORR Specification, section 5).
- No port-level traffic can reach the last entry of a slice's read request
  queue while the slices run in lock-step. This is reasoned and not proven.
- The testbench does not check a counter wrapping at 2^32, HEIGHT above 32,
  the exact first cycle of a transfer after a reset, scan shift, or frames
  run with ``test_mode`` high. Two mutants (the reference write valid
  inverted at a slice port, and a bank output clock gate enable forced on)
  are seen by no functional run.
- The top's abstract obstructs M9 over the whole die, including the area of
  its own M9 supply pins.
- The timing models are written from the flow's constraints, with the test
  ports free, and not one for each mode.
- The views of both levels are written by two scripts of the same form, one
  for each level.

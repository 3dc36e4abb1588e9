============================================================================
top-route-3: the rebuilt top to global route, crossings register to register
============================================================================

The top was rebuilt from synthesis with the RTL of rtl-crossing-1 (every
crossing of the slice row register to register, the slices' scan chains
in the RTL, the stream readies held low from the first reset delay flop),
the scan order of scan-order-1, the grid of top-pdn-1, crossing and port
registers placed by the floorplan script, and clock tree leaves of 16
sinks. It was judged at global route. Detailed routing, the ECO and
sign-off were not run in this record. All stages ran at eight threads.

1 Placement attempts
====================

Three placements failed before one was legal, each at detailed placement::

    [WARNING DPL-0004] Placed in rows check failed (526).
    [WARNING DPL-0005] Overlap check failed (18).
    ... u_write_launch.link_data[114] (SDFHx4_ASAP7_75t_L) overlaps PHY_EDGE_ROW_159_2_Right_5371
    [WARNING DPL-0005] Overlap check failed (31).
    ... u_write_launch.link_data[104] (SDFHx4_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_151_6968

The rows nearest the slice row are cut into short pieces within the
slices' halo (y 42.66 to 44.82 um and 193.32 to 195.21 um), and the first
script took one row piece per height, so that its three row levels fell on
one height. The script now uses only heights whose rows span the core's
full width (south 42.39, 41.85 and 41.31 um, north 195.48, 196.02 and
196.56 um) and moves a register east past any tap or end cell. The repair
stage had also stopped on EST-0104, since the registers were resized after
its parasitics were estimated; they are now made SDFHx4 by the floorplan
script, before global placement.

2 Global route
==============

Two placements reached global route. In the first, only the crossing
registers were fixed. In the second, each stream skid's two registers of
every bit were also placed under that bit's pin in the south band's lowest
rows (1,536 registers), as the plan's port bands ask. Figures are from the
global route stage (SS setup with the test ports held in ``func``, FF hold
with them free, global route parasitics, before any hold repair there).

==========================================  ===============  ===================  ===================
Figure                                      top-cts-4        crossing registers   and port registers
==========================================  ===============  ===================  ===================
Hold buffers after the tree                 23,369           10,846 (tree stage)  10,537
Setup after the tree, placement RC (ps)     -                +12.1                -42.1
Setup at global route (ps)                  -10.1            -151.8               -47.0
Hold at global route (ps)                   -34.3            -57.1                -48.3
Overflow                                    15 (14 on M6)    27 (21 on M6)        12 (6 on M6)
Crossing nets over 256 ps                   -                6 of 285             6 of 286
Worst crossing net (ps)                     -                458.2                412.3
Top's own cells at global route             81,455 (tree)    -                    67,113
==========================================  ===============  ===================  ===================

The report lines of the second run::

    crossing nets 286: 6 over the 256 ps budget, worst 412.3 ps at scan_enable_tree_2_15/A
    overflow Total resource  9475210 demand  1989427 usage  21.00% overflow     12
    worst slack max -47.00
    worst slack min -48.26

The worst nets over the budget belong to the scan-enable tree, whose
clusters are formed by location with no regard to the slice row, so that
some of its level-0 and level-2 buffers drive loads on both sides. The
stage gave those drivers no stronger cell, since they are already BUFx6f
or BUFx12f. The crossing register pairs were not reported one by one, and
the report names only the worst net. The fix is to split the
tree's clusters at the row (repair.tcl), so that only its trunk crosses.

3 Worst paths
=============

The worst setup path in both runs ends on the enable of the cost skid's
output clock gate, from the ``cost_ready`` port::

    500.00 1205.08 ^ input external delay
     37.58 1320.46 v _72366_/Y (NOR2x2_ASAP7_75t_SL)
      7.30 1353.76 ^ u_collector.u_skid.u_out_icg.u_icg/ENA (ICGx1_ASAP7_75t_R)
    -69.16 1306.76   library setup time
                 -47.00   slack (VIOLATED)

The port budget counts from the mean register arrival (705 ps here), while
the gate's own clock pin is reached about 300 ps earlier, ahead of the
three buffer levels under it that feed its 261 registers. Of the
cycle, 500 ps go to the budget, 300 ps to the gate's early clock and 69 ps
to its setup, which leaves about 100 ps for the logic and wire from the pin
to the gate. In the first run the gate's logic stood 170 um from the pin
(-151.8 ps). With the port registers under their pins the logic is short
(148 ps from pin to gate), and the miss is the gate's early clock. The fix
planned is to clone a gate whose enable comes from a port into one gate per
register cluster, so that it drives one leaf level and its clock pin comes
close to the register arrival.

The worst hold path ends on an SRAM's input (50 ps hold in its view) from
its address register, with the SRAM's clock feed on a 53.8 fF wire (317 ps
of slew at the pin in the first run). SRAM input hold was mended by the ECO
in top-route-2, and the tree stage's feed of the upper bank row's SRAMs
came 160 to 200 ps after its target in both runs, as it did in top-cts-4.

4 Not run
=========

Detailed routing, the ECO stage (its incremental form, top-eco-1), the GDS,
sign-off and the project checks on these netlists were not run, because
the setup miss above and the scan-enable crossings are fixed before the
layout at placement, not after routing. The pictures of the second run are
shannon_corr_grt5.png and shannon_corr_grt5_congestion.png.

=======================================================================
top-route-5: the top rebuilt on the signed-off slice, routed and ECO'd
=======================================================================

The top was rebuilt from its floorplan on the views of the signed-off slice
(slice-route-2) with the flow of commit e10003f: every crossing driver made
strongest at global route, the clock tree's leaf clusters held to 50 um,
and the ECO's retry after DRT-1231. Its global route is section 6 of
top-route-4. This record covers detailed routing, the ECO stage with the
retry of commit 3f7e57e, and what the routed database shows. Detailed
routing ran at 14 threads, the ECO at ten, every other stage at eight.

1 Detailed route
================

The router ended with 0 violations after eight iterations in 64 minutes
(29,859, 4,730, 3,083, 64, 14, 4, 4 and 0 violations), with 1,132,019 um
of wire. Global route had left 14 overflows (9 on M6, 5 on M4). The routed
database is shown in shannon_corr_route5.png.

2 The routed database before the ECO
====================================

The extraction of the routed database in a session of its own gave the
figures below, read by the ECO stage at SS and FF (flow SDC, test ports
free):

==========================================  ================================================
Figure                                      Value
==========================================  ================================================
Setup                                       -75.2 ps at ``scan_out[11]``, -20.9 ps at
                                            ``scan_out[10]``; every other endpoint +14.9 ps
                                            or more (an SRAM's write data)
Hold                                        -57.7 ps into ``u_axi_slave.s_axi_rdata[31]``
                                            (axi_clk), -39.4 ps into the collector's costs
                                            (clk); TNS -2,635 ps
Slew and capacitance                        103 pins over their limits, worst 434.9 ps at
                                            ``_67192_/A`` against 320 ps
==========================================  ================================================

2.1 Output paths of chains 10 and 11
------------------------------------

The path from ``u_slice3``'s ``scan_out[1]`` to ``scan_out[11]`` reads::

    395.4  u_slice3/clk
    895.4  u_slice3/scan_out[1]   (500.0 ps, 27.8 fF)
    968.0  place15356/Y  BUFx6f
   1059.5  wire3710/Y    BUFx16f
   1100.0  output16666/Y BUFx6f
   1025.1  required: reference register at 555.1 ps, 30 ps uncertainty, 500 ps budget

With extracted parasitics, the reference register's clock came 100 ps
earlier than the global route's estimate (655.6 ps) and the slice's clock
pin 44 ps earlier (439.4 ps), so the miss grew from 30.9 to 75.2 ps. No
buffering of the 300 um run to the west edge recovers that much, and the
ECO's repair did not. This is review finding C6; its fix, a register at
each end of chains 8 to 11 beside its west pin, is built for the next run
(scan-ends-1).

2.2 Crossings of the slice row
------------------------------

Every pin that the ECO's repair left over the slew limit is the far end of
a crossing, on the north edge of the row. The seven worst are listed below:

=======================  ===========  ==============================  ============
Load at y = 196 um       Slew (ps)    Driver at y = 42 um             x (um)
=======================  ===========  ==============================  ============
``_67192_/A``, INVx1     434.9        ``place12541``, BUFx12f         233.2
``_67283_/A``, INVx1     415.9        ``place12386``, BUFx12f         236.9
``_67230_/A``, INVx1     407.0        ``place12583``, BUFx12f         99.7
``_67115_/A``, INVx1     400.2        ``place12455``, BUFx12f         180.4
``row_crossing_17_far``  399.7        ``row_crossing_17_near``,       8.4
                                      BUFx12f
``_67139_/A``, INVx1     398.5        ``place12482``, BUFx12f         96.6
``_67329_/A``, INVx1     353.5        ``place12493``, BUFx12f         76.8
=======================  ===========  ==============================  ============

Every driver is already a BUFx12f, so the wire itself limits. On
``row_crossing_6_near_net`` the extraction gives 34.6 fF and 5,378 ohm, of
which one segment of 4,769 ohm is the M7 run over the 148 um row: 32.2 ohm
per um. The platform's resistance for M7, which global route and the
repairs before routing use, is 12.5 ohm per um. Global route therefore
estimated every crossing at about 40% of its routed resistance, read the
worst at 281.0 ps, and passed 17 crossings that read 354 to 435 ps once
routed. The next run sets M7's resistance in the flow to the extraction's
value, so that global route judges the crossings, and routes the crossings
on a wider M7 rule, which lowers the wire's own delay for a driver as
strong as a BUFx12f (review finding C1).

This reading was wrong, as top-route-6 found from this run's routed DEF
and extracted SPEF. The 4,769 ohm segment is an M3 run in a channel
between two slices, not M7. A fit over 27,079 routed nets gives M3 31.3
ohm per um and M7 12.5, which is the platform's figure. 105 nets ran the
row's height on M3 or M5 in the channels and the row's end strips, and the
crossings over the limit were among them. Neither change above is made.

3 ECO stage
===========

The repair on the extracted parasitics inserted 134 buffers on 117 nets
for slew and capacitance, resized 5 cells, swapped one cell's threshold
voltage for setup and inserted 161 hold buffers and 16 tie cells. On its
own estimate it left hold at +10.0 ps (its margin), setup at -94.8 ps on
``scan_out[11]`` and 17 slew pins, those of section 2.2. The stage
reported::

    eco.tcl: 687 nets lost their wires to the incremental global route
    eco.tcl: 0 nets to route again, 64391 keep their wires

The incremental global route updates the route of every net whose pins the
repair changed, and in doing so removes that net's detailed wires. A buffer
put on a routed net of the slice's routed database in a scratch session
left that net and the new one without wires once the route was updated.
The 687 nets are those, and every other net kept its wires. This is why
top-route-4's ECO found no net left to route again, and it makes the stage
incremental without further change.

Detailed routing then stopped twice on DRT-1231 and went on after each
stop with the pin's net routed again from the start::

    [ERROR DRT-1231] Pin u_xbar_east.half_data\[284\]$_DFF_P_/SE does not have access point
    eco.tcl: attempt 1 stopped on u_xbar_east.half_data\[284\]$_DFF_P_/SE, wires of scan_enable_tree_north_0_376_net taken up
    [ERROR DRT-1231] Pin u_line_store.pair\[6\].u_bank.read_data\[48\]$_DFF_P_/SI does not have access point
    eco.tcl: attempt 2 stopped on u_line_store.pair\[6\].u_bank.read_data\[48\]$_DFF_P_/SI, wires of _11602_ taken up

The first stop came 10 minutes into the first pass, the second in the third
pass of the second attempt, 40 minutes in. Both pins belong to flops that
the repair left in place, on nets that kept their wires, and the first
attempt's stopping pin was routed without a stop in the second attempt.

The third attempt did not stop, but it did not converge either. Its
violations by pass are listed below with those of the earlier attempts and
of top-route-4's ECO, whose only attempt stopped in its third pass:

======================  ==========  ==========  ==========  ==========  ================
Attempt                 Pass 0      Pass 1      Pass 2      Pass 3      Last pass (64)
======================  ==========  ==========  ==========  ==========  ================
top-route-4, first      5,825       623         stopped     -           -
this run, second        9,373       4,599       stopped     -           -
this run, third         9,837       5,060       4,903       4,467       4,462
======================  ==========  ==========  ==========  ==========  ================

The 4,462 violations (2,002 shorts, 1,148 end-of-line keep-outs, 857
spacing, 211 cut spacing) lie all over the die, many between supply rails
or clock nets and the wires of cells that the repair did not move. A
detailed route that follows a stopped one in the same session therefore
starts from a worse state; why was not traced. The ECO database
(5_3_eco) is not signed off. For the next run the stage routes in a session
of its own from the repaired database (flow/top/eco_route.tcl), a stop adds
its pin's net to a retry list that the next session takes up, and every net
of a cell within a micron of a new or changed cell is routed again from the
start, so that such stops should not come (commits 74c596b and 3af6283).

4 Sign-off of the routed database before the ECO
=================================================

Since the ECO's database is not routed clean, the routed database before
the ECO was measured: the final stage and the GDS were made from it in a
scratch folder, and ``signoff run signoff/shannon_corr.toml --only
slack,clocks,electrical,macros,ir,power,routing,lvs,parasitics,corners,placement``
(signoff 1.6d) ran in a scratch checkout of commit 3f7e57e at 14 jobs. DRC,
the function checks, equiv and rtl were not run on it; they passed on
top-route-4's database, whose netlist this one shares up to the ECO.

==================  ========  =====================================================================
Check               Result    Detail
==================  ========  =====================================================================
lvs, routing,       PASS
parasitics,
corners, power,
placement
macros              PASS      the database's slice abstract is the signed-off slice's; only the
                              pending row, now removed, failed
slack               OPEN      setup -1.0 ps at SS (``cost_ready`` to ``u_collector.pixel_done``,
                              1 of 40,414 endpoints); output setup -50.4 ps (``u_slice3``'s
                              ``scan_out[1]`` to ``scan_out[11]``, review finding C6); hold
                              -57.7 ps at SS (95 endpoints, ``u_core_ctrl.stall_count[31]`` to
                              ``u_axi_slave.s_axi_rdata[31]``), -33.0 ps at TT, -39.4 ps at FF
electrical          OPEN      85 pins over the 320 ps slew limit at SS, 57 at TT, 82 at FF; worst
                              434.9 ps at ``_67192_/A``, a crossing's far end (section 2.2)
clocks              OPEN      clock slew 153.4 ps at TT against 60 ps at
                              ``u_line_store.pair[7].u_bank.read_data[253]``, 51 of 16,947 pins
                              over, on bank 7's gated tree as in top-route-4; port register skew
                              54.7 ps at SS against 50 ps (``u_target_skid.out_data[98]``, 117 of
                              1,308 port registers over), which passed in top-route-4
ir                  OPEN      VDD 2.150% (15.0 mV at ``clkbuf_macro_7``, x = 214.9, y = 253.0
                              um), VSS 2.329% (16.3 mV at ``clkbuf_macro_0``, x = 122.0, y =
                              256.5 um), against 2.0%
==================  ========  =====================================================================

The run's verdict::

    SIGNOFF FAIL shannon_corr (not signed off): 6 passed; failed: macros; open: ir, slack,
    clocks, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, ...

The hold misses are those that the ECO repairs. The setup miss of 1.0 ps
is an input path, which the ECO's repair also covers. Sign-off's output
setup miss (-50.4 ps) is smaller than the ECO stage's reading (-75.2 ps);
the two runs differ in the port reference's clock arrival, which was not
traced further.

4.1 Clock slew on bank 7
------------------------

The tree stage held its leaf clusters to 50 um in this run, and bank 7's
gated tree still reads 153.4 ps at its registers (156.7 ps in
top-route-4). The tree builder's log for that gate's net::

    [INFO CTS-0028]  Total number of sinks: 256.
    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 16 and with maximum cluster diameter of 50.0 um.
    [INFO CTS-0019]  Total number of sinks after clustering: 17.
    [INFO CTS-0025]     Width:  84.7050.
    [INFO CTS-0026]     Height: 65.4910.
    [INFO CTS-0101]  Average sink wire length 92.99 um

Bank 6's gate has 56.45 um on average. The limit did reach the tree: each
leaf of up to 16 registers spans up to 50 um, and behind one leaf buffer
that wire reads 153.4 ps at TT. Smaller leaves on the banks' gated trees
are the next change.

4.2 Static drop
---------------

The slices' supply pins read as in top-route-4 (VDD 14.9 mV at
``u_slice1``, VSS 14.4 mV at ``u_slice3``), and two of the clock buffers
that drive the SRAMs' clock pins, in the crossbar band beside the bank
mouths, now read slightly more (15.0 mV on VDD, 16.3 mV on VSS). The tree
stage clusters the SRAM clock pins in groups of up to four within 50 um,
so each such buffer drives up to four SRAM clock pins and draws its current
from one spot of the M1 and M2 rails. The supply pins every 2.7 um of
slice-route-3 address the slices' pins; the clock buffers need more rail
near them, or fewer SRAM pins each, and neither is in the flow yet.

5 Changes for the next run
==========================

- Chains 8 to 11 start and end on a register beside their west pins
  (scan-ends-1, review finding C6).
- The slice's supply pins stand every 2.7 um (slice-route-3), for the
  drop at the slices' pins.
- The slice's stitch ends a chain on a flop that drives no port.
- The ECO routes the nets of every cell beside a new or changed cell again.
- Not yet in the flow: M7's resistance at the extraction's value, and a
  wider M7 rule for the crossings (section 2.2).

6 The next pass at global route
===============================

After landing the changes above, the top ran from synthesis to global route
in the build folder with the committed flow of commit b201729 and the slice
of slice-route-4, at eight threads. It was read at global route only:

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Cells at synthesis                          49,494 (49,523 before the end registers)
Chains 8 to 11                              2,267 flops each; end registers fixed at
                                            x = 1.19 to 2.54 um, y = 25.1 to 27.8 um
Hold buffers after the tree                 4,308 (3,276 in this run)
Overflow                                    11
Crossing nets over 256 ps (estimate)        0 of 278, worst 248.6 ps, on the
                                            platform's M7 resistance
Setup at global route (ps)                  -124.0, ``u_write_queue.north_link_valid``
                                            into the clock gate of entry 6, whose
                                            enable reads 384.6 ps of slew
Hold at global route (ps)                   -18.2
Slew pins                                   38, worst 545.9 ps on four inputs of one
                                            net (``_72627_`` to ``_72630_``)
==========================================  ==========================================

The write queue's gate enable and the four-input net are the first things
to read at this stage in the next pass, with the crossings judged on M7's
extracted resistance. It was not routed in detail.


=====================================================================
top-route-8: long clock leaves formed again in a two-round ECO
=====================================================================

The routed database of top-route-6 (its placement, tree and detailed
route, flow of commit e90f5ed) was repaired again by the ECO stage, which
now forms the clock tree's long leaves again by place before its repair
and runs in two rounds, each routed in full on its guides. This record
covers the leaf step, the two rounds, a trial of the same step at the tree
stage, sign-off of the result and the project checks on its netlists. The
flow of this record is commit e093f0f, with the RTL of 3a83b69
(rtl-assert-2). Both rounds' repair and route ran at ten threads, the
views and extraction at eight.

1 Changes
=========

===========================================  ================================================  ==========
Change                                       Cause                                             Commit
===========================================  ================================================  ==========
The ECO forms every leaf over 50 ps at SS    clock slew 152.4 ps at TT against 60 ps on        82107fd
or 60 um again, with the leaves of the same  leaves that the tree builder strings over up to
tree near its registers (leaves.tcl)         180 um (top-route-7)
Slew margin of the ECO's repair 20% in       two pins at 325.3 and 320.5 ps against 320 ps     82107fd
place of 10%                                 at SS after a 10% margin (top-route-7)
A second ECO round repairs on the first      the first round's route read setup -19.3 ps       e093f0f
round's extracted route, from placement      where its estimate had read +9.3 ps; the first
estimates                                    round's guides stopped repair_design (RSZ-0074)
The second round feeds each pocket leaf      a pocket 67 ps late broke port register skew      e093f0f
from the nearest leaf's input net            (section 4)
(pockets.tcl)
===========================================  ================================================  ==========

2 Leaves formed again
=====================

The tree builder's log shows the cause of the long leaves: the sinks of
the trees that hold them lie in bands a few microns tall and up to 211 um
wide (``u_write_launch.launch_clk``: a normalised sink region of 211.1 by
0.8 um, 256 sinks in 16 clusters), and the builder reports a clustering
solution at size 16 and diameter 50 um that it does not keep in place.
On top-route-6's routed database and extracted parasitics, 41 of the 1,028
leaves read over 50 ps at SS or span over 60 um. The registers of a long
leaf are not all strung along one row: ``clknet_leaf_18_clk_regs`` holds
11 registers at x = 205 to 211 um and 5 at x = 129 um,
``clknet_leaf_21_clk_regs`` 14 around (208, 278) and 2 at (290, 288),
and ``clknet_leaf_35_clk_south`` 16 registers scattered over 180 um of the
south band, one of them at x = 5.6 um.

leaves.tcl takes each long leaf with the leaves of the same tree that lie
within 10 um of any of its registers and whose buffers arrive within 20 ps
of its own, splits their registers again by place into as many clusters
as there were leaves, settles the clusters on their centres with up to 24
registers each, and gives each buffer the nearest cluster, moving it by
60 um at most. Where the widest cluster would still span over 40 um, the
registers are first divided into pockets (registers within 15 um of each
other), and a cluster that no buffer takes gets a copy of the group's
nearest leaf buffer. Three forms were tried in turn on the same database
before the stage ran (one session each, leaves only):

==============================================  ========================================
Form                                            Widest leaf after (um)
==============================================  ========================================
The long leaf and the leaves overlapping its    135.9 (south band), 77.7 (``clk_regs``),
box, split into equal clusters                  buffers moved up to 52 um
Clusters settled on their centres, leaves       106.5 and 77.2, a buffer moved 116.7 um
near any of its registers joined, arrival
within 20 ps
Pockets first, a move limit of 60 um            38.6, buffers moved up to 56.0 um
==============================================  ========================================

The third is the flow's. In the ECO's first round it formed 212 leaves in
25 groups, added 9 pocket leaves and removed 2 leaf buffers left with no
register. The write queue's entries went from leaves of 86 to 118 um to
leaves of 16 to 24 um, the launch clock's from 158 um to 25 um.

3 First round
=============

The first round's repair on the new leaves' estimate merged into the
extracted parasitics: 284 buffers on 199 nets and 48 resized cells for
slew (230 slew misses at the 20% margin), 55 hold buffers and 16 tie
cells; setup +9.3 ps and hold +10.0 ps on its own estimate. Register
clock pins read 162.6 ps at worst at SS before the step (459 over 50 ps,
extracted) and 60.6 ps after it (64 over 50 ps, estimated for the changed
nets). The route of every signal net ended with 0 violations after eight
passes in 78 minutes (30,232, 4,965, 3,663, 180, 24, 1, 1 and 0), with
1,131,433 um of wire and 857,501 vias.

The flow's extraction of the result read setup -19.3 ps (the port path
``tgt_valid`` to ``u_target_skid.in_ready``) and hold -7.2 ps (an SRAM
address of bank 7 at FF). Register clock pins read 60.1 ps at worst at SS,
41 over 50 ps. A sign-off run of slack, clocks and electrical alone on its
final database (``--only``, its own output folder) read:

============  =========  =========================================================================
Check         Result     Figures
============  =========  =========================================================================
clocks        open       clock slew passes; port register skew 50.7 ps at SS, 58.1 ps at TT and
                         61.9 ps at FF against 50 ps, ``u_target_skid.in_ready`` and two more
                         port registers, all three on ``clkbuf_leaf_35_clk_south_pocket6``
electrical    pass       no slew pin over 320 ps at any corner; the pending row was no longer
                         needed
slack         fail       setup -49.9 ps at SS (``tgt_valid`` to ``u_target_skid.in_ready``, 3
                         endpoints), hold -7.2 ps at FF (bank 7 SRAM address) and -2.5 ps at SS
                         (``u_core_ctrl.frame_count[0]`` to ``u_axi_slave.s_axi_rdata[0]``)
============  =========  =========================================================================

4 Pocket leaves and the second round
====================================

The pocket leaves hang from the input net of the group's nearest buffer,
whose wire then runs to the pocket. ``clkbuf_leaf_35_clk_south_pocket6``
read 619.5 ps at SS on the extracted route, where
``clknet_leaf_15_clk_south`` 26 um away read 552.8 ps; its net from
``clkbuf_2_2_0_clk_south`` carried 51.3 fF at 90.1 ps of slew. Its three
registers are stream port registers, so port register skew failed, and
the capturing clock of ``in_ready`` came earlier than the port reference
that sign-off picks at SS. Sign-off's reference register at SS reads
564.5 ps, the flow's (picked over both corners at once) 533.9 ps, so the
flow read that path 30.6 ps better than sign-off.

The second round (pockets.tcl) moved 6 of the 9 pocket buffers onto the
input net of the nearest leaf buffer of their tree (3.0 to 75.5 um away),
and replaced the 7 nets whose pins changed. Its repair estimates from
placement: on the first round's guides, repair_design stopped on
RSZ-0074 (``net15598``, a route to 14 of its 15 pins). It added 35
buffers for slew on 34 nets, removed 4, and added 75 hold buffers and 16
tie cells, reading setup +20.3 ps and hold +10.0 ps on its own estimate;
268 nets changed. A first form of this round, without pockets.tcl, had
repaired ``in_ready`` to +66.8 ps (a one-corner session at SS on its
repaired database); its route was stopped after 11 minutes, once the
first round's sign-off run showed the pocket's port register skew, which
that form could not mend.

The second round's route ended with 0 violations after eight passes in
82 minutes (29,531, 4,807, 3,538, 98, 17, 13, 13 and 0), with 1,130,963 um
of wire and 857,769 vias, and found no antenna violation. The flow's own
extraction reads setup +20.1 ps, hold -3.7 ps at SS
(``u_core_ctrl.frame_count[0]`` to ``u_axi_slave.s_axi_rdata[0]``, a path
from ``clk`` into ``axi_clk``) and one pin over the slew limit, 325.3 ps
at ``u_collector.u_skid.u_skid_icg.u_icg/ENA``, the pin that top-route-7
left at the same figure and the first round's route had passed. The final
netlist holds 61,336 instances besides fill and tap cells, 3,891 of them
hold buffers. The layout is shown in shannon_corr_route8.png.

5 Sign-off
==========

``signoff run signoff/shannon_corr.toml -j 7 --record`` ran on the final
database, with the pending file of this commit: the clocks row removed,
the electrical row restated for the one pin, and a slack row for the one
hold miss, both read in a run of slack, clocks and electrical alone
before it (``--only``, its own output folder). The slice's own run is that
of rtl-assert-2 (SIGNOFF PASS, 29 checks); the slice was not rebuilt.

The run ended ``SIGNOFF OPEN shannon_corr (not signed off): 27 passed;
open: slack, electrical``, each open item on its row, and wrote its figures
to runs/signoff.csv (``--record``).

============  =========  =========================================================================
Check         Result     Figures
============  =========  =========================================================================
slack         open       setup +4.7 ps at SS (``cost_ready`` into
                         ``u_collector.u_skid.u_out_icg.u_icg_leaf20/ENA``), +116.2 ps at TT,
                         +181.4 ps at FF; hold -3.7 ps at SS on one endpoint of 40,430
                         (``u_core_ctrl.frame_count[0]`` to ``u_axi_slave.s_axi_rdata[0]``),
                         +4.3 ps at TT, +7.8 ps at FF; output setup +144.7 ps and output hold
                         +27.9 ps at worst; ``shift`` gives the same hold figures
clocks        pass       clock slew 48.6 ps at TT at ``u_write_queue.entry[5].data[125]``, 0 of
                         16,955 register clock pins over 60 ps (152.4 ps and 83 over in
                         top-route-7); port register skew 41.5 ps at SS, 27.8 ps at TT, 23.4 ps
                         at FF against 50 ps
electrical    open       1 pin over 320 ps at SS, 325.3 ps at
                         ``u_collector.u_skid.u_skid_icg.u_icg/ENA`` (an INVx1 on
                         ``u_collector.push_ready``, the same cells as after the first round,
                         whose route passed it); TT and FF pass at 263.6 and 266.1 ps;
                         capacitance passes
ir            pass       VDD 1.419% (9.93 mV at ``clkbuf_macro_7``), VSS 1.393% (9.75 mV at
                         ``delaybuf_24_clk``), against 2.0%
drc           pass       no judged marker of the deck's 258 rules on the 238 of 1,190 windows
                         that it ran on; 2,332 s
power         pass       186.9 mW in the workload run at TT
other         pass       lock, size, design, structure, crossings, bench, coverage, mutants,
                         equiv, rtl, placement, gatesim (24 of 24), grid, lvs, parasitics,
                         corners, macros, exceptions, constrained, sdc, levels, goals (die
                         115,214 um2, rate 99.1%); routing: 0 opens, 0 shorts and 0 rule
                         violations of 65,954 signal nets
============  =========  =========================================================================

6 Clock tree trial
==================

The same leaf step was tried at the tree stage, after the tree was built
and before its repair, in a scratch folder at four threads from this
top's placed database through global route. On the global route's
estimate at SS the worst register clock pin read 59.8 ps, with 4 of 17,015
pins over 55 ps (the flow's tree: 276.1 ps, 329 over), the last
(``clknet_leaf_17_u_write_queue.entry[5].gated_clk``, 6 registers over
78.4 um) left alone since its dummy load is an inverter, which leaves.tcl
does not take for one. The tree stage's hold repair then put 2,746 hold
buffers (1,387 in the flow) and global route read setup -13.1 ps and hold
-49.1 ps (the flow's: -16.7 and -16.6 ps), with the same 8 overflows. The
step is therefore in the ECO, where its hold repair added 55 buffers, and
not yet at the tree stage.

7 Project checks
================

``make project-checks`` ran on the final databases and netlists of both
levels. Eight of its nine checks pass; flat timing fails on the hold miss
that sign-off reads.

==========================  ======================================================================
Check                       Result
==========================  ======================================================================
slice-check                 PASS
top-floorplan-check         PASS, every pin on its planned edge and in its planned order, three
                            channels of 9.960 um with no logic cell
flat-timing                 FAIL: hold -3.7 ps at SS in ``func``, ``shift`` and ``shift_free``
                            (the path of the slack row); setup +4.7 ps at SS, hold +1.8 ps at FF;
                            the port reference agrees with the top-only session in every case
scan-shift-slice            PASS, both chains (2,265 flops)
scan-shift-top              PASS, all 12 chains (26,015 flops), 806 s in Icarus
latency-netlist             PASS, every bank read 9 cycles (2,814 reads, none contended)
rate-netlist                PASS, 99.1% of peak in the workload run, 96.4% in dil1
four-state                  PASS
coverage                    PASS, lines 99.738% (760 of 762), branches 99.688% (319 of 320)
==========================  ======================================================================

8 Not run or open
=================

Open at sign-off: one hold endpoint at SS (-3.7 ps) and one slew pin at
SS (325.3 ps against 320 ps), each with its row in signoff/pending. Both
came from the second round: its repair estimates from placement, which
read the hold path at +10.0 ps, and its route drew the enable net of the
skid's clock gate longer than the first round's had. A third round would
repair both on this route's extraction, at the cost of another full route
(82 minutes), since the ECO has no incremental route yet.
The leaf step runs in the ECO, not at the tree stage, where it doubled the
hold buffers (section 6); leaves.tcl does not take an inverter for a dummy
load, so ``clknet_leaf_17_u_write_queue.entry[5].gated_clk`` (6 registers
over 78.4 um, 60.6 ps at SS) was left as built. The first round's figures
come from its own route, whose database the second round replaced; the
first round's sign-off ran slack, clocks and electrical only. The ECO's
port paths are timed against a reference register picked over both
corners at once, which read the ``in_ready`` path 30.6 ps better than
sign-off's reference at SS. DRC ran on sign-off's sample of windows only.

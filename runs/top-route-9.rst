=====================================================================
top-route-9: third ECO round, SIGNOFF PASS at the top
=====================================================================

The ECO's third round repaired the routed top of top-route-8 on that
route's extracted parasitics and routed it again in full. This record
covers the round's two changes, its repair and route, sign-off of the
result and the project checks on its netlists. The flow is that of commit
ba274e7, with the RTL of 3a83b69 (rtl-assert-2), and the slice is
slice-route-4. The round's repair and route ran at ten threads, the views
and extraction at eight.

1 Changes
=========

======================================  ==================================================  ==========
Change                                  Cause                                               Commit
======================================  ==================================================  ==========
A third ECO round (5_5_eco) repairs     hold -3.7 ps at SS and one slew pin at 325.3 ps     ba274e7
on the second round's extracted route   left by the second round (top-route-8)
With TOP_ECO_PORT_CORNER, every port    the SDC picks one reference register over both      ba274e7
budget is also timed against the        corners, which read the cost port paths 30.6 ps
register nearest the slow corner's      better than sign-off's slow session
mean, as sign-off's slow session
picks it
With TOP_ECO_CROSSING_HOLD, hold        the second round's route moved the worst such       ba274e7
between ``clk`` and ``axi_clk`` gets    path 13.7 ps from its estimate, from +10.0 to
10 ps more uncertainty in the repair    -3.7 ps
======================================  ==================================================  ==========

The first two rounds run with neither setting, so their commands are
unchanged and their databases were not built again. On top-route-8's
route, the hold miss ran from ``u_core_ctrl.frame_count[0]``, clocked at
473.8 ps at SS, to ``u_axi_slave.s_axi_rdata[0]``, clocked at 638.5 ps, so
its hold rests on four gates of data path against 165 ps of clock
difference, and a reroute that moves either tree's leaf moves its slack.

2 Repair
========

With the slow corner's reference the repair read setup +4.65 ps at
``u_collector.u_skid.u_out_icg.u_icg_leaf20/ENA``, which sign-off had
read at +4.7 ps; the second round, with the SDC's reference alone, had
read its worst setup at +20.3 ps elsewhere. The reference registers it
added are ``u_xbar_east.half_data[110]`` for ``clk`` and
``u_axi_slave.config_height[1]`` for ``axi_clk``, the registers of
sign-off's slow session. The repair's steps are listed below.

===============================  ====================================================================
Step                             Result
===============================  ====================================================================
Slew and capacitance             24 nets over the 20% margin (the enable of
                                 ``u_collector.u_skid.u_skid_icg.u_icg`` at 325.3 ps among them), 20
                                 buffers inserted and 1 cell resized
Setup, margin 15 ps              4 endpoints under the margin; 2 buffers, 2 threshold voltage swaps,
                                 1 pin swap and 1 clone; worst setup from +4.65 to +12.87 ps
Hold, margin 10 ps               38 endpoints under the margin, from -13.68 ps (the -3.7 ps path less
                                 its 10 ps more uncertainty); 39 hold buffers, worst +10.00 ps
Tie cells                        16, one for each load
Pocket leaves                    none moved, each already on its nearest leaf's input net
===============================  ====================================================================

The round changed 166 nets and left 65,850 unchanged; the incremental
global route took up the wires of 16 of them.

3 Route
=======

The route of every signal net ended with 0 violations after seven passes
in 78 minutes (30,203, 4,878, 3,651, 118, 1, 1 and 0), with 1,131,214 um
of wire and 859,310 vias, at a peak of 24.7 GB, and found no antenna
violation. The flow's own extraction reads setup +12.9 ps and hold
+8.8 ps. The final netlist holds 61,373 instances besides fill and tap
cells, 3,930 of them hold buffers. The layout is shown in
shannon_corr_route9.png.

4 Sign-off
==========

``signoff run signoff/shannon_corr.toml -j 7 --record`` ran on the final
database with an empty pending file, after a run of slack, clocks and
electrical alone (``--only``, its own output folder) had passed those
checks and asked for both pending rows to be removed. The slice's run is
that of rtl-assert-2; a run of the slice with the port budgets of its
configuration restated (section 5) passed as well.

The run ended ``SIGNOFF PASS shannon_corr: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record`` and wrote its figures to
runs/signoff.csv (``--record``).

============  =========  =========================================================================
Check         Result     Figures
============  =========  =========================================================================
slack         pass       setup +12.9 ps at SS (``u_arbiter.queue[0].u_queue.head_data[2]`` to
                         ``u_arbiter.arbitration[0].word[2]``), +131.6 ps at TT, +192.7 ps at
                         FF; hold +14.5 ps at SS, +16.3 ps at TT, +8.8 ps at FF (bank 7 read
                         data into ``u_xbar_east``); output setup +147.2 ps and output hold
                         +28.3 ps at worst; ``shift`` gives the same hold figures
clocks        pass       clock slew 48.2 ps at TT, 0 of 16,955 register clock pins over 60 ps;
                         port register skew 41.5 ps at SS, 29.7 ps at TT, 23.9 ps at FF against
                         50 ps
electrical    pass       no pin over 320 ps at any corner, worst 286.8 ps at SS; the clock
                         gate enable of top-route-8 is no longer the worst; capacitance passes
ir            pass       VDD 1.42% (9.94 mV at ``clkbuf_macro_7``), VSS 1.393% (9.75 mV at
                         ``delaybuf_24_clk``), against 2.0%
drc           pass       no judged marker of the deck's 258 rules on the 238 of 1,190 windows
                         that it ran on; 2,465 s
power         pass       186.9 mW in the workload run at TT
routing       pass       0 opens, 0 shorts and 0 rule violations of 66,016 signal nets
other         pass       lock, size, design, structure, crossings, bench, coverage, mutants,
                         equiv, rtl, placement, gatesim (24 of 24), grid, lvs, parasitics,
                         corners, macros, exceptions, constrained, sdc, levels, goals (die
                         115,214 um2, rate 99.1%)
============  =========  =========================================================================

At SS the AXI read data register that failed hold in top-route-8,
``u_axi_slave.s_axi_rdata[0]``, now meets it by 44.0 ps at its D pin, and
the worst hold path is a scan link of the write queue
(``u_write_launch.link_data[204]`` to ``u_write_queue.north_link_data[183]``,
+14.5 ps).

5 Project checks
================

``make project-checks`` ran on the final databases and netlists of both
levels, and all nine checks pass.

==========================  ======================================================================
Check                       Result
==========================  ======================================================================
slice-check                 PASS
top-floorplan-check         PASS, every pin on its planned edge and in its planned order, three
                            channels of 9.960 um with no logic cell
flat-timing                 PASS in ``func``, ``shift`` and ``shift_free`` at SS and FF: setup
                            +12.9 ps and hold +14.5 ps at SS, hold +1.8 ps at FF (inside
                            ``u_slice0``); the port reference agrees with the top-only session in
                            every case
scan-shift-slice            PASS, both chains (2,265 flops)
scan-shift-top              PASS, all 12 chains (26,015 flops), 967 s in Icarus
latency-netlist             PASS, every bank read 9 cycles (2,814 reads, none contended)
rate-netlist                PASS, 99.1% of peak in the workload run, 96.4% in dil1
four-state                  PASS
coverage                    PASS, top lines 99.738% (760 of 762), branches 99.688% (319 of 320);
                            slice 100% and 100%
==========================  ======================================================================

Flat timing now reads the slice's port budgets from its sign-off
configuration as the slice's constraints give them (550 and 700 ps, -20
and -40 ps), where the configuration had stated 550 and 650 ps with
minimum budgets of 0. The configuration's budgets are the least that the
slice's constraints must meet, so both the old and the new ones pass the
slice's sign-off; the new ones state what the slice was built to. The
budget windows of this run are given in the Shannon-CORR Specification,
section 5.

6 make signoff from a clean checkout
====================================

``make signoff`` ran on a fresh clone of commit 6d4f4bb, the commit that
records this run, with its build folder linked to the folder that holds
the databases of this record. Those databases
were built from the same files, so every file of the clone was dated
before them, and make found every stage up to date (``make -n signoff``
listed only the sign-off runs and the checks). The run gave the following.

==========================  ======================================================================
Step                        Result
==========================  ======================================================================
slice sign-off              ``SIGNOFF PASS corr_slice: 29 passed``
top sign-off                ``SIGNOFF PASS shannon_corr: 30 passed``, the record check comparing
                            every figure with runs/signoff.csv
project checks              ``project-checks: PASS``, all nine
==========================  ======================================================================

The release run, the same command from an empty build folder, was started
on a clone of the same commit and had not ended when this record was
written. Its slice and its top through the clock tree are identical byte
for byte with this record's databases, and its global route gives the same
report and log, with a database that differs only in its bytes.

7 Not run or open
=================

Nothing of sign-off is open, and signoff/pending is empty. The following
are not run or remain as weaknesses.

- The ECO routes every signal net again in each round (78 to 82 minutes
  each), since the reroute of only the changed nets stopped on DRT-1231
  in three sessions (top-route-6). This round changed 166 nets.
- Global route leaves 8 overflows before detailed routing (top-route-6),
  which the detailed router clears.
- The first two rounds time port paths against the SDC's reference,
  picked over both corners at once; only this round adds the slow
  corner's.
- DRC ran on sign-off's sample of 238 windows only.
- The full flow from an empty build folder has not yet run on this
  commit's files to the end (section 6).

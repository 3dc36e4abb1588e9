==================================================================
top-cts-4: shannon_corr with the write select registered, to global route
==================================================================

The top flow ran from synthesis on the slice signed off again from the
current RTL (SIGNOFF PASS corr_slice, 28 checks: setup +77.8 ps at SS, hold
+7.1 ps at FF, IR drop 0.42%). Four changes were made, each called for by a
report line of top-cts-3 or of this run:

- RTL: the write queue registers its one-hot select at E3 and muxes the
  entry's data into the line store's E4 register (section 1).
- Clock tree: the ungated registers below the middle of the slice row hang
  from a buffer of their own, and the tree builder's macro clusters are held
  to 50 um (section 2).
- Hold repair: ``-max_passes 100000`` (section 3).
- Supply grid: the M5, M8 and M9 straps placed for the bumps, the bank
  channels and the slices (section 4).

Global route also gives each load of a tie cell its own tie cell, and its
repair sequence now follows the stock flow's order (section 5). The
databases come from the flow as of the commit that records this run.

1 Write queue select
====================

top-cts-3's worst setup paths ran from the arbiter's queue heads through
the bank-free test, the oldest-entry select and the 8:1 mux of 256 bits into
``u_write_queue.write_data``, which missed by 62.7 ps at placement with
ideal clocks::

    u_write_queue.write_data\[76\]$_DFF_P_/D   -62.7 ps (top-cts-3, after repair)

Only the select now ends at E3, in eight flops. The mux follows in the next
cycle into ``u_line_store.write_data_q``, which it reaches before the entry
can change, since the entry's slot is freed at E3 and a new beat can take it
at E4 at the earliest. The write's cycle timing is unchanged. The top's
function group passes (``signoff run --only lock,design,bench,mutants``:
rate 99.1%, the known bank 4 clock gate survivor), coverage is 99.7% of
lines and 99.7% of branches, and the gate-level runs on the synthesised top
pass 12 of 12. The top has 48,367 cells at synthesis, against 48,936.
Repair at placement now finds no setup violation::

    [INFO RSZ-0098] No setup violations found

With the old select register gone, the placer no longer pulls the queue's
entries towards the crossbar, and only one clock gate still has registers
on both sides of the slice row (eight in top-cts-3).

2 Register tree
===============

In top-cts-3 the ungated registers arrived from 611 to 830 ps at SS. A trace
of that tree from the ``clk`` port showed an H-tree balanced to within
60 ps at its sixth level. The spread came after it. The register tree's
sink area is centred on the slice row, where no cell may stand, so its
branch points were legalised onto the row's north edge. The south band's
registers then hung on leaf nets of 119 to 170 um, which
``-repair_clock_nets`` buffered after balancing::

    clkbuf_6_3__f_clk_regs    (68.2, 195.9)  out 612.9 ps
    wire18730                 ( 2.0, 114.9)  out 678.5 ps
    clkbuf_leaf_647_clk_regs  (80.8,  23.9)  in 765.4 ps, out 830.1 ps

The 537 ungated registers below the middle of the slice row now hang from
``clkbuf_south``, placed among them, which the builder balances as a sink
of the macro tree beside the clock gates. With the builder's own cluster
diameter (296 um) one leaf net still crossed the slice row, so clusters are
held to 50 um. Four trees were built on top-cts-3's placement before this
run, before repair (SS, ungated registers):

=============================================  ===============================  ============  ===========
Tree                                           min / p5 / mean / p95 / max      Setup (ps)    Hold (ps)
=============================================  ===============================  ============  ===========
top-cts-3's                                    612 / 640 / 686 / 761 / 833      -394.4        -210.2
south registers split below the crossbar       674 / 684 / 722 / 737 / 754      -297.3        -99.3
and clusters of 50 um                          698 / 703 / 712 / 722 / 763      -337.2        -98.8
split at the slice row's middle (kept)         691 / 702 / 711 / 718 / 735      -332.8        -95.7
=============================================  ===============================  ============  ===========

On this run's placement the tree gives the arrivals below (slow corner,
placement parasitics).

==================  =======  ===============================  ======================
Registers           Count    SS: min / p5 / mean / p95 / max  FF: min / mean / max
==================  =======  ===============================  ======================
ungated             4,632    618 / 633 / 652 / 666 / 715      352 / 363 / 402
behind clock gates  11,670   558 / 598 / 633 / 652 / 676      304 / 351 / 377
==================  =======  ===============================  ======================

The gates' own clock pins still lead their registers by 118 to 190 ps, and
the gated registers in the crossbar and the bank channels come up to 100 ps
before ungated ones near them. Scan links between the two kinds are most
of the hold repair's work (section 3).

3 Hold repair
=============

top-cts-3 reported 183 hold buffers and RSZ-0064. That count was wrong: the
tree stage's database held 15,696 more hold buffers than its input, since
RSZ-0032 does not report the whole count. Repair stopped because
``-max_passes`` (10,000 by default) counts endpoints visited, not passes,
and is tested only between passes, so one pass over 12,100 failing
endpoints ended it, with one buffer for each. With debug output the log
shows a single pass and one visit for each endpoint::

    [DEBUG RSZ-repair_hold] pass 1 hold slack -210.782 setup slack -171.076
    [DEBUG RSZ-repair_hold] repair end u_scheduler.rows_left[1]$_DFFE_PP_/SI hold_slack=-210.782

Buffer percentage, setup room (the worst misses are scan links with 790 to
995 ps of setup slack), utilisation and placement room were ruled out. At
``-max_passes 100000`` one call meets hold at both corners. Of the misses
before repair on top-cts-3's tree, 5,461 endpoints at FF (80.5 of 145.3 ns
of TNS) had 100 ps of skew or less, mostly scan links, and 1,617 (64.8 ns)
had more, or were port registers clocked 32 to 152 ps after the mean
arrival that the port budgets count from.

In this run the tree stage inserted 22,559 hold buffers after the 810 of
placement repair, 23,369 in all (BUFx2, about 1,700 um2). The top holds
81,455 logic cells after the tree, SLVT 4.7% of them.

4 Supply grid
=============

The grid of top-cts-3's trial (its section 4) is now the flow's, except the
second M5 pair in each bank channel. Its figures are OpenROAD's estimate with
placement parasitics, sign-off's workload activity and the bump feed points,
not sign-off's (top-route-1 read 2.81% and 3.60% by sign-off where the
estimate read 3.94% and 4.17% on the earlier grid).

=====================================================================  ======  ======
Grid                                                                   VDD     VSS
=====================================================================  ======  ======
earlier grid (top-cts-3)                                               3.94%   4.17%
M8 pair at the slice row's middle, M5 pair in each bank channel,       1.97%   2.17%
M9 under the bump columns, bump rows set from the slice row
and M8 at 5.4 um over the slices (flow)                                1.95%   1.87%
=====================================================================  ======  ======

The denser M8 over the slices adds via stacks through M6 and M7 there. At
global route the slice row's M6 carries almost nothing (2 of 2,316 tracks
at each cut), so it was taken. Sign-off's ``ir`` needs a routed database.

5 Stages
========

The stages are listed below, with ``scan_en`` and ``test_mode`` free as in
the flow (setup in ``func`` terms at SS, hold at FF), ideal clocks at
placement and propagated clocks after the tree. Threads: eight, on cores 0
to 7.

==================  =========  ==============  ==============  =================================================
Stage               Time       Setup (ps)      Hold (ps)       Notes
==================  =========  ==============  ==============  =================================================
synthesis           8 min      -               -               48,367 cells
global place        5 min      -               -               timing-driven, density 0.60
repair              2 min      no violation    +10.0           810 hold buffers
clock tree          25 min     -14.4 (TNS      +4.9 (TNS 0)    one endpoint, ``u_collector.u_skid.u_out_icg``
                               -14.4)                          enable; 22,559 hold buffers
global route        13 min     -10.1 (TNS      -34.3 (TNS      15 overflows (14 on M6), 128 buffers on 107
                               -12.8)          -1,367)         slew nets
==================  =========  ==============  ==============  =================================================

With global route parasitics the worst setup path runs from
``u_arbiter.queue[2].u_queue.entry_valid[0]`` to
``u_arbiter.arbitration[4].word[2]`` (the bank word at E3), and the worst
hold path is a scan link from ``u_line_store.pair[3].u_bank.read_data[2]``
to ``u_line_store.pair[7].u_bank.read_data[0]``, both behind bank clock
gates. Four pins stay over the slew limit: one TIELO cell drives eight port
buffers at the west edge at 595 ps (limit 320), which repair_design leaves
alone. A ``repair_tie_fanout`` before repair_design crashed the repair
(signal 11 in ``RepairDesign::repairNetVia``, since the new tie nets had no
route), so those pins are left to the routed database's repair. The 15
overflows lie on M6 over the lower bank row beside the bank channels of
banks 1 and 2 (x = 113 to 219 um, y = 247 to 282 um). The pictures are
shannon_corr_grt4.png and shannon_corr_grt4_congestion.png.

The stage's repair now follows the stock flow's order (repair_design on
global route parasitics, then ``global_route -start_incremental``, detailed
placement and ``-end_incremental``). In the order first written the
parasitics estimate failed (EST-0005) after the incremental route had
started, so the stage had never run to its end.

Timing is nearly met and overflow is small, so detailed routing was
started on this database at 14 threads (cores 0 to 13).

6 Not run or not checked
========================

Detailed routing, sign-off and the project's checks on a routed top were not
run on this database at the time of this record. Hold and setup here are the
flow's estimates with placement or global route parasitics, not sign-off's.

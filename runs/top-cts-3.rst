=================================================================
top-cts-3: shannon_corr with a 45 um south band, to global route
=================================================================

The top flow ran from its floorplan on a new build of ``corr_slice`` (same
scripts and RTL as slice-route-1, SIGNOFF PASS again, section 6), with three
changes: the south band is 45 um tall (die 336.528 x 342.360 um), the write
queue is held in the south band during global placement (section 2), and
global route repairs slew and capacitance on its own wires. The databases
come from the flow as of the commit that records this run.

Detailed routing was not started: the tree stage leaves setup and hold
misses that routing would not remove (section 3), and a detailed route of
the top takes about four hours (top-route-1). The top's latest sign-off
figures therefore stay those of top-route-1.

1 Clock tree study
==================

Before the run, four clock tree variants were built on one placement of the
new floorplan, made with slice views written from the slice's clock-tree
database (placement parasitics, so estimates). The figures below are
before timing repair, at SS for setup and FF for hold, with ``scan_en`` and
``test_mode`` free.

===============================================  ===========  ==========  ===============================
Variant                                          Setup (ps)   Hold (ps)   ``clk`` mean flop arrival (SS)
===============================================  ===========  ==========  ===============================
flow's tree                                      -525.6       -274.7      725.2 ps
with ``-balance_levels``                         -525.6       -274.7      725.2 ps (the same tree)
clock gates split by 84 um columns (31 clones)   -652.9       -178.3      671.4 ps
BUFx12f and BUFx16f, ``-balance_levels``         -471.0       -280.1      704.1 ps
===============================================  ===========  ==========  ===============================

In all four the worst setup paths end at the enables of the write queue's
eight clock gates. The tree reports showed why: each entry's 278 registers
lay from y = 5 to 237 um, 1,017 of them in the south band and 1,169 in the
crossbar channel, since the placer pulled each entry towards both the
target skid below and the write holding register above. Each gate therefore
drove a six-level branch, its clock pin came at 330 ps while its registers
came at 480 to 648 ps and the rest of the tree's flops at 732 to 906 ps,
and its enable, launched by ``u_target_skid.out_valid`` at 835 ps, missed
by 526 ps. The other 30 gates drive three or four levels within their bands
and come about 120 to 175 ps before their registers.

Two ways of keeping the queue in the south band were tried in the run's
own build folder and dropped. Placement regions failed: with an exclusive
region sized for the queue the global placer diverged (GPL-0305), and with
an inclusive one over the band's west half the detailed placer tried to
move the other 2,294 cells out of the region and had not ended after 17
minutes, while in a second run the global placer diverged after its second
timing-driven pass. Moving the entries' cells into the band after global
placement left the queue's select path to its output register 423 ps short
before repair (``u_write_queue.entry[4].x[0]`` to
``u_write_queue.write_data[165]``, two long wires and about 900 ps of
logic), since timing-driven placement had put half of each entry beside
that register for this path.

The flow therefore keeps the placement and splits the gate instead: before
the tree is built, a clock gate whose registers lie both in the south band
and north of the slice row gets a copy with the same clock, enable and test
enable for the northern registers, and each is placed among its own. All
eight write queue gates are split so, about 128 registers south and 152
north each.

2 Stages
========

The stages of the kept run are listed below, with ``scan_en`` and
``test_mode`` free as in the flow (setup in ``func`` terms at SS, hold at
FF), ideal clocks at placement and propagated clocks after the tree, both
with placement parasitics.

==================  =========  ==============  ==============  =================================================
Stage               Time       Setup (ps)      Hold (ps)       Notes
==================  =========  ==============  ==============  =================================================
global place        5 min      -               -               timing-driven, density 0.60
repair              13 min     -62.7           +10.1           ``u_write_queue.write_data[76]``, 721 hold buffers
detailed place      1 min      -               -               legalised within 0.8 um
clock tree          28 min    -172.0        -179.6         TNS -14,639 / -39,021 ps, 183 hold buffers
==================  =========  ==============  ==============  =================================================

After the tree the top has 75,908 logic cells, SLVT 6.9% of them (the
project's check passes against 35%), and the project's top floorplan check
passes on the tree's database: die 336.528 x 342.360 um (1.017:1), slice
row at y = 45.000 um, three channels of 9.960 um with no logic cell.

3 Clock tree
============

The first tree with split gates took the southern share as registers below
the slice row's bottom edge. A few registers of each entry lie beside the
slice row's west end (y = 48 to 51 um), so the northern copies still drove
five-level branches, clocked at 329 ps against 518 to 528 ps for their
registers. The flow now counts everything below the crossbar channel as
southern, which gave every write queue branch three or four levels. The
tree as a whole came out 47 ps deeper, though, and the misses after repair
grew a little. Both trees are compared below (SS, placement parasitics).

=================================================  =====================  =====================
Figure                                             first split            kept
=================================================  =====================  =====================
``clk`` mean flop arrival, SS and FF               604.1 and 328.7 ps     651.3 and 354.4 ps
ungated flops, SS (5th, 95th percentile, max)      587, 712, 781 ps       640, 761, 830 ps
write queue gates, south: clock pin, registers     474 ps, 633 ps         437 ps, 613 to 624 ps
write queue gates, north: clock pin, registers     329 ps, 522 ps         510 to 546 ps, 657 to 695 ps
other gates: clock pin before their registers      118 to 177 ps          117 to 175 ps
setup after repair                                 -168.9 ps (-13,158)    -172.0 ps (-14,639)
hold after repair                                  -146.6 ps (-37,729)    -179.6 ps (-39,021)
hold buffers                                       182                    183
=================================================  =====================  =====================

No clock gate's enable is the worst setup path any more. The worst setup
paths now end at the write queue's output register, for example from
``u_arbiter.queue[1].u_queue.entry_valid[0]`` through the bank-free test,
the oldest-entry select and the 8:1 data mux into
``u_write_queue.write_data[162]`` (-168.9 ps in the first split tree). The
path holds about 1,000 ps of logic and wire, and its capture register is
clocked 147 ps before its launch register, since the ungated registers'
arrivals spread over 200 ps. The worst hold misses are scan paths between
gated and ungated registers (``u_scheduler.rows_left[0]/SI``).

Hold repair stopped with RSZ-0064 (unable to repair all hold checks within
margin) and reported 182 and 183 buffers, where top-cts-2's repair inserted
11,136. The reported counts are wrong: the kept tree's database holds 15,696
more hold buffers than its input, and top-cts-4 traces the stop to the
repair's pass limit. The
worst misses are on scan inputs. Why repair stops was not traced; a likely
cause, not verified, is that their drivers also start setup-critical paths,
so that a buffer there is refused. Buffers at the load pins
(insert_buffer -load_pins) have not been tried.

4 Supply grid trial
===================

Beside the run, the top's grid was studied against static IR drop on a
placed copy of the top. Sign-off's ir check cannot run there (it extracts
parasitics and found no routed net), so the drops below are OpenROAD's
analyze_power_grid with sign-off's workload activity and the bump feed
points, an estimate that read 3.94% (VDD) and 4.17% (VSS) on the flow's
grid, against sign-off's 2.81% and 3.60% in top-route-1. They compare grids
and are not sign-off figures.

=============================================================  ==========  ==========
Grid                                                           VDD         VSS
=============================================================  ==========  ==========
flow's grid                                                    3.94%       4.17%
M8 pair centred on the slice row's middle                      3.45%       3.44%
and one M5 pair in the middle of each bank channel             2.27%       3.08%
and M9 at 50/9 um, a strap under the middle of every bump      2.16%       2.19%
column, bump rows set from the slice row
and core M5 at 5.256 um (two pairs per bank channel)           1.97%       2.16%
and M8 at 5.4 um over the slices                               1.95%       1.87%
and M8 at 5.4 um over the whole die                            1.68%       1.65%
=============================================================  ==========  ==========

About 90% of the slices' drop lies in their M5 supply pins and the M8 to M5
via stacks: the analysis joins each slice's current to the middle of each
of its M5 pins, up to 6 um from the nearest M8 strap. The cells in the bank
channels met only one M5 pair at a 10.8 um pitch, since the next strap fell
inside the SRAM halo (``clkbuf_macro_3`` in top-route-1 sits there). None
of these grids was taken into the flow: doubling the core M5 straps takes
about 7% of the M5 tracks (3.6% now) with twice the via stacks through M3
and M4 in the south band, and M8 at 5.4 um over the slices halves the M6
tracks left between the via stacks there, both untried at global route and
at the DRC deck.

5 Slices
========

``corr_slice`` was rebuilt from the committed scripts on this machine. Its
global route's incremental pass after repair left overflow where the first
pass had none, which stopped the stage (GRT-0232), so that pass now allows
congestion and detailed routing judges it (0 violations in 30 minutes).
``signoff run signoff/corr_slice.toml`` gave SIGNOFF PASS with 28 checks:
setup +68.6 ps (SS), hold +12.3 ps (FF), IR drop 0.34%, 0 DRC violations.
This slice is the one the top used here. It was built before the change to
the word order assertions (run gate-2), whose netlist differs in five cells,
so the slice is due to be rebuilt and signed off again; a rebuild from the
changed RTL reached GDS with 0 router violations but was not signed off.

6 Next steps
============

- Write queue select path: about 1,000 ps from the arbiter's queue state to
  the output register. Its select can be registered a cycle earlier, or the
  output register placed beside the mux, with the rate run confirming the
  write path still keeps pace.
- Register tree: the ungated registers' arrivals spread over 200 ps, which
  adds to the select path's miss; the tree builder's register tree is to be
  balanced (or its delay chains shortened) before hold repair.
- Hold: buffers at the load pins of the scan inputs that repair refuses.
- Global route of the 45 um band with the split gates and the slew repair
  that global route now runs, then detailed route once timing is near.
- Supply grid: the trials of section 4 at global route and at the DRC deck,
  then sign-off's ir on the routed top.

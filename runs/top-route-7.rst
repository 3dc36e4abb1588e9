=====================================================================
top-route-7: top-route-6's ECO routed on its guides, and signed off
=====================================================================

The routed database of top-route-6 was repaired by the ECO stage as
before, and its route is now one detailed route of every signal net on the
repaired database's global route guides. This record covers that route,
the full sign-off run of the result, the project checks on its netlists
and two trials for the clock slew. The stages before the ECO are those of
top-route-6 (flow of commit e90f5ed), unchanged. The flow of this record is
commit 119b5bb, with the RTL of 3a83b69 (rtl-assert-2), whose synthesized
top is identical to top-route-6's. The ECO's repair ran at ten threads, its
route at eleven, every other stage at eight.

1 Changes
=========

===========================================  ================================================  ==========
Change                                       Cause                                             Commit
===========================================  ================================================  ==========
The ECO's route takes up the wires of every  the reroute of the 8,000 changed and              119b5bb
signal net and routes them again on the      neighbouring nets stopped three times on
repaired database's guides, in one session   DRT-1231, each time at a new pin about an hour
                                             in (top-route-6, section 7)
The write path's assertions start at the     they failed all 24 of the slice's gate-level      3a83b69
module's first reset                         runs from ones (rtl-assert-2)
===========================================  ================================================  ==========

The incremental route of top-route-6 took as long as a full one: its
first two passes ended at 29,467 and 2,272 violations after 52 minutes,
where the full route of the same top had ended its first two at 29,906 and
5,002 after 58 minutes. The router's passes visit every region of the top
whichever nets lack wires.

2 ECO stage
===========

The repair is the same as in top-route-6, section 7, and gave the same
figures on the same inputs: 127 buffers on 89 nets for slew, 51 hold
buffers and 16 tie cells, setup +16.4 ps and hold +10.0 ps on its own
estimate, 1,020 nets changed and 64,529 unchanged. The route then took up
the wires of 64,529 nets and routed them on the guides. It ended with 0
violations after eight passes in 82 minutes at eleven threads (29,883,
4,842, 3,496, 116, 15, 1, 1 and 0 violations), with 1,134,924 um of wire
and 858,135 vias, and found no antenna violation. The flow's own
extraction of the result reads setup +10.4 ps and hold +3.9 ps, with two
pins over the 320 ps slew limit at SS (325.3 ps at
``u_collector.u_skid.u_skid_icg.u_icg/ENA`` and 320.5 ps at
``place13010/A``). The final netlist holds 60,906 instances besides fill
and tap cells, 3,669 of them hold buffers. The layout is shown in
shannon_corr_route7.png.

3 Sign-off
==========

``signoff run signoff/shannon_corr.toml -j 6 --record`` ran on the final
database, with the slice's own run of ``make slice-signoff`` (SIGNOFF PASS,
29 checks, rtl-assert-2) beside it. The results are listed below.

The run ended ``SIGNOFF FAIL shannon_corr (not signed off): 26 passed;
failed: slack; open: clocks, electrical``. Every slack item passed; the
check failed only on its pending row, which sign-off asked to remove, and
the row is removed. Its figures went into runs/signoff.csv (``--record``).

============  =========  =========================================================================
Check         Result     Figures
============  =========  =========================================================================
slack         pass       setup +10.4 ps at SS (``u_arbiter.queue[3].u_queue.entry_valid[0]`` into
                         ``u_arbiter.arbitration[0].word[2]``), +121.2 ps at TT, +188.1 ps at FF;
                         hold +17.9 ps at SS, +15.6 ps at TT, +3.9 ps at FF (an SRAM address
                         input of bank 7); output setup +100.9 ps and output hold +28.0 ps at
                         worst, every output budget met, ``scan_out[11]`` included; ``shift``
                         passes with the same hold figures
clocks        open       port register skew 44.8 ps at SS, 37.6 ps at TT, 42.9 ps at FF against
                         50 ps; clock slew 152.4 ps at TT at ``u_core_ctrl.pixel_count[11]``, 83 of
                         16,955 pins over 60 ps, as before the ECO
electrical    open       2 pins over 320 ps at SS, 325.3 ps at
                         ``u_collector.u_skid.u_skid_icg.u_icg/ENA`` and 320.5 ps at
                         ``place13010/A`` (183 before the ECO); TT and FF pass at 298.9 and
                         303.7 ps; capacitance passes
ir            pass       VDD 1.423% (9.96 mV at ``clkbuf_macro_7``), VSS 1.424% (9.97 mV at
                         ``delaybuf_24_clk``), against 2.0%
drc           pass       no judged marker on the 238 of 1,190 windows that the deck ran on;
                         107,600 markers in the 16 rules that stock blocks break too are not
                         judged; 3,438 s
routing, lvs  pass       0 opens, 0 shorts, 0 rule violations of 65,549 signal nets; every port
                         labelled, no well without a tap
equiv, rtl    pass       300 outputs, 16,955 registers and 6,508 macro inputs proved equal to
                         the synthesized netlist and to the RTL
power         pass       186.9 mW in the workload run at TT, 145.2 mW of it the SRAMs' and
                         slices' figures
goals         pass       die 115,214 um2 against 122,500 um2; rate 99.1%
levels        pass       the slice's own run says PASS
other         pass       lock, size, design, structure, crossings, bench, coverage, mutants,
                         placement, gatesim (24 of 24), grid, parasitics, corners, macros,
                         exceptions, constrained, sdc
============  =========  =========================================================================

The clock slew check counts 16,955 pins, the top's register count, where
the tree check counts 16,975, which include the 16 SRAM and 4 slice clock
pins. The SRAM clock feeds, which top-route-6 gave as a second cause, are
therefore not among the 83 pins over; each reads at most 266.0 ps at SS on
the flow's extraction before the ECO, within the 320 ps signal limit.

A run of the slack, clocks and electrical checks alone with the new
pending file (``--only``, its own output folder) passed slack, 36 of 36
items, and left clocks and electrical open on their rows. A second full
run with the new pending file, at seven threads and without ``--record``,
then ended ``SIGNOFF OPEN shannon_corr (not signed off): 28 passed; open:
clocks, electrical``, its record check passing on the recorded figures
(15 of 15) and its DRC again with no judged marker.

4 Project checks
================

``make project-checks`` ran on the final databases and netlists of both
levels and passed all nine of its checks.

==========================  ======================================================================
Check                       Result
==========================  ======================================================================
slice-check                 PASS
top-floorplan-check         PASS, every pin on its planned edge and in its planned order
flat-timing                 PASS in ``func``, ``shift`` and ``shift_free`` at SS and FF: setup
                            +10.4 ps, hold +1.9 ps (FF, inside ``u_slice0``); the top's own
                            flops +10.4 ps and +3.9 ps, its ports +11.9 ps and +13.2 ps; the port
                            reference agrees with the top-only session in all 12 cases
scan-shift-slice            PASS, both chains (2,265 flops)
scan-shift-top              PASS, all 12 chains (26,015 flops), 1,177 s in Icarus; chains 8 to 11
                            of 2,267 flops each through their end registers (review finding C6)
latency-netlist             PASS, every bank read 9 cycles (2,814 reads)
rate-netlist                PASS, 99.1% of peak in the workload run, 96.4% in dil1
four-state                  PASS
coverage                    PASS, lines 99.738% (760 of 762), branches 99.688% (319 of 320)
==========================  ======================================================================

5 Clock slew in the ECO
=======================

A copy of the ECO stage was tried in a scratch folder, outside the flow: it
cut every clock leaf whose registers read over 55 ps at SS on the
extracted parasitics in two along its longer side, with a copy of the leaf
buffer at each half's centre fed from the leaf buffer's own input net.
25 leaves were cut. Reading the extracted file again over the global
route's estimate dropped the estimate of every net that the file lacks, so
the new clock nets read 15 ps of slew with no wire at all; with their
estimate written out and appended to a copy of the extracted file, they
read the router's estimate. On that estimate, the halves of the long
leaves read 15 to 58 ps, but their feeding nets, which now run to both
copies, read up to 151.8 ps at SS (``clknet_2_3_0_clk_south``), and one
half of ``clknet_leaf_35_clk_south`` read 143.1 ps behind its slow input.
The repair left 30 register clock pins over 55 ps. The cut moves the slew
from the leaves onto the nets above them, as the tree stage trial of
top-route-6, section 8 did, so it is not in the flow.

6 Clock tree trials
===================

The tree stage was run again from this top's placed database with two
changes to the leaf clusters, each in a scratch folder at four threads
through global route. Register clock pin slew is read on the global
route's estimate at SS, which reads the worst leaf of this top at 276.1 ps
where sign-off's extraction reads 162.6 ps.

============================  ==============  ==============  ==============
Figure                        This top        8 a leaf        25 um across
============================  ==============  ==============  ==============
Hold buffers after the tree   1,387           4,101           4,578
Worst register clock pin      276.1 ps        232.3 ps        194.7 ps
Pins over 55 ps               329             47              266
Longest of the 15 worst       179.7 um        157.9 um        157.9 um
Setup (ps)                    -16.7           -19.9           -33.9
Hold (ps)                     -16.6           -26.0           -38.6
Overflow                      8               26              9
============================  ==============  ==============  ==============

The first trial holds leaf clusters to 8 registers, the second to a
diameter of 25 um, each with the other setting as in the flow (16 and
50 um). The fourth row gives the longest span of the 15 worst leaves.
In both, a leaf still strings registers along the crossing
register rows over 158 um, so neither is in the flow. The registers of a
crossing bus stand in bit order, 3.5 um apart, along every other row above
the slice row's south edge. This top's ``clknet_leaf_15_u_write_launch.launch_clk``
holds bits 130 to 136 of ``link_data`` at x = 141.3 to 162.4 um and bits 183
to 191 at x = 4.4 to 32.5 um in the next row used, 0.54 um above: the tree
builder joined two runs of adjacent bits 110 um apart into one leaf, where
16 adjacent bits would span about 53 um. A next step is to give each run
of 16 adjacent crossing registers a leaf buffer of its own before the tree
is built, with the tree built above those buffers, as the south registers'
buffer is.

That step was tried as a third trial, at eight threads through global
route: 40 runs of up to 16 adjacent crossing registers, each on a BUFx8 at
its centre, fed from the run's own clock net. No crossing register leaf is
then among the worst, but the worst register clock pin reads 256.3 ps on
``clknet_leaf_24_clk_regs`` (16 registers over 81.4 um), 253 pins read over
55 ps, a south band leaf still spans 168.9 um, and the hold buffers after
the tree rise to 6,306, with setup -66.5 ps, hold -50.3 ps and 32
overflows at global route. The run buffers put a stage ahead of the
crossing registers that the tree does not balance against the rest, so
this form is not in the flow either; the run buffers need the tree's
balance, or the runs need to become the tree builder's own clusters.

7 Not run or open
=================

Open at sign-off: clock slew (152.4 ps at TT against 60 ps) and two slew
pins at SS (at most 325.3 ps against 320 ps), each with its row in
signoff/pending. The route of the ECO is a full reroute of every signal
net, about 80 minutes, so a later ECO of a few cells costs as much; an
incremental route that keeps the untouched nets' wires has not been made to
run to the end. DRC ran on sign-off's sample of 238 windows only. The slice
was not rebuilt.

=====================================
Shannon-CORR Design Review
=====================================

The plan was reviewed against the requirements before design work started,
and the specification was corrected for every finding. A second review of the
plan added findings S1 to S4, and a review of the change that registers
every crossing of the slice row added C1 to C7. Each finding keeps its row until the covering
test or run exists and passes. Status is ``open`` until then, ``covered``
once the named test or run passes, and ``miss`` when the test exists and
fails. The runs named are recorded in the run table.

1 Findings
==========

The findings, their fixes and their covering tests or runs are listed below.
Bench runs are named by their ``+test`` argument.

====  ========  =========================================================  ==========================================================  =============================================  ========
ID    Severity  Failing case                                               Fix                                                         Covered by                                     Status
====  ========  =========================================================  ==========================================================  =============================================  ========
R1    high      Four request credits cannot cover a credit loop of five    Eight credits per slice and an eight-entry queue per        slice assertion on ``rdreq_valid`` in every    covered
                or six cycles, so a group takes 31 to 38 cycles.           slice in the arbiter.                                       tap cycle; ``workload`` rate figure; read
                                                                                                                                       pipeline Murphi model
R2    high      A target row's slot depended on a HEIGHT not yet           Rows numbered by a sequence across frames, slot = sequence  ``backtoback`` (HEIGHT 32, 8, 20, 5);          covered
                shadowed, so a third frame's row 0 was filed as row 8      mod 16, and only the scheduler frames rows.                 row-slot Murphi model with two frames
                of the second.
R3    high      The start rule waited for rows 0 to 4, which a frame of    Row y starts once rows 0 to min(y + 4, HEIGHT - 1) are      ``heights`` with a watchdog; row-slot Murphi    covered
                one to four rows never has, so it deadlocked.              stored.                                                     model with HEIGHT 1 to 6
R4    high      Command toggles went out of step when one domain was       The core's toggle copies load the AXI value during either   ``reset_core``, ``reset_axi``, ``reset_both``   covered
                reset alone, so a command replayed or was lost.            reset, and the slave holds its readies low during the
                                                                           core reset.
R5    high      Reference row s + 8 overwrote row s before its last        The buffer holds the row being read and seven ahead, and    ``refvalid``; slice assertion that no          covered
                pixels were read.                                          row r waits until row r - 8 has completed.                  reference word is rewritten before it is read
R6    high      Two facing slice SRAMs left a 10.5 um channel for 528      Both SRAMs stacked on the slice's west edge, pins facing    slice global route overflow beside the SRAM    covered
                wires against about 380 tracks.                            east; the top's bank pair channel widened to 15 um.         pins; top global route around the bank pairs
R7    medium    The cost bit formula put costs 16 to 24 beyond bit 255.    Cost t in beat t div 16 at bits 16 (t mod 16) + 15 to       ``distinct``                                   covered
                                                                           16 (t mod 16).
R8    medium    A new SHIFT reached the slices while the previous frame's  Dilations and SHIFT travel with each command and its taps.  ``workload`` (last four pixels of each         covered
                last group was in the pipeline.                                                                                        frame)
R9    medium    With ``scan_en`` held at 1 in the flow, gated registers    The flow leaves ``scan_en`` and ``test_mode`` free, and     CI flow check for unconstrained endpoints;     covered
                were untimed and not repaired for hold.                    only sign-off's ``shift`` mode holds them.                  ``shift`` hold at FF; scan shift simulation
R10   medium    A 30 um crossbar channel gave about 1,450 tracks where     A 50 um channel with M6 over the slices and the lower bank  top global route with slice abstracts, beside  covered
                about 1,830 wires cross beside each level-1 half.          row; a die of about 350 x 350 um.                           both level-1 halves
R11   medium    The top's own logic was undercounted.                      Size table corrected, and again from the first synthesis.   top synthesis with the slices as black boxes    covered
R12   low       With every ring at dilation 1, two banks are read in all   Eight-beat write queue issuing the oldest beat whose bank   ``dil1`` rate figure                           covered
                25 cycles of a group, and in-order writes barely keep up.  is free.
S1    medium    Two adjacent scan flops under different clock gates with   Shift timing with ``scan_en`` and ``test_mode`` free at     placed-stage shift check; flat timing in        covered
                a short hold path are not timed if no mode clocks gated    placement and in flat timing, failing on any register
                registers while shifting.                                  without a clock.                                            ``shift`` at SS and FF (top-route-9)
S2    high      Row y could start before its reference row was written,    Row y also waits until reference row y is complete.         ``reflate``; row-slot Murphi model             covered
                giving wrong costs with no error when the reference
                stream runs late.
S3    high      A frame could start between two AXI writes of its          Configuration is committed as one set by CONTROL.COMMIT,    ``reflate`` (split writes), ``axi``            covered
                configuration, or on reset values.                         and a frame starts only with a committed set.
S4    high      A write accepted at the ``axi_clk`` edge after the core    The registered reset reaches the AXI slave first, and the   ``reset_core`` (write at the edge after the    covered
                reset asserted was answered OKAY and never acted.          core logic's reset follows three cycles later.              reset asserts)
C1    medium    A flop driving the 152 um crossing through the wide M7     Crossing registers are SDFHx4, crossing nets keep the       top-route-6, every crossing net under 256 ps   covered
                rule reaches 444 ps of slew at SS (363 ps at minimum       minimum width, and the global route stage gives any         at SS at global route and at most 147.7 ps
                width). The wide rule adds more capacitance than it        crossing driver over 80% of the limit its strongest cell.   on sign-off's SS parasitics once routed
                removes resistance for any driver weaker than a BUFx12f.   M2 to M5 are blocked over the row's gaps.
C2    medium    ``tgt_ready`` was loaded at k + 2 and high until k + 3,    The skids' ready flops are held low from the first delay    ``reset_core`` and ``reset_both`` bench runs:  covered
                the edge that resets the skid, so a beat completed its     flop, one cycle before the skid's reset.                    both readies low at the skids' reset edge
                handshake on the edge that reset the register behind it.                                                               (seen failing on the old timing, checks-3)
C3    low       The crossing registers need three reset edges, not two:    Plan text corrected; the minimum core reset of four cycles  reasoning in the plan, section 4.3             covered
                the queue's credit register can load a stale credit at     clears them with an edge to spare.
                the first reset edge.
C4    low       The plan named the entry flop as the reset that makes the  Plan text names the core logic's reset, which the RTL       ``reset_core``                                 covered
                toggle copies load, which would lose a COMMIT accepted     uses.
                just after ``rst_n`` asserts.
C5    low       The clock trunk crosses the row, and a clock gate split    The trunk is listed with its cells; the tree stage reports  top-route-3 clock tree stage (0 gates split)   covered
                between the bands would carry an enable across the row     every split gate, and the new RTL leaves no gate with
                without a register.                                        registers on both sides.
C6    low       Chains 8 to 11 end on a slice's ``scan_out[1]`` up to 330  An end register of the top beside each west scan pin of     sign-off of the repaired top, ``func`` port    covered
                um from the west-edge scan ports, against the 500 ps       chains 8 to 11 (``scan_in_q``, ``scan_out_q``), its SI on   budgets of ``scan_in`` and ``scan_out``; scan
                output budget in ``func``.                                 its D net, so that the run to the slice is a full cycle.    shift simulation on the routed netlists
                                                                                                                                       (top-route-7)
C7    low       The room flag's argument covered F arriving late, not the  The flag registered at t - 1 is computed for the beat that  assertions ``row_within_room`` and             covered
                launch count advancing at a row boundary.                  edge t would launch (count plus a launch at t - 1).         ``entry_free_at_landing`` in every bench run
                                                                                                                                       (seen failing on bad inputs, rtl-assert-1)
====  ========  =========================================================  ==========================================================  =============================================  ========

2 Status notes
==============

R1 is covered by the slice assertion ``no_request_bubble``, which every
bench run checks at all four slices, by the workload rate of 99.1% and by
the read-pipeline model (murphi-1). R6 is covered at the slice by the global
route of slice-route-1 (no overflow on M2 to M5) and at the top by
top-place-1, whose busiest bank pair mouth uses 377 of 416 M3 tracks. R10 is
covered by top-place-1, where the worst level-1 cut carries 1,840 routes
with no overflow. R11 is covered by top-synth-1 (48,936 cells).

R9 is covered by top-route-2: the CI flow check finds no unconstrained
endpoint in the slice, sign-off's ``shift`` hold passes at SS, TT and FF on
the routed top (and at FF in the slice, +7.1 ps since the rebuild recorded
in top-cts-4), and the scan shift simulation passes through all twelve top
chains (25,451 flops) and both slice chains on the routed netlists.

S1 does not hold as stated for sign-off: its ``shift`` mode leaves no
register clock pin without a clock and times the scan paths between
clock-gated registers (slice-route-1, top-route-2). The row's own test, flat
timing in ``shift`` with ``scan_en`` and ``test_mode`` free at SS and FF, ran
on the routed top with its routed slices in top-route-2 and misses: hold
-6.1 ps at FF into ``u_slice1`` (-5.5 ps with the test ports held). The
top's own -5.3 ps miss of that run came from a port reference unlike
sign-off's, and with the reference of sign-off's top run its worst own hold
path is +4.7 ps. The slice is now rebuilt with a minimum input budget of -20 ps
(slice-route-2, plan section 5), which covers the missing pin. Flat timing
in ``shift`` with the test ports free passed on the rebuilt top in
top-route-7 (hold +1.9 ps at FF), and it passes on the final top in
top-route-9, with no register clock pin left without a clock: hold +14.5 ps
at SS and +1.8 ps at FF, inside ``u_slice0``, and +23.3 and +9.8 ps in
``shift`` with the test ports held. S1 is therefore covered.

C1 is covered by top-route-6. On the top routed again with every crossing
driver made strongest (top-route-5), 17 crossings behind a BUFx12f read
354 to 435 ps of slew at SS after the ECO's repair, against the 320 ps
limit. Its record first read them as M7 at 32.2 ohm per um. A fit of every
routed net's extracted resistance to its wire by layer shows M7 at the
platform's 12.5 ohm per um and M3 at 31.3, and those crossings ran on M3
in the channels between the slices and at the row's ends. The global
route stage now blocks M2 to M5 over those gaps. In top-route-6 no M3 or
M5 segment spans the row, every crossing is under 256 ps at global route
(worst 133.6 ps), and the worst crossing reads 147.7 ps at SS on
sign-off's parasitics of the routed database, read by the flow's crossing
procedures. The wider M7 rule is not needed.

C6: fixed and covered. In top-route-4 the path from
``u_slice3``'s ``scan_out[1]`` to the ``scan_out[11]`` port missed its
500 ps budget by 33.5 ps at SS, and the ECO's repair could not recover it;
in top-route-5 the miss was 75.2 ps with extracted parasitics, since the
port reference's clock came 100 ps earlier than at global route.
The input paths from ``scan_in[11]`` and ``scan_in[10]`` into the slices
met their budget by 24.5 and 47.3 ps. Each end of chains 8 to 11 now has
an end register beside its west pin (plan sections 4.5 and 6.5). The top
has been synthesized with them and its stitch stage run (scan-ends-1). On
the routed top of top-route-6 before its ECO, sign-off passes every output
budget, ``scan_out[11]`` included, in ``func`` at every corner. After its
ECO (top-route-7), sign-off passes every output budget again, with output
setup +100.9 ps at worst, and the scan shift simulation of the routed
netlists passes through chains 8 to 11 (2,267 flops each, end registers
included) and every other chain, so C6 is covered.

C2 is fixed in the RTL, and the bench now checks that ``tgt_ready`` and
``ref_ready`` are low at the edge that resets the stream skids, three edges
after ``rst_n`` is first sampled low, in every core reset of ``reset_core``
and ``reset_both``. With the ready flops held from the second delay flop
instead, as before the fix, ``reset_core``, ``reset_both`` and ``reflate``
fail (checks-3). C3 and C4 were faults of the
plan's text only, and the RTL already behaved as the corrected text says.
C5 is covered by the tree stage of top-route-3, which split no clock gate
between the bands.

C7 is covered by two assertions in the RTL, which every bench run checks.
``row_within_room`` in the write launch requires n < F + 16 for every
launched beat, with F taken in the launch cycle, and
``entry_free_at_landing`` in the write queue requires a free entry for every
beat that lands. Synthesis does not read them, and the synthesized top is
the same with them as without. With the room flag's last-beat lookahead
removed, the first assertion fails in 4 of the 12 runs, and it fails in the
same 4 with the rule taken as n < F + 17. With nine credits and the queue's
offer held for 32 of every 256 cycles, the second fails in 11 of the 12
(rtl-assert-1). With nine credits and no hold, no beat of any run lands on
a full queue, so that launch still passes every run. This weakness of the
testbench stays listed in rtl-crossing-1 and rtl-assert-1. Both assertions
judged the state before the first reset in the slice's gate-level runs that
start every register at ones, and failed all 24 of them. They now start at
the module's first reset, and the gate-level runs pass; each still fails on
a bad input (rtl-assert-2).

====================================================================
rtl-crossing-1: registered slice-row crossings, slice chains in RTL
====================================================================

The top's RTL was changed after the RTL freeze for two findings of the
sign-off of run top-route-2. Nets between the south band and the crossbar
channel cross the 148 um slice row with logic at their far end, and the
slices' scan inputs are rewired by the flow after synthesis. Every check
below ran on the RTL only. Synthesis, place and route and a full sign-off
were not run.

1 Reason
========

Sign-off of top-route-2 reported these lines::

    setup/func/SS | -0.019451 ns (at least 0), u_write_queue.entry_valid[5]$_SDFF_PN0_/QN
      to u_write_queue.stored_rows[6]$_SDFF_PN0_/D; 5 of 39281 endpoints miss, by 0.06591 ns in all
    slew/func/SS | 42 pins over; worst u_target_skid.out_data[223]$_DFF_P_/D 0.5084 ns (at most 0.32)
    macros | 8 of 6508 macro inputs differ from the RTL: u_slice3/scan_in[0], u_slice3/scan_in[1],
      u_slice2/scan_in[0], u_slice2/scan_in[1], u_slice1/scan_in[0] and 3 more

The first two stand in ``signoff/pending`` as ``shannon_corr:slack`` and
``shannon_corr:electrical``, the third as the ``tool:`` rows
``shannon_corr:equiv`` and ``shannon_corr:rtl``. Every setup and slew miss
lies on a net whose driver and load stand on opposite sides of the slice
row, where the slice channels hold no repeater (top-route-2, section 4). The
nets of the top that crossed the row before this change are listed below.

====================  =====  ==============================================================
Net                   Width  Before the change
====================  =====  ==============================================================
target beat data      256    skid output register into eight entry registers in the north,
                             the skid register placed north of the row
target beat valid     1      skid output register into the queue's push and clock gate logic
target ready          1      queue's ready register into the skid's load logic
freed rows F          16     scheduler register into the queue's room subtraction
stored rows           16     the queue's oldest-row mux into a register placed in the south
core reset            1      reset delay flop into the synchronous resets of the write
                             queue, arbiter, line store and crossbar
====================  =====  ==============================================================

None of them was a path from a register at one edge of the row to a
register at the other. The search covered every port connection between
modules on the two sides in ``shannon_corr.v``. No AXI configuration or
status signal crosses the row, since the north modules take nothing from the
AXI registers, the core control or the scheduler. ``scan_en`` and
``test_mode`` enter in the south band and reach both sides unregistered.
They are held in ``func`` and timed at 10 ns in ``shift``, and were left as
they are.

2 Change
========

A new module ``corr_write_launch`` (``u_write_launch``) stands between the
target skid and the write queue in the south band. It holds eight credits,
one for each queue entry, checks the row rule n < F + 16 against its own
count of launched beats, and registers each beat at the south edge of the
row. The queue lands the beat at the north edge in the next cycle and pushes
it without a ready or a count of its own, returns one credit per entry
written, and registers its stored count at the north edge, which the launch
captures and passes to the scheduler. ``freed_rows`` no longer leaves the
south band. The north modules take a copy of the core reset of their own,
launched and landed at the two edges from the same delay flop as the south
copy. The specification gives the credit loop (six cycles) and the reasons
why the later stored count and the earlier room check are safe (section
3.3), the crossings (section 3.4) and the reset copies (section 4.3).

The crossing registers are listed below by instance name. The floorplan
finds them by the patterns ``*south_link_*`` and ``*north_link_*``.

=========================================  =====  =====  ===================================
Register                                   Width  Band   Reset
=========================================  =====  =====  ===================================
``u_write_launch.south_link_valid``        1      south  core reset
``u_write_launch.south_link_data``         256    south  none, gated by ``u_south_link_icg``
``u_write_launch.south_link_credit``       1      south  none
``u_write_launch.south_link_stored_rows``  16     south  none
``u_write_queue.north_link_valid``         1      north  none
``u_write_queue.north_link_data``          256    north  none, gated by ``u_north_link_icg``
``u_write_queue.north_link_credit``        1      north  core reset, north copy
``u_write_queue.north_link_stored_rows``   16     north  core reset, north copy
``u_reset.south_link_rst_n``               1      south  none
``u_reset.north_link_rst_n``               1      north  none
=========================================  =====  =====  ===================================

The enable of ``u_write_queue.u_north_link_icg`` is the crossing valid
itself, so that gate stands at the north edge too. The reset link flops and
the three delay flops carry the keep attribute. Yosys with ``read_slang``
merged each link flop with the delay flop of equal value when only the link
flops were kept (a ``synth -flatten`` of ``corr_reset`` alone left 5 of 7
flops), and kept all 7 once the delay flops were kept as well.

The slices' chains are joined in ``shannon_corr.v``. Chain 8 + s runs from
``scan_in[8 + s]`` through both chains of slice s to ``scan_out[8 + s]``,
and ``scan_out[7:0]`` stay tied low for the flow's chains 0 to 7 of the
top's own flops (specification, section 4.5, and the interface document,
section 1.4).

3 Results
=========

The figures before and after the change are listed below, all on the RTL.
The before column is the sign-off of top-route-2 and its project checks on
the frozen RTL, except the bank latency and the model tests, which were run
again on the frozen RTL here. The after column comes from ``make latency``,
``make model-test``, ``signoff run --only lock,design,bench,mutants`` and
``--only coverage`` at four threads, and ``make four-state``. The bank
latency took 633 to 657 reads per bank in both runs.

===============================  =========================  =========================
Check                            Before                     After
===============================  =========================  =========================
bank read latency                9 cycles on every bank     9 cycles on every bank
rate, workload run               99.1% (edge 38 to 38,792)  99.1% (edge 38 to 38,795)
rate, dil1 run                   96.4% (edge 38 to 9,992)   96.4% (edge 38 to 9,995)
bench runs                       12 of 12 pass              12 of 12 pass
mutants, all                     30 of 30 caught            30 of 30 caught
mutants, control                 19 of 20 caught            19 of 20 caught
line coverage, top               99.72% (721 of 723)        99.73% (747 of 749)
branch coverage, top             99.67% (305 of 306)        99.68% (313 of 314)
line and branch coverage, slice  100% and 100%              100% and 100%
four-state run                   PASS, 1,089 edges          PASS, 1,091 edges
model tests                      11 passed                  11 passed
===============================  =========================  =========================

The write path now takes three cycles longer from the skid to the stored
count, which moves the last cost beat by three cycles in both rate runs.
Three of the drawn mutants fell in the new logic and all were caught: the
launch's ready and its last-beat condition, each inverted or stuck, and the
south reset link inverted. The one survivor is the one of top-route-2, the
bank 4 output gate's enable held on, which the testbench plan explains.

Three changes to the new logic were also built by hand into copies of the
RTL and run through ten of the bench's runs, as a probe beyond the drawn
mutants. Their outcomes are listed below.

=========================================  ==========================================================
Change                                     Outcome
=========================================  ==========================================================
room flag without the last-beat lookahead  caught by the workload and backtoback runs (cost mismatch,
                                           frame 1, pixel (0, 1), tap 2)
north reset copy one cycle early           passes every run, and is reasoned to be invisible at the
                                           ports
launch with nine credits                   passes every run, **not caught**
=========================================  ==========================================================

The early north copy enters and leaves reset one cycle before the south
side. A beat launched in the south's last cycle before reset is dropped by
the north, and the south clears its credits one cycle later, so nothing is
in flight at release and both sides start empty.

The credit probe is a weakness of the testbench. An instrumented copy of
the queue showed at most 7 of its 8 entries valid in any run (workload,
dil1 and backtoback), although the credits ran out in 900 cycles of the
workload run and 296 of the dil1 run. A ninth credit would only overflow a
queue with all 8 entries valid, which no run reaches, and no traffic at the
ports has been found that reaches it, since a beat waits only while its bank
is requested and at most two banks stay requested through a group
(specification, section 2.2). Ten or twelve credits were not probed.

A second probe tried the two checks that this weakness and finding C7 of
the design review call for, in an instrumented copy of the testbench built
outside the repository. At every beat that the write queue lands, the copy
requires a free entry, and n < F + 16 with n the queue's own row count and
F the scheduler's freed rows in that cycle. The checks were not added to
the testbench, because they name signals inside the design. The sign-off's
design check rejects that with the line below, and the synthesized netlist
of the gate-level runs has no ``u_write_queue`` to probe::

    fail bench/inside: 5 places where the bench reaches inside the design:
      tb/shannon_corr_tb.sv:682 dut.u_write_queue, ... tb/shannon_corr_tb.sv:691 dut.freed_rows

On the unchanged RTL the instrumented copy passed all 12 runs and found at
most 6 of the 8 entries valid at a landing. Its outcomes on changed copies
of the RTL, next to those of the unchanged testbench, are listed below. The
hold stops the queue's offer for 32 of every 256 cycles.

=================================  ====================================================  ===========================
Change                             Instrumented copy                                     Unchanged testbench
=================================  ====================================================  ===========================
nine credits                       12 of 12 pass, at most 7 entries valid at a landing   12 of 12 pass
eight credits with the hold        12 of 12 pass, at most 7 entries valid at a landing   not run
nine credits with the hold         11 of 12 fail (axi passes), full queue at edge 246    10 of 12 fail, first cost
                                   in the workload run                                   mismatch at edge 901
launch without the room flag       4 of 12 fail (workload, backtoback, dil1, refvalid),  the same 4 fail, cost
                                   row sequence 16 at edge 1,176 with 0 rows freed       mismatch at edge 1,213
row rule taken as n < F + 17       the same 4 fail at the same edges                     3 fail, dil1 passes
=================================  ====================================================  ===========================

The same two rules written as immediate assertions in the RTL, one on the
launch's count and F in the launch cycle and one on the queue's entries at
a landing, passed the sign-off's design check and its 12 bench runs. They
failed the bench check in 11 runs with nine credits and the hold, and in 4
runs with the rule taken as n < F + 17. These assertions are not in the RTL.
The credit weakness and finding C7 therefore stay open, and no traffic at
the ports has been found that fills all 8 entries.

4 Not run or open
=================

No synthesis, placement or routing was run on the changed RTL, so the
crossing registers' names in the netlist, their placement at the edges of
the row and the timing of the crossings are not checked. The misses of
``shannon_corr:slack`` and ``shannon_corr:electrical`` stay open until a
routed run shows them gone. The scan stitching of run scan-order-1 leaves
chains 8 to 11 to the RTL, and the ``equiv`` and ``rtl`` rows stay until a
netlist built from this RTL with that stitching is signed off. The floorplan table of the
specification, section 6.1, still lists the write queue in the south band.
The change adds 512 data flops, two clock gates and about 40 control flops
to the top, whose cell count was not measured again.

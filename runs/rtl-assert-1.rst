=====================================================================
rtl-assert-1: row rule and free entry assertions in the write path
=====================================================================

Review finding C7 and the credit probe of rtl-crossing-1 call for two
checks inside the write path, which the testbench cannot make because it
may not reach inside the design. Both are now immediate assertions in the
RTL, each in the module that holds its signals. The figures below come from
the working tree on top of 517645c. Every run used one or two threads on
one core.

1 Change
========

The two assertions are listed below. F is ``freed_rows``, the scheduler's
count of freed row sequences, and n is the row count of the beat being
launched (Shannon-CORR Specification, sections 2.3 and 3.3).

=========================  =================  ==================================  ==========================================
Assertion                  Module             Sampled at                          Requires
=========================  =================  ==================================  ==========================================
``row_within_room``        corr_write_launch  every ``clk`` edge that launches a  n < F + 16, as n - F modulo 2^16 below
                                              beat                                16, with F of the launch cycle
``entry_free_at_landing``  corr_write_queue   every ``clk`` edge at which a beat  at least one of the eight entries free
                                              lands (``north_link_valid``)
=========================  =================  ==================================  ==========================================

Both are skipped while the module's own reset is asserted. The launch's
check takes F in the launch cycle, which is the rule of section 2.3 itself.
The registered room flag sees F one cycle earlier and is therefore the
stricter of the two. The queue's check reads the entry valid bits before
that cycle's select, because the free entry is chosen from them. A beat that
lands on a full queue is dropped even when an entry is written out in the
same cycle.

Both checks stand inside ```ifndef SYNTHESIS``. The top's synthesis reads
the RTL through the slang front end of OpenROAD-flow-scripts, which defines
SYNTHESIS and ignores assertions. The testbench's Verilator build and the
four-state run do not define SYNTHESIS, so both compile the checks, and the
generated bench model holds both assertion messages. Sign-off's design
check accepts the guard and the ``$error`` actions (14 of 14 items).

2 Netlist
=========

The top was synthesized twice with ``make DIR/1_synth.v TOP_BUILD=DIR
TOP_THREADS=1``, once in a clean clone of 517645c and once in the working
tree, each into its own scratch folder. The two ``1_synth.v`` files are
identical byte for byte (347,855 lines), and so are the two synthesis
reports, with 49,494 cells as in scan-ends-1. Synthesis took 44 s.

3 Function checks
=================

The checks run on the RTL with the assertions and their results are listed
below. The first row is ``signoff run signoff/shannon_corr.toml -j 2 --only
lock,design,bench,mutants`` with its own output folder, as ``make
function-top`` runs it. The coverage row is the command of ``make
coverage-top`` with its own output folder, and the four-state row is ``make
four-state`` with ``FOUR_STATE_DIR`` set to a scratch folder.

=======================================  ===================================================================
Check                                    Result
=======================================  ===================================================================
lock                                     PASS, 2 of 2 items
design                                   PASS, 14 of 14 items
bench                                    PASS, 12 of 12 runs and 16 of 16 items in 189 s, rate 99.1% in the
                                         workload run (edge 38 to 38,795) and 96.4% in the dil1 run
mutants                                  PASS, 30 of 30 caught and 19 of 20 in control logic, 1,083 s
coverage, top                            PASS, lines 99.735% (752 of 754), branches 99.684% (315 of 316),
                                         145 s
four-state run (Icarus)                  four-state: PASS, top and slice checked at 1,091 ``clk`` edges
=======================================  ===================================================================

The mutant check printed these lines::

    PASS  mutants      2 of 2 items passed, 1083 s
        note: all: set aside by rule, without proof, and redrawn: 17. Each changes only a RAM's idle pins,
          unused reads or order of words, or scan mode
        note: survivor 99 (control): rtl/top/corr_bank.v:90: u_line_store.pair[4].u_bank.read_east stuck
          at 1 in 'read_west | read_east', in the logic of u_line_store.pair[4].u_bank.u_icg.enable

The survivor is the bank 4 output gate's enable of rtl-crossing-1 and scan-
ends-1. The RTL as the mutant check read it holds neither assertion, so no
mutant was drawn in them. Three of the 51 mutants lie in the write launch
and the write queue, and all three were caught. The same coverage run on the
clean clone of 517645c gave lines 99.734% (750 of 752) and branches 99.682%
(313 of 314), so the two checks add two lines and two branches, all reached.
The two uncovered lines are still the write into the last entry of the
request queue. Icarus evaluates immediate assertions, as a small example
showed, and prints a failed one as an ERROR line, which the four-state
target fails on. Neither check fired in that run.

A comment above the launch's check was reworded after these runs.
Synthesis and the lock, design and bench checks were then run again on the
final text. The netlist was again identical, and all 12 runs passed. The
mutant, coverage and four-state runs were not repeated.

4 Bad inputs
============

Each assertion was run once on bad inputs, in clones of 517645c outside the
repository that carry the two assertions and one change each. Each clone
ran ``signoff run --only design,bench``. The changes and their outcomes are
listed below. The hold is an 8-bit free-running counter in the queue that
clears every entry's eligibility while its top three bits are all ones, so
the queue offers nothing and returns no credit for 32 of every 256 cycles.

=====================================  =====================  ==================================================================
Change                                 Runs failing           First failure
=====================================  =====================  ==================================================================
room flag without the last-beat        4 of 12: workload,     ``row_within_room``, row 40 launched with 24 rows freed at edge
lookahead (``room <= room_same``)      backtoback, dil1,      11,667 (workload, backtoback), row 17 with 1 freed at 2,484
                                       refvalid               (dil1) and 2,511 (refvalid)
room rule taken as n < F + 17          4 of 12: workload,     ``row_within_room``, row 16 launched with 0 rows freed at edge
                                       backtoback, dil1,      1,174 (workload, backtoback), 1,184 (dil1) and 1,491 (refvalid)
                                       refvalid
nine credits with the hold             11 of 12 (axi          ``entry_free_at_landing``, a beat of row 2 landed with all
                                       passes)                entries valid at edge 232 in 8 runs, at 235 to 237 in reset_both
                                                              and stalls, and row 5 at 2,280 in heights
nine credits without the hold          none, 12 of 12 pass    **not caught**
=====================================  =====================  ==================================================================

Two of the failing lines were::

    [1174.0 ns] %Error: corr_write_launch.v:108: Assertion failed in
      shannon_corr_tb.dut.u_write_launch.row_within_room: row 16 launched with 0 rows freed
    [232.0 ns] %Error: corr_write_queue.v:260: Assertion failed in
      shannon_corr_tb.dut.u_write_queue.entry_free_at_landing: beat of row 2, column 63 landed with all entries valid

The printed time is the bench's ``clk`` edge number, since edge k rises at k
- 0.5 ns and the time is printed in whole nanoseconds. The queue's line is
line 252 in the repository, and the hold's counter moves it in the bad
clone. Every failing run stops at the assertion. With nine credits and the
hold, and with the rule taken as n < F + 17, the same runs fail as with the
instrumented testbench copy of rtl-crossing-1. That copy found the full
queue at edge 246 of the workload run, with a hold whose phase its record
does not give.

5 Not run or open
=================

No place, route or sign-off of a netlist was run, since the netlist is
unchanged. Gate-level simulation, equivalence and the slice level were not
run. The model tests and the bank latency script were not run again, since
the assertions change no signal of the design.

The credit weakness of rtl-crossing-1 remains. With nine credits and no
hold, no beat of any run lands on a full queue, so that launch still passes
every run. ``entry_free_at_landing`` fails on the first beat that does, but
no traffic at the ports has been found that fills all eight entries.

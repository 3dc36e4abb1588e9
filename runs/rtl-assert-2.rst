=====================================================================
rtl-assert-2: the write path's assertions start at the first reset
=====================================================================

The slice's sign-off run on the unchanged slice of slice-route-4 failed its
gate-level simulation after the assertions of rtl-assert-1 were added: all
24 runs, on the synthesized and on the routed slice netlist, stopped at the
first clock edges of the run whose registers start at ones. The assertions
now start at the module's first reset. The figures below come from the
working tree on top of 9aeddce. This is a change to ``rtl/`` under the RTL
freeze; its reason is the failing sign-off check quoted below.

1 Failure
=========

``signoff run signoff/corr_slice.toml -j 4`` (``make slice-signoff``) gave
SIGNOFF FAIL with 28 checks passed and gatesim failed, 24 of 24 runs, each
with the line::

    %Error: corr_write_queue.v:252: Assertion failed in
      shannon_corr_tb.dut.u_write_queue.entry_free_at_landing:
      beat of row 65535, column 63 landed with all entries valid

The slice's gate-level runs put the slice netlist inside the top's RTL, so
the top's assertions are compiled, and one of the two runs for each test
starts every register at ones. The reset synchroniser's stages then read
released, and the write queue's landing flag and entry valid bits read one,
until the bench's reset reaches the queue a few cycles later. The assertion
judged that state. The bench's own runs start every register at zero, and
rtl-assert-1 did not run gate-level simulation, so the failure was not seen
there.

2 Change
========

In ``corr_write_launch`` and ``corr_write_queue``, inside the same
```ifndef SYNTHESIS`` guard as the assertion, a register ``reset_seen``
starts at zero and is set at the first ``clk`` edge with the module's reset
asserted. Each assertion is now sampled only with ``reset_seen`` set and
the reset released. Nothing outside the guard changed.

3 Results
=========

=============================  ============================================================================
Run                            Result
=============================  ============================================================================
top synthesis                  ``make DIR/1_synth.v TOP_BUILD=DIR TOP_THREADS=1``: ``1_synth.v`` and the
                               synthesis report identical byte for byte to the top-route-6 build's
                               (347,855 lines)
slice gatesim                  ``signoff run signoff/corr_slice.toml --only gatesim``: PASS, 24 of 24
                               items, 123 s
slice sign-off                 ``make slice-signoff`` (``signoff run signoff/corr_slice.toml``): SIGNOFF
                               PASS, 29 checks passed
top lock, design, bench        PASS: lock, design 14 of 14, bench 16 of 16 items in 77 s, rate 99.1%
bad launch                     the room flag without the last-beat lookahead (``room <= room_same``):
                               bench FAIL, 4 of 12 runs at ``row_within_room`` (workload and backtoback:
                               row 40 launched with 24 rows freed; dil1 and refvalid: row 17 with 1
                               freed), the same runs as in rtl-assert-1
bad queue                      entries never cleared (``entry_valid <= entry_valid | ({ENTRIES{push}} &
                               free_slot)``): bench FAIL, 12 of 12 runs at ``entry_free_at_landing``, a
                               beat of row 0, column 8 landing with all entries valid at edge 49 of the
                               workload run
=============================  ============================================================================

Each bad input ran in a copy of the working tree outside the repository
with ``signoff run signoff/shannon_corr.toml -j 1 --only design,bench``.
The second bad input is new: the queue offers its entries again and
returns credits, but never frees an entry, so the ninth beat lands on a
full queue.

4 Not run
=========

The mutant, coverage and four-state runs were not repeated. The netlist is
unchanged, so no stage of either level's layout was run again for this
change.

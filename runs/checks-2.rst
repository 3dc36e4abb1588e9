=====================================
checks-2: new own checks seen to fail
=====================================

Each check added for the first full pass was run once on a deliberately bad
input in a scratch copy under ``build/``, and failed with the result listed
below. None of these inputs is committed.

=================================  =============================================  =======================================================
Check                              Bad input                                      Result
=================================  =============================================  =======================================================
scripts/check_top_floorplan.py     ``u_slice2`` moved 10 um east                  ``FAIL channel u_slice1 | u_slice2: 20.008 um wide``,
                                                                                  exit status 1
scripts/check_top_floorplan.py     a missing database                             FAIL with the path, exit status 1
tb/four_state_tb.sv                the run without its reset                      ``four-state: FAIL tgt_ready is x, must be 0 while the
                                                                                  core is in reset at 4.500 ns (clk edge 5)``
tb/four_state_tb.sv                one unknown cycle on ``cost_ready``            ``four-state: FAIL cost_valid is 1'hX at 355.500 ns``
scripts/scan_shift.py              SI of one slice scan flop moved to another     chain 0 measured 1,108 against 1,133 flops, 781 wrong
                                   net (``make scan-shift-moved``)                samples, chains sum to 2,240 of 2,265, ``SCAN SHIFT
                                                                                  FAIL``
scripts/scan_shift.py              one SI pin left on a floating net              chain 0 never flushed, 5,352 unknown samples, FAIL
scripts/flat_timing.py             slow slice parasitics in a fast session        the session stops on the corner of the file
scripts/flat_timing.py             slice parasitics with one net renamed          9 unmatched names in each slice copy, FAIL
scripts/flat_timing.py             ``u_slice2`` clock pin left open               2,267 register clock pins without their active edge
scripts/flat_timing.py             one top cell of an unknown master              1 connected instance without a timing model, FAIL
scripts/flat_timing.py             the routed top not built                       ``FAIL (missing ...)`` before any session starts
flow/gate.mk rate-netlist          rate limit raised to 99.5%                     ``RATE NETLIST FAIL``
scripts/bump_sources.py            the top database before its grid               ``bump_sources: FAIL, no net VDD``, exit status 1
=================================  =============================================  =======================================================

Two weaknesses were found. A slice parasitics file of the wrong corner is
caught only by its file name, since the kit has one set of extraction rules
and the slow and fast files differ only in their date line. The scan shift
simulation checks shift only, with the functional inputs held at 0, and no
capture cycle.

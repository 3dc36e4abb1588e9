=========================================
checks-3: own checks of the closure stops
=========================================

Each check added or tightened for the closure was run once on a
deliberately bad input in a scratch copy outside the repository, and failed
with the result listed below. None of these inputs is committed.

==================================  ==============================================  =====================================================
Check                               Bad input                                       Result
==================================  ==============================================  =====================================================
tb/shannon_corr_tb.sv, stream       ``assign port_ready_n = stage_n[1];`` in        BENCH FAIL, "tgt_ready high at edge 714 while the
readies at the skids' reset edge    rtl/top/corr_reset.v, the timing before the     core is in reset", in ``reset_core``; ``reset_both``
(review finding C2)                 fix of finding C2                               (edge 283) and ``reflate`` (edge 8645) fail the same
                                                                                    way
==================================  ==============================================  =====================================================

The bench on the design as it stands passed every test, and the mutation
run passed (``signoff run --only lock,design,bench,mutants``, signoff 1.6d,
``bench_rate_pct=99.1``).

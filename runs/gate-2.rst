==========================================================
gate-2: gate-level runs of the top from random start-up
==========================================================

Sign-off's gate-level check failed in top-route-1 on all 24 runs of the
top. On the synthesised top netlist, from the three random starts and from
all ones, the slice sequencer's ``no_request_bubble`` assertion fired in
``u_slice2``, while every gate-level run of the slice alone passed.

1 Cause
=======

The slices keep their RTL in the top's gate-level runs, since the top's
netlist holds them as black boxes, so their assertions are evaluated
there. The check fills every register with a random value at the start.
The slices' reset is ``core_rst_n`` from the top's reset entry registers,
which are plain registers clocked by ``clk``, so for the first few edges it
holds whatever value the fill gave it. Where the fill left it high, the
assertions judged the random state of the sequencer before any reset had
reached it. The slice's own runs drive its reset port directly from the
bench, so the slice never ran unreset there.

2 Fix
=====

Each assertion block in ``corr_slice_seq.v`` (request bubble) and
``corr_slice_refbuf.v`` (word order) now waits for a register that is set
once the reset has been seen asserted and is initialised to 0. The design's
logic is unchanged. The slice netlist synthesised after the change to
``corr_slice_seq.v`` alone is identical to the one before it. After the
change to ``corr_slice_refbuf.v`` it has the same 15,222 cells, with four
cells of another threshold voltage and one pair of inputs swapped, so the
slice used by top-cts-3 (built before that change) is still to be rebuilt.

3 Results
=========

``signoff run signoff/shannon_corr.toml --only gatesim`` (signoff 1.6d) gave
the verdicts listed below.

=========================================  =================================================================
Change in place                            gatesim
=========================================  =================================================================
none (top-route-1)                         0 of 24 runs pass, ``no_request_bubble`` in ``u_slice2``
request bubble check waits for reset       ``no_rewrite_before_read`` in ``u_slice2``, on the synthesised top
both checks wait for reset                 12 of 12 runs on the synthesised top pass
=========================================  =================================================================

The runs on the final netlist were not made, since no routed top exists
after the change; they stay open in signoff/pending. ``signoff run
signoff/corr_slice.toml --only lock,design,bench,mutants`` passed with the
change (4 of 4).

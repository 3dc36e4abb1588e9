=======================================================================
slice-route-4: corr_slice from the committed flow of the next pass
=======================================================================

The slice was rebuilt in the build folder from its grid stage with the
committed flow of commit 9bfb856: supply pins every 2.7 um (slice-route-3)
and the stitch that ends a chain on a flop that drives no port. Every stage
ran at eight threads, and ``signoff run signoff/corr_slice.toml`` (signoff
1.6d) ran every check on the result. The top has not yet been rebuilt on
it.

1 Stitch
========

The global placement stage moved the east chain's last flop::

    global_place.tcl: chain 1 ends on cmd_word_q\[5\]$_DFF_P_, whose QN drives no port

where the placement of slice-route-3 had ended that chain on the register
of ``tap_cost[15]``, whose QN drives that port through an inverter. The
slice's floorplan, SLVT share and scan shift checks pass on this build
(``make slice-check``: SLVT 9.9% of 17,043 logic cells; ``make
scan-shift-slice``: both chains, 1,133 and 1,132 flops).

2 Sign-off
==========

The verdict::

    SIGNOFF PASS corr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures against slice-route-2, whose slice the top of top-route-5
holds, are listed below:

==========================================  ==============  ==============
Figure                                      slice-route-2   this run
==========================================  ==============  ==============
Setup, SS (ps)                              +9.7            +13.8
Hold, SS (ps)                               +33.7           +19.9
Hold, TT (ps)                               +23.8           +11.1
Hold, FF (ps)                               +14.6           +1.6
Static drop, VDD                            0.29%           0.11%
Static drop, VSS                            0.32%           0.22%
Placed cells                                20,306          20,386
Wire length on M5 (um)                      25,922          28,472
Clock latency at SS (ps)                    263.4           268.0
Router violations, judged DRC markers       0, 0            0, 0
==========================================  ==============  ==============

The worst hold path at FF runs from the input ``rdreq_credit`` into
``rdreq_credit_q``, against the minimum input budget of -20 ps. Flat timing
read hold inside a slice 4 to 6 ps worse than the slice alone on earlier
builds, so this margin of 1.6 ps may not hold once the top is rebuilt on
the slice; flat timing on that top judges it.

3 Not run
=========

- The top on this slice, and flat timing across both levels.
- runs/signoff.csv still holds slice-route-2's figures; the record check
  passed, since every figure lies within its tolerance.

=====================================================================
record-1: sign-off record and SLVT share on the delivered databases
=====================================================================

The record of sign-off figures held, for ``corr_slice``, the figures of
slice-route-2 (commit a9a482a), while the delivered slice is that of
slice-route-4. The SLVT share was measured only on the slice's placed
database, and the top's figure in the README came from no run record. This
run rebuilt both levels from an empty build folder on a new machine, with
the flow of commit 3002f96 (RTL of 3a83b69), recorded the slice's sign-off
figures from its final database, and measured the SLVT share on each
level's final database with a project check of its own.

1 Slice rebuild
===============

``make -j2 slice-views top-views`` ran from an empty build folder at eight
threads. The slice took 21 minutes from synthesis to its views. Its figures
are those of slice-route-4, whose flow it repeats:

==========================================  ==============  ==============
Figure                                      slice-route-4   this run
==========================================  ==============  ==============
Placed cells                                20,386          20,386
Setup, SS (ps)                              +13.8           +13.8
Hold, FF (ps)                               +1.6            +1.6
Power (mW)                                  18.97           18.97
==========================================  ==============  ==============

2 Sign-off record of the slice
==============================

``signoff run signoff/corr_slice.toml -j 6 --record`` (signoff 1.6d) ran on
the rebuilt slice::

    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS corr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's rows of the record changed as listed below. The other figures
(rate, synthesized cells, die and core area, period, endpoints and
exceptions) are unchanged.

==========================  ==============  ==============
Figure                      slice-route-2   this run
==========================  ==============  ==============
setup_slack_ns              0.009662        0.013767
hold_slack_ns               0.01456         0.001561
power_mw                    18.9918         18.9741
cell_area_um2               2801.68         2806.75
wire_length_um              185190          186339
==========================  ==============  ==============

A second full run without ``--record`` compared the slice with the new
rows::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS corr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's rows were written by ``--record`` in the sign-off run of
top-route-9 on its final database, the delivered top, and are unchanged. A
full sign-off of the rebuilt top (section 4), with the slice's run above as
its level below, compared it with them::

    PASS  record       15 of 15 items passed, 0 s
    figures: ... setup_slack_ns=0.012916 hold_slack_ns=0.008825 ... power_mw=186.9 ...
    SIGNOFF PASS shannon_corr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of the top's rows came out as recorded, to the digits printed.

3 SLVT share
============

``make slvt-final`` runs the share script on each level's final database
(``6_final.odb``) and fails above 35% or on a missing database. It is one of
the project checks. The top counts its own cells, with the slices and SRAMs
as macros, so the two levels passing keeps the whole unit within the limit.

==============  ==================  ======  ======  ======  =====  =====
Level           Database            Cells   LVT     RVT     SLVT   Share
==============  ==================  ======  ======  ======  =====  =====
corr_slice      detailed placement  17,043  4,251   11,097  1,695  9.9%
corr_slice      final               20,386  4,761   13,893  1,732  8.5%
shannon_corr    detailed placement  55,760  24,262  26,945  4,553  8.2%
shannon_corr    clock tree          60,266  25,806  29,871  4,589  7.6%
shannon_corr    ECO round 1         61,183  26,017  30,580  4,586  7.5%
shannon_corr    ECO round 2         61,291  26,034  30,667  4,590  7.5%
shannon_corr    ECO round 3 repair  61,353  26,039  30,719  4,595  7.5%
shannon_corr    final               61,353  26,039  30,719  4,595  7.5%
==============  ==================  ======  ======  ======  =====  =====

The ECO rounds' figures are for their routed databases, and the third
round's for its repaired database, whose cells its route and the final
stage keep (61,353 logic cells and 20 macros, the 61,373 instances of
top-route-9). ``make slvt-final`` on both final databases::

    slvt_share: PASS SLVT 8.5% of cells, limit 35.0%
    slvt_share: PASS SLVT 7.5% of cells, limit 35.0%
    slvt-final: PASS

The check was seen to fail on bad inputs:

- ``make slvt-fault``, which CI runs on its placed slice with a 1% limit,
  gave ``slvt_share: FAIL SLVT 9.9% of cells, limit 1.0%`` and passes only
  on that line.
- ``make slvt-final SLVT_LIMIT_PCT=5`` on the placed slice gave
  ``slvt-final: FAIL``.
- ``make slvt-final`` before the final databases existed gave
  ``slvt_share: FAIL, no database build/corr_slice/6_final.odb`` and the
  same for the top.
- ``make slvt-fault SLVT_FAULT_ODB=build/nothing.odb`` gave ``slvt-fault:
  FAIL``, so a crash does not pass as the fault.

4 Top rebuild
=============

The top went through the same stages at the flow's pinned thread counts
(eight, fourteen for the detailed route, ten for the ECO). Each detailed
route repeated the violation counts of the run whose database it rebuilds:

====================  ===========  ==========  =======================================  ============
Stage                 Start, UTC   Minutes     Router violations by pass                As in
====================  ===========  ==========  =======================================  ============
synthesis to CTS      14:22        36          -                                        -
global route          14:58        14          8 overflows (6 on M6)                    top-route-6
detailed route        15:12        65          29,906, 5,002, 3,516, 137, 2, 2, 0       top-route-6
ECO round 1           16:17        86          30,232, 4,965, 3,663, 180, 24, 1, 1, 0   top-route-8
ECO round 2           17:43        85          29,531, 4,807, 3,538, 98, 17, 13, 13, 0  top-route-8
ECO round 3           19:08        83          30,203, 4,878, 3,651, 118, 1, 1, 0       top-route-9
final and views       20:31        4           -                                        -
====================  ===========  ==========  =======================================  ============

Synthesis of the top ran beside the slice, and its floorplan started once
the slice's views existed (14:43). The rebuild from an empty folder to the
top's final views thus took 6 hours 13 minutes, and with the sign-off of
both levels and the project checks the whole of ``make signoff`` takes
about eight hours.

5 Not run
=========

- The project checks other than the SLVT check on this rebuild.

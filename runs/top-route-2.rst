=====================================================
top-route-2: detailed route of top-cts-4 and its ECO
=====================================================

The top-cts-4 database (global route: setup -10.1 ps, hold -34.3 ps, 15
overflows) was routed in detail at 14 threads on cores 0 to 13, with the
flow as of the commit that records this run.

1 Detailed route
================

Detailed routing ended with no violation after eight passes in 66 minutes,
against nine passes in 4 hours 2 minutes at 12 threads for top-route-1,
which started from 187 overflows. ``check_antennas`` found no net or pin
violation. The violation count after each pass is listed below.

======  ==========
Pass    Violations
======  ==========
0       27,459
1       4,241
2       2,705
3       71
4       15
5       13
6       13
7       0
======  ==========

The routed top is shown in shannon_corr_route2.png.

2 Timing on extracted parasitics
================================

The ECO stage extracts the routed database with the kit's rules (one set,
read at both corners) and reports it before repair, with ``scan_en`` and
``test_mode`` free as in the flow:

===========================  ===================  ======================
Figure                       Before repair        After repair
===========================  ===================  ======================
setup WNS / TNS (ps)         -55.4 / -180.7       +7.7 / 0 (``func``)
hold WNS / TNS (ps)          -51.7 / -1,209.7     +10.0 / 0
pins over slew or cap limit  117                  not reported
===========================  ===================  ======================

Setup and hold are the worst over both corners. The after-repair column is
the resizer's own figure, with the new cells' nets estimated and not
extracted. Repair resized 106 cells, added 57
buffers on 75 slew nets, 1,443 hold buffers and 16 tie cells (one for each
load of a shared TIELO or TIEHI cell).

3 Rerouting after the ECO
=========================

The first form of the stage destroyed the wires of the 2,913 nets whose
pins had changed or moved and routed them again. The detailed router then
reported broken connectivity on 5,481 nets that it had not been asked to
route, for example::

    Error: checkConnectivity break, net _00001_

and stopped on signal 11. The cause was not traced. The stage now takes up
every signal wire and routes again from the guides, as the closing notes of
the sign-off help advise for nets that an ECO did not touch. That second
form was started on this database at the time of this record and had not
ended, so there is still no final database, GDS, hand-off view or
sign-off run from the top-cts-4 flow.

4 Not run or not checked
========================

Sign-off, the project's checks and the gate-level runs were not run on
this routing. The figures above are OpenROAD's with its own extraction, not
sign-off's.

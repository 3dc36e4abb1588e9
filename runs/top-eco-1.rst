==============================================================
top-eco-1: ECO stage that reroutes only the nets it changed
==============================================================

The ECO stage of top-route-2 took up every signal wire and routed the whole
top again from its guides (82 minutes at 10 threads), because a reroute of
only the changed nets had broken untouched nets in the detailed router. This
run traced the cause and tried the incremental form again on the routed
database of top-route-2 (5_2_route), with the flow as of the commit that
adds this record, at 6 threads.

1 Cause
=======

The first form of the stage ran ``extract_parasitics`` in the session that
later called ``detailed_route``. Extraction drops the detailed router's
patches from the database held in memory, which top-route-2 found when a
database written after it lacked them in the GDS (section 5 of that
record). In the first form, every net that the ECO left alone had lost its
patches before the router started, and the router reported::

    Error: checkConnectivity break, net _00001_

on 5,481 such nets before it stopped on signal 11.

2 Change
========

The routed database is now extracted in a session of its own
(``flow/top/extract.tcl``), which writes ``5_3_eco_before.spef``. The ECO
session reads the database and that file and never extracts. Before the
repair it records every cell's master, location and orientation and every
routed net's pins. After legalisation it takes up the wires only of nets
whose pins changed or whose cells are new, resized or moved, and of nets
newly put on the crossing rule. Every other net keeps its detailed wires.
The repaired database is extracted again in a session of its own for the
stage's timing record (``5_3_eco.spef``).

3 Result
========

The repair matched top-route-2's (148 slew buffers, 147 hold buffers,
16 resizes, setup +15.95 ps and hold +10.0 ps on the resizer's estimate).
The stage reported::

    eco.tcl: 180 nets to route again, 82932 keep their wires

The router found no broken connectivity on any kept net. It was stopped
after 31 minutes of its first pass, at 20% of the die with 1,542
violations, for two reasons. The 226 nets that the trial put on the new
wide M7 rule had kept their minimum-width wires, since the check of the
widened nets compared object handles that do not repeat (fixed: the check
now compares net names), so the trial mixed in spacing violations that a
rebuilt top will not have. And the first pass visits every region of the
die even where no net changed, at about 10% of the die in 15 minutes on 6
threads, so the incremental form did not show a shorter run than the full
reroute.

======================================  ======================  =========================
Figure                                  Full reroute            Incremental (this run)
======================================  ======================  =========================
Nets routed again                       every signal net        180
Kept nets reported broken               none                    none
Router's first pass                     all of it, 83 minutes   20% in 31 minutes, stopped
                                        for all passes          (6 threads)
======================================  ======================  =========================

Not run: the incremental form to its end, its sign-off, and its timing on
the result. The rebuilt top's ECO stage (run top-route-3) is its first full
run.

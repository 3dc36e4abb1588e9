=====================================================
top-route-2: detailed route of top-cts-4 and its ECO
=====================================================

The top-cts-4 database (global route: setup -10.1 ps, hold -34.3 ps, 15
overflows) was routed in detail at 14 threads on cores 0 to 13, then
repaired on its extracted parasitics by the ECO stage and routed again
(sections 3 and 4, flow as of commit 534ff46, the ECO's routing at 10
threads on cores 0 to 9), filled, streamed to GDS and signed off (section 5).
The project's checks ran on its final netlists (section 6).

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

The routed top is shown in shannon_corr_route2.png, and after the ECO
stage of section 4 in shannon_corr_route3.png.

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
the resizer's own figure in the stage's first form, with the new cells' nets
given no wire at all (section 3). Repair resized 106 cells, added 57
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
every signal wire and routes again from the guides.

That second form (ECO a) ran to its end: the router went from 27,970
violations to 0 in eight passes and 83 minutes at 14 threads. On the
extracted result, though, setup read -53.6 ps (TNS -183.9 ps) and 157 pins
were over the slew or capacitance limit, against the resizer's own +7.7 ps.
The resizer had no parasitics source for the nets it changed (EST-0027: "no
estimated parasitics. Using wire load models"), so every new or resized
net counted as a wire of no length. The worst path ended on a BUFx2 that
repair had put on a 28.6 fF wire (402 ps of slew at the D pin). Sign-off
on that database (not recorded in runs/signoff.csv) gave hold met at every
corner and setup -53.6 ps, and found 501 pieces of database metal missing
from the GDS (section 5.2).

4 ECO with the global route as the resizer's source
===================================================

The stage now calls ``estimate_parasitics -global_routing`` after
``global_route -start_incremental`` and reads the extracted parasitics
again over that estimate, so that the nets it changes are estimated from
the incremental global route and the others keep their extracted values.
Slew and capacitance repair keep a 10% margin and setup repair 15 ps.

=============================  ==================  ====================  ===============
Figure                         Before repair       Resizer's estimate    Extracted after
                                                   after repair          rerouting
=============================  ==================  ====================  ===============
setup WNS / TNS (ps)           -55.4 / -180.7      +15.9 / 0             -19.5 / -43.7
hold WNS (ps)                  -51.7               +10.0                 +4.7
pins over slew or cap limit    117                 8                     42
=============================  ==================  ====================  ===============

Repair added 148 buffers on 128 slew nets, resized 21 cells (15 of them a
threshold voltage swap), added 147 hold buffers (against 1,443 with no
wire estimate) and 16 tie cells. The reroute went from 27,526 violations
to 0 in seven passes and 82 minutes at 10 threads (peak 30.3 GB).

Every setup miss and every slew miss left after rerouting is on a net that
crosses the slice row: the driver stands near y = 41 um below the slices
and the load near y = 200 to 222 um above them, or the reverse, with the
148 um of the slice row between them unbuffered, since the slice channels
are kept free of logic. The worst setup path, from
``u_write_queue.entry_valid[5]`` into ``u_write_queue.stored_rows[6]`` in
the south band, ends on such a wire: a BUFx16f at (165.5, 194.4) drives
36.5 fF to the D pin at (149.1, 36.7), 130 ps of wire delay and 395 ps of
slew. The worst slew pin, ``u_target_skid.out_data[223]/D`` (508 ps), is
fed from a buffer at (97.5, 5.7). Global route estimated these wires below
the limit, so repair on them has to come before detailed routing: by
placing both ends of such a register path on one side of the slice row, or
by routing the crossing nets on M7 with a wide rule.

5 Sign-off
==========

5.1 Verdict
-----------

``signoff run signoff/shannon_corr.toml -j 12 --record`` (signoff 1.6d) on
the final database and GDS of section 4, on cores 0 to 11:

::

    SIGNOFF FAIL shannon_corr (not signed off): 20 passed; failed: gatesim,
    routing, drc; open: equiv, rtl, ir, slack, clocks, electrical; not
    applicable: frozen, antenna, rebuilt, faults, record

Its figures are in runs/signoff.csv: setup -19.5 ps, hold +4.7 ps, 79,162
timed endpoints, 193.9 mW, cell area 12,269 um2 (the top's own cells; the
slices count as macros), wire 1.09 m. The run took 38 minutes; its drc
check ended at 29 minutes and its routing check at 37.

- PASS: lock, size, design, structure, bench (16 items), crossings,
  coverage, placement, mutants, grid, lvs (7 of 7), parasitics, corners,
  macros, power, exceptions, constrained, sdc, levels, goals.
- N/A: frozen, rebuilt, antenna (the kit has no antenna rules), faults.
- OPEN slack: setup -19.5 ps in ``func`` at SS, 5 of 39,281 endpoints (65.9
  ps in all): three into ``u_write_queue.stored_rows`` and two into
  ``u_target_skid.out_data[215]`` and ``[218]`` (-16.4 and -5.8 ps), all on
  nets that cross the slice row (section 4); hold is met at every corner
  and in both modes.
- OPEN electrical: 42 pins over the 320 ps slew limit at SS (worst 508 ps),
  39 at TT, 36 at FF, the crossing nets of section 4.
- OPEN clocks: ``clk`` port registers up to 58.2 ps from their mean at SS
  (``u_target_skid.out_data[4]``; 20 of 1,297 port registers over 50 ps),
  and two clock pins at 62.3 ps against the 60 ps clock slew at TT
  (``u_collector.capture_cost[50]``).
- OPEN ir: static drop 2.49% on VDD (17.4 mV at ``clkload1213``, at the
  die's south edge) against 2.0%; VSS 1.83%. The drop over 2% lies along
  the south edge from x = 175 to 300 um, where the dense south band sits
  25 to 37 um from the nearest VDD bump row while a VSS row lies at 3 to
  15 um. The grid's own figure (OpenROAD's estimate, 1.95%) did not show it.
- OPEN equiv and rtl (``tool:`` rows): the eight slice scan inputs rewired by
  scan stitching differ as macro inputs. ``[[inserted]]`` was tried again
  with ``u_slice*/scan_in*`` among its ports, and signoff 1.6d answered
  "matches no port of the final netlist", so it still takes top-level ports
  only; the scan shift simulation (section 6) stands in.
- FAIL gatesim: all 24 runs pass, and the only failed item is the pending
  row kept from top-route-1 for these runs, which the command asks to
  remove; it is removed.
- FAIL routing: 43,271 rule misses in the routed database, minimum area
  above all (M2 29,177, M4 1,697, M3 1,571, M5 767, M6 77) and corner
  spacing (M3 6,203, M4 2,599, M2 854, M5 274). Sign-off notes that no wire
  has a patch: the ECO stage wrote its database after ``extract_parasitics``,
  which drops the detailed router's patches (section 5.3).
- FAIL drc (238 of 1,190 windows): V1.M2.EN.2 56,796, M3.S.6 4,430, M2.S.6
  752, V1.S.3 104 (the lost patches, section 5.3); M6.W.2 474 and
  V7.M7.EN.1 91 on the supply grid's via arrays (section 5.4); M2.S.2 5 and
  M4.S.2 10, not yet traced. 90,848 markers of 20 rules that stock blocks
  also break are not judged.

5.2 GDS against the database
----------------------------

ECO a's sign-off found 501 pieces of database metal missing from the GDS
(lvs and drc item ``gds/wires``, all on M2 in that listing). Each lay at the
end of a routed path that closes with a short segment of extension 0 after
a point of default extension, for example::

    ( 2601 4743 ) ( 2850 * ) ( 2853 * 0 )

OpenROAD's database gives each segment its own end extensions, so the
segment to (2850, 4743) reaches 9 nm past that point; the DEF reader of the
GDS step takes the points as one path and ends the metal at 2853. Since
commit 534ff46 the GDS step streams a copy of the DEF in which
scripts/def_path_ends.py ends such paths at the last point of default
extension and starts a new path there (2,046 paths split on ECO a's DEF).
Sign-off's lvs now passes 7 of 7, ``gds/wires`` included.

5.3 The router's patches
------------------------

The detailed route before the ECO (5_2_route) and the ECO's reroute differ
in the kit's deck on the same 10 x 10 um window at (120, 265): 5
V1.M2.EN.2 markers and no M3.S.6 or M2.S.6 before, 460, 49 and 11 after
(KLayout with sign-off's deck, run by hand on clipped windows of both
GDS files). The ECO's DEF also holds 69,869 stacked V1 and V2 vias with no
M2 wire between them, against none before. The ECO stage wrote its database
after ``extract_parasitics``, and sign-off's routing check notes that no
wire has a patch. The stage now writes the database before extraction, and
the ECO was run again on that flow (ECO c, same repair, the reroute again
0 violations after seven passes) and signed off once more with
``signoff run -j 15 --record``::

    SIGNOFF FAIL shannon_corr (not signed off): 21 passed; failed: routing;
    open: equiv, rtl, ir, drc, slack, clocks, electrical

Routing's rules now pass; its only failed item is the pending row kept for
the lost patches, which is removed. DRC keeps only the supply grid's 472
M6.W.2 and 91 V7.M7.EN.1 markers (section 5.4). Slack, electrical, clocks,
ir, equiv and rtl read as in section 5.1 (setup -19.5 ps, hold +4.7 ps).
runs/signoff.csv holds this run's figures.

5.4 Supply grid vias
--------------------

Two judged rules fall on the grid rather than on signal routing, and are
in the detailed route before the ECO as well (M6.W.2 in the window of
section 5.3). M6.W.2 (at most 640 nm of M6 across the layer's direction)
marks the M5 to M6 via arrays, whose M6 shapes stand 1,536 nm tall
(``VIA56_20_1_78_78``). V7.M7.EN.1 (11 nm of M7 past V7 on two opposite
sides) marks the M7 to M8 arrays, generated with no M7 enclosure
(``via7_8_120_1600_21_1_78_78``, ENCLOSURE 0 0 44 0) at y = 215.8 um.
flow/top/pdn.tcl has to give those connections fewer rows and an M7
enclosure; the grid has not been rebuilt.

6 Project checks on the final netlists
======================================

``make project-checks`` on the final netlists of section 4 (cores 12 to
14, beside the sign-off run):

- slice-check: PASS (flow check, floorplan, SLVT 9.9% of cells).
- top-floorplan-check: PASS (die 336.528 x 342.360 um, 1.017:1; three
  channels of 9.960 um with no logic cell).
- flat-timing: FAIL. Setup -29.2 ps at SS in ``func`` on the top's own
  path from ``tgt_data[215]`` into ``u_target_skid.out_data[215]`` (a
  crossing net of section 4); hold -6.1 ps at FF into ``u_slice1`` in
  ``func`` (-5.5 ps in ``shift``) and -5.3 ps at FF on the top's own paths
  with the test ports free. Every slice boundary meets setup in all four
  placements (by 50 ps or more out of the slices, 163 ps into them). The
  budgets that follow are stated in doc/plan.rst, section 5.
- scan-shift-slice and scan-shift-top: PASS. Both slice chains (1,133 and
  1,132 flops) and all twelve top chains (eleven of 2,302 to 2,306 flops on
  ``clk``, one of 89 on ``axi_clk``; 25,451 flops, equal to the netlists'
  scan flops) flush and carry a pattern (Icarus, 824 s for the top).
- latency-netlist: PASS, 9 cycles on every bank (633 to 657 reads each).
- rate-netlist: PASS, 99.1% of peak for the workload and 96.4% with every
  ring at dilation 1.
- four-state: PASS (no control output unknown after reset, RTL).
- coverage: PASS, top 99.7% of lines and 99.7% of branches (the request
  queue's last entry, lines 50 and 51, stays uncovered), slice 100% and
  100%.

The verdict line was ``project-checks: FAIL ( flat-timing )``.

7 Not run or not checked
========================

The DRC deck ran on 238 of the die's 1,190 windows (sign-off's sampling),
so markers elsewhere are not counted. Paths through the SRAM rest on its
typical-only view. The ECO stage's own extraction read the same worst
setup as sign-off (-19.45 ps against -19.5 ps).

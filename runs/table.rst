=====================================
Shannon-CORR Run Table
=====================================

Every run that decided something is listed below, with its record. Timing
before the clock tree has ideal clocks and placement parasitics. Slack
figures at routing are sign-off's, with extracted parasitics at SS (setup)
and FF (hold). Paths through the SRAM rest on its typical-only view and are
estimates. All runs used eight threads, except the top's detailed routing
(12 or 14), its ECO stage (14, then 10) and slice-route-2's placement to
the clock tree (four), as their records say.

=================  ==============  ======================  ===========  ========  ===========  ========  =========  =====================================
Run                Level           Stage reached           WNS (ps)     TNS (ps)  Hold (ps)    Overflow  DRC        Area
=================  ==============  ======================  ===========  ========  ===========  ========  =========  =====================================
slice-synth-1      corr_slice      synthesis               -            -         -            -         -          15,220 cells, 2,143 um2, 2 SRAMs
slice-place-1      corr_slice      detailed placement      +20.4        0         +9.5         -         -          18,494 cells, 55.9% of 10,040 um2
slice-route-1      corr_slice      GDS, SIGNOFF PASS       +55.7        0         +12.5        0         0          22,441 cells, 60.4% of 10,040 um2
top-synth-1        shannon_corr    synthesis               -            -         -            -         -          48,936 cells, 7,918 um2, 16 SRAMs
top-place-1        shannon_corr    global route            +48.2        0         +6.5         0         -          54,879 cells, 24.6% of the core
top-cts-1          shannon_corr    global route after      -183.0       -16,820   -91.7        0         -          73,929 cells, 29.2% of the core
                                   the clock tree
top-cts-2          shannon_corr    global route after      -47.0        -93       -155.8       187       -          77,148 cells, plain channels
                                   the clock tree
top-route-1        shannon_corr    GDS; full sign-off      -148.4       -17,750   -145.9       187       0          678,216 components with fillers
                                   not ended
top-cts-3          shannon_corr    clock tree, 45 um       -172.0       -14,639   -179.6       -         -          75,908 cells, plain channels
                                   south band
top-cts-4          shannon_corr    global route, write     -10.1        -12.8     -34.3        15        -          81,455 cells after the tree,
                                   select registered                                                                  23,369 of them hold buffers
top-route-2        shannon_corr    GDS; full sign-off,     -19.5        -65.9     +4.7         15        563        cell area 12,269 um2 (own cells);
                                   SIGNOFF FAIL                                                          (deck)     ECO added 148 slew and 147 hold
                                                                                                                    buffers
rtl-crossing-1     shannon_corr    RTL checks              -            -         -            -         -          about 540 flops and two clock gates
                                                                                                                    added to the write path
scan-order-1       shannon_corr    clock tree, trial       -15.4        -21.1     +4.0         -         -          70,402 cells after the tree, 12,343
                                                                                                                    hold buffers
top-pdn-1          shannon_corr    supply grid, trial      -            -         -            -         0 (6       IR 2.149% VDD (sign-off, old grid),
                                                                                                         windows)   2.21% estimate
top-eco-1          shannon_corr    ECO trial, stopped in   -            -         -            -         -          180 nets rerouted, 82,932 kept
                                   detailed route
top-route-3        shannon_corr    global route            -47.0        -93.4     -48.3        12        -          67,113 cells, 10,537 hold buffers
                                                                                                                    after the tree
slice-route-2      corr_slice      GDS, SIGNOFF PASS       +9.7         0         +14.6        0         0          20,306 cells at global route,
                                                                                                                    cell area 2,802 um2; 2,913 hold
                                                                                                                    buffers, delay cells
top-route-4        shannon_corr    detailed route;         -18.2        -74.9     -52.0        12        0 (238     58,302 cells at global route,
                                   sign-off before the                                                    windows)  3,750 hold buffers; routed with
                                   ECO, SIGNOFF FAIL                                                                0 violations
scan-ends-1        shannon_corr    synthesis and scan      -            -         -            -         -          49,494 cells, 8,018 um2, 16,955
                                   stitch, trial                                                                    flops; chains 8 to 11 of 2,267
slice-route-3      corr_slice      GDS, SIGNOFF PASS,      +4.5         0         +8.5         0         0          20,347 cells, supply pins every
                                   trial                                                                            2.7 um, drop 0.11% and 0.22%
top-route-5        shannon_corr    detailed route, ECO     -50.4        -51.4     -57.7        14        -          58,361 cells at global route,
                                   not converged; sign-                                                             3,276 hold buffers; routed with
                                   off before the ECO                                                               0 violations, ECO left 4,462
slice-route-4      corr_slice      GDS, SIGNOFF PASS       +13.8        0         +1.6         0         0          20,386 cells, committed flow of
                                                                                                                    the next pass
rtl-assert-1       shannon_corr    RTL checks and          -            -         -            -         -          netlist unchanged, 49,494 cells
                                   synthesis
top-route-6        shannon_corr    detailed route; sign-   -24.5        -98.9     -72.9        8         -          58,305 cells at global route,
                                   off before the ECO                                                               1,913 hold buffers; routed with
                                                                                                                    0 violations, ECO not ended
rtl-assert-2       both            RTL checks, slice       -            -         -            -         -          netlist unchanged; slice SIGNOFF
                                   gate-level runs                                                                  PASS (29 checks)
top-route-7        shannon_corr    ECO routed; full sign-  +10.4        0         +3.9         8         0          60,886 cells placed, 3,669 hold
                                   off, SIGNOFF OPEN       (flat        (-)       (flat +1.9)  (before   (238 win-  buffers; 1,134,924 um, 0 router
                                   (28 passed)             +10.4)                              the ECO)  dows)      violations; open: clock slew,
                                                                                                                    2 slew pins
top-route-8        shannon_corr    two ECO rounds routed;  +4.7         0         -3.7 (SS),   8         0          61,336 cells placed, 3,891 hold
                                   full sign-off, SIGNOFF  (flat        (-)       +7.8 (FF)    (before   (238 win-  buffers; 1,130,963 um, 0 router
                                   OPEN (27 passed)        +4.7)                  (flat -3.7)  the ECO)  dows)      violations; clock slew passes; open:
                                                                                                                    1 hold endpoint, 1 slew pin
top-route-9        shannon_corr    third ECO round         +12.9        0         +14.5 (SS),  8         0          61,373 cells placed, 3,930 hold
                                   routed; full sign-off,  (flat        (-)       +8.8 (FF)    (before   (238 win-  buffers; 1,131,214 um, 0 router
                                   SIGNOFF PASS (29        +12.9)                 (flat +1.8)  the ECO)  dows)      violations; the run's nine project
                                   passed)                                                                          checks pass
record-1           corr_slice      GDS, SIGNOFF PASS       +13.8        0         +1.6 (FF)    0         0          20,386 cells, rebuilt from an
                                   (29 passed), record                                                              empty folder; SLVT 8.5% on the
                                   renewed                                                                          final database
record-1           shannon_corr    GDS, SIGNOFF PASS       +12.9        0         +8.8 (FF)    8         0          61,373 cells placed, rebuilt from
                                   (30 passed), record                                                              an empty folder; SLVT 7.5% on the
                                   matched                                                                          final database
=================  ==============  ======================  ===========  ========  ===========  ========  =========  =====================================

The checks of function and the protocol models are recorded in function-1
and murphi-1, the four-state run and coverage in function-2, the scan shift,
bank latency and rate on netlists in gate-1, and the own checks' failure
runs in checks-1 and checks-2. top-cts-1's slack is at global route with the
router's parasitics, setup in ``func`` terms and hold with the test ports
free; its TNS is that of every setup endpoint with the test ports free.

slice-route-1's sign-off was run again with signoff 1.6d on the same
database and gave ``SIGNOFF PASS corr_slice: 28 passed``.

top-cts-2's slack is that of the clock-tree stage with placement
parasitics; its global route overflowed, so no slack was read there. Its
trial of a 45 um south band routed with no overflow (section 6).

top-route-1's slack is sign-off's (``func`` setup at SS, hold at SS, the
worst corner for hold), and its DRC figure is the router's count after its
last pass; the kit's deck had not finished when recorded. It also holds a clock
tree trial with a tree of its own for the south band (section 4).

top-cts-3's slack is that of the clock-tree stage with placement
parasitics (setup in ``func`` terms at SS, hold at FF with the test ports
free); it was not routed. It also holds the clock tree study that led to
splitting the write queue's clock gates and a supply grid trial on an IR
estimate (sections 1 and 4). gate-2 records the gate-level fix of the
slices' assertions. The hold buffer counts that top-cts-3 reported (182 and
183) are the tool's partial count, as top-cts-4 found.

top-cts-4's slack is that of global route with the router's parasitics
(setup in ``func`` terms at SS, hold at FF with the test ports free). Its
global route and clock tree used eight threads; its detailed route runs at
14.

top-route-2's slack is OpenROAD's on its own extraction of the routed
database before the ECO's repair (worst over both corners, test ports
free), and its DRC figure is the router's count after its last pass. Its
detailed route ran at 14 threads.

top-route-2's slack and area are sign-off's on the final database after
the ECO stage (setup in ``func`` at SS, hold the worst of every corner and
mode; cell area counts the top's own cells, the slices being macros). Its
DRC figure is the judged markers of the kit's deck on 238 of 1,190
windows after the ECO was rebuilt with the router's patches kept, all on
supply grid vias; the first ECO database had 62,662 and 43,271 routing
misses (record, section 5.3).

RTL freeze
==========

With top-route-2 the first full pass is complete: both levels reached GDS
and a full sign-off run, every miss is listed in signoff/pending, and flat
timing, the scan shift simulation, bank latency, rate and coverage ran on
the routed netlists. The RTL is frozen from the commit that records
top-route-2. A later change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, and its record in runs/ quotes the lines
that call for it. Coverage at both levels is part of CI.

rtl-crossing-1 records the RTL change that makes every crossing of the
slice row register to register and wires the slices' scan chains in the
RTL, with the function checks on the RTL. scan-order-1's slack is that of
its clock tree stage with placement parasitics, on top-cts-4's placement.
top-pdn-1's DRC figure is the kit's deck on six windows of the grid alone.
top-eco-1 was stopped after 31 minutes of detailed routing. top-route-3's
slack is that of its global route stage (setup with the test ports held,
TNS and hold with them free); it was not routed in detail.
scan-ends-1 adds the end registers of chains 8 to 11 (review finding C6)
and ran at three threads from synthesis to the scan stitch only; it has no
slack figure. slice-route-3 ran in a scratch checkout with the slice's supply
pins every 2.7 um, on one to two cores at eight threads; the top was not
rebuilt on it. top-route-5's slack is sign-off's on its routed database
before the ECO, from a run of the timing, clock, electrical, macro, drop,
routing and LVS checks only (its WNS is the output setup of review finding
C6, its TNS the sum of setup and output setup); its ECO stage ended with
4,462 router violations and is not signed off.
rtl-assert-1 adds the assertions of review finding C7 to the RTL and ran
the function checks on it at one or two threads on one core. Its synthesis
of the top gave the same netlist as without them.
rtl-assert-2 makes those assertions start at the module's first reset, after
they failed the slice's gate-level runs that start every register at ones.
top-route-7's slack is sign-off's on the repaired top from a full run;
that run's verdict was FAIL only because the slack check's pending row was
no longer needed, and a second full run without the row gave OPEN. Its ECO ran at ten threads and the
ECO's route at eleven.
top-route-6's slack is sign-off's on its routed database before the ECO,
from a run of the timing, clock, electrical and drop checks only (its TNS
is the sum of its setup misses at SS); its drop passes. Its ECO's route had
not ended when the record was written.
top-route-8's slack is sign-off's on the top after the ECO's two rounds,
from a full run; its hold column gives the worst hold at SS, where its one
miss lies, and at FF. Both rounds' repair and route ran at ten threads.
Its first round's figures come from a sign-off run of slack, clocks and
electrical only, on a database that the second round replaced.
top-route-9's slack is sign-off's on the top after the ECO's third round,
from a full run, which gave SIGNOFF PASS; its hold column gives the worst
hold at SS and at FF, and the flat figure is the worst hold of flat
timing, inside a slice at FF. The round's repair and route ran at ten
threads.
record-1 rebuilt both levels from an empty build folder on a new machine;
its slice row is the sign-off run with ``--record`` on the rebuilt slice,
which repeats slice-route-4, and its top row a full sign-off of the rebuilt
top, whose figures match top-route-9's record.

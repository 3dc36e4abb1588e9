=======================================================================
slice-route-2: corr_slice rebuilt with the restated budgets, signed off
=======================================================================

The slice was rebuilt from its grid database (2_6_pdn, unchanged since
slice-route-1) with the budgets of the specification, section 5: a
minimum input budget of -20 ps, a minimum output budget of -40 ps and a
maximum output budget of 700 ps, where all three were 0, 0 and 650 ps. Its
chains are now ordered by clock-gate leaf (specification, section 4.5), and
its hold repair uses the delay cells HB1xp67 to HB3xp67. ``signoff run
signoff/corr_slice.toml`` (signoff 1.6d) ran every check on the result.

Global placement to the clock tree ran at four threads in the trial that
chose the delay cells (trial E2 below), global route to GDS at eight. The
flow's default is eight throughout, so a rebuild from an empty folder places
the slice at eight threads and gives a slightly different placement.

1 Trials at global route
========================

Each trial ran from the grid database to global route. The first four used
the flow as it stood between the commits before and after this record.

========  ===================================================  =========  ===========  ==========  ==========
Trial     Change                                               Overflow   Setup (ps)   Hold (ps)   Cells
========  ===================================================  =========  ===========  ==========  ==========
A         input min -35 ps, leaf-ordered chains                885        -            -           22,074
                                                                                                   (tree)
A2        input min -20 ps, leaf-ordered chains                86         -            -           21,382
                                                                                                   (tree)
B         input min -20 ps, chains by location                 128        -            -           -
C         as A2, HB1xp67 to HB4xp67 free in every repair       0          -2.4         -2.5        18,681
                                                                                                   (tree)
D         as A2, HB1xp67 to HB4xp67 in hold repair only        0          -22.2        +5.95       18,733
                                                                                                   (tree)
E1        as A2, HB1xp67 and HB2xp67 in hold repair only       0          +4.2         +4.3        20,744
E2        as A2, HB1xp67 to HB3xp67 in hold repair only        0          +8.8         +4.0        20,302
========  ===================================================  =========  ===========  ==========  ==========

Overflow in A, A2 and B lay along the south edge between x = 40 and 75 um,
among the input registers and their hold buffers (the congestion report
names ``refwr_data``, ``cmd_*`` and ``tap_cost`` nets there). The order of
the chains made little difference (A2 against B). In C the delay cells
became port buffers as well (an HB1xp67 of 92 ps on ``rdreq_col[2]``, an
HB3xp67 on every input). In D hold repair put three HB4xp67 of 120 ps each
at SS on one input, ``refwr_data[153]``, which then missed setup by
22.2 ps. E2 was taken. Its global route stage was then run again with 10%
slew and capacitance margins in repair_design, because sign-off of the
first routed result found three pins over the slew limit at SS (up to
329 ps against 320, on a scan link and a logic input).

2 Hold buffers
==============

===================  ==================  ================
Stage                slice-route-1       this run
===================  ==================  ================
repair (ideal)       822                 793
clock tree           3,244               1,195
global route         319                 925
all                  4,385               2,913
cells at global      22,240              20,306
route
===================  ==================  ================

3 Sign-off
==========

``SIGNOFF PASS corr_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with ``--record``, which wrote the run's
figures to runs/signoff.csv. A first run on a GDS streamed in a scratch
folder with the build folder's layer file failed lvs and drc (456,617
shapes missing, every cell displaced), the trap of a layer file whose LEF
paths count from another folder; the GDS was streamed again in the build
folder and the second run passed.

=========================  ======================================
Figure                     Value
=========================  ======================================
setup, SS                  +9.7 ps, ``refwr_data[201]`` to its input register
hold, worst corner         +14.6 ps
output setup, SS           +12.1 ps, to ``scan_out[0]``
port register skew, SS     18.8 ps of 50
clock slew, TT             23.1 ps of 60
cell area                  2,801.7 um2 (2,890.8 before)
wire length                185,190 um (195,562 before)
IR drop                    VDD 0.292%, VSS 0.321% of 1.0%
power                      18.99 mW at TT (SRAMs 8.65 mW)
DRC                        0 judged markers in 36 of 120 windows;
                           8,928 markers of 11 rules that stock
                           blocks break too are not judged
detailed route             0 violations, 11 minutes at 8 threads
=========================  ======================================

The routed slice is shown in corr_slice_route.png.

4 Not run
=========

- Flat timing with the rebuilt top; the top using these views is run
  top-route-4.

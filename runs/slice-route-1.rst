===============================================
slice-route-1: corr_slice routed and signed off
===============================================

The slice went from its placed database through the clock tree, global and
detailed routing, fill and GDS, and ``signoff run signoff/corr_slice.toml``
ran every group on the result. The stages are listed below.

=============  =========  ===========  ==========  =========================================
Stage          Time       Setup (ps)   Hold (ps)   Notes
=============  =========  ===========  ==========  =========================================
clock tree     2 min      +27.8        +11.2       3,534 hold buffers, mostly at input flops
global route   15 min     +19.75       +11.9       no overflow, M3 busiest at 52.5%
detail route   41 min     -            -           5,412 violations to 0 in 12 iterations
sign-off       19 min     +55.7        +12.5       27 checks passed, then 28 (PASS)
=============  =========  ===========  ==========  =========================================

The first clock tree hung each SRAM on a leaf net, which clocked it 40 ps
after the flops and stopped hold repair at its buffer limit (RSZ-0060) after
3,823 buffers. Each SRAM now has its own BUFx8 fed two levels above the
nearest leaf buffer. Before repair the tree left -184.4 ps on ``scan_en``
into the early-clocked clock gates' SE pins, which repair removed.

Sign-off's figures are listed below.

=========================  ===============================
Figure                     Value
=========================  ===============================
clock skew, latency (SS)   44 ps, 269 ps
clock slew (TT)            24.6 ps
port skew                  24.6 ps
cell area, utilisation     2,906 um2, 60.4%
wire length                191,790 um
DRC                        0 judged markers
IR drop                    0.341% (2.39 mV), limit 1.0%
power                      19.43 mW (SRAMs 8.65 mW)
shift hold, FF             +12.5 ps
=========================  ===============================

The drc check ran on 36 of 120 windows, and 9,584 markers of ten rules that
stock blocks also break are not judged. The power of the SRAMs comes from
their Liberty view, not from the specification's 1.5 mW each, so it is an
estimate.

Two causes are left for the next run. About 530 input flops each needed
some 30 ps of hold buffers, because each input's minimum delay of 0 counts
from the early mean clock arrival while the flop is checked at its late
arrival. This is most of the 3,534 hold buffers and why utilisation rose
from 54% to 60.4%. ``repair.tcl`` names each scan-enable buffer and its net
alike, which Yosys rejects, so the final stage renames the 337 clashing
nets without changing a connection.

The routed slice is shown in corr_slice_route.png.

Once ``--record`` had written the run's figures to runs/signoff.csv, a
second full ``signoff run`` on the same database gave ``SIGNOFF PASS
corr_slice: 28 passed``, with frozen, antenna, rebuilt, levels, goals and
faults not applicable.

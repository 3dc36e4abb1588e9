=====================================
slice-place-1: corr_slice placed
=====================================

The slice flow ran from synthesis through detailed placement (``make
slice-place``). Derates, uncertainty, scan flops and clock gates are in, and
``scan_en`` and ``test_mode`` are free. The results are listed below.

=========================  ============
Figure                     Value
=========================  ============
setup WNS, SS              +20.4 ps
setup TNS, SS              0
hold WNS, FF               +9.5 ps
cells with taps            18,494
utilization                55.9%
SLVT share                 9.9%
=========================  ============

The first runs failed setup by 60 to 300 ps on ``scan_en``, which the stock
repair buffered as a chain of about 20 buffers to the 2,265 SE pins. The
flow now keeps the net untouched during placement and builds a four-level
tree in the repair stage. The worst paths are then ``scan_en`` to SE at
+20 to +34 ps (depth 5). The worst register-to-register path has +216 ps
(``u_dot.sum_shift`` to ``u_scale.scale_cost``, depth 14), so no RTL change
was needed. The platform's placement density of 0.60 made the placer
diverge (GPL-0305) on this netlist, and 0.50 is used.

A trial global route had no overflow on M2 to M5 beside the SRAM pins,
which covers R6 at the slice. The placed slice is shown in
corr_slice_place.png.

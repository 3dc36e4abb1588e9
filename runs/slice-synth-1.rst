============================================
slice-synth-1: first synthesis of corr_slice
============================================

ORFS synthesis of ``corr_slice`` at LANES = 32, corner WC, flat, with the
``read_slang`` front end and DFFHQx4 kept out so that every flop maps to
DFFHQN, which has a scan twin. Yosys's own front end was still elaborating
the constant functions of the dot product after ten minutes, and slang takes
about ten seconds.

The counts against the plan are listed below.

==============  ==========  ==========
Figure          Plan        Measured
==============  ==========  ==========
cells           26,000      15,220
cell area       3,400 um2   2,143 um2
flops           -           2,265
clock gates     -           6
SLVT share      35% max     15.8%
==============  ==========  ==========

The slice is 41% below the plan's cell count. The plain full-adder
reduction of the 2,048 partial-product bits (2,009 full adders and 35 half
adders in 13 levels) is smaller than the plan allowed for. LANES = 16 would
halve the dot product and move further from 26,000, so LANES = 32 stays. The
top's 19,000 is compared in top-synth-1.

The floorplan was derived from this area: 2,143.2 um2 of cells, 165.1 um2
for the scan swap and 3,112.2 um2 of SRAMs over 0.54 give 10,038 um2, so
the core is 69.768 x 143.910 um and the die 74.088 x 148.230 um, in place
of the plan's 77 x 155 um.

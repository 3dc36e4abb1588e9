============================================
top-synth-1: first synthesis of shannon_corr
============================================

ORFS synthesis of the top with ``corr_slice`` as a black box, corner WC,
``read_slang`` front end. The counts against the plan are listed below.

===============  ===============  ==========================
Figure           Plan             Measured
===============  ===============  ==========================
own cells        19,000           48,936 (3,116 buffers)
flops            about 12,800     16,639
clock gates      -                38
own logic area   5,200 um2        7,918 um2
SLVT share       35% max          11.5%
===============  ===============  ==========================

The count is 2.6 times the requirements' estimate, and its logic cells
(45,820 without buffers) are within 1.5 times the limits' 38,000 cells,
the size bar of sign-off. A synthesis that kept the hierarchy shows the
collector at 16,028 cells (4,930 flops), the write queue at 5,078, each
level-1 half at 4,544, the level-2 crossbar at 3,340, each bank at 853, the
reference distribution at 2,473 and the arbiter at 3,027. The plan counted a
mux bit as one cell, where ASAP7 takes several, and left out the write
queue's entries, the reference write port flops and the write data flops.
Every DFFHQN output also needs an inverter (8,896 INVx1 cells). An earlier
synthesis before the write-queue entries and skid registers were clock-gated
and the crossbar selects were made one-hot had 58,359 cells. This covers R11.

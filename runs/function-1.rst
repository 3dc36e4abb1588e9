=======================================
function-1: bench, coverage and mutants
=======================================

The testbench ran under ``signoff run --only lock,design,bench`` and
``--only mutants,coverage`` at both levels, on the RTL of commit e08a909.
``corr_slice`` is tested where it stands, through ``shannon_corr_tb``.

The results are listed below.

=================  ==========================  ==========================
Check              ``shannon_corr``            ``corr_slice``
=================  ==========================  ==========================
design             14 of 14 items              14 of 14 items
bench              16 of 16 items, 138 s       15 of 15 items, 117 s
coverage           3 of 3 items                3 of 3 items
mutants, all       30 of 30 caught             30 of 30 caught
mutants, control   19 of 20 caught             20 of 20 caught
rate               99.1% of peak               99.1% of peak
=================  ==========================  ==========================

The twelve runs take 13.5 s together inside the bench check
(``rtl_simulation_s``). The all-rings-at-dilation-1 run reports a rate of
96.4%.

The first mutant run left four survivors. Two were answered by new cases in
``axi`` (a second W or AW held while the first waits for its partner) and in
``heights`` (rows sent while ``test_mode`` is high, whose SRAM writes must be
suppressed). The inverted slice ``refwr_valid_q`` is caught by the same
``test_mode`` case. The remaining survivor, ``read_east`` stuck at 1 in the
enable of bank 4's output clock gate, reloads a register that the crossbar
does not sample in those cycles, so no port shows it. tb/README.rst gives the
reasoning.

``make latency`` (scripts/bank_latency.py) measured the bank read latency on
the RTL from each slice's request flop to its input register. Every bank
read in exactly 9 cycles, with 633 to 657 reads a bank, 2,814 out-of-frame
requests and no contended read.

=====================================================
gate-1: scan shift, bank latency and rate on netlists
=====================================================

The gate-level runs use the routed slice's netlist (slice-route-1) and, for
the top, the netlist written from the clock-tree database of top-cts-1,
since the routed top does not exist yet. Cell models come from the kit's
typical Liberty through Yosys (``scripts/gate_models.py``), with the clock
gate modelled as a latch on ENA or SE while CLK is low, and the SRAM from
``sim/fakeram7_64x256.v``. The runs on the routed top (``make
scan-shift-top latency-netlist rate-netlist``) are still to be made.

1 Scan shift
============

``scripts/scan_shift.py`` holds ``scan_en`` and ``test_mode`` at 1, clocks
both clocks at 10 ns in phase, and per chain shifts zeros, ones, a random
pattern 256 bits longer than the chain and zeros again. The results are
listed below.

====================  =========  ===================  ========  ===============  =====================
Netlist               Chains     Lengths              Parity    Wrong, unknown   Simulator, run time
====================  =========  ===================  ========  ===============  =====================
corr_slice, routed    2          1,133 and 1,132      odd/even  0, 0             Icarus, 50 to 75 s
shannon_corr, tree    12         11 x 2,328 or 2,330  even      0, 0             Icarus, 1,271 s
                                 and 89               and odd
====================  =========  ===================  ========  ===============  =====================

Every measured length equals the flow's, and the chains add up to the scan
flops of the netlists: 2,265 in the slice, 25,699 at the top with its
slices. Verilator gave the same results. The check shifts only; no capture
cycle is run and the functional inputs are held at 0.

2 Bank latency and rate
=======================

``scripts/bank_latency.py`` measured 9 cycles on all eight banks on the RTL,
on the earlier top at global route (top-place-1) with the routed slices,
and on the clock-tree top of top-cts-1 with the routed slices. Each run
counted the same reads per bank (633, 646, 657, 657, 657, 657, 646, 633).

The bench ``tb/shannon_corr_tb.sv``, built with Verilator on the clock-tree
top and the routed slices unchanged, gave ``BENCH PASS`` with a rate of
99.1% in ``workload`` and 96.4% in ``dil1``, the RTL's figures. The netlist
runs are zero-delay.

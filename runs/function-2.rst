=============================================
function-2: four-state reset run and coverage
=============================================

1 Four-state reset run
======================

``make four-state`` compiles the RTL of both levels with
``tb/four_state_tb.sv`` in Icarus, four-state, and runs it. The bench drives
the top and one stand-alone ``corr_slice`` at once. Every input is driven to
a known value, except data, address and strobe buses while their valid is
low and slice read data for taps outside the frame, which stay unknown.

Both resets are applied from time zero at their minimum lengths and released
together at ``clk`` edge 5. The traffic is a read of ``ID``, a committed
configuration (HEIGHT 2, DILATION 0x34, SHIFT 6), one 64 x 2 frame with
random stream gaps, ``cost_ready`` drops and a 40-cycle stall, and reads of
``FRAME_COUNT`` (1) and ``PIXEL_COUNT`` (128).

The top's control outputs (``tgt_ready``, ``ref_ready``, ``cost_valid``,
AWREADY, WREADY, BVALID, BRESP, ARREADY, RVALID, RRESP, ``scan_out``) were
checked at every one of 1,089 edges from edge 5, ``cost_data`` and
``s_axi_rdata`` while their valid is high, and each slice's ``cmd_credit``,
``rdreq_valid`` and ``tap_valid`` from the cycle its registered reset ends.
The run ended with ``four-state: PASS`` after 2 minutes 52 seconds.

Every pixel of a stream carries one value, since Icarus takes about 3 s to
settle a slice's reduction tree after each change of its inputs. Unknown
values in the data path are therefore checked only across the few data
changes of the run. The bench has one power-up reset only: no reset in
mid-traffic, of one domain alone, or with the two resets released apart.

2 Coverage
==========

``make coverage`` runs ``signoff run --only coverage`` at both levels. The
figures are listed below.

===============  =======================  =======================  ========
Level            Lines                    Branches                 Time
===============  =======================  =======================  ========
shannon_corr     99.719% (709 of 711)     99.669% (301 of 302)     124 s
corr_slice       100% (236 of 236)        100% (93 of 93)          134 s
===============  =======================  =======================  ========

Both levels pass the bar of 90%. The only code not reached is the write into
the last entry of the request queue (``rtl/top/corr_request_queue.v``, lines
50 and 51). No test has been written for it yet, and it has not been shown
unreachable: it stays listed as open.

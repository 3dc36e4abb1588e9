=====================================
checks-1: own checks seen to fail
=====================================

Each check that the project writes was run once on a deliberately bad input
in a scratch copy, and failed with the message listed below. None of these
inputs is committed.

=================================  =============================================  =======================================================
Check                              Bad input                                      Result
=================================  =============================================  =======================================================
scripts/check_slice_flow.tcl       constraint naming a missing port               ``FAIL constraints: STA-366 port 'tap_costs' not found``
scripts/check_slice_flow.tcl       output delays removed                          ``FAIL timing``: 32 unconstrained endpoints
scripts/check_slice_flow.tcl       one SRAM moved onto the other                  ``FAIL macros``: overlap, and the SRAM not fixed
scripts/check_slice_flow.tcl       one cell's VDD disconnected                    ``FAIL supply``: pin not on a POWER net
scripts/check_slice_floorplan.py   SRAM turned to R0, a north pin moved south,    nine FAIL lines (orientation, edge, scan flop, chain
                                   one flop swapped back to DFFHQN                end), exit status 1
scripts/check_slice_floorplan.py   a larger floorplan                             ``utilization 48.75% is not within 2.0 points``
scripts/slvt_share.py              every RVT cell swapped to SLVT                 ``FAIL SLVT 76.1% of cells, limit 35.0%``
scripts/bank_latency.py            expected latency 8, and a missing file         fails on every bank, and on the file
model/test_corr_model.py           rounding value of the model changed            pytest fails
model/murphi                       twelve planted protocol faults (murphi-1)      each model fails on each fault
=================================  =============================================  =======================================================

One weakness was found. The supply check of ``check_slice_flow.tcl`` does
not see a cell lifted half a row off its rails, which only the
``check_placement`` of the detailed placement stage guards against.

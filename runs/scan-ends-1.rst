==============================================================
scan-ends-1: end registers on the slices' scan chains
==============================================================

Chains 8 to 11 ran from the west scan pins straight into the slices and
back, so the last flop of each slice drove its ``scan_out`` port across
the south band against the port's 500 ps budget in ``func``. Each chain
now starts and ends on a register of the top beside its west pin (review
finding C6; Shannon-CORR Specification, sections 4.5 and 6.5). This run
synthesized the top with those registers, ran the function checks on the
RTL and the flow's stages from the floorplan to the scan stitch, and shifted
every chain of the stitched netlist. Every stage ran at three threads or
fewer on cores 12 to 14.

1 Cause
=======

Sign-off of top-route-4's routed database before its ECO found the slices'
scan paths at the west ports among the worst in ``func`` at SS::

    slack  max  output setup  1  -0.033459  scan_out[11]         u_slice3/scan_out[1]
    slack  max  output setup  1   0.021210  scan_out[10]         u_slice2/scan_out[1]
    slack  max  setup         0   0.024527  u_slice3/scan_in[0]  scan_in[11]
    slack  max  setup         0   0.047284  u_slice2/scan_in[0]  scan_in[10]

On the miss, the slice's clock pin is at 439 ps, its clock-to-output takes
499 ps, and the top's buffers and wire over about 300 um add 218 ps,
against a required time of 1,125.6 ps (reference register at 655.6 ps,
30 ps uncertainty, 500 ps budget). The ECO's repair could not recover it.
The input side into ``u_slice3`` and ``u_slice2`` met its 500 ps budget by
only 24.5 and 47.3 ps, so both ends of each chain got a register.

2 Change
========

``rtl/top/shannon_corr.v`` adds ``scan_in_q[3:0]``, loaded from
``scan_in[11:8]`` and driving each slice's ``scan_in[0]``, and
``scan_out_q[3:0]``, loaded from each slice's ``scan_out[1]`` and driving
``scan_out[11:8]``. The floorplan fixes each of them in the full-width row
nearest its pin, as far west as the row allows (``flow/top/edges.tcl``,
sourced by the global placement stage). The stitch stage leaves them out
of chains 0 to 7, connects each one's SI to the net on its D and checks the
path from port to port through them and the slice. A new check,
``flow/top/chain_check.tcl``, which the stitch stage sources, walks chains
0 to 7 from ``scan_in`` to ``scan_out`` one SI pin at a time and fails
unless every scan flop of the top is on exactly one of them or is an end
register with SI on its D net. ``scripts/scan_shift.sv`` now takes a
chain's inversion from the value that the flush of zeros leaves at
``scan_out``, and ``scripts/scan_shift.py`` judges it against the number of
inverting flops, which is the chain's length less the end registers that
the stitch log lists.

3 Runs
======

The runs and their results are listed below. Logs are in the build folder
of this run, outside the repository.

========================================  ================================================================
Run                                       Result
========================================  ================================================================
``make build/shannon_corr/1_synth.v``     49,494 cells with the 16 SRAMs and 4 slices, 8,018 um2 of
                                          standard cells, 16,955 flops, eight more than the top's
                                          previous synthesis (16,947 flops, 49,629 cells, 8,043 um2)
``signoff run --early`` on that netlist   SIGNOFF PARTIAL: lock, exceptions, constrained (19 of 19) and
                                          sdc (21 of 21) pass, 47,494 endpoints timed with the slice's
                                          slow Liberty; placement not applicable on a netlist
``make function-top``                     lock, design, bench (16 of 16 runs) and mutants pass; 49 of 51
                                          mutants caught, 1 set aside, 1 survivor (number 99, the bank 4
                                          output gate enable already listed); bench rate 99.1%
``make four-state`` (Icarus, RTL)         four-state: PASS, every output known from ``clk`` edge 5 on,
                                          ``scan_out`` included
floorplan to global placement             the eight end registers placed and fixed, lines below
stitch                                    chains as in section 4; chain_check.tcl passes
scan shift simulation (Icarus) on the     SCAN SHIFT PASS: 12 chains, 26,015 flops, no wrong or unknown
stitched netlist with the routed slice    sample, build 18 s, run 803 s
========================================  ================================================================

No drawn mutant lies in the end registers. The 51 mutants, their places
and changes are the same as in the mutant check of top-route-4's sign-off.

The floorplan placed the end registers 1.2 to 2.5 um from the west edge,
beside their pins::

    edges.tcl: scan_in_q\[0\]$_DFF_P_ at (1.188, 25.110) um beside scan_in[8] at y = 25.116 um
    edges.tcl: scan_in_q\[3\]$_DFF_P_ at (1.188, 25.650) um beside scan_in[11] at y = 25.680 um
    edges.tcl: scan_out_q\[0\]$_DFF_P_ at (1.188, 27.270) um beside scan_out[8] at y = 27.420 um
    edges.tcl: scan_out_q\[3\]$_DFF_P_ at (1.188, 27.810) um beside scan_out[11] at y = 27.984 um
    edges.tcl: 8 scan port registers beside their west pins

4 Chains after the stitch
=========================

The chains of the stitched database are listed below against those of the
top's previous stitch, which had no end registers.

=======  ===========  ============  ============  ==========================================
Chains   Clock        Before        This run      Contents
=======  ===========  ============  ============  ==========================================
0 to 6   ``clk``      2,408, 2,409  2,408, 2,409  the top's own flops
7        ``axi_clk``  89            89            the top's own flops
8 to 11  ``clk``      2,265         2,267         ``scan_in_q[s]``, both chains of slice s,
                                                  ``scan_out_q[s]``
=======  ===========  ============  ============  ==========================================

The stage's own lines for the slice chains and the check::

    stitch.tcl: chain 11 holds 2267 flops on clk (2 end registers, u_slice3 chains 0 and 1)
    chain_check.tcl: chains 0 to 7 hold every scan flop of the top but the 8 end registers, each with SI on its D net

Each end register has SI on the same net as D, and none is on chains 0 to
7, as read back from the database::

    scan_in_q\[3\]$_DFF_P_   SDFHx2_ASAP7_75t_L  D=scan_in[11]  SI=scan_in[11]  QN loads: place15822/A
    scan_out_q\[3\]$_DFF_P_  SDFHx1_ASAP7_75t_L  D=net15378     SI=net15378     QN loads: _72451_/A

5 Checks seen failing
=====================

The chain check was run on two copies of the stitched database with one
fault each, made in an OpenROAD session before the check was sourced.

=============================================  =====================================================================
Fault                                          Result
=============================================  =====================================================================
``scan_out_q[3]`` stitched into chain 0,       3 faults: the register's SI is off its D net, chain 0 holds the end
between ``scan_in[0]`` and its first flop      register, and 2,408 scan flops are on no chain
SI of ``scan_in_q[1]`` moved to its own QN     1 fault: the register's SI is off its D net
net
=============================================  =====================================================================

Its first form also failed on the good database. It marked a flop of
chain 0 with the same value as a flop not yet reached, and reported the
2,408 flops of chain 0 as on no chain. The marks now differ, and the stage
passes.

The scan shift script's judgement of the inversion was seen failing on the
routed slice netlist, with a copy of the slice's placement log that lists
one end register on chain 0. The same netlist with the true log passes::

    chain 0: inversion 1, but its 1132 inverting flops give 0
    SCAN SHIFT FAIL

``make scan-shift-moved`` still fails its moved SI pin (chain 0 measured at
1,036 of 1,133 flops, 781 wrong samples), as it must.

6 Not run
=========

No stage after the stitch ran: no repair, clock tree, routing, extraction
or sign-off of a top with the end registers. The figures that cover C6,
the ``func`` budgets of ``scan_in[8]`` to ``scan_in[11]`` and
``scan_out[8]`` to ``scan_out[11]`` and the new register paths to and from
the slices at SS and FF, therefore do not exist yet. The end registers are
port registers, so sign-off's port register skew check will judge their
clock latency, which the clock tree stage sets. The scan shift simulation
ran on the stitched netlist before repair and the clock tree, and its
clocks had no delay.

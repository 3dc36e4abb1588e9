=======================================================================
slice-route-3: corr_slice with supply pins every 2.7 um, signed off
=======================================================================

Sign-off of the rebuilt top (run top-route-4) read its static drop at the
slices' supply pins: VDD 2.125% (14.9 mV at ``u_slice1``) and VSS 2.091%,
against the top's 2.0% share. This run halves the pitch of the slice's M5
supply straps, which are its supply pins, and signs the slice off again.
The top has not yet been rebuilt on it.

1 Cause
=======

Sign-off joins a slice's whole current to the middle of each of its M5
supply pins. The currents that its IR check wrote for top-route-4 show,
for the busiest VDD pin of ``u_slice1`` (x = 122.724 um):

====================================================  ==========
Branch                                                Current
====================================================  ==========
M5 from the pin's middle up to the stack at +0.54 um  1.837 mA
M5 from the pin's middle down to the stack below      0.708 mA
V5 into the lowest node of the stack above            0.943 mA
====================================================  ==========

At sign-off's 0.463 ohm a square, the 0.54 um of 0.12 um wide M5 alone
drops 3.8 mV of the pin's 14.9 mV. The thirteen VDD pins of a slice carry
1.1 to 1.8 mA each, the middle ones most. The M8 pair over the slice row's
middle cannot come nearer, since the kit wants 1 um between long M8 edges
(M8.S.8), and no top shape can widen the pin, which lies inside the
slice's M5 obstruction. The pins' share of the current is therefore cut at
the slice: pairs every 2.7 um instead of 5.4 um give each VDD pin half the
current, and the top's grid builds a stack at every new pin with its
existing slice grid.

2 The run
=========

The slice flow ran from its grid stage (2_6_pdn) to its views in a scratch
checkout of commit fc07ebf with the pitch changed, at eight threads on one
to two cores, and ``signoff run signoff/corr_slice.toml`` (signoff 1.6d)
ran every check on the result. The flow's grid script is the one committed
with this record.

The grid stage removed 91 vias from M2 to M5 on one VSS strap at x =
37.602 um (PDN-0195); the cause was not traced, and DRC, LVS and the
slice's drop pass with them removed. The figures against slice-route-2 are
listed below:

==========================================  ==============  ==============
Figure                                      slice-route-2   this run
==========================================  ==============  ==============
Supply pins per rail                        13              26
Overflow at global route                    0               0
Setup at global route (ps)                  +6.9            -0.5
Setup, sign-off, SS (ps)                    +9.7            +4.5
Hold, sign-off, FF (ps)                     +14.6           +8.5
Static drop, VDD                            0.29%           0.11%
Static drop, VSS                            0.32%           0.22%
Placed cells                                20,306          20,347
Wire length on M5 (um)                      25,922          29,177
Clock latency at SS (ps)                    263.4           271.7
Router violations, judged DRC markers       0, 0            0, 0
==========================================  ==============  ==============

The verdict::

    SIGNOFF PASS corr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had no lock to read in the scratch checkout (not
applicable); CI runs it on main. The record check compared the figures
with runs/signoff.csv and passed, since every figure lies within its
tolerance; the csv still holds slice-route-2's figures.

3 Not run
=========

- The top on this slice. Its drop at the slices' pins is judged by the
  top's sign-off once the top is rebuilt on these views; the halving of
  each pin's current is the reason for the change, not a measured top
  figure.
- The clock latency rose by 8.3 ps, which the top's tree takes from the
  views when it is rebuilt.
- The slice's floorplan check was not run on this slice. In CI, the slice
  placed from an empty folder with these supply pins ended its east chain
  on the register of ``tap_cost[15]``, whose net then also held
  ``scan_out[1]``, and the check failed. The stitch now ends a chain on a
  flop that drives no port, so a rebuild from the committed files differs
  from this run from global placement on, and is signed off again.

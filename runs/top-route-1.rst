====================================================
top-route-1: shannon_corr from its clock tree to GDS
====================================================

The top flow ran on from top-cts-2's clock-tree database (flow as of
commit 2e38136, unchanged since) through global route and into detailed
routing, with the global route stage as of commit d051ea4: five congestion
iterations, and the overflow that remains reported and handed to detailed
routing instead of stopping the flow. This is the first pass's attempt to
reach GDS however dirty the result, as top-cts-2 had stopped at global
route.

Detailed routing ended with no violation after nine passes (section 3),
and the final stage, GDS and hand-off views followed. The full ``signoff
run`` of the top was started on the routed database and GDS; the checks it
had finished when this record was written are listed in section 5, and the
run's last line (the DRC deck had not finished) is still to be recorded.

1 Stages
========

==================  =========  ==============  ==============  ================================================
Stage               Time       Setup (ps)      Hold (ps)       Notes
==================  =========  ==============  ==============  ================================================
clock tree          -          -47.0           -155.8          top-cts-2's database, placement parasitics
global route        35 min     -80.4           -145.3          187 overflows; router's parasitics (section 2)
detailed route      4 h 2 min  -               -               0 violations after iteration 8, 0 antenna violations
final and GDS       2 min      -               -               593,425 fillers, 678,216 components, GDS merged
==================  =========  ==============  ==============  ================================================

All stages ran at eight threads on cores 0 to 7, detailed routing at
twelve on cores 0 to 11 (22 to 26 GB).

2 Global route
==============

With five congestion iterations the router left the same 187 overflows as
top-cts-2's separate global route (M2 19, M3 2, M4 69, M5 3, M6 94; 102 of
122 markers below the slice row), so the stage is repeatable at this
setting. The pictures are those of top-cts-2 (shannon_corr_grt2.png and
shannon_corr_grt2_congestion.png).

Timing on the router's parasitics, with ``scan_en`` and ``test_mode`` free
(the flow's mode), is listed below.

==========================  ===========  ============  =================================================================
Check                       Worst (ps)   TNS (ps)      Worst path
==========================  ===========  ============  =================================================================
setup, SS                   -80.4        -4,604        ``cost_ready`` into the enable of ``u_collector.u_skid.u_out_icg``
hold, SS and FF             -145.3       -35,380       ``u_reference_skid.out_data[120]`` into
                                                       ``u_collector.capture_cost[9]`` (-121.9 ps at FF)
==========================  ===========  ============  =================================================================

Both worst paths lie in the south band, below the slice row: the setup miss
is the collector's output clock gate, whose clock pin comes early on its
gated branch, and the hold miss is a scan path between collector registers
on branches of different depth (top-cts-2, section 3).

3 Detailed route
================

Detailed routing on M2 to M7 (clock nets M4 to M7) gave the violation
counts listed below.

=========  ===========  =========
Iteration  Violations   Time
=========  ===========  =========
0          34,134       52 min
1          5,604        60 min
2          3,865        32 min
3          209          19 min
4          74           7 min
5          69           23 min
6          43           14 min
7          43           7 min
8          0            27 min
=========  ===========  =========

From the fourth iteration on, the router worked on one core for most of
each pass. The router's report after iteration 5 lists 69 violations: 22
shorts, 24 end-of-line keep-outs, 11 metal spacings, 7 end-of-line
spacings, 4 cut shorts and 1 cut spacing. 66 of them lie in one spot of
about 30 x 10 um in the south band, at x = 210 to 240 um and y = 10 to
20 um, on M2 to M4, among the reference data bus and the collector's nets.
That is where the global route overflowed most, so the overflow handed on
by the global route stage became a local knot that detailed routing took
four passes and 71 minutes to untangle. check_antennas found no net or pin
violation. The routed picture is shannon_corr_route.png.

4 Clock tree trial: a south band tree
=====================================

Beside this run, on the 45 um south band database of top-cts-2's trial
(section 6 there), the clock tree stage was run with the south band's
sinks on a tree of their own. The 575 clock sinks below the slice row (553
flops and 22 clock gates) were moved to a net driven by a buffer at the
``clk`` port, and one tree builder call listed the port net, that net, the
``axi_clk`` net and all 38 gated nets, which avoided the crashes of the
earlier two-call try. The figures are listed below.

=======================================  =================================================
Figure                                   Value
=======================================  =================================================
south band, buffer hung by the builder   +85.3 ps (SS), +59.7 ps (FF) after the rest
south band, fed from the port            +14.6 ps (SS), -18.5 ps (FF), 12-buffer chain
``clk`` mean flop arrival                721.5 ps (SS), 386.2 ps (FF)
slice registers against the flops        +1 to +68 ps (SS)
SRAM pins against their target           -155 to +223 ps (target 701.5 ps)
setup before repair, after repair        -237.3 ps, -135.2 ps (TNS -12,300 ps)
hold after 11,958 hold buffers           -318.3 ps (TNS -461,348 ps)
setup skew                               474.4 ps: bank 3 ``read_east`` flop at 806 ps
                                         against bank 3's clock gate at 335 ps
hold skew                                -301.3 ps: ``u_target_skid.in_ready`` at 328 ps
                                         into ``u_write_queue.entry[2]`` at 621 ps
=======================================  =================================================

The band's own tree balances the band against the rest, but the result is
no better than without it, so it was not taken into the flow. The
remaining misses come from the tree as a whole: it is 600 to 720 ps deep,
a clock gate's clock pin comes 300 to 470 ps before the registers whose
enables reach it, and single registers fed near the root come 300 ps early.

5 Sign-off, first checks
========================

``signoff run signoff/shannon_corr.toml -j 8 --record`` (signoff 1.6d) had
given these verdicts when this record was written:

- PASS: lock, size, design, bench (16 items), coverage, mutants,
  placement, grid, macros, parasitics, corners, power, lvs (7 items).
- N/A: frozen, rebuilt, antenna (the kit has no antenna rules).
- FAIL slack: setup in ``func`` at SS -148.4 ps
  (``u_collector.output_buffer[0]`` into ``u_collector.u_skid.out_data[38]``,
  566 of 39,776 endpoints, 17.75 ns in all); hold -145.9 ps at SS, -130.6 ps
  at TT and -121.1 ps at FF in both modes, all on scan inputs of
  ``u_collector.capture_cost`` from ``u_reference_skid.out_data`` (720,
  1,298 and 2,247 endpoints).
- FAIL electrical: 202 pins over the 320 ps slew limit at SS (worst
  573 ps), 92 to 94 at TT and FF, and one pin 0.04 fF over its capacitance
  limit at FF.
- FAIL gatesim: all 24 runs; on the synthesised netlist from random starts
  (seeds 1 and 3 and all ones) the slice sequencer's assertion
  ``no_request_bubble`` fires in ``u_slice2``. The slice's own gate runs
  pass, so the top's reset or start-up of the slices has to be looked at.
- FAIL structure: four constant outputs (``s_axi_bresp`` and
  ``s_axi_rresp``, tied to OKAY in the RTL) and 26 unread inputs (low
  address bits and unused write data bits of the AXI4-Lite port) are not
  listed under ``[[allow]]`` in the configuration.
- FAIL crossings: 390 paths between ``axi_clk`` and ``clk`` have no
  ``[[crossing]]`` entry; the two clocks come from one source at a fixed
  phase (the SDC times them together), which the configuration does not
  yet state with ``related_clocks``.
- FAIL equiv: 8 slice scan inputs (``u_slice*/scan_in[0..1]``) differ from
  the synthesised netlist, since scan stitching rewires them after
  synthesis, and the ``[[inserted]]`` entry names only the top's scan
  ports.

- FAIL clocks: ``clk`` port registers up to 90 ps from their mean (limit
  50 ps, ``u_collector.stall``) and five clock pins over the 60 ps clock
  slew at TT.
- PASS: exceptions, constrained, sdc, routing (6 of 6).
- FAIL ir: static drop 2.81% on VDD (at ``clkbuf_macro_3``) and 3.60% on
  VSS (at ``u_slice0``) against the limit of 2.0%.
- FAIL rtl: the same 8 slice scan inputs as in equiv differ from the RTL.

The structure, crossings and equiv misses are gaps in the top's sign-off
configuration, first run now, not findings in the layout. With the allowed
constant outputs and unread inputs listed and ``axi_clk`` and ``clk``
declared related, ``signoff run --only structure,crossings,equiv`` passed
structure (7 of 7) and crossings (2 of 2). ``[[inserted]]`` takes only
top-level ports, so the slices' rewired scan inputs cannot be declared;
equiv and rtl stay open as tool rows in signoff/pending, with the scan shift
simulation standing in. The DRC deck was still running.

The project's scan shift simulation passed on the routed top netlist with
the routed slices: all twelve chains, 25,699 flops, equal to the
netlists' scan flops (Icarus).

The project's flat timing (``make flat-timing``: the routed top and four
copies of the routed slice, each with its SPEF, in sta) gave FAIL, with the
top's own paths as sign-off has them (setup -148.4 ps SS, hold -145.9 ps
SS and -121.1 ps FF) and hold misses across the slice boundary at FF: 0.6
to 17.5 ps into all four slices, 2.3 and 28.2 ps out of ``u_slice0`` and
``u_slice2``. Setup across every boundary is met (at least +311 ps into
and +61 ps out of the slices at SS). The top presents up to 731 ps of
outside delay to slice outputs against the 650 ps budget, and its earliest
arrivals fall up to 169 ps below the minimum budgets of 0 ps. Inside the
slices hold is +6.4 to +13.2 ps at FF. doc/plan.rst states what this means
for the budgets. The six sessions took 438 s, four at a time.

The project's bank latency run on the routed top netlist with the routed
slices (``make latency-netlist``) gave BANK LATENCY PASS: 9 cycles on all
eight banks, with the same reads per bank as on the RTL. The rate run on
that netlist (``make rate-netlist``, zero-delay) gave RATE NETLIST PASS:
99.1% of peak in ``workload`` and 96.4% in ``dil1``, the RTL's figures.

6 Next steps
============

- Floorplan: the south band needs more room (the 45 um trial routed with
  no overflow), or the collector's cost registers and the reference data
  bus need spreading there; detailed routing should start only once global
  route has no overflow.
- Clock tree: a shallower tree with the clock gates placed by their
  registers and their gated branches kept short, so that enable paths keep
  most of the cycle; flops fed near the root brought to the tree's depth.
- Detailed routing took four hours, over half of it in the first two
  passes; with no overflow handed on, the last passes should shrink.
- Hold repair after routing: a trial on the routed slice showed that the
  filler cells must come out first (with them in, legalising 27 new hold
  buffers had not ended after 20 minutes), and that the detailed route
  after the edit starts again from its first pass (318,947 violations in
  that pass). At the top that costs hours, so hold has to be closed before
  routing.

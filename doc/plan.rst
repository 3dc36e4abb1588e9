=====================================
Shannon-CORR Specification
=====================================

Shannon-CORR computes a 25-tap dilated local correlation between a reference
feature map and a warped target feature map for the stereo-and-flow
accelerator. Both maps arrive as pixels of 32 signed INT8 channels in raster
order of a strip 64 pixels wide and HEIGHT rows tall. For every reference
pixel the unit returns 25 costs, each the dot product of the reference pixel
with one target pixel of its neighbourhood, scaled to 16 bits. The unit is
built in ASAP7 for a 1.0 GHz core clock.

The top level ``shannon_corr`` holds the line store, the arbiter and return
crossbar, the scheduler, the stream ports, the output collector and the
AXI4-Lite registers. Four identical hardened partitions ``corr_slice``
(instances ``u_slice0`` to ``u_slice3``) each hold a reference buffer of two
SRAMs and one 32-lane dot product. Every SRAM is ``fakeram7_64x256`` (64 words
of 256 bits, 33.25 x 46.8 um, pins on the west edge on M4) behind the wrapper
``corr_sram``. The ports and registers are specified in the interface
document.

1 Function
==========

1.1 Pixels and frames
---------------------

A pixel is 256 bits. Channel c (0 to 31) is the signed byte at bits
8c+7 to 8c. A frame is HEIGHT rows of 64 pixels, sent in raster order (x = 0
to 63 within a row, rows in order). Frames follow each other with no gap
marker on either input stream. HEIGHT is 1 to 4095 and is taken from the
configuration committed for the frame (section 4.4).

Rows are numbered by a row sequence counted across frames from the last core
reset. Row sequence n of the target stream and row sequence n of the
reference stream belong to the same image row. A frame whose first row has
sequence b holds rows b to b + HEIGHT - 1, and row y of the frame is row
sequence b + y.

1.2 Taps
--------

Tap 0 is the centre. Taps 1 to 24 form three rings of eight. Ring k (k = 0,
1, 2) has the dilation d_k = DILATION.RINGk + 1, so every 2-bit encoding is
legal and d_k is 1 to 4. The eight taps of a ring take the offsets (dy, dx)
below in this order, with d = d_k. Taps 1 to 8 are ring 0, taps 9 to 16 ring
1 and taps 17 to 24 ring 2.

======  =====  =====  =====  =====  =====  =====  =====  =====
Tap     1      2      3      4      5      6      7      8
======  =====  =====  =====  =====  =====  =====  =====  =====
dy      -d     -d     -d     0      0      +d     +d     +d
dx      -d     0      +d     -d     +d     -d     0      +d
======  =====  =====  =====  =====  =====  =====  =====  =====

A tap of the pixel (x, y) reads the target pixel (x + dx, y + dy). A tap
whose row lies outside 0 to HEIGHT - 1 of the pixel's own frame, or whose
column lies outside 0 to 63, reads no memory and contributes a zero target
pixel. The largest offset is 4, so a pixel needs target rows y - 4 to y + 4.

1.3 Cost
--------

The cost of tap t of the pixel (x, y) is computed from the 21-bit signed dot
product D of the reference pixel (x, y) with the tap's target pixel:

    cost = sat16((D + R) >> SHIFT),  R = 2^(SHIFT-1) for SHIFT > 0, else 0

The shift is arithmetic, so the rounding is half up (toward plus infinity on
a tie). sat16 limits the result to -32768 to 32767. SHIFT is 0 to 15. D lies
between -520,192 and 524,288, so D needs 21 bits and the sum D + R needs 21
bits as well.

1.4 Output
----------

Each pixel leaves the cost stream as two 256-bit beats, pixels in raster
order of the reference stream. Cost t is in beat t div 16 at bits
16 (t mod 16) + 15 to 16 (t mod 16), as a signed 16-bit value. Beat 1 holds
costs 16 to 24 in bits 143 to 0, and its bits 255 to 144 are zero.

2 Architecture
==============

2.1 Work division
-----------------

Slice s computes the pixels with x mod 4 = s. The scheduler issues pixel
groups, the four pixels x0 to x0 + 3 of one row with x0 a multiple of 4, to
all four slices in the same cycle. A row is 16 groups and a frame is
16 HEIGHT groups. The slices then run the same tap of neighbouring pixels in
lock-step. At LANES = 32 every slice issues one read request per tap and
computes one 32-lane dot product per cycle, so a group takes 25 cycles. The
requirements accept 16 to 32 lanes, and a tap would then take 32 / LANES
cycles. ``corr_slice`` is built with LANES = 32 only (section 7 gives the
reason from its cell count), and any other value stops elaboration, because
with no ready at the partition boundary a slice of 16 lanes would have to
buffer up to eight 256-bit responses that arbitration delays can bunch.

2.2 Line store and bank mapping
-------------------------------

The line store keeps 16 target rows in 16 row slots. Row sequence n is kept
in slot n mod 16. Target pixel (slot, x) lives in bank x mod 8, at the 7-bit
word {slot, x div 8}. Bit 6 of the word (slot bit 3) selects one of the two
SRAMs of the bank, and bits 5 to 0 address it. The eight banks are pairs of
``fakeram7_64x256``.

The four reads of one tap cycle address four consecutive columns, so they
fall in four different banks and never collide while the slices stay in
lock-step. A target write takes a bank that no queued read request wants in
that cycle. With
every ring at dilation 1 two banks stay busy through a whole group and are
free through the next, so the write queue holds eight beats and issues the
oldest one whose bank is free. The arbiter still resolves any collision
(section 3.2).

2.3 Row slots
-------------

The target writer needs no configuration. It takes beat i of the stream as
pixel x = i mod 64 of row sequence n = i div 64. Only the scheduler frames
rows, with the HEIGHT of the frame it is issuing.

A slot is rewritten only after the last read of its old row has completed.
The scheduler keeps the count F of freed row sequences. When the collector
has sent the last pixel of row y of a frame with first row b, F becomes
b + HEIGHT if y is the frame's last row, and max(F, b + y - 3) otherwise,
because no later row of the frame reads row y - 4 or any row before it. The
writer accepts a beat of row sequence n only while n < F + 16.

A row counts as stored once all 64 of its beats have been written into the
banks. Because the write queue may write beats out of order, the stored count
is the index of the oldest beat not yet written, divided by 64.

2.4 Reference buffer
--------------------

Each slice keeps the 16 reference pixels of a row that it needs (x mod 4 =
s). Reference row sequence r is kept in the slice SRAM r mod 2 at word
((r div 2) mod 4) x 16 + x div 4, so the two SRAMs hold eight rows. The
buffer holds the row being read and at most seven rows ahead.

The reference distribution accepts a beat of row sequence r only while
r < C + 8, where C counts the rows whose last pixel has left the collector,
so reference row r never overwrites row r - 8 before every slice has read
its last pixel. The top sends beat x of row r to slice x mod 4 as one
reference write, so each slice receives a write at most once every four
cycles. The slice reads one reference pixel per output pixel. A read wins a
collision on the single-port SRAM, and the write waits in a one-entry
holding register, so the slice's reference write port needs no ready.

2.5 Row start
-------------

The scheduler starts row y of a frame with first row b only when every
condition below holds.

* Target rows b to b + min(y + 4, HEIGHT - 1) are stored.
* Reference row b + y is complete. A reference row is complete four cycles
  after its last beat was sent to the slices, which covers the slice's port
  flop and holding register.
* For row 0, a committed configuration is waiting (section 4.4).

Every group, the first of a row included, also needs one command credit from
each slice and one free group buffer in the collector. A frame of one to four
rows therefore needs no row of the next frame, and the reference pixels of a
row are always in the slice SRAMs before the row's first command.

2.6 Commands and configuration
------------------------------

Each command carries its pixel's column, the slot of its row, a 9-bit row
mask that marks which of rows y - 4 to y + 4 lie inside the frame, the
reference word, the three ring dilations and SHIFT. The dilations and SHIFT
travel down the slice pipeline with their taps, so a frame's configuration
applies from its first group to its last and never to a neighbouring frame's.

2.7 Collector
-------------

The collector receives one cost per cycle from each slice, in tap order and
pixel order. It holds three group buffers, each of four pixels of 25 costs.
It returns the group buffer to the scheduler as a credit once the group's
last beat has left the cost port, so a ``cost_ready`` stall stops new groups
without stalling any pipeline. The same event counts toward row completion
(section 2.3).

2.8 Rates
---------

The peak is four pixels per 25 cycles at LANES = 32. Reads use four of the
eight banks in each cycle. The target and reference streams each need 64
beats per 400-cycle row. A frame starts once rows 0 to 4 are stored (320
beats). A 64 x 32 frame is 12,800 cycles of work against about 340 cycles of
start-up, or 97% of peak, and later frames start with their rows already
written. The sustained rate must be at least 90% of peak on the workload of
section 8.

3 Read pipeline
===============

3.1 Stages
----------

A bank read takes exactly 9 cycles from the slice's request flop to its
input register, for every bank and without contention. Equal latency follows
from the equal number of stages, and the floorplan makes every stage fit one
cycle for the farthest bank. The stages are listed below.

=====  ==================================================  ========================
Edge   Register                                            Place
=====  ==================================================  ========================
E0     slice request (``rdreq_`` port flop)                slice, north edge
E1     request capture                                     top, above the slice
E2     arbiter input queue                                 top, crossbar centre
E3     grant, bank, word and pair select                   crossbar centre
E4     bank address, enables and write data                bank pair channel
E5     SRAM clock edge (218 ps access)                     SRAM
E6     bank output after the two-SRAM mux                  bank pair channel
E7     level-1 crossbar (four banks of a half to a slice)  crossbar, middle of half
E8     level-2 crossbar (west or east half)                crossbar, above the slice
E9     slice input register (``rdrsp_`` port flop)         slice, north edge
=====  ==================================================  ========================

Level 1 has two halves, west (banks 0, 1, 4, 5) and east (banks 2, 3, 6, 7),
so only 1,024 bits cross the die centre. The selects travel with the data
from the grant.

3.2 Arbiter and credits
-----------------------

Each slice holds eight request credits and spends one per request. The
arbiter keeps an eight-entry queue per slice and looks only at the head of
each queue. It grants at most one request per bank per cycle, round-robin
among the slices that want the same bank, and a request that loses stays at
the head and is retried in the next cycle, so every slice's requests are
granted and answered in order. A request for an out-of-frame tap needs no
bank and is granted as soon as it reaches the head. Its response carries a
valid with undefined data, which the slice replaces by zero.

A credit is returned at the grant (E3), through a flop above the slice and
the slice's port flop. A request for an out-of-frame tap returns its credit
the same way. The slice can spend a returned credit in the cycle that it
reaches the port flop, so without contention a credit is spent again six
cycles after it was spent, and eight credits leave two cycles of slack for
lost arbitrations. The read-pipeline model checks a loop one cycle longer,
in which seven credits are the least that sustain a request in every cycle.
Each slice can have up to 14 reads between its request flop and its input
register (eight before the grant and six after it), so its tap-information
FIFO holds 16 entries. No ready crosses a partition boundary.

Without contention every bank is free in one of any two consecutive groups,
because the centre taps of neighbouring groups read complementary sets of
four banks. A target write therefore waits at most about two groups for its
bank. The arbiter does not bound the wait of a write beside a read that keeps
its bank busy, and that case needs the slices out of lock-step, which the
scheduler never causes.

3.3 Write path
--------------

The target stream passes a skid register into the write launch in the south
band, which sends each beat across the slice row to the eight-beat write
queue in the crossbar channel. The launch holds one credit for each queue
entry and spends one on every beat, so a beat that reaches the queue always
finds a free entry. It also applies the rule of section 2.3 with its own
count of launched beats, and accepts a beat of row sequence n only while
n < F + 16. The queue counts the beats that it receives in the same way and
gives each entry its row and column from that count.

In each cycle the queue offers the oldest beat whose bank no arbiter queue
head requests in that cycle, so the write select does not wait for the read
arbitration. That beat's one-hot select is registered at E3 with the reads.
In the next cycle its data is muxed from the entry into a single write data
register at E4 that drives every bank, and it is written at E5. The entry
cannot change in that cycle, since its slot is freed at E3 and a new beat can
take it at E4 at the earliest. Target writes have the lowest priority.

Every entry freed at E3 returns its credit. The credit loop of a beat that
finds its bank free is listed below, counted in ``clk`` edges from the
launch.

=====  ====================================================================
Edge   Event
=====  ====================================================================
0      beat launched at the south edge of the slice row, credit spent
1      beat captured at the north edge
2      beat written into a free entry
3      entry selected at E3, credit registered at the north edge
4      credit captured at the south edge
5      credit counted by the launch
6      credit spent on the next beat at the earliest
=====  ====================================================================

A credit is therefore spent again six cycles after it was spent. Eight
credits sustain one beat in every cycle while every bank is free, as during
the 320 beats before a frame's first row, and leave two credits for beats
that wait for their bank. In steady state the stream needs 64 beats per
400-cycle row, one beat in 6.25 cycles, which a single credit carries alone
while its beats do not wait. The waits are longest with every ring at
dilation 1 (section 2.2), and the testbench's dil1 run measures the rate in
that case (one 64 x 24 frame, start-up included).

The queue computes the stored count of section 2.3 and registers it at the
north edge of the slice row. The launch captures it at the south edge in the
next cycle and passes it to the scheduler, so the scheduler sees the count
one cycle later than the queue holds it. The count only grows, and the
scheduler starts a row only once the count has reached the rows it needs, so
an older count can delay a row start by a cycle but never lets a row start
before its target rows are stored. F reaches the launch in the south band
from the scheduler's own register. The launch's room flag is registered one
cycle before the beat is launched, from that cycle's F and for the row of
the beat that the next edge would launch, which is one row later when the
last beat of a row is launched in that cycle. The beat enters the queue two
cycles after its launch. F only grows as well, so a beat that passes the
check would also pass it on entering the queue, and the check is never less
strict than the rule of section 2.3.

3.4 Crossings of the slice row
------------------------------

Nothing of the top stands in the slice row, so a top-level net between the
south band and the crossbar channel crosses 148 um of slices with no
repeater. Every such net therefore runs from a register at one edge of the
row to a register at the other, with no logic between. The floorplan places
both registers at the row's edges, found by their names, and the crossing
nets are routed on M7. The crossings are listed below with the RTL's
register names.

=================  =====  ======  =========================================  ========================================
Signal             Width  Toward  South edge register                        North edge register
=================  =====  ======  =========================================  ========================================
target beat valid  1      north   ``u_write_launch.south_link_valid``        ``u_write_queue.north_link_valid``
target beat data   256    north   ``u_write_launch.south_link_data``         ``u_write_queue.north_link_data``
write credit       1      south   ``u_write_launch.south_link_credit``       ``u_write_queue.north_link_credit``
stored count       16     south   ``u_write_launch.south_link_stored_rows``  ``u_write_queue.north_link_stored_rows``
core reset         1      north   ``u_reset.south_link_rst_n``               ``u_reset.north_link_rst_n``
=================  =====  ======  =========================================  ========================================

Synthesis names a register that drives a port directly after the port, so
in the netlist five of them carry other names: ``u_write_launch.link_valid``,
``u_write_launch.link_data``, ``u_write_launch.stored_rows``,
``u_write_queue.link_credit`` and ``u_write_queue.link_stored_rows``. The
north reset copy is ``u_reset.north_rst_n``. The floorplan script finds the
netlist names.

The beat, the credit and the stored count are described above, and the
reset in section 4.3. The registers that capture a crossing have no reset
of their own and are cleared by the core reset, which outlasts the two
stages of a crossing. The landing data registers are clocked by the gate
``u_write_queue.u_north_link_icg``, which stands at the north edge as well.
Its enable is the crossing valid itself, which the gate captures like a
register.

No other signal of the top's own logic crosses the row. The arbiter, the
request queues, the line store and both crossbar levels take nothing from
the AXI registers, the core control or the scheduler, and return nothing to
the south band but the credit and the stored count. Their ports to the
slices are on the slices' north edge. ``scan_en`` and ``test_mode`` enter on
the west edge in the south band and reach clock gates and SRAM enables on
both sides without a register. Both are held constant in ``func`` and are
timed against the 10 ns shift clock in ``shift``.

Nets that cross the row without a register pair, namely ``test_mode``, the
scan links between the two sides and the scan input of a chain that starts
north of the row, cross through two BUFx12f buffers, one at each edge of
the row and straight above each other, placed by the repair stage before
electrical repair; no logic stands between them. ``scan_en`` has a buffer
tree on each side of the row, and the two trees are joined by one such
pair. The global route stage reports the far-end slew of every crossing net
against 80% of the slew limit.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks, resets and modes are listed below.

==============  ============  ======================================================================
Name            Kind          Value
==============  ============  ======================================================================
``clk``         clock port    1.0 GHz core clock
``axi_clk``     clock port    500 MHz, rising edges aligned with every other ``clk`` rising edge
``rst_n``       reset port    core domain, active low, synchronous, registered at entry
``axi_rst_n``   reset port    AXI domain, active low, synchronous, registered at entry
``func``        mode          ``clk`` 1.0 ns, ``axi_clk`` 2.0 ns, ``scan_en`` = 0, ``test_mode`` = 0
``shift``       mode          every clock 10 ns (100 MHz), ``scan_en`` = 1, ``test_mode`` = 1
==============  ============  ======================================================================

The AXI4-Lite slave and the staged configuration registers run on
``axi_clk``. Status, counters and everything else run on ``clk``. Transfers
between the two clocks are single-cycle synchronous paths timed by static
timing analysis, with no synchronizer. Each ``axi_clk`` edge coincides with a
``clk`` edge, so a path from ``clk`` to ``axi_clk`` has 1.0 ns and a path
from ``axi_clk`` to ``clk`` has 1.0 ns.

4.2 Crossings
-------------

Control crosses from ``axi_clk`` to ``clk`` as toggles. Each command
(COMMIT, CLEAR_COUNTERS, CLEAR_ERRORS) flips a toggle flop in the AXI domain,
and the core acts once when its copy differs, then loads the new value. The
configuration values themselves are read by the core in the cycle that it
acts on COMMIT. They are stable then, because a later AXI write to them
cannot complete within one ``axi_clk`` cycle.

While the core logic's reset (the south copy of section 4.3) or the AXI
domain's registered reset is asserted, the core's copy of each toggle loads
the AXI side's value instead of clearing. A reset of one domain
therefore never replays or drops a command.

4.3 Resets
----------

Both resets are synchronous and are registered by one flop at entry. The
core reset is then passed on in two steps, so that no AXI transfer is
accepted once the core logic behind it is in reset.

* The registered core reset goes at once, as a level, to the AXI slave, which
  holds AWREADY, WREADY and ARREADY low from its next ``axi_clk`` edge.
* The core logic's own reset follows three ``clk`` cycles later. A write
  accepted by the slave before AWREADY fell is therefore acted on by the core
  before the core enters reset.
* At release, the core logic leaves reset first and the slave releases its
  ready signals once the core is out of reset.

The core logic's reset has two copies, one for each side of the slice row,
and both follow the registered core reset by three cycles. The south copy
is the last of the three delay flops beside the reset entry and serves the
south band and the slices, whose ``rst_n`` pins are on their south edge. The
north copy serves the write queue, the arbiter, the line store and the
crossbar. It is launched from the first delay flop into a register at the
south edge of the slice row and landed in a register at its north edge
(section 3.4), so both copies change in the same cycle. The AXI slave's
hold is taken from the delay flops in the south band, the last of which
holds the north copy's value in every cycle, so it needs no path across the
row. The stream skid registers take the reset from the second delay flop,
one cycle ahead of the core logic (interface document, section 5). Their
ready flops are also held low from the first delay flop, one cycle earlier
again, so that a ready is low in the first cycle of the skid's reset and no
beat completes its handshake on the edge that resets the skid.

The effect of each reset alone is given below.

==============  ==========================================================  ==========================================================
Reset           Clears                                                      Keeps
==============  ==========================================================  ==========================================================
``rst_n``       stream positions and row sequences, line store and          the AXI registers (HEIGHT, DILATION, SHIFT), so software
                reference bookkeeping, write queue, arbiter, pending and    must write COMMIT again before the next frame
                active configuration, collector, status and counters
``axi_rst_n``   AXI handshakes in progress, HEIGHT, DILATION and SHIFT      every core state, the frame in progress, the pending
                                                                            configuration and the counters
==============  ==========================================================  ==========================================================

The ports held idle during each reset are listed in the interface document.
The minimum assertion of ``rst_n`` is 4 ``clk`` cycles, so that the AXI
domain sees the level at least once. The core logic is then in reset for at
least 4 cycles, more than the three edges that clear the registers of the
slice-row crossings, which have no reset of their own. The forward path
needs two, and the credit path three, since the queue's credit register can
still load a credit from the entries of before the reset at the core
logic's first reset edge, and that credit reaches the launch's count two
edges later. The minimum
assertion of ``axi_rst_n`` is 2 ``axi_clk`` cycles. The upstream blocks
restart both streams at a frame boundary after ``rst_n``.

4.4 Configuration commit
------------------------

Software writes HEIGHT, DILATION and SHIFT, then writes CONTROL.COMMIT. The
core copies the three registers as one set into the pending configuration.
The scheduler moves the pending set into its active set when it issues a
frame's first group, and a frame never starts without a pending set. One set
may be committed during the frame before it. A COMMIT that arrives while a
set is still pending is dropped and sets STATUS.OVERRUN, so a set that the
scheduler takes is always complete. A HEIGHT of 0 is committed as 1.

4.5 Scan and clock gating
-------------------------

Every flop is a scan flop (``SDFH`` cells, which have only QN, so chains
invert). Scan flops have no asynchronous reset, so all resets are
synchronous. Each chain stays in one clock domain. The slice has two
chains of about 1,130 flops, which end on its ``scan_out`` ports. The top
has twelve chains, listed below.

=======  ===========  =========================================================  ===========
Chains   Clock        Contents                                                   Flops
=======  ===========  =========================================================  ===========
0 to 6   ``clk``      the top's own flops, stitched by the flow                  about 2,330
7        ``axi_clk``  the top's own flops, stitched by the flow                  89
8 to 11  ``clk``      chain 8 + s joins both chains of slice s between two end   about 2,267
                      registers, in the RTL
=======  ===========  =========================================================  ===========

Chain 8 + s starts on the end register ``scan_in_q[s]``, which takes
``scan_in[8 + s]``. It enters slice s at its ``scan_in[0]``, leaves its
chain 0 at ``scan_out[0]`` into ``scan_in[1]``, and leaves its chain 1 at
``scan_out[1]`` into the end register ``scan_out_q[s]``, which drives
``scan_out[8 + s]``. Both end registers stand beside their pins on the west
edge (section 6.5). The port paths are therefore a few microns long, and the
wire of up to 300 um between the west edge and a slice's scan pin is a
full-cycle path from register to register. Without them the slice's last
flop drove ``scan_out[11]`` across the south band and missed the port's
500 ps output budget in ``func`` by 33.5 ps at SS, and ``scan_in[11]`` and
``scan_in[10]`` met their 500 ps input budget into the slices by only 24.5
and 47.3 ps (run top-route-4).

The end registers are scan flops like every other flop. The flow leaves
them out of chains 0 to 7 and connects each one's SI to the net on its D,
so that in shift as in capture it loads its chain's bit. Chain 8 + s is
therefore two flops longer than the slice's two chains. An end register
does not invert its chain, because the inverter that synthesis puts beside
a QN-only flop lies on the chain in both modes, so the inversion of chain
8 + s follows from the slice's flops alone.

Because the slice chains are connected in the RTL, the top's RTL and its
netlist agree on every slice pin. ``scan_out[7:0]`` are tied low in the RTL
until the flow stitches chains 0 to 7, and ``scan_out[11:8]`` carry the
slices' outputs one cycle late, which the slice's RTL ties low.

The flow cuts the top's ``clk`` flops into chains 0 to 6 of equal length
(2,328 or 2,329 flops in run scan-order-1), and chain 7 holds every
``axi_clk`` flop. The flops are grouped by clock-gate leaf, which is the
clock gate that clocks them or else the free clock, on each side of the
slice row and within each column of the die (a slice and its bank pairs).
Groups follow each other column by column in order of mean height, and the
flops of a group follow a snake across bands 2.7 um tall. A scan link
between two leaves carries the difference of their clock latencies as
hold. In the order by location alone, 13,892 of the top's 23,369 hold
buffers protected such links. Now they occur only where one group ends and
the next begins, 83 times among 16,391 links after the tree, and the tree
stage inserts 11,533 hold buffers instead of 22,559 (run scan-order-1).

The south side is walked from east to west and the north side from west
to east. Only chains with northern flops cross the slice row, twice each,
and the one chain that holds flops of both sides crosses once between
them. Every chain ends on a south band flop near the scan ports, because
``scan_out`` has the 500 ps output budget of ``func`` mode, which a
northern flop missed across the row's unbuffered wire. The stitch stage
prints each link that crosses the row. The slice's two chains are split at
the middle of its flops from west to east. Within each half the flops are
grouped by clock-gate leaf, the groups of the half's west part going north
by mean height and those of its east part coming back south, each group a
snake across bands 2.7 um tall.

Clock gates are ``ICGx*`` cells behind the wrapper ``corr_icg``, with SE
driven by ``scan_en``, on the slice operand and reference registers, the
stream skid registers, the write path's link and entry registers, the bank
output registers and the collector's group buffers. SRAM chip enables are
held low while ``test_mode`` is 1. The flow's constraints leave
``scan_en`` and ``test_mode`` free, because an ICG whose SE is held at 1
passes no edge in OpenSTA and would leave the gated registers untimed and
without hold repair. Sign-off's ``shift`` mode holds both at 1.

A clock gate whose enable comes from an input port through logic alone is
copied at the clock tree stage for each cluster of up to 16 of its
registers, the tree's leaf size, so that each copy drives one leaf. A gate
is a sink of the tree above its registers, so a gate with a subtree of its
own is clocked that subtree's depth ahead of them: the cost skid's output
gate, enabled from ``cost_ready``, drove 261 registers, was clocked about
300 ps before them and missed setup by 47.0 ps against the port's 500 ps
budget (run top-route-3). It is the only such gate.

A clock gate whose registers lie both in the south band and north of the
slice row gets a copy for its northern registers at the clock tree stage,
with the same clock, enable and test enable, so that no gated branch
crosses the slice row. The ungated registers below the middle of the slice
row hang from a buffer of their own, which the tree builder then balances
as one sink against the gates. Without it the builder's register tree put
its branch points over the slice row on the row's north edge and reached
the south band over leaf nets of 120 to 170 um, buffered after balancing,
so those registers came up to 220 ps after the others (run top-cts-4).

The tree builder orders a tree's sinks along a curve over their region, and
where the sinks lie in a band a few microns tall and up to 211 um wide (the
crossing register rows, the write queue's entries, the south band) it joins
registers 100 to 180 um apart into one leaf of 16, whatever its 50 um
cluster diameter; their far clock pins read up to 152.4 ps of slew at TT
against the 60 ps limit (run top-route-7). The ECO stage therefore forms
the long leaves again before its repair (``flow/top/leaves.tcl``): a leaf
over 50 ps at SS or over 60 um, with the leaves of the same tree near any
of its registers whose buffers' arrivals lie within 20 ps of its own, gives
up its registers, which are split again by place into as many clusters as
there were leaves, and each buffer moves to the nearest cluster's centre,
by 60 um at most. Registers far from the rest of such a group (closer than
15 um to no other) form pockets with a cluster of their own, on a copy of
the nearest leaf buffer. Every register keeps the depth that the builder
gave it, and the ECO's timing repair then covers the few picoseconds by
which its clock moves (run top-route-8).

5 Partition
===========

The slice receives commands from the scheduler, reference writes from the
reference distribution and read data from the crossbar, and returns one cost
per tap cycle to the collector. Every slice port has a flop next to its pin,
on both sides of the boundary where the top drives or samples it. The
starting port budget is 550 ps of outside delay on inputs and 650 ps on
outputs, and one set of budgets holds in all four placements.

The budgets were first set from flat timing of the routed top with its
four routed slices in run top-route-2. There the output budget's top side
was set by each slice's last scan flop driving the top's scan chain into
``scan_out`` (up to 764.2 ps at ``u_slice3``), setup out of every slice was
met by 37.4 ps or more, and the slice side held 700 ps, so the output
budget was restated as 700 ps. No single minimum input budget held at FF:
the top delivered slice inputs as early as -30.4 ps while ``u_slice1``
accepted nothing earlier than -8.2 ps, at another pin. A budget of -35 ps
took about 1,700 more hold buffers at the slice's placement and its global
route overflowed (885 on M2 to M5, at the input registers along the south
edge). The slice was therefore rebuilt with -20 ps at inputs and -40 ps at
outputs (slice-route-2, then slice-route-4). Its hold repair uses the delay
cells HB1xp67 to HB3xp67, which give the same delay in fewer cells than
buffers.

The final budgets are listed below. They are the slice's constraints and
the port budgets of its sign-off configuration.

===========  ===========  ===========
Budget       ``func``     ``shift``
===========  ===========  ===========
input max    550 ps       4,000 ps
output max   700 ps       4,000 ps
input min    -20 ps       -20 ps
output min   -40 ps       -40 ps
===========  ===========  ===========

Flat timing of the final routed top with its four final routed slices
(``make flat-timing``, run top-route-9) times all four placements,
``u_slice0`` and ``u_slice2`` in R0 and ``u_slice1`` and ``u_slice3`` in
MY, each copy with its own parasitics, at SS and FF in ``func``, ``shift``
and ``shift`` with the test ports free. The top's ports count from the same
register as in sign-off's top run, and every session agrees with the top
alone on that register. Every session passes. The worst slack of the
boundary paths in ``func`` is listed below for each placement, into the
slice (from a top flop to a slice flop) and out of it.

==========  =========  ==================  ==================  ==================  ==================
Slice       Placement  Into, setup SS      Into, hold FF       Out, setup SS       Out, hold FF
==========  =========  ==================  ==================  ==================  ==================
u_slice0    R0         +303.8 ps           +38.3 ps            +506.8 ps           +65.6 ps
u_slice1    MY         +296.4 ps           +37.3 ps            +531.0 ps           +56.5 ps
u_slice2    R0         +354.5 ps           +35.9 ps            +436.5 ps           +29.2 ps
u_slice3    MY         +353.2 ps           +35.2 ps            +412.9 ps           +23.9 ps
==========  =========  ==================  ==================  ==================  ==================

Inside the slices hold is +1.8 ps at FF at worst (``u_slice0``), and the
top's own paths read setup +12.9 ps and hold +14.5 ps at SS and +8.8 ps at
FF. Flat timing also gives, for each budget, the window that all four
placements support, from what the top presents to what the slice accepts,
each taken over every boundary pin. The windows and the budgets are listed
below.

======================  ====================  ===========  ================
Budget                  Window, all four      Budget       In the window
======================  ====================  ===========  ================
input max, SS           317.4 to 520.7 ps     550 ps       no
output max, SS          319.9 to 705.8 ps     700 ps       yes
input min, FF           -9.2 to -9.1 ps       -20 ps       no
output min, FF          -59.5 to -40.2 ps     -40 ps       no, by 0.2 ps
input min, SS           -37.2 to 13.8 ps      -20 ps       yes
output min, SS          -119.8 to -59.6 ps    -40 ps       no
======================  ====================  ===========  ================

The output budget of 700 ps is confirmed. A window's two ends are each
taken over every boundary pin, so they can come from different pins, and
the budgets outside their windows lie beyond the slice's end, not the
top's. The top presents slice inputs no later than 317.4 ps, 232.6 ps
inside the 550 ps budget, and no earlier than -9.1 ps at FF, 10.9 ps
inside the -20 ps budget. Every boundary path meets setup by 296.4 ps and
hold by 23.9 ps or more in the flat run, so the budgets hold in all four
placements on the final netlists. The slice is not rebuilt to budgets
inside every window, since no boundary path is near its limit.

Inside the slice, a two-entry command queue feeds the tap sequencer, which
turns each command into 25 read requests. The reference SRAM is read once per
pixel into an operand register. Read data meets the operand in the dot
product: 32 signed 8 x 8 products reduced with plain full adders, taking the
sign bits as negatively weighted bits in inverted encoding ("An Efficient
Universal Addition Scheme for All Hybrid-Redundant Representations with
Weighted Bit-Set Encoding", section 5), then one carry-propagate add per tap,
rounding, SHIFT and saturation.

6 Floorplan
===========

6.1 Bands
---------

The die follows the data flow in four bands from south to north, as listed
below. The stream switch abuts the south edge, and AXI4-Lite and scan enter
on the west edge.

================  ===========  =============================================================================
Band              y (um)       Contents
================  ===========  =============================================================================
south band        0 to 45      stream skid registers, write launch, reference distribution, scheduler,
                               collector, cost output registers, AXI4-Lite registers, reset entry
slice row         45 to 193    ``u_slice0`` to ``u_slice3`` from west to east, channels of 10 um or less
crossbar channel  193 to 243   write queue, request capture, arbiter (centre), level-1 halves,
                               level-2 muxes, write holding register
bank rows         243 to 341   banks 0 to 3 (lower row) and 4 to 7 (upper row), one bank pair above a slice
================  ===========  =============================================================================

A bank pair is an SRAM with orientation MY on the west and one with R0 on
the east, pins facing a channel of about 15 um that holds the address
register, the two-SRAM mux, the bank output register and the write data
buffers. The upper row's outputs reach the channel over the lower row on M5
and M7, which the SRAMs leave free. The south band is 45 um tall, since at
30 um its global route overflowed below the slice row (run top-cts-2). The
crossbar channel is 50 um tall because the worst cut, beside a level-1
half, carries about 1,830 wires where the channel alone offers about 1,450
tracks. The rest use M6 over the slices
and the lower bank row. Slices alternate R0 and MY. The die is 336.5 x
342.4 um, within the 1.2:1 limit on its aspect ratio.

6.2 Partition outline
---------------------

Inside a slice both SRAMs are stacked along the west edge with orientation
MY, pins facing east into the logic, because a channel between two facing
SRAMs (about 10 um in a 77 um slice) cannot carry 256 read and 256 write
wires on M3 and M5. The dot product fills the rest, nearest the ``rdrsp_``
pins. ``rdreq_`` and ``rdrsp_`` pins are on the north edge, and ``refwr_``,
``cmd_`` and ``tap_`` pins on the south edge. The outline follows 54%
starting utilization and an aspect ratio of 1:2 (width to height). The
derived size is recorded with the first synthesis in section 7.

6.3 Layers and power
--------------------

Partitions route M1 to M5 and put their supply pins on M5. The top routes
signals to M7 and crosses partitions on M6 and M7 only. The target write bus
crosses the slice row on M7 to the banks. M8 and M9 carry the top's power
mesh, with M5 straps over the SRAMs to reach their M4 pins. The static drop
limit of 3% per rail is split into 2.0% for the top and 1.0% inside a slice.
The top's supply sources are a bump array on M9 at a 50 um pitch, with its
rows set from the slice row so that both rails have bumps near the slices'
supply pins. The lowest row, 9.1 um from the south edge, holds VDD bumps
in the VDD columns beside its VSS bumps, because the south band draws the
most current per area. Each SRAM is taken as 1.5 mW.

The bump plan is listed below. Each bump is a 16 um pad over the M9 straps
of its net.

====  ================================  ====================================
Rail  Columns, x (um)                   Rows, y (um)
====  ================================  ====================================
VDD   25 to 325, every 50               9.1, then 34.1 to 334.1, every 50
VSS   50 to 300, every 50               9.1 to 309.1, every 50
====  ================================  ====================================

The core's M5 pairs stand at an eighth of the column pitch (10.511 um), one
in the middle of each bank channel. The M8 straps are 0.64 um wide, in pairs
3.6 um apart over the whole core, and one pair straddles the slice row's
middle. The M9 pairs are 5.556 um apart, with a strap under the middle of
every bump column. Each stack from M5 to M8 has eight rows of cuts on V5,
V6 and V7 at a 78 nm pitch, so that its M6 is 600 nm tall against the
kit's 640 nm limit across M6. The M8 width follows from that limit, and the
pitch leaves more than the kit's 1 um between long M8 edges. Most of a slice's
drop lies in its M5 pins and the stacks up to M8, so the pairs are placed as
densely over the slices as over the core.

The drop figures of the grid and bump plan are listed below. Sign-off's
figures come from its IR check on the routed database of run top-route-2.
OpenROAD's estimates come from that database's placement with its signal
wires removed and the grid built again, with sign-off's workload activity
(run top-pdn-1). On the earlier grid the estimate read 0.1 points under
sign-off on VDD with either bump plan, and 0.04 points over on VSS.

==========================================  ================  ================
Grid and bumps                              VDD               VSS
==========================================  ================  ================
1.6 um M8 at 10.8 um, no south VDD row      2.49% sign-off    1.83% sign-off
                                            2.37% estimate    1.87% estimate
1.6 um M8 at 10.8 um, south VDD row         2.15% sign-off    1.83% sign-off
                                            2.04% estimate    1.87% estimate
0.64 um M8 at 3.6 um, south VDD row         2.21% estimate    2.21% estimate
==========================================  ================  ================

The first two grids break the kit's rules on M6 width and V7 enclosure. The
third is the flow's grid. Its sign-off figure will come from the next
rebuild of the top, and its estimate is over the top's 2.0% share. Its
worst points are the slices' supply pins (u_slice1 on VDD, u_slice2 on VSS),
and no longer the south band.

On that grid, sign-off read VDD 2.150% and VSS 2.329% (run top-route-5).
Besides the slices' pins, the worst points were two of the buffers that
drive the SRAMs' clock pins, each through up to 150 um of wire and each
4 to 5 um from the nearest M5 pair along the 18 nm rails. The tree stage
now moves every such feed buffer along its row onto the nearest M5 pair,
at most 6 um away.

6.4 Crossing registers
----------------------

The crossing registers of section 3.4 are placed before global placement and
fixed there. Each south register stands in the rows just below the slice
row and its north partner in the rows just above, at the same x, so that
the wire between them is one straight M7 run over a slice or a channel.
The slices block M1 to M5, and the global route stage blocks M2 to M5 over
the channels between them and the strips at the row's two ends, 2 um into
each slice, so that a crossing has M7 alone. Without that, 105 nets ran the
row's height on M3 or M5 in those gaps at up to 5.5 kOhm (run top-route-5).
The obstructions are taken off before fill.
The 275 pairs are spread evenly over the core's width, with every other
row left free for the drivers that repair adds and for clock buffers. The
skid registers stay beside their stream pins at the south edge, and the
write launch between them and the row's edge.

A crossing wire is about 152 um long, the 148 um row and the two edge rows.
On M7 at its minimum width of 0.032 um it has about 1.9 kOhm and 22 fF. Its
far-end slew at SS depends mainly on its driver, as the figures below show
for a wire cut into 40 RC segments and ending on an SDFHx1 D pin, with
RVT drivers. The wide rule is M7 at 0.16 um with 0.072 um spacing, the next
width the layer allows, with a fifth of the resistance and a third more
capacitance.

==========  ===========================  ===========================
Driver      Minimum width, slew (ps)     Wide rule, slew (ps)
==========  ===========================  ===========================
SDFHx1      363                          444
SDFHx2      214                          240
SDFHx4      132                          131
BUFx4f      120                          121
BUFx12f     70                           53
==========  ===========================  ===========================

A flop's own output is weaker than the wire, so the wide rule adds more
capacitance than it takes off resistance, and only a BUFx12f gains from it.
Crossing nets therefore keep the minimum width, and the crossing registers
are SDFHx4 cells of their own threshold voltage. The slew budget of a
crossing net is 80% of the 320 ps limit at global route (256 ps at SS),
which leaves the rest to detailed routing and extraction. After its repair,
the global route stage gives the driver of any crossing net over the budget
the strongest cell of its kind (SDFHx4 or BUFx12f) and reports every
crossing net's worst far-end slew. Besides the 275 pairs, the crossing nets
are ``scan_en``, ``test_mode`` and eight scan links, whose slew is held to
the same budget, and the clock tree's trunk, which the tree stage builds
with BUFx12f and BUFx8 cells.

6.5 Scan port registers
-----------------------

The end registers of chains 8 to 11 (section 4.5) are placed before global
placement and fixed there, like the crossing registers. Each stands in the
full-width row nearest its pin's height on the west edge, as far west as
the row's end cells allow. The west pins are 0.192 um apart, so the eight
registers of ``scan_in[8]`` to ``scan_in[11]`` and ``scan_out[8]`` to
``scan_out[11]`` take about 11 rows of the south band between y = 25 and
28 um. The floorplan script finds them by their RTL names, ``scan_in_q``
and ``scan_out_q``. The AXI4-Lite registers and the other scan ports are
left to global placement.

7 Size
======

Sizes are estimates until the first synthesis. The plan's estimates are
listed below. Measured counts replace them in the run records.

====================  ========  =====  ===================  ==========================
Level                 Cells     SRAMs  Cell area (um2)      Outline
====================  ========  =====  ===================  ==========================
``corr_slice``        26,000    2      3,400                about 77 x 155 um
``shannon_corr`` own  19,000    16     5,200                about 350 x 350 um die
====================  ========  =====  ===================  ==========================

The first synthesis of each level replaced these estimates. ``corr_slice``
at LANES = 32 has about 15,300 cells and 2,265 flops, and LANES = 16 would
halve the dot product, so LANES = 32 is the value nearest the planned
26,000 cells. The slice stays below the plan's count because the plain
full-adder reduction of 2,048 partial-product bits needs fewer cells than the
plan allowed. The top's own logic has about 37,000 cells and 16,600 flops,
well above the requirements' 19,000, because the plan's register count left
out the write queue's eight 256-bit entries (about 2,560 flops with their
tags), the 1,024 reference write port flops and the 512 write data flops at
E3 and E4, and because the collector holds three group buffers rather than
two (4,800 flops). A group buffer is held for about 50 cycles from issue to
its last beat, twice the group time, and two buffers would cap the rate near
one group in 50 cycles. The run records give the measured counts.

8 Verification
==============

A Python reference model follows this specification. The self-checking
testbench ``shannon_corr_tb`` drives the top and tests the slices where they
stand. Its workload run sends three 64 x 32 frames with ring dilations 1, 2
and 4 and a different SHIFT per frame, with the cost stream always ready,
and prints ``FIGURE rate_pct``, the rate as a percentage of peak from the
first target beat to the last cost beat. The bank read latency is measured
by a project script that probes the slice ports. The row-slot protocol and
the read pipeline are model-checked in Murphi. Each finding of the design
review has its covering test or run in the review table.

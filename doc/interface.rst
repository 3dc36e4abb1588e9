=====================================
Shannon-CORR Interface
=====================================

This document gives every port and register of ``shannon_corr`` and
``corr_slice``, and the outcome wherever two requests meet on one address or
resource. Function, clocking and resets are defined in the specification.

1 Top-level ports
=================

1.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

=============  ===  =====  =======  ==============================================
Port           Dir  Width  Clock    Description
=============  ===  =====  =======  ==============================================
``clk``        in   1      own      core clock, 1.0 GHz
``axi_clk``    in   1      own      AXI4-Lite clock, 500 MHz, edges aligned to ``clk``
``rst_n``      in   1      clk      core reset, active low, synchronous
``axi_rst_n``  in   1      axi_clk  AXI reset, active low, synchronous
=============  ===  =====  =======  ==============================================

1.2 Streams
-----------

All three streams are valid/ready streams on ``clk`` with one pixel or one
cost beat per transfer. A transfer happens at a rising edge where valid and
ready are both high. Valid may not fall, and data may not change, until the
transfer. Ready may rise and fall at any time. The stream ports are listed
below.

==================  ===  =====  ===================================================
Port                Dir  Width  Description
==================  ===  =====  ===================================================
``tgt_valid``       in   1      target pixel valid
``tgt_ready``       out  1      target pixel accepted
``tgt_data``        in   256    target pixel, channel c at bits 8c+7 to 8c
``ref_valid``       in   1      reference pixel valid
``ref_ready``       out  1      reference pixel accepted
``ref_data``        in   256    reference pixel, channel c at bits 8c+7 to 8c
``cost_valid``      out  1      cost beat valid
``cost_ready``      in   1      cost beat accepted
``cost_data``       out  256    cost beat, two per pixel
==================  ===  =====  ===================================================

A target beat is passed on to the write queue only while the queue has an
entry left for it, counting the beats on their way to it, and while its row
sequence n is below F + 16. A reference beat is passed on to the slices only
while its row sequence r is below C + 8 (specification, sections 2.3 and
2.4). Each input port has a two-beat skid register in front of these rules,
so a port can take up to two beats beyond them, which wait in the skid. All
three ready and valid outputs come from flops.

1.3 AXI4-Lite slave
-------------------

The slave runs on ``axi_clk`` with a 12-bit address and 32-bit data. It has
no protection ports. The ports are listed below.

=====================  ===  =====  ===========================================
Port                   Dir  Width  Description
=====================  ===  =====  ===========================================
``s_axi_awvalid``      in   1      write address valid
``s_axi_awready``      out  1      write address accepted
``s_axi_awaddr``       in   12     write byte address
``s_axi_wvalid``       in   1      write data valid
``s_axi_wready``       out  1      write data accepted
``s_axi_wdata``        in   32     write data
``s_axi_wstrb``        in   4      write byte strobes
``s_axi_bvalid``       out  1      write response valid
``s_axi_bready``       in   1      write response accepted
``s_axi_bresp``        out  2      write response, always OKAY (00)
``s_axi_arvalid``      in   1      read address valid
``s_axi_arready``      out  1      read address accepted
``s_axi_araddr``       in   12     read byte address
``s_axi_rvalid``       out  1      read data valid
``s_axi_rready``       in   1      read data accepted
``s_axi_rdata``        out  32     read data
``s_axi_rresp``        out  2      read response, always OKAY (00)
=====================  ===  =====  ===========================================

The slave takes one write and one read at a time. It accepts the write
address and the write data independently, in either order or together, and
performs the write at the edge where the second of the two is accepted.
``s_axi_bvalid`` rises from that edge. ``s_axi_rvalid`` rises from the edge
at which a read address is accepted, with the data read at that edge.
Outside the reset holds of section 5, ``s_axi_awready`` is high while no
write address is held and no write response waits, ``s_axi_wready`` while no
write data is held and no write response waits, and ``s_axi_arready`` while
no read response waits. A new write or read can therefore be taken at the
``axi_clk`` edge after the one at which the response was taken. Address bits
1 and 0 are ignored. An address that no register occupies reads as zero, and
a write to it has no effect. Both responses are always OKAY.

1.4 Scan and test
-----------------

The scan ports are listed below. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``axi_clk``. They hold the top's own flops and are stitched by
the flow, so in the RTL ``scan_in[7:0]`` drive nothing and ``scan_out[7:0]``
are tied low. Chains 8 to 11 are clocked by ``clk`` and are connected in the
RTL. Chain 8 + s runs from ``scan_in[8 + s]`` through the end register
``scan_in_q[s]`` into chain 0 of slice s, from that chain's ``scan_out[0]``
into the slice's ``scan_in[1]``, and from its ``scan_out[1]`` through the end
register ``scan_out_q[s]`` to the top's ``scan_out[8 + s]``. In ``func``
mode ``scan_out[8 + s]`` therefore shows the slice's ``scan_out[1]`` one
``clk`` cycle late. The chain lengths are given in the specification.

================  ===  =====  =============================================
Port              Dir  Width  Description
================  ===  =====  =============================================
``scan_in``       in   12     chain inputs
``scan_out``      out  12     chain outputs
``scan_en``       in   1      shift enable, also the clock gates' SE
``test_mode``     in   1      test mode, holds SRAM chip enables low
================  ===  =====  =============================================

2 Registers
===========

The register map is listed below. Offsets are byte addresses. Each register
is 32 bits, and bits not named read as zero and ignore writes. Byte strobes
apply to every writable register.

======  ==============  ====  ======  =====================================================
Offset  Name            Kind  Reset   Fields
======  ==============  ====  ======  =====================================================
0x000   ID              RO    -       31:0 constant 0x5343_0001
0x004   CONTROL         WO    0       0 COMMIT, 1 CLEAR_COUNTERS, 2 CLEAR_ERRORS
0x008   HEIGHT          RW    1       11:0 rows per frame (0 is committed as 1)
0x00C   DILATION        RW    0       1:0 RING0, 3:2 RING1, 5:4 RING2 (dilation minus 1)
0x010   SHIFT           RW    0       3:0 right shift of the dot product
0x014   STATUS          RO    0       0 PENDING, 1 BUSY, 2 OVERRUN
0x018   FRAME_COUNT     RO    0       31:0 frames whose last beat has left the cost port
0x01C   PIXEL_COUNT     RO    0       31:0 pixels whose second beat has left the cost port
0x020   STALL_COUNT     RO    0       31:0 cycles with ``cost_valid`` high and ``cost_ready`` low
======  ==============  ====  ======  =====================================================

HEIGHT, DILATION and SHIFT are staged in the AXI domain and reach the core
only through COMMIT. Writing 1 to a CONTROL bit issues that command once, and
writing 0 does nothing. CONTROL reads as zero. The status fields are listed
below.

==========  ==================================================================
Field       Meaning
==========  ==================================================================
PENDING     a committed set waits for the next frame's first group
BUSY        a frame has started and its last beat has not left the cost port
OVERRUN     sticky, a COMMIT was dropped because a set was pending
==========  ==================================================================

STATUS and the counters live in the core domain and are read through a
synchronous ``clk`` to ``axi_clk`` path. A read returns STATUS and the
counters as they stood after the last ``clk`` edge before the AR edge. A
counter counts a cost port event at the next ``clk`` edge, and a CONTROL
command acts in the core at the first ``clk`` edge after the write, so
CLEAR_COUNTERS written at edge W clears the events up to edge W. The
counters wrap at 2^32.
CLEAR_COUNTERS zeroes the three counters and CLEAR_ERRORS clears OVERRUN.
When one CONTROL write carries COMMIT and CLEAR_ERRORS and the commit is
dropped, OVERRUN is set again by the dropped commit.

3 Partition ports
=================

The ``corr_slice`` ports are listed below. Every port has a flop next to its
pin inside the slice, and the top drives and samples them from flops. All
signal ports are on ``clk``.

====================  ===  =====  ======================================================
Port                  Dir  Width  Description
====================  ===  =====  ======================================================
``clk``               in   1      core clock
``rst_n``             in   1      reset, active low, synchronous (the core logic's reset)
``cmd_valid``         in   1      pixel command
``cmd_x``             in   6      pixel column
``cmd_slot``          in   4      row slot of the pixel's row
``cmd_rowmask``       in   9      bit k set when row y + k - 4 lies in the frame
``cmd_refaddr``       in   7      reference word, bit 6 selects the SRAM
``cmd_dilation``      in   6      RING0 at 1:0, RING1 at 3:2, RING2 at 5:4
``cmd_shift``         in   4      SHIFT of the pixel's frame
``cmd_credit``        out  1      one command taken from the queue
``refwr_valid``       in   1      reference write
``refwr_addr``        in   7      reference word, bit 6 selects the SRAM
``refwr_data``        in   256    reference pixel
``rdreq_valid``       out  1      read request
``rdreq_slot``        out  4      row slot of the target pixel
``rdreq_col``         out  6      column of the target pixel
``rdreq_zero``        out  1      out-of-frame tap, no memory read
``rdreq_credit``      in   1      one request credit returned
``rdrsp_valid``       in   1      read response, in request order
``rdrsp_data``        in   256    target pixel
``tap_valid``         out  1      one cost
``tap_cost``          out  16     cost, taps 0 to 24 of each pixel in order
``scan_in``           in   2      chain inputs
``scan_out``          out  2      chain outputs, tied low in the RTL
``scan_en``           in   1      shift enable, also the clock gates' SE
``test_mode``         in   1      holds the SRAM chip enables low
====================  ===  =====  ======================================================

The slice starts with two command credits and eight request credits. The
scheduler sends a command only while it holds a command credit for every
slice, and the slice sends a request only while it holds a request credit.
Reference writes arrive at most once every four cycles and are never refused.

4 Requests on one resource
==========================

The outcome wherever two requests can meet on one address or resource is
listed below.

=========================================  =====================================================================
Case                                       Outcome
=========================================  =====================================================================
two slice reads on one bank                one grant per bank per cycle, round-robin among slices; the loser
                                           retries in the next cycle, and each slice's reads stay in order
target write against a read, one bank      the read wins; the write queue offers its oldest beat whose bank is
                                           free in that cycle, so beats of a row may be written out of order
target write against a read, one word      cannot occur: a slot is rewritten only after every read of its old
                                           row has completed, and a row is read only once it is stored
reference write against a reference read   the read wins, and the write waits one cycle in the holding register
reference read of a row not yet written    cannot occur: a row starts only when its reference row is complete
reference write over an unread row         cannot occur: reference row r waits until row r - 8 has completed
AXI write and read of one register         the read returns the value from before the write if both are
in one cycle                               accepted at the same edge
AXI write of HEIGHT, DILATION or SHIFT     takes effect at the next COMMIT only; a frame in progress keeps its
during a frame                             set
COMMIT while a set is pending              dropped, OVERRUN set; the pending set is kept
COMMIT and frame start in one cycle        the frame takes the set pending before the edge, and the new set
                                           becomes pending at that edge. The frame start is not visible at the
                                           ports, so for a COMMIT written while PENDING is set the order is
                                           free, and OVERRUN shows whether it was dropped
CLEAR_COUNTERS and a count in one cycle    the clear wins, and that cycle's count is lost (section 2)
=========================================  =====================================================================

5 Reset behaviour at the ports
==============================

The ports held idle during each reset, and the first cycle in which an access
is taken after it, are listed below.

==============  ======================================================  =======================================================
Reset           Held idle                                               First access after release
==============  ======================================================  =======================================================
``rst_n``       ``tgt_ready``, ``ref_ready``, ``cost_valid`` low;       streams at the first ``clk`` edge after the core logic
                AWREADY, WREADY, ARREADY low from the first             leaves reset (four cycles after ``rst_n`` rises); AXI at
                ``axi_clk`` edge after the registered reset asserts     the second ``axi_clk`` edge after edge m + 3
``axi_rst_n``   AWREADY, WREADY, ARREADY, BVALID, RVALID low            AXI at the second ``axi_clk`` edge after ``axi_rst_n``
                                                                        rises (one edge for the entry flop)
==============  ======================================================  =======================================================

Take the edge at which ``rst_n`` is first sampled low as k, and the edge at
which it is first sampled high again as m. The last transfer on the target
and reference streams can happen at edge k + 2, and on the cost stream at
edge k + 3. The stream skid registers are reset from edge k + 3, when
``tgt_ready`` and ``ref_ready`` are already low, and the core logic is in
reset from edge k + 4. The AXI slave takes no handshake after the first
``axi_clk`` edge later than k, and a write accepted before then acts in the
core by edge k + 3. The first stream transfer after release can happen at
edge m + 4. AWREADY, WREADY and ARREADY rise at the first ``axi_clk`` edge
after m + 3, and the first AXI handshake can happen at the next ``axi_clk``
edge.

A transfer whose handshake completed before a reset is kept, and one in
progress is dropped. A stream beat accepted in the cycles between the
registered core reset and the core logic's reset is discarded with the rest
of the core state. The minimum reset lengths are 4 ``clk`` cycles for
``rst_n`` and 2 ``axi_clk`` cycles for ``axi_rst_n``.

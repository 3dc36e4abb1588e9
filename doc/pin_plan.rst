=====================================
Shannon-CORR Pin Plan
=====================================

The stream switch abuts the south edge of ``shannon_corr``, so all three
256-bit streams leave there in the switch's pin order. AXI4-Lite, scan,
clocks and resets enter on the west edge. The north and east edges carry no
signal pins.

1 South edge
============

The south edge pins are listed below from west to east. Each bus runs from
its least significant bit in the west to its most significant bit in the
east, followed by its valid and ready.

=====  ==============================================  ======
Group  Pins, west to east                              Count
=====  ==============================================  ======
1      ``tgt_data[0]`` to ``tgt_data[255]``,           258
       ``tgt_valid``, ``tgt_ready``
2      ``ref_data[0]`` to ``ref_data[255]``,           258
       ``ref_valid``, ``ref_ready``
3      ``cost_data[0]`` to ``cost_data[255]``,         258
       ``cost_valid``, ``cost_ready``
=====  ==============================================  ======

The 774 pins are spread evenly along the core's south edge, which is
334.4 um long on the 336.5 um die, so the pitch is 0.432 um. They are placed
on M5 and M7, alternating, so that neighbouring pins sit on different layers
and the switch can reach every pin without a jog.

2 West edge
===========

The west edge pins are listed below from south to north. Each bus runs from
its least significant bit in the south to its most significant bit in the
north.

=====  ========================================================================  ======
Group  Pins, south to north                                                      Count
=====  ========================================================================  ======
1      ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``                             4
2      ``s_axi_awvalid``, ``s_axi_awready``,                                     52
       ``s_axi_awaddr[0]`` to ``s_axi_awaddr[11]``,
       ``s_axi_wvalid``, ``s_axi_wready``,
       ``s_axi_wdata[0]`` to ``s_axi_wdata[31]``,
       ``s_axi_wstrb[0]`` to ``s_axi_wstrb[3]``
3      ``s_axi_bvalid``, ``s_axi_bready``,                                       4
       ``s_axi_bresp[0]`` to ``s_axi_bresp[1]``
4      ``s_axi_arvalid``, ``s_axi_arready``,                                     14
       ``s_axi_araddr[0]`` to ``s_axi_araddr[11]``
5      ``s_axi_rvalid``, ``s_axi_rready``,                                       36
       ``s_axi_rdata[0]`` to ``s_axi_rdata[31]``,
       ``s_axi_rresp[0]`` to ``s_axi_rresp[1]``
6      ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[11]``,            26
       ``scan_out[0]`` to ``scan_out[11]``
=====  ========================================================================  ======

The 136 pins stand 0.192 um apart, from 2.1 um to 28.0 um above the die's
south edge, and alternate between M4 and M6.

The clocks and resets stand nearest the south band, where the stream
registers and the reset entry flops are placed. The AXI4-Lite registers sit
in the south-west corner of the south band, next to groups 2 to 5.

3 Partition pins
================

Every ``corr_slice`` has its ``rdreq_`` and ``rdrsp_`` pins on the north
edge, facing the crossbar channel, and its ``cmd_``, ``refwr_`` and ``tap_``
pins, with ``clk``, ``rst_n`` and the scan and test pins, on the south edge,
facing the south band. Slices alternate R0 and MY, so the order along each
edge is the same mirrored in the odd slices.

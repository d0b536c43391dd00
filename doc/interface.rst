Julgoldite-DDC interface
========================

Ports
-----

=====================  =====  ==========  =========================================================
Port                   Dir    Clock       Description
=====================  =====  ==========  =========================================================
core_clk               in     \-          1062.5 MHz core clock from the SoC PLL
ctrl_clk               in     \-          531.25 MHz, synchronous divide-by-two of core_clk
core_rst_n             in     async       core domain reset, active low
ctrl_rst_n             in     async       ctrl domain reset, active low
lane_clk_N             in     \-          recovered clock of lane N, 25.6 MHz (N = 0 to 3)
lane_rst_n_N           in     async       reset of lane N, active low
lane_data_N[39:0]      in     lane_clk_N  four 10-bit code groups; bit 0 is the first serial bit
sysref                 in     core_clk    JESD204B SYSREF, sampled on core_clk
sync_n                 out    core_clk    JESD204B SYNC~, active low
s_axil_*               \-     ctrl_clk    AXI4-Lite slave, 16-bit byte address, 32-bit data
m_axis_tdata[31:0]     out    core_clk    {I[15:0], Q[15:0]}
m_axis_tuser[5:0]      out    core_clk    {antenna, carrier[4:0]}
m_axis_tvalid          out    core_clk    AXI4-Stream valid
m_axis_tready          in     core_clk    AXI4-Stream ready
slot_strobe            out    core_clk    one-cycle pulse for each slot boundary
test_mode              in     static      1 selects core_clk for every clock and bypasses the reset synchronizers
scan_en                in     scan_clk    scan shift enable
scan_in[7:0]           in     scan_clk    scan chain inputs
scan_out[7:0]          out    scan_clk    scan chain outputs
=====================  =====  ==========  =========================================================

Lane data
---------

Bit n of lane_data_N is serial bit n of the lane word, so code group k (k = 0 first in time) is
lane_data_N[10k+9:10k] with bit a of the code group at bit 10k. Each lane carries one converter
with F = 2 and K = 32: a lane word holds two frames, and each frame holds one 16-bit two's-complement
sample, most significant octet first. Lane 0 carries antenna 0 I, lane 1 antenna 0 Q, lane 2
antenna 1 I and lane 3 antenna 1 Q.

Register map
------------

Addresses are byte addresses. Every register is 32 bits wide and word aligned. Bits not listed read
as zero and ignore writes. A write whose strobes are not all set, an access to an unmapped address,
and an access to a core-domain register while the core domain is in reset complete with SLVERR and
have no effect.

=======================  ======  ==========================================================================
Address                  Access  Register
=======================  ======  ==========================================================================
0x0000                   RO      ID, reads 0x4A444443
0x0004                   WO      LINK_CONTROL: bit 0 writes a link restart
0x0008                   RO/W1C  LINK_STATUS
0x0010                   RW      SYNC_POINT: [3:0] multiframe N (default 1), [25:16] offset in core cycles (default 332)
0x0014                   RW      RELEASE_COUNT: [15:0] core cycles from the captured SYSREF edge to the release
0x0018                   RO      RELEASE_AT: core cycles from the captured SYSREF edge to the last release
0x001C                   RO      FIRST_DATA_AT: core cycles from the captured SYSREF edge to the history write of the first data sample
0x0100                   RW      SLOT_LENGTH: [15:0] slot length in thirteenths of a hop (default 3000)
0x0104                   WO      SLOT_ADJUST: moves the next slot boundary
0x0108                   RO/W1C  STREAM_STATUS: [15:0] dropped samples, [16] overflow
0x010C                   RO      SWAP_STATUS
0x0200 + 4c              RW      HOP_TABLE[c], c = 0 to 31: [7:0] next bin of carrier c
0x0400 + 4x              RW      CORRECTION[x], x = 32 antenna + carrier: [11:0] frequency, [23:12] timing, [31:24] gain
0x1000 + 4k              RW      COEFFICIENT[k], k = 0 to 511: [16:0] signed tap k (and tap 1023 - k) of the prototype filter
=======================  ======  ==========================================================================

Register subsystem
==================

The register subsystem (regs) is the AXI4-Lite slave of Julgoldite-DDC and the bridge that carries
register accesses from the ctrl_clk domain into the core_clk domain. The slave (axil_slave) runs on
ctrl_clk, answers the ID register itself and decodes every other address. The bridge (reg_bridge) runs
on core_clk and drives the register request signals described in the specification, section "Register
requests". The register map and the SLVERR rules are those of the interface document, section
"Register map".

ctrl_clk is core_clk divided by two with rising edges aligned, so every path between the two domains is
timed in one core period and no synchronizer stands between them. In this chapter a ctrl edge is a
rising edge of ctrl_clk, and a core edge is a rising edge of core_clk.

Accesses
--------

The slave carries out one access at a time. It takes a read when ARVALID is high, and a write only when
AWVALID and WVALID are both high. The ctrl edge at which an idle slave sees these valid signals is the
edge that takes the access. At that edge the address is decoded, and the access either completes in
the ctrl domain or becomes a request to the bridge.

The slave decodes all 16 address bits. Only 0x0000 is the ID register, so 0x0001 to 0x0003 are
unmapped. An address within a target's region is passed on whole, and the target answers an address
that is not word aligned like any other address that it does not implement.

========================================================  =============  ==========  ============================
Access                                                    Answered by    Response    Effect
========================================================  =============  ==========  ============================
read of 0x0000                                            slave          OKAY        RDATA = 0x4A444443
write of 0x0000 with all four strobes set                 slave          OKAY        none
write with WSTRB other than 0xF, any address              slave          SLVERR      none, no request is made
read or write of 0x0001 to 0x0003 or 0x2000 to 0xFFFF     slave          SLVERR      none, no request is made
read or write of 0x0004 to 0x1FFF                         target         target's    the target's, see below
========================================================  =============  ==========  ============================

A target answers an address within its region that it does not implement with SLVERR.

Every AXI4-Lite output is driven by a register. AWREADY and WREADY come from the same register, and
BRESP and RRESP from another.

Request bridge
--------------

The slave holds a request for the bridge in ctrl_clk registers while it waits for the answer.
request_valid is a level that stays high from the edge that takes the access until the ctrl edge at
which the slave takes the response. The bridge answers with response_valid, a level that stays high
until the bridge sees request_valid low. Because request_valid is low for at least one ctrl cycle
between two requests, the bridge always sees it fall, and a response can never be taken for the next
request.

===================  =====  =========  ================================================================
Signal               Width  Clock      Meaning
===================  =====  =========  ================================================================
request_valid        1      ctrl_clk   a request waits for an answer
request_write        1      ctrl_clk   the request is a write
request_addr         16     ctrl_clk   byte address
request_wdata        32     ctrl_clk   write data
request_link         1      ctrl_clk   the address lies in 0x0004 to 0x00FF
request_frontend     1      ctrl_clk   the address lies in 0x0100 to 0x0FFF
request_bank         1      ctrl_clk   the address lies in 0x1000 to 0x1FFF
response_valid       1      core_clk   an answer stands for the request
response_error       1      core_clk   the answer is SLVERR
response_rdata       32     core_clk   read data of the answer
===================  =====  =========  ================================================================

The bridge launches a request when request_valid is high, no target is working on a request and no
answer is standing. It pulses creq_valid and the one target select on the next core edge, and copies
the write flag, the address and the write data into core_clk registers, which
hold them until the target answers. The copy keeps the request stable for the target even when a ctrl
reset lets the slave take a new access before the target has answered. The answer of the one target
that pulses resp_valid is registered as the response.

A ctrl reset seen while a target works on a request marks that request as stale, which serves as its
request tag. The answer of a stale request is dropped, and the next request is launched only after it,
so the first access after a ctrl reset always receives its own answer. A tag counter that is cleared by
the ctrl reset would not serve here, because the first new request could carry the same tag as the
request still at the target.

The bridge leaves reset with an SLVERR response standing. A request that the slave issued before it
could know of the core reset is answered by it. The ctrl side therefore needs no view of the core reset.

Resets
------

Each domain leaves reset through its own reset synchronizer. The slave is reset by the synchronized
ctrl reset and the bridge by the synchronized core reset. The bridge sees the ctrl reset through the
two-flop view that the top provides.

A core reset discards the request in the targets, which are reset with the
bridge.

Timing
------

Every ctrl-to-core path starts at a ctrl_clk register of the slave (request_valid and the request
fields) and ends at a core_clk register of the bridge after the launch condition and the copy enable.
Every core-to-ctrl path starts at a core_clk register of the bridge (the response) and ends at a
ctrl_clk register of the slave. Both are timed in one core period, with the usual hold check at the
common edge. The two clock trees are built apart, so their insertion delays must be balanced for these
paths to meet setup and hold.

The AXI4-Lite inputs reach registers through the selection of the access and the region decode, about
14 levels of two-input gates after the specification's input delay of 940 ps. The AXI4-Lite outputs leave registers directly.

Testbench
---------

The unit testbench in tests/regs runs regs with the top's reset synchronizers and reset views, both
clocks with aligned rising edges, an AXI4-Lite master, and three core targets with a random or fixed
answer delay. The frontend target can hold off writes. The bench keeps the expected contents of every
register, checks the AXI4-Lite rules (stable responses, a response only after its address handshake,
one access in flight, ready and valid low in ctrl reset), and the request rules (one select with each
creq_valid, one request at a time, fields held until the answer). tests/regs/run.sh lints the RTL with
verilator -Wall, builds the bench and runs it with a seed.

==================================  ======================================================================
Scenario                            Checked
==================================  ======================================================================
directed accesses                   ID, each region, SLVERR for strobes, unmapped, unaligned and unimplemented addresses, a request for every address from 0x0004 to 0x1FFF and none for an access answered by the slave
read and write together             both orders of the rule above, with the read data telling which went first
held-off write                      AWREADY, WREADY and ARREADY low for 60 cycles, then write and read complete
random traffic                      700 rounds of a read, a write or both together, targets answering after 0 to 12 core cycles, skewed AWVALID and WVALID, delayed BREADY and RREADY, read and write together
core reset in flight                write at a slow target, write at a held-off target, read during a core reset shorter than a core cycle, accesses during the reset
core reset release                  reads and writes taken at ten points around the release, outcome against the core reset at the taking edge
ctrl reset in flight                read at a slow target followed by a read of another target and of the same target, held-off write followed by a write to another target
ctrl reset release                  read and write presented during the reset, taken on the first edge after it
==================================  ======================================================================

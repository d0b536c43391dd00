Julgoldite-DDC specification
============================

Julgoldite-DDC is the channelizing receiver of a base-station radio SoC. It takes four JESD204B
lanes from one antenna pair, channelizes each antenna with a 2x-oversampled 256-bin polyphase filter
bank on the 200 kHz grid, and delivers 32 hopping GSM carriers per antenna at two samples per symbol
on AXI4-Stream. It is one hardened level, julgoldite_ddc, in ASAP7 at 1062.5 MHz.

Subsystems and their boundaries
-------------------------------

The top level holds the clock muxes, the reset synchronizers and four subsystems. Every boundary
signal below is in the core_clk domain unless stated.

========================  ===========================================================================
Subsystem                 Contents
========================  ===========================================================================
link                      four lane receivers and elastic buffers, release, sample path, link registers
filter_bank               two histories, the coefficient RAM, the bank MAC, the FFT and its two banks
frontend                  FE_ENGINES engines, the context RAM, slot unit, hop table, corrections, output
regs                      AXI4-Lite slave (ctrl_clk) and the request bridge into the core domain
========================  ===========================================================================

Sample numbering
~~~~~~~~~~~~~~~~

Sample n of an antenna is counted from the first data sample after the release (n = 0). Data word
i (one read of all four buffers after the ILAS) carries samples 2i and 2i + 1 of both antennas. A
complex sample is {I[15:0], Q[15:0]}.

History word w of an antenna holds samples 4w to 4w + 3 (modulo 1024), sample 4w + j at bits
[32j+31:32j]. The write for an even data word i carries samples 2i and 2i + 1 in bits [63:0] and
zero in bits [127:64]. The write for an odd word carries the held pair in bits [63:0] and the new
pair in bits [127:64]. Both antennas are written in the same cycle at address (i / 2) mod 256.

During the ILAS the sample path writes zero to all 256 words of both histories, so every sample with
a negative index reads as zero and the bank output depends only on the data after the release.

Hop m of antenna a (m = 1, 2, ...) has its boundary when sample 128m + 64a - 1 has been written.
Its bank output is bin sample m of every bin of that antenna.

Link to filter bank
~~~~~~~~~~~~~~~~~~~

==================  =====  ================================================================================
Signal              Width  Meaning
==================  =====  ================================================================================
hist_wr_en          1      write both histories this cycle; has priority over every bank read
hist_wr_addr        8      history word address
hist_wr_data_0      128    antenna 0 word
hist_wr_data_1      128    antenna 1 word
sample_tick         1      this write carries data word i, i >= 0 (not asserted for the ILAS clearing writes)
data_start          1      asserted with the sample_tick of data word 0
link_running        1      high from the release until the next link restart; low flushes the bank and frontend
==================  =====  ================================================================================

The interval from the elastic-buffer read of a data word to its history write is the same fixed
number of core cycles, at most five, for every word and after every restart.

Filter bank to frontend
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ================================================================================
Signal              Width  Meaning
==================  =====  ================================================================================
window_start[a]     1      pulse: bin sample m of antenna a is readable (windows come in order m = 1, 2, ...)
window_open[a]      1      high while antenna a's bins may be read; stays high for at least 390 cycles
bin_rd_valid        1      read request, at most one a cycle, only for an antenna whose window is open
bin_rd_antenna      1      antenna of the request
bin_rd_bin          8      bin k, 0 to 255 (bin k is centred on k x 200 kHz, bins 128 to 255 are negative)
bin_rd_data         32     {I, Q} of bin k with the oversampling sign (-1)^(k m) applied, exactly 3 cycles after the request
==================  =====  ================================================================================

Register requests
~~~~~~~~~~~~~~~~~

The bridge in regs sends one request at a time into the core domain. creq_valid and exactly one of
the target selects (creq_link, creq_bank, creq_frontend) pulse for one cycle. creq_write, creq_addr
and creq_wdata hold from that cycle until the target's response. The target answers each request
exactly once with a one-cycle resp_valid, at least one cycle later, carrying resp_rdata for a read
and resp_error. A target may take as long as its resource needs (a coefficient access waits for a
free MAC cycle, a hop-table or correction write waits for the end of a swap hold-off), but it must
always answer, and a core reset discards the request on both sides.

Address regions: 0x0000 is the ID register in regs, 0x0004 to 0x00FF belong to link, 0x0100 to
0x0FFF to frontend and 0x1000 to 0x1FFF to filter_bank. The bridge answers every other address with
SLVERR itself. A target answers an address that it does not implement within its region with SLVERR.

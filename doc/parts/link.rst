Link
====

The link receives the four JESD204B lanes, aligns them to one another and writes both antennas'
samples into the sample histories. Each lane has its own receiver (lane_rx) and elastic buffer (eb)
on its recovered clock. The release unit (link_release), the sample path (sample_path) and the link
registers (link_registers) run on core_clk. Counts in this section are core cycles unless stated, and
count c is the core clock edge c cycles after the captured SYSREF edge (count 0).

Lane receiver
-------------

Each lane word is registered on arrival and joined with the word before it into an 80-bit window.
While the lane searches for code-group synchronization, a comma (0011111 or 1100000, bit a first) in
the first ten bit positions of the window sets the code-group phase. Every code group is /K/ during
CGS, so one code group of positions always holds a comma. Four 8b/10b decoders then take the four
code groups at that phase, with the running disparity carried from group 0 to group 3 and on to the
next word. A decoder reports a code group that is in no table as a code error, and one that belongs
to the other running disparity as a disparity error. Both mark the octet as in error.

==============  ===================================================================================
State           Behaviour
==============  ===================================================================================
SEARCH          Follows the comma phase. A word of four error-free /K/ enters SYNCHRONIZED.
SYNCHRONIZED    Reports CGS. With SYNC~ high, a word with /R/ after zero to three /K/ starts the ILAS
                and enters RUN, and four consecutive words that are not four /K/ return to SEARCH.
                With SYNC~ low, /R/ starts nothing and only four consecutive words with a code or
                disparity error return to SEARCH.
RUN             Reports CGS and writes one buffer word for each lane word. SYNC~ low, a word of four
                /K/, or four consecutive words with a code or disparity error (a position error
                does not count) return to SEARCH.
==============  ===================================================================================

The octet that held /R/ becomes octet 0 of every later word, so the first word written is the /R/
word and every buffer address holds the same two frames on all four lanes. Octet k of a word is
the octet at position k plus the shift in the pair of the current and the previous decoded word.

After the four ILAS multiframes (64 words) the receiver undoes character replacement. An /F/ in
octet 1 stands for octet 3 of the previous word, and an /F/ or /A/ in octet 3 stands for octet 1 of
the same word, both as restored. The first data frame takes the ILAS's last octet (0x7C) as its
predecessor, so a transmitter must not replace it. A control character is allowed only in these
places, and any other one is a position error.

==============  ===================================================================================
Phase           Allowed control characters
==============  ===================================================================================
ILAS            /R/ in octet 0 of word 0 of each multiframe, /Q/ in octet 1 of word 0 of multiframe
                1, and /A/ in octet 3 of word 15, which is required and its absence is a position
                error
Data            /F/ in octet 1, /F/ in octet 3 of words 0 to 14, /A/ in octet 3 of word 15
==============  ===================================================================================

From the arrival of the lane word that holds the first bit of /R/, the pipeline takes six lane
cycles (249 core cycles) to write word 0 into the buffer.

Elastic buffer
--------------

==========  ==========================================================================================
Bits        Content
==========  ==========================================================================================
31:0        octets 0 to 3, octet k in bits 8k+7 to 8k, octet 0 first in time
35:32       control flag of each octet (a restored /F/ or /A/ is data)
36          multiframe start (word 0 of a multiframe)
37          ILAS word
38          first word (the /R/ word, written at address 0)
39          error (code, disparity or position error in the word, or a word lost to a full buffer)
45:40       zero
==========  ==========================================================================================

No frame marker is stored, because the octet alignment fixes the frame starts at octets 0 and 2.
The lane writes from address 0 while in RUN and holds its write pointer at 0 in any other state. The
6-bit write and read pointers cross as Gray code, each launched from a register straight into a
sync_bit. The read port holds the head word, so the core reads a word by taking the read data and
loading the next address in the same edge. The lane drops a word when its view of the read pointer
shows the buffer full, and flags the next word it writes.

Release
-------

SYSREF is sampled on core_clk, and its rising edge is found from the sampled value and the one
before it. The link arms the capture at each restart, after a guard of 1536 cycles that lets every
lane see SYNC~ low and clear its write pointer, and lets every word that the transmitter sent before
it saw SYNC~ low reach the lanes (section "Restart and resets"). The first rising edge that arrives
while every lane reports CGS is captured. It starts the count, the local multiframe count (664 cycles, and 665 for
one multiframe in every 16, so that boundary k falls at floor(k x 10625/16)) and latches SYNC_POINT
and RELEASE_COUNT for this start. Later edges restart nothing. An edge more than one cycle from a
multiframe boundary sets SYSREF_PHASE.

SYNC~ is driven high from count floor(N x 10625/16) + OFFSET + 1 (997 with the defaults), so that
it reaches the transmitter in the middle of a multiframe and the ILAS starts at boundary N + 1. The
point is latched at the capture as 664 N + OFFSET (equal to floor(N x 10625/16) + OFFSET for N up to
15) and compared with the count, so every N and OFFSET gives its exact count. A point of zero raises
SYNC~ at count 1, at the edge after the captured one.

At count RELEASE_COUNT the release decision is the AND of the four first-word markers on the read
ports, the four ready flags and a registered flag that marks the release cycle. A lane is ready
when it is out of reset, reports CGS and holds between 3 and 28 words. The decision takes the /R/
word from all four buffers and advances all four read pointers at one edge. Every input of the
decision is a register or a read port, and its loads are the read enables, the pointer registers
and three flags. The sample path and the registers see the outcome one cycle later.

From release 1.4 each buffer's read port is clocked through a clock gate whose enable is the read
window, the OR of the release cycle's flag, the prefetch flag and the cadence tick. The window holds
every read and needs no part of the decision, so all four gates open on one registered signal.

After the release a fractional accumulator reads all four buffers together, 41 or 42 cycles apart
(10625/256 on average). Read k after the release (k = 0 is the /R/ word) falls at count
RELEASE_COUNT + 41k + floor(129k / 256). Before every read the fill of each buffer must lie between
2 and 29 words, otherwise FILL_ERROR of that lane is set.

Release count
~~~~~~~~~~~~~

Let a be the count at which the first bit of /R/ reaches a lane. The lane word holding it arrives
within one lane word (41.5 cycles) after a, and word m is written 249 + 41.5 m cycles after that
arrival. A write reaches the ready flag within 4 cycles (two synchronizer stages, the fill register
and the ready register). The release needs at least 3 words in the latest lane, so its a must be at
most RELEASE_COUNT - 378. It needs at most 28 words in the earliest lane, so word 28 of that lane
must not be visible yet, and its a must be above RELEASE_COUNT - 1414. The window is 1036 cycles
(25 words). A lane skew of one multiframe (664 cycles) leaves 372 cycles for the earliest lane.

The default of 2545 places boundary N + 1 of the default SYNC_POINT (count 1328) at RELEASE_COUNT -
1217. The earliest lane's /R/ may therefore arrive from 197 cycles before to 175 cycles after
boundary N + 1 with a full multiframe of skew, and the late limit grows by every cycle of skew
below 664. For another multiframe N or a transmitter with a known latency, RELEASE_COUNT is
floor((N + 1) x 10625/16) + 1217 plus that latency. The unit bench measured the early limit at
RELEASE_COUNT - 1415 and the late limit at RELEASE_COUNT - 355 - skew, in steps of 4 cycles.

The transmitter must also see SYNC~ rise between its own boundaries N and N + 1, or its ILAS starts a
multiframe early or late. With its boundaries at the link's boundaries plus b, and d cycles from the
sync_n register to the transmitter's decision, that requires b between d - 331 and d + 332. For d
below 150 cycles this range is wider than the buffer window above.

No buffer holds more than 28 words at the release. The read pointer reaches a lane at most three
words late, so the lane sees at most 31 words and never finds the buffer full. After the release
reads and writes run at the same mean rate, and the fill before a read stays within one word of its
value at the release, which is inside the monitor's window of 2 to 29 words.

Sample path
-----------

The sample path counts reads from the release. Reads 0 to 63 carry the ILAS and read 64 + i carries
data word i. For each read it checks the first-word, multiframe-start and ILAS markers of all four
lanes against the read count (ALIGN_ERROR) and reports error flags (CODE_ERROR).

In the 256 cycles after the release the sample path writes zero to all 256 history words of both
antennas, which ends long before data word 0 (read 64, 2656 cycles after the release). Data word i
is written as the specification's "Sample numbering" section states, with sample 2i + j of antenna a in
bits 32j + 31 to 32j of the pair, I from lane 2a and Q from lane 2a + 1, each the octet pair
{octet 2j, octet 2j + 1} of its lane. The write of a data word is presented on the history outputs
during the cycle after its read edge, so the filter bank samples it at the next edge. The latency
is one edge for every word and after every restart, which leaves four cycles of the bound of five
to the filter bank. An assertion in sample_path checks this for every word. The first data write is
therefore sampled at count RELEASE_COUNT + 2657, which FIRST_DATA_AT records.

Restart and resets
------------------

A link restart is caused by a LINK_CONTROL write with bit 0 set, a core reset, any lane in reset
(lane_rst_seen_n low), the loss of CGS on any lane after the capture, or a release error. A restart
drives SYNC~ low, stops the reads, drops link_running, resets the read pointers and the sample path,
and holds the link in the guard while any cause persists. The link then arms the capture and waits
for CGS on all lanes and a SYSREF edge. LINK_STATUS bit 4 shows that it waits for the edge, so an
SoC that sends one SYSREF pulse for each restart can send it then.

The words that the transmitter sent before it saw SYNC~ low, an ILAS among them, still arrive after
the restart. With the bounds of the section "Release count" (/R/ at most 839 cycles after boundary
N + 1 and b at least d - 331), the lane delay is at most 1170 - d. The transmitter decides on SYNC~
low d cycles after sync_n falls, so the last such word reaches a lane at most 1170 cycles after the
fall. The lane acts on it at most three lane words later, and the guard of 1536 cycles ends before
SYNC~ of the next start can reach a lane. A lane in SYNCHRONIZED lets such words pass without losing
CGS, because it starts an ILAS only with SYNC~ high. A lane in RUN at the restart returns to SEARCH
and finds CGS again on the /K/ that follow the old words.

==========================  =========================================================================
Event                       Effect
==========================  =========================================================================
release error               RELEASE_ERROR is set and the link restarts. With a one-pulse SYSREF it
                            waits for the next pulse.
loss of CGS                 CGS_LOST is set and the link restarts.
==========================  =========================================================================

Registers
---------

The link answers every request of its address region in the cycle after creq_valid with
resp_valid, and with resp_error for an address that it does not implement.

Verification
------------

The unit bench in tests/link drives the link with a JESD204B transmitter model (CGS, ILAS and data
with character replacement, SYNC~ seen three octets late) over four deserializer models with their
own lane-clock phase and skew. It first checks every decoder output against the bench's encoder for
all 268 characters in both disparities and every other code group. Its first cases start the link
eleven times: after reset, by register with one lane a full multiframe late, with the transmitter's
boundary 120 cycles early and late, with periodic SYSREF, after a lane reset with the lane clock
stopped and with it running, after a core reset in mid-traffic, after a release error, and twice at
random phases. Each start checks the 256 clearing writes, 96 data words of both antennas against
the test pattern, RELEASE_AT, FIRST_DATA_AT and the first data write's cycle. The bench also checks
a request in the first cycle after core reset, an unmapped address, SYSREF_PHASE and the sticky
bits.

Further cases measure the SYNC~ rise from count 0 for 13 points (N 0 with OFFSET 0, 1, 2, 663, 664,
665 and 1023, N 1 with OFFSET 332 and 861, N 2 with 1000, N 14 with 700 and N 15 with 935 and 1023),
check that WAIT_SYSREF rises 1536 to 1544 cycles after a restart and that an edge inside the guard is
ignored, and restart the link while the ILAS of the start before is on its way to the lanes. The
transmitter then decides on SYNC~ 15 or 75 cycles after the sync_n register, /R/ reaches the lanes
about 603 or 779 cycles after boundary N + 1, and the restart comes 330 + d, 455 + d or 580 + d
cycles after SYNC~ rose. It is made by LINK_CONTROL with one SYSREF pulse (12 cases), by a core reset
(6) and by LINK_CONTROL with periodic SYSREF (6). Each case requires one start on the one pulse, no
CGS drop on any lane from the restart on, and no sticky bit. The bench runs with ``make link-bench``
in 61 link starts, and ``make link-bench-fault`` shows it failing on copies of the RTL with a guard of
512 cycles and with a lane that takes /R/ and counts words other than /K/ whatever SYNC~ is.

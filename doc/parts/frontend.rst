Frontend
========

The frontend turns the filter bank's bins into the 64 carrier-antenna output streams. For every
window of an antenna it steps the 32 contexts of that antenna in carrier order. A step reads the
context word from the context RAM, fetches one bin sample at the context's hop bin, derotates it by
the context's NCO, interpolates one or two output samples with a cubic Farrow filter, applies the
AGC, updates the frequency loop and the gain, and writes the context word back. The slot unit
places the slot boundaries in input samples and marks every context for a swap at its antenna's
switch bin, and the output samples leave through a 64-entry FIFO on AXI4-Stream.

The numerics follow the dissertation "Efficient synchronization for SDR on FPGA": the loop filter
of section 4.2.4, the cubic interpolator and its modulo-1 control of sections 4.3.1 and 4.3.2, the
NCO with a pipelined CORDIC of section 5.3, carrier derotation as in chapter 5, and the AGC loop of
section 7.5. The places where this design departs from it are stated below.

Units
-----

=================  ==================================================================================
Module             Function
=================  ==================================================================================
frontend           dispatch, pending and active bits, register requests, merge of engine ports
fe_engine          one step every 12 cycles: context fields, counter, derotation, output, write-back
cordic             NCO derotation, 15 rotations on a ring of five stages
farrow             cubic Lagrange sums and a four-chain Horner ring on one multiplier
fe_agc             gain multiply, exponent shift, rounding and saturation
fe_loop            magnitude and log estimate, gain update, frequency discriminator, loop filter, phase
slot               slot boundaries, switch distances, slot strobe
context_store      context RAM port and the registered read fan-out
swap_registers     HOP_TABLE and CORRECTION storage, one clock gate an entry
stream_out         output FIFO, one clock gate an entry, AXI4-Stream master, drop counter
=================  ==================================================================================

Step schedule
-------------

A window_start of antenna a starts the dispatcher two cycles later. It runs frames of 12 cycles;
engine e (e = 0 to FE_ENGINES - 1) owns cycle 4e of each frame and takes carrier
FE_ENGINES x frame + e. A context is stepped if it is active or pending, otherwise its slot stays
empty. With one engine the last bin read of a window comes 377 cycles after window_start, within
the 390 cycles for which the window is open.

The cycles of a step, counted from its dispatch cycle s, are fixed. The engines' offsets of 4e make
every shared resource collision-free: the context RAM port, the bin read port and the FIFO input
each see at most one access a cycle.

=========  =====================================================================================
Cycle      Action
=========  =====================================================================================
s          context read, pending bit cleared, hop table and correction read for a swap
s + 1      macro read data; swap start phase computed
s + 2      fan-out register valid; the engine takes the context word or the swap values
s + 3      bin read request
s + 6      bin data
s + 7      CORDIC input (17 cycles)
s + 12     counter decision and output intervals
s + 23     Farrow sums of a, b and c
s + 24     Farrow start; the new history is formed
s + 44     first output sample enters the FIFO
s + 46     second output sample enters the FIFO
s + 46     gain and loop update start
s + 51     context write-back
=========  =====================================================================================

A window_start must come at least 52 cycles after the last dispatch of the previous window, so
that the write-backs of one window never meet the reads of the next. Windows of the two antennas
must not overlap; an assertion checks both.

Context word
------------

The context RAM holds one word at address 32 x antenna + carrier. Bits 255 to 195 are written as
zero and ignored.

===========  =====  ==============================================================================
Bits         Width  Field
===========  =====  ==============================================================================
7:0          8      hop bin
27:8         20     NCO phase, unsigned, one turn is 2^20
47:28        20     frequency integral, signed, in 2^-20 turn a bin sample (0.381 Hz)
62:48        15     interpolator counter, in 1/8320 of a bin sample (1/65 of an input sample)
74:63        12     AGC gain, 4-bit exponent and 8-bit mantissa
86:75        12     last output I, bits 15:4
98:87        12     last output Q, bits 15:4
194:99       96     derotated bin samples y(n-3), y(n-2), y(n-1), each {I[15:0], Q[15:0]}, oldest lowest
===========  =====  ==============================================================================

Numerics
--------

All shifts of signed values are arithmetic. "Round" below means adding half of the dropped weight
and shifting, so ties round up.

Derotation. The CORDIC angle is bits 19:4 of the negated phase (2^16 is one turn). If the angle
lies in the second or third quadrant, the bin sample is negated and the angle moved by half a turn.
Angles 16384 to 49151 are folded, and the negation is exact (17 bits).
I and Q enter as 20-bit values with two guard bits, and 15 rotations follow with the angle steps
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1 (units of pi/32768). The
rotations run on five pipeline stages closed into a ring. Stage k performs rotations k, k + 5 and
k + 10 on three laps, so a sample occupies the ring for 15 cycles. Each rotation turns by the sign of
the residual angle, a residual of zero counting as positive. A new sample enters every
12 cycles, and because 12 is not a multiple of five, two samples never meet in one stage. The rotated
values are rounded by three bits and saturated to 16 bits, so the derotated sample y is the bin
sample rotated by minus the phase and scaled by K/2 = 0.8234, where K is the CORDIC gain. The
dissertation's CORDIC ends with a multiplier for the gain; here the gain is left to the AGC.

Interpolator control. The counter K is the time of the next output sample, measured from the start
of the step's interval, in 1/8320 of a bin sample. The output spacing of 48/65 bin sample is 6144
units, so the counter is exact and no output time drifts. A step with K >= 8320 gives no output;
K < 2176 gives two outputs at K and K + 6144; otherwise one at K. The counter then becomes
K + 6144 x outputs - 8320. This is the incrementing modulo-1 counter of section 4.3.2 with an exact
rational step, so the interval mu needs no division: mu = (K x 16132) >> 12, a 15-bit fraction
(at most 32764).

Interpolator. Step n interpolates between y(n-2) and y(n-1), at time T(n-2) + K, from
a = y(n-3), b = y(n-2), c = y(n-1) and d = y(n), separately for I and Q. The cubic Lagrange
coefficients of equation 4.60 are used scaled by six, so that they are integers:
w3 = d - a + 3(b - c), w2 = 3(a + c) - 6b, w1 = 6c - 2a - 3b - d and w0 = 6b (20 bits each).
One adder set forms the terms of w3, w2 and w1 in a, b and c, for I in the cycle before the
Farrow start and for Q at the start, and a second one adds d to w3 and w1 in the cycle after each.
w0 of both is formed 11 cycles after the start, just before its first use, and already holds
the output rounding constant 4, which only the last Horner step adds.
The Horner form of equation 4.69 is evaluated as h = w3, then three times
h = w + round(h x mu, 15 bits) with w = w2, w1, w0 in turn (22-bit h). The result is rounded by
three bits to v (17 bits, at most 30,720 in magnitude), which is 0.75 times the interpolated
value. The two outputs of a step (I and Q of each) are four Horner
chains that share one 22 x 15 multiplier in a ring of four pipeline stages.

AGC. The gain G has a 4-bit exponent E (bits 11:8) and an 8-bit mantissa M, and equals
(1 + M/256) x 2^(E - 4), from 1/16 to just under 4096. Each output is
z = saturate16(round(v x (256 + M) x 2^E, 12 bits)). At G = 0x400 the gain from bin sample to
output is 0.6176. The gain is updated once a step from the last output of the step, in the
log domain: the magnitude is estimated as max(\|I\|, \|Q\|) + min/4 + min/8, its piecewise-linear
log2 is L = 256p + f, with p the position of the leading one and f the next eight bits (L = 0 for a
zero magnitude), and G becomes G + ((3328 - L) >> 4), held to 0 to 4095. The target level 3328 is
a magnitude of 8192. Section 7.5 measures the magnitude with a CORDIC and updates a linear gain, so
that its time constant depends on the input level. The log-domain update here gives a time
constant of 16 steps at any level.

Frequency loop. The discriminator is the cross product of the last output and the output before
it, each reduced to bits 15:4: e = Q(k) I(k-1) - I(k) Q(k-1) (25 bits). Chapter 5 derives a
decision-directed phase detector for QPSK; for GMSK a cross-product frequency detector is used
instead and drives the NCO frequency. The PI loop filter of section 4.2.4 gives
integral = saturate20(integral + round(e, 14 bits)) and
phase = phase + integral + round(e, 10 bits), modulo 2^20, with the integral as updated in the same
step. A step without output keeps the gain and
the integral and still advances the phase by the integral. With the AGC at its target, one unit of
e is about 0.33 Hz of frequency error, so the integrator moves the NCO by 1.16 x 2^-14 of the error
each step. The data modulation of GMSK puts much larger self-noise on the cross product than the
error itself, which keeps these gains low. Within one slot the loop follows slow drift only, and
the frequency of each burst comes from CORRECTION.

Slot boundaries and swaps
-------------------------

Positions are counted in thirteenths of an input sample from data sample 0. Boundary s lies at
128 x SLOT_LENGTH x s plus every SLOT_ADJUST move written before its strobe. Bin sample m of
antenna a has the time 13 x (128m + 64a). The switch bin of antenna a is the first bin sample at or
after the boundary, and its distance d (0 to 1663) is the switch bin's time minus the boundary.
The half-bin offset of antenna 1 enters through its own bin grid, so the two antennas have
different switch bins and distances for the same boundary.

For each antenna the slot unit keeps the next boundary minus the time of the last bin sample whose
window has opened. When this is at most one bin (1664) for both antennas, no window is open and no
swap is pending, it pulses slot_strobe and sets the pending bit of all 64 contexts. The next window
of each antenna then holds its switch bin, so every context swaps exactly in its own antenna's
switch-bin window. The strobe comes in the gap after the later of the two antennas' last windows
before their switch bins. A boundary that has
already passed, after a large negative SLOT_ADJUST, swaps at the next window with d = 1663.

A step of a pending context is its swap. It takes the context from the registers instead of the
RAM word, clears the pending bit, sets the active bit, and then runs as an ordinary step:

==================  ================================================================================
Field               Value after the swap
==================  ================================================================================
hop bin             HOP_TABLE[carrier]
NCO phase           0
frequency integral  CORRECTION frequency [11:0], sign-extended and shifted left by 4
counter             5 x (3328 - d + max(timing, -1664)), timing being CORRECTION [23:12], signed
gain                CORRECTION gain [31:24], shifted left by 4
last output         0
history             0
==================  ================================================================================

The counter value places the first output of the slot at the boundary plus the timing correction
(in thirteenths of an input sample), exactly, counted from two bins before the switch bin, which
is the start of the swap step's interval. Timing corrections below -1664 act as -1664, which keeps
the first output inside the swap step's interval. Outputs of a slot end at two bin samples before
the next switch bin, so the last one to three output samples of every slot (1.35 to 2.7 samples,
in the guard period) are not produced. The slot unit stores 5 x (3328 - d) of each antenna with
the strobe, so a swap step only adds five times the limited timing correction.

A context produces no output until its first swap after the release. Every link restart
(link_running low) clears all pending and active bits, drops the steps in flight, and ends the
hold-off; the slot unit restarts from the next data_start, so all contexts swap at the first
boundary after the next release.

Output stream
-------------

Each output sample is pushed into a 64-entry FIFO in the order of the steps, first sample before
second, so the stream runs window by window in carrier order for any FE_ENGINES. A registered
output stage follows the FIFO, and m_axis_tvalid falls with rst_n itself. A sample that finds the
FIFO full is dropped and counted.

stream_out also keeps the high-water mark, a 7-bit register that takes the fill before each edge
when it is larger, or whatever it is at the edge at which a restarting write acts. A register read
samples the other fields of STREAM_STATUS into the frontend's read data register one edge before
the answer, but HIGH_WATER must be read as it is after the answering edge. The mark therefore joins
the answer behind that register, through an AND-OR gated by read_high_water, a register loaded
with the read data that marks a STREAM_STATUS read. The frontend adds one gate ahead of the
bridge's answer multiplexer, and the read data register's paths from the correction table keep
their length.

Clock gates
-----------

ASAP7 has no flip-flop with an enable, so a register that loads only now and then is clocked
through clock_gate (an ICGx1 cell) rather than fed back through a multiplexer on every bit. Each
gate's enable is a register output or a short decode of register outputs, and its test enable is
scan_en, so every gated register shifts in scan mode.

======================  =============================================================================
Register group          Gate enable
======================  =============================================================================
FIFO entry n            a push accepted while the write pointer is n
FIFO output register    the head is taken (FIFO not empty and the output register free or accepted)
HOP_TABLE, CORRECTION   a write of that entry, or rst_n low, which writes zero into every entry
context fan-out         the cycle after a context read
context RAM clock       a context read or an engine's write, the RAM's own enable (from release 1.4)
dispatch registers      a step dispatched (swap values and context number)
engine stages           the step cycle at which the stage loads (stage A, bin sample, stages 1 to 4,
                        the last output at the cycle set by the output count, the output before
                        it, the previous-output update)
Farrow sums and mu      the cycle before the Farrow start and the start for I, the start and the
                        cycle after it for Q, 11 cycles after the start for w0
loop inputs             the loop start
======================  =============================================================================

The CORDIC angle and the second output's position follow stage A, which holds for a whole step,
and the CORDIC ring works on every cycle, so these registers load on every cycle without a gate.
The FIFO head and the table read ports are AND-OR trees on a decoded pointer or index.
The table read port's select chooses between the register request's decoded index and the swap
read's. The swap read's side comes from registers: dispatch_slot and a one-hot swap_select are
loaded one edge ahead from the next state of the dispatch counters, so that the select does not
pass the counters' compare and decode in the read cycle. Two assertions in frontend hold the
registers equal to the slot and the decoded context as the counters give them. The unit bench checks
them on every cycle for one to three engines, and sign-off's bench in each of its runs on the RTL;
each was seen to fail in the unit bench once on a planted error in the next-state terms.

Verification
------------

tests/frontend holds a unit testbench, with behavioural models of the ICGx1, INVx2 and AO22x2
cells for simulation, because the kit's own models use primitives that Verilator cannot read. It
drives windows, answers bin reads from a table three cycles later, configures registers through
the request interface, and compares every stream sample with model/frontend.py for one, two and
three engines. Two link sessions run with slot
lengths of 40 and 66, 14 and 5 boundaries over all 13 boundary phases, SLOT_ADJUST moves in both
directions, random corrections including timing below -1664, bins at full scale, table writes
right after each strobe (checked to be held until the swaps end), a link restart, random TREADY,
an overflow with its W1C clear, and a reset in mid-traffic. The testbench also checks that the
first output of every slot lies exactly at its boundary plus the timing correction.

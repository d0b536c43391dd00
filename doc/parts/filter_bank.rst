Filter bank
===========

The filter bank turns each antenna's sample history into 256 bin samples every hop of 128 input
samples. For each hop it computes the 256 polyphase branches of the 1024-tap prototype filter with
one multiply-accumulate unit (bank_mac), transforms them with a 256-point decimation-in-frequency FFT
(fft) in the antenna's own FFT bank, and then opens a read-out window in which the frontend fetches
bins (bank_readout). One MAC and one butterfly serve both antennas, because antenna 1's hops lie half
a hop after antenna 0's. Everything runs on core_clk. Counts in this section are core cycles, and
cycle 0 is the cycle in which sample_tick carries the data word that ends the hop.

=============== ================================================================================
Module          Function
=============== ================================================================================
filter_bank     subsystem top, FFT bank port wiring
bank_schedule   data word count, hop boundaries, hop parity, read-out windows
history         one antenna's 256x128 sample history, sample writes ahead of MAC reads, clock gated
                on its own enable from release 1.4
coef_store      256x34 coefficient RAM with its address and read data stages, register accesses
bank_mac        tap sequencer and the pipelined 17x16 multiply-accumulate of both components
bank_multiplier 17x16 product in carry-save form (Wallace tree), used by the MAC and the butterfly
fft             transform sequencer, operand assembly and write-back
fft_butterfly   pipelined radix-2 butterfly with the halving of each stage
twiddle_rom     quarter-wave twiddle table
fft_bank        one antenna's 128x64 FFT bank with its fill, transform and read-out ports
bank_readout    bin reads with bit-reversed addressing and the oversampling sign
=============== ================================================================================

Hop schedule
------------

bank_schedule counts the data words from data_start (word 0). Hop m of antenna 0 ends with word
64m - 1 and hop m of antenna 1 with word 64m + 31, for m = 1, 2 and so on, so antenna 1 skips word
31. The boundary is the sample_tick cycle of that word, and the newest sample of the hop is
N = 128m + 64a - 1. At a boundary the MAC starts the antenna's pass, the antenna's previous window
closes, and the hop parity (m mod 2) of the antenna is updated for the sign of its next window.
Every later step follows from the end of the step before it.

The table gives the cycles measured in the unit testbench, counted from antenna 0's boundary. The
MAC pass takes 1024 issue cycles plus one cycle for each sample write that falls inside it, so its
end moves by a cycle with the write cadence.

========================  =========================  =========================
Step                      Antenna 0                  Antenna 1
========================  =========================  =========================
boundary                  0                          1328 or 1329
MAC pass, first issue     1                          1329
last branch written       1057                       2385 or 2386
transform                 1058 to 2090               2386 to 3418 (762 of the next hop)
window_start, window      2091 to 2656 or 2657       763 to 1328 or 1329
========================  =========================  =========================

A window therefore stays open for 565 or 566 cycles. The transform of one antenna never overlaps
the other's, and the MAC pass of one antenna ends before the other's boundary. Assertions in
bank_mac, fft and bank_schedule check these orders. window_start pulses in the first cycle of
window_open, and window_open falls in the cycle after the antenna's next boundary, and the pass writes its first
bank word 15 cycles after the boundary.

When link_running falls, the MAC, the transform and both windows stop in the next cycle and tokens
in their pipelines are dropped. History writes still go through. The next data_start restarts the
word count, and the first window after it is hop 1 of antenna 0.

Polyphase branches
------------------

Hop m of antenna a gives branch q (q = 0 to 255) as

.. math::

   v_q = \sum_{t=0}^{3} h[q + 256t] \, x[N - 1023 + q + 256t]

separately for I and Q, where x[n] is the antenna's sample n and reads zero for n < 0. The
prototype is symmetric, h[j] = h[1023 - j], and COEFFICIENT[k] holds h[k] for k = 0 to 511. The
four products (17-bit coefficient times 16-bit sample) are summed exactly in 35 bits, and the branch
output is

.. math::

   \mathrm{sat}_{16}\left(\left\lfloor (s + 2^{15}) / 2^{16} \right\rfloor\right)

which rounds half up and saturates to -32768 and 32767.

The MAC takes one tap a cycle in the order q = 0, 1, ... 255 and, within a branch, t = 0 to 3. Tap
(q, t) reads sample q mod 4 of history word (B + 64t + q / 4) mod 256, where B is the history
address one above the boundary word (32m + 16a modulo 256), and coefficient q, 256 + q, 511 - q or
255 - q for t = 0 to 3. A cycle with hist_wr_en is a stall, in which the MAC issues nothing and
leaves the coefficient RAM free. Seven register stages follow the issue: history read, sample
select, coefficient read, operands, carry-save products, accumulation and rounding. The
accumulation holds the sum in four blocks of 9, 9, 9 and 8 bits and keeps the carries between
blocks in registers until the next tap or the rounding stage adds them, so that no carry crosses
more than one block in a cycle. Branches 2p and 2p + 1 are written together as bank word p from the
last stage.

Samples written during a pass
-----------------------------

The history RAM has no write mask, so the even data word 64m + 32a + 2g after a boundary writes
history word B + g with zero in its upper half. That word holds the t = 0 samples of branches 4g to
4g + 3, which the MAC must have read before. The sample writes arrive 41 or 42 cycles apart, so the
write of data word 2g after the boundary comes no earlier than cycle 41(2g + 1) = 82g + 41. The MAC
issues the t = 0 tap of branch 4g + 3 at cycle 16g + 13 plus the stalls before it, which are fewer
than (16g + 13) / 41 + 2. The read therefore always comes first, by 28 cycles for g = 0 and by more
for every later group, as the testbench also measured. Taps t = 1 to 3 hold samples that are at
least 256 samples newer and cannot be reached by the 26 words that arrive during a pass.

Coefficients
------------

Coefficient word p of the 256x34 RAM holds COEFFICIENT[2p] in bits [16:0] and COEFFICIENT[2p + 1] in
bits [33:17]. The RAM has no write mask, so the coefficients are written in pairs:

* A write to an even index k stores the value in a holding register and leaves the RAM as it was.
  It is answered in the next cycle.
* A write to an odd index k writes word k / 2 with the new value in its upper half and the holding
  register in its lower half, whichever even index the holding register was written for. Software
  therefore writes COEFFICIENT[2p] and then COEFFICIENT[2p + 1].
* A read of index k returns bits [16:0] of the RAM word for even k and bits [33:17] for odd k, in
  register bits [16:0], with the upper bits zero. It never returns the holding register.

The holding register is cleared by core reset. A RAM access (odd write or read) takes the next cycle
in which the MAC issues no tap, which is at most 42 cycles away during a pass, and is answered four
cycles after that cycle, so every access is answered within 47 cycles. The coefficient RAM has one
register stage on its address and one on its read data. Addresses 0x1800 to 0x1FFF and addresses
that are not a multiple of four are answered with an error and change nothing. A pass that overlaps
a coefficient write uses the old value for taps read before the write and the new one after it.

Transform
---------

Value n (n = 0 to 255) of an antenna's transform lives in bank word n / 2, in bits [31:0] for even n
and [63:32] for odd n, in every stage. Stage s (s = 0 to 7) pairs n with n + 2^(7-s) for every n
whose bit 7 - s is zero. Stages 0 to 6 read word A and then word B = A + 2^(6-s), run the butterfly
on their lower halves and then on their upper halves, write A with both upper outputs and then B
with both lower outputs. Stage 7 pairs the two halves of one word. The transform issues one read
every cycle, 1024 in all. Every word is read by the next stage at least 65 cycles after this stage
read it, and is written back at most 9 cycles after that read, so the stages follow each other
without gaps.

A butterfly on values a and b with exponent e computes

.. math::

   \mathrm{top} = \left\lfloor (a + b + 1) / 2 \right\rfloor, \qquad
   \mathrm{bottom} = \mathrm{sat}_{16}\left(\left\lfloor \left((a - b) W + 2^{15}\right) / 2^{16} \right\rfloor\right)

for I and Q separately, where e = (n << s) mod 128 for the upper value n, and W is the twiddle
exp(-j 2 pi e / 256) scaled by 2^15. The table holds C(e) = round(32768 cos(2 pi e / 256)) and
S(e) = round(32768 sin(2 pi e / 256)) for e = 0 to 63, as 16-bit unsigned values (C(0) = 32768).
For e < 64 the product is (d_I C + d_Q S, d_Q C - d_I S) with d = a - b. For e of 64 or more the
difference is first turned by -j, d = (d_Q, -d_I), and the table is read at e - 64. The top output
never overflows. The bottom output saturates when the turn by the twiddle lifts a component above
16 bits, which the testbench's square-wave case drives. The butterfly has five register stages:
operands, difference and twiddle look-up, the four products in carry-save form, the two sums of
products added in 9-bit blocks, and the block carries with the saturation. The halved sum is
added in two bytes over the second and third stages.

After stage 7, position n holds bin bitreverse8(n). The transform has gain 1/256 overall, so with
the branch scaling a bin sample is

.. math::

   X_k = 2^{-24} \sum_{l=0}^{1023} h[l] \, x[N - l] \, e^{-j 2 \pi k (N - l) / 256} \cdot j^{k a}

apart from rounding, once the sign below is applied. Bin k is centred on k x 200 kHz, and bins 128
to 255 are the negative frequencies. Antenna 1's bins carry the extra constant phase j^k, because
its hop ends 64 samples after antenna 0's. It is the same in every hop, so the engines absorb it.

Bin reads
---------

A request (bin_rd_valid, bin_rd_antenna, bin_rd_bin = k) reads bank word bitreverse8(k) / 2 at the
clock edge that takes the request, selects the half given by bit 7 of k in the next cycle, and
returns it on bin_rd_data exactly three cycles after the request. For odd k in a
window of odd hop m, both components are negated, which applies (-1)^(k m). The negation cannot
overflow. The top of a butterfly reaches -32768 only if both of its inputs are -32768, and a bottom
with e = 0 or e = 64 never does. Carried through the eight stages, this bound keeps every bin other
than bin 0 above -32768.
bin_rd_data holds its value between requests. A request is allowed only while the antenna's
window is open.

Model and testbench
-------------------

model/bank.py is the bit-exact model. bins(samples, coefficients, antenna, hop) takes one antenna's
samples as (I, Q) integer pairs from n = 0, the 512 coefficients, the antenna and m, and returns the
256 values that bin_rd_data gives for k = 0 to 255.

tests/bank holds the unit testbench. Its generator writes three cases from the model: a lowpass
prototype with three carriers and noise over four hops, random full-range coefficients and samples
over three hops, and a full-scale square wave over two hops, which saturates branches and
butterflies. The testbench loads each case's coefficients through the register requests, clears
both histories, streams the samples at the 10625/256 cadence, reads every bin of each window in a
scrambled order with gaps and compares it with the model, reads coefficients back while the bank
runs, checks the coefficient rules and errors, measures the windows, and stops the link in the
middle of each case. ``make -C tests/bank BUILD=folder`` builds and runs it.

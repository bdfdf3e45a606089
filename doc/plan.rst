.. ======================================================================
.. plan.rst   evm_analyzer specification, floorplan and clocking
.. ======================================================================

=====================================
evm_analyzer specification
=====================================

1. Design
=========

evm_analyzer measures the modulation quality of 802.11b transmissions for
the test-set chip. It takes the chip's 88 MS/s baseband capture, finds each
packet, recovers chip timing and carrier phase, decides the transmitted chips
with a reference receiver and stores a window of up to 4,096 chips together
with their ideal values. A least-squares fit over the window gives gain, IQ
gain and phase imbalance, carrier leakage, frequency error and chip-clock
error, and a second pass over the window gives RMS and peak EVM. A spectral
mask unit measures band power at the mask offsets for every packet. Results
leave on a 32-bit valid/ready port and can be read over APB.

The chip's 128-bit raw-capture stream and its valid bit also cross the block
from west to east through exactly two register stages. This path shares only
the clock with the analyzer.

The block is one flat level named ``evm_analyzer`` in IHP SG13G2. It runs
at 121 MHz (``core_clk``), has about 31,000 cells and 12 SRAM macros, and is
signed off with the installed ``signoff`` command.

The RTL is frozen at commit 609101f. From freeze on, an RTL change needs a
reason from a report, a review finding or a failing test, and its commit
names it. The outline of section 15 was fixed at freeze.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clocks, listed in the following table.

=========== ============ ================ ======================================
Clock       Period       Frequency        Use
=========== ============ ================ ======================================
core_clk    8.264 ns     121 MHz          all analyzer logic, SRAMs, crossing
apb_clk     20 ns        50 MHz           APB interface and interrupt output
=========== ============ ================ ======================================

The two clocks are asynchronous. core_clk is eleven times the 11 Mchip/s chip
rate, so one chip lasts exactly 11 core_clk cycles.

2.2 Modes
---------

Two timing modes are signed off. In ``func`` scan_en and scan_mode are 0.
In ``shift`` both are 1 and both clocks run at 40 ns (25 MHz). Setup
uncertainty is 0.25 ns on core_clk and 0.6 ns on apb_clk, and hold
uncertainty is 0.05 ns, in both modes. Setup is signed off at
slow_1p08V_125C and hold at every corner, with 5% OCV on cells and nets.

2.3 Resets
----------

core_rst_n and apb_rst_n are active low. Each is asserted asynchronously and
released through a two-flop reset synchronizer in its own clock. Each reset
clears only its own domain. The crossing has no reset and keeps running
through both resets.

While the core_clk logic is in reset, samples are ignored, res_valid is 0
and no result record is kept. A record that was partly sent on the result
port when core_rst_n was asserted is abandoned. The consumer sees the reset
and discards the partial record.

The APB interface learns of a core reset through a core-in-reset flag. The
flag is set asynchronously by core_rst_n in a two-flop synchronizer of
apb_clk, which releases it, and then passes through two more apb_clk flops.
The APB logic reads only the output of those two flops, so every APB
register sees the flag change on the same apb_clk edge. While the flag is
set, an access completes with PSLVERR and read data 0, and no request is
sent to the core. A request that is already raised when the flag is seen is
withdrawn, and its access completes with PSLVERR.

The held APB address and write data have no reset. They are loaded only
when no request is outstanding, which means the request is low and the
synchronized acknowledge is low.

After its own release the core ignores the request until it has seen it
low. Its request synchronizer resets to 1 for this, so that a request
raised before the reset is never executed afterwards. The request is raised
in the APB setup phase. When the flag and the acknowledge are seen on the
same edge, the flag wins. The core's read-data register has no reset, so a
read acknowledged just before a core reset still returns its data.

The minimum reset lengths follow from what each reset must clear. Both
clocks must run during a reset.

============= ============================ ==========================================
Reset         Minimum length               What it must cover
============= ============================ ==========================================
core_rst_n    8 apb_clk cycles (160 ns)    the flag reaching the APB logic (up to
                                           3 apb_clk edges), the request being
                                           withdrawn (1 edge) and the core's request
                                           synchronizer seeing it low (2 core_clk
                                           edges), with 2 apb_clk cycles of margin
apb_rst_n     4 apb_clk cycles (80 ns)     the core seeing the request low and
                                           dropping its acknowledge (4 core_clk
                                           edges), and the acknowledge synchronizer
                                           reading 0 at release
============= ============================ ==========================================

A core_rst_n shorter than its minimum can leave an outstanding request that
the core executes after release. An apb_rst_n shorter than its minimum can
leave the core's acknowledge high when the next request starts.

An access in the first cycle after a reset behaves as follows.

* After apb_rst_n alone, the APB domain leaves reset 2 apb_clk edges after
  the pin rises, and the two flag flops restart set and read the flag again.
  An access whose setup phase is sampled by the 1st to 4th edge after the
  pin rises completes with PSLVERR, within 3 access-phase cycles. From the
  5th edge on, accesses complete normally.
* After core_rst_n, the flag is released 4 apb_clk edges after the pin
  rises. An access whose setup phase is sampled by one of those 4 edges
  completes with PSLVERR and read data 0, and later accesses complete
  normally. An access that a core reset meets in mid-handshake ends within
  11 access-phase cycles.
* After both resets together, the core-in-reset rule applies.

An APB reset during an access can still let the core execute that access,
because the request may already have been synchronized. The core then uses
the address and data held for that access, never a value from the reset.

In scan mode the reset synchronizers pass core_rst_n and apb_rst_n straight
to their domains, so shifting never resets a domain.

3. Signal formats
=================

3.1 Samples
-----------

smp_i and smp_q are 12-bit two's complement, full scale -2,048 to 2,047. A
sample is taken in each core_clk cycle in which smp_valid is 1. smp_valid is
1 in exactly 8 of every 11 consecutive cycles, in a pattern that repeats
every 11 cycles. This gives 88 MS/s, eight samples per chip. The block counts
samples, never cycles, in everything that follows.

3.2 Chips
---------

The analyzer works in a frame rotated by the carrier loop, in which every
802.11b chip lies on one of the four diagonal points. An ideal chip is
written as c = (+-1) + j(+-1), so abs(c) squared is 2. A DBPSK window has all
its chips on one diagonal.

The ideal chip slope of chip n is s(n) = (c(n+1) - c(n-1)) / 2, whose real and
imaginary parts are -1, 0 or +1. A chip without an ideal value, before the
first decided symbol or after the packet, counts as 0, and the half that it
leaves in s(n) is truncated to 0.

The reference chip pulse is a raised cosine with roll-off 0.5. For that
pulse a delay of tau chips changes the sample at chip n by
-(pi / 2) tau a s(n), where a is the chip gain. The model keeps only the
neighbours n-1 and n+1, so a mean offset tau also leaves about
tau / sqrt(18) of EVM from chips n-2 and n+2.

3.3 Chip-buffer word
--------------------

Each chip of the window is stored as one 32-bit word.

======= ======= ============================================================
Bits    Field   Content
======= ======= ============================================================
11:0    q       received sample, imaginary part, after the carrier loop
23:12   i       received sample, real part, after the carrier loop
24      ideal_q sign of the ideal chip's imaginary part (1 means -1)
25      ideal_i sign of the ideal chip's real part (1 means -1)
27:26   slope_q imaginary part of s(n), two's complement (-1, 0 or +1)
29:28   slope_i real part of s(n), two's complement (-1, 0 or +1)
30      valid   1 for every written chip
31      axis    1 when the packet's DBPSK preamble lay on the 1+j diagonal
======= ======= ============================================================

4. Units and data flow
======================

Samples enter at the west edge, are registered and written into the delay
buffer. The packet detector watches the live stream. The measurement path
reads the delay buffer in stream order from the packet's first sample, which
lies before the detection point. The timing loop interpolates one on-time and
one mid-chip point per chip, the carrier loop derotates the on-time point,
and the reference receiver decides each chip. The chip is then written with
its received value into the chip buffer. When the window is complete, the
lanes run the sums pass, the solver fits the model, the lanes run the
residual pass and the solver forms the result record.

The units are listed in the following table, with the cell estimates of the
plan. Measured counts are in the first synthesis record of runs/.

===================== ==================================== ================================================= ========
Unit                  Modules                              Function                                          Estimate
===================== ==================================== ================================================= ========
capture               sample_capture                       input registers, sample pairing, write words      800
delay buffer          delay_buffer, sram_256x48            4 SRAMs, write hold, read scheduling, taps        900
timing loop           cubic_interpolator, timing_loop      Farrow cubic, Gardner detector, PI filter, NCO    3,000
packet detector       packet_detector                      power, Barker correlation, coarse frequency       1,200
carrier loop          carrier_loop                         derotation, phase detector, PI filter, sine table 1,500
reference receiver    barker_demod, cck_demod,             DBPSK/DQPSK and CCK decisions, PLCP header,       4,000
                      plcp_decoder, chip_respreader        ideal chips, alignment FIFO
chip buffer           chip_buffer, sram_512x32             8 SRAMs, write port, read registers, selection    1,000
fit lanes             fit_lane x LANES                     sums, residual, 48-bit EVM accumulator, peak      3,000 each
solver                fit_solver                           lane reduction, sequential solve, results         3,500
spectral mask         mask_analyzer                        band power at the mask offsets                    2,500
control and host      analyzer_control, apb_interface,     packet sequencing, APB, registers, result FIFO    1,500
                      register_file, result_port
crossing              raw_stream_pipe                      two register stages, port and hold buffers        750
===================== ==================================== ================================================= ========

The wrappers are clock_gate (sg13g2_slgcp_1), synchronizer (two flops) and
reset_synchronizer (two flops with the scan-mode bypass). SRAMs, clock gates
and synchronizers appear only through these wrappers.

LANES is a parameter of evm_analyzer from 3 to 5. Its value is chosen at
the first synthesis to come nearest 31,000 cells (section 18), and the RTL
works at every value in the range.

5. Packet detection
===================

The detector runs on every sample of the live stream, independent of the
measurement path.

The signal power is the mean of i squared plus q squared over the last 88
samples (one symbol), from the upper 8 bits of each part and so in units of
256 LSB squared, kept as a sliding sum of 11 blocks of 8 samples and
checked once per block. A packet can start when the power rises above
DETECT.POWER and ends after 11 checks below half of DETECT.POWER. The last
sample of the block in which the power crossed the threshold is recorded.
The power level, as the position of the leading one of the power sum less 6,
is held from detection and normalizes both loops' error signals, so that
their bandwidths do not change with the signal level.

The correlation runs at four samples per chip on the signs of i and q, with
the 11-chip Barker sequence +1 -1 +1 +1 -1 +1 +1 +1 -1 -1 -1. In each symbol
of 44 correlation points the point with the largest squared magnitude is the
peak. The sign correlations take few values, so the maximum is usually
reached at several points. Each run of adjacent points at the maximum is a
plateau, and the peak is the middle of the widest plateau of the symbol, or
the earlier of its two middle points. Of equally wide plateaus the one that
starts first is kept, so a narrower plateau elsewhere in the symbol, such as
a single point that reaches the same value, does not move the peak. The
correlation repeats every symbol, so a plateau that ends at point 43
continues with the plateau that starts at point 0. Such a plateau starts at
its first point at the end of the symbol, and a middle beyond point 43 is
counted on from point 0. Symbols are
counted from the power crossing, so that the first symbol after it holds
the first full correlation of the packet. A symbol that ran before the
crossing would hold only part of it and, with a grid that runs freely,
costs the packet one symbol of latency. A packet is detected when four
consecutive symbols have their peaks within two points (counted circularly)
of the newest, and each peak exceeds DETECT.PEAK. The plateau narrows and
moves when one of i and q is weak, or is not centred on the chip, so two
peaks of one packet can lie two points apart. The packet's first sample,
which lies on the chip phase of the peak, is therefore from 3.44 samples
before to 3.78 samples after the chip centre, and 2.0% of detections lie
more than 2.5 samples off (reference model description, section 9). The
timing loop takes that up by chip 128 (section 6.3).

At detection the detector gives:

* the chip phase, as the sample offset within the chip of the peak point,
  with a resolution of 2 samples
* the coarse frequency, from the angle of the sum of the three squared
  products of consecutive peak correlations, halved and divided by 11 to
  give turns per chip. For these products the correlation at each symbol's
  peak point is formed again from the upper 6 bits of i and q, since sign
  bits alone quantize the angle to quadrants. For a plateau of more than
  four points the second point is used. Each product is scaled to at most
  511 per part and rounded before it is squared. Squaring removes the DBPSK
  modulation of the SYNC field. At chip amplitudes from 300 LSB and offsets
  up to 62 kHz the estimate is within about 5,000 frequency-word units
  (3.3 kHz), and the carrier loop pulls in the rest.
* the packet's first sample: the recorded power crossing less 88 samples,
  moved forward to the next sample at the chip phase

The detection latency, from the packet's first sample to detection, is the
88 samples of the look-back, the few samples from the crossing to the
first symbol, four symbols (352 samples) and 23 samples of peak, product and
angle pipeline, less the chip-phase advance. It counts from the crossing,
so it does not depend on the level, and it is 461 to 469 samples in every
testbench run. A symbol whose peak is weak or lies
off the others adds 88 samples. The lag budget of section 9.4 takes the
latency at its bound of 6 symbols (528 samples), which holds whenever the
four symbols after the crossing agree. A new packet is detected only after
the end of the previous one, and packet ends are reported only for detected
packets. CTRL.ENABLE gates packet starts at the power rise.

6. Delay buffer and timing loop
===============================

6.1 Delay buffer
----------------

The delay buffer holds the last 2,048 samples in 1,024 words of two samples.
Sample 2w is in bits 23:0 of word w and sample 2w+1 in bits 47:24, each with
i in its upper 12 bits. Word w lies in macro w mod 4 at address
(w / 4) mod 256.

Reads have priority over writes. A word is written from the capture
register, which holds it for at least two cycles, or from one holding
register while its macro is being read. The reader uses only the grant cycle
and the one after it, and grants are at least 11 cycles apart, so a held
word is written within two cycles, before the next word from capture can
need the holding register. An assertion checks that a new word never finds
the previous one unwritten.

The measurement path starts at the packet's first sample. Its lag is the
write count less the read position at that moment, and is never below the
detection latency. The lag then changes only by the chip-clock error, at most
25 ppm of the packet length. A packet is aborted and counted as skipped when
its lag would reach 2,040 samples, because the writer would overwrite words
not yet read.

6.2 Interpolator
----------------

The NCO holds the sampling point t of the current chip in samples, with 16
integer and 24 fraction bits. With 16 fraction bits the rounding of the
small integral steps holds a sampling offset of up to 0.7 sample. With m = floor(t) and mu = t - m, the on-time
point uses samples m-1 to m+2 and the mid-chip point, at t - 4, samples m-5
to m-2. The eight taps lie in samples m-5 to m+2, which span four words or,
when m-5 is odd, five. Words w and w+4 share a macro, so the reader fetches
the first four words in one cycle and the fifth in the next. The macros'
read registers are the tap window. Sample s lies at position s mod 8 of the
eight register halves, so the taps of a point are a rotation of the window.
The window holds until the next grant's data arrives, because a macro's
output holds while it is not read, except that the fifth word replaces
sample m-5 at the end of G+2. The delay buffer therefore puts four taps at a
time on a bus to the interpolator: the on-time taps at G+3 and G+8 and the
mid-chip taps in the other cycles, so that sample m-5 is taken at G+2.

Each point is a cubic Lagrange interpolation of its four taps x(-1) to x(2)
(Farrow form):

    y = ((c3 mu + c2) mu + c1) mu + c0

with c0 = x(0), c1 = -x(-1)/3 - x(0)/2 + x(1) - x(2)/6,
c2 = (x(-1) + x(1))/2 - x(0) and c3 = (x(2) - x(-1))/6 + (x(0) - x(1))/2.
mu has 8 bits. The points are kept six times larger, and the carrier loop's
sine table takes the factor 1/6. Each Horner step rounds to an integer of
the scaled point, as y = ((h mu + 128) >> 8) + c.

Each part (I and Q) has one multiplier and one set of coefficient adders.
The multiplier alternates between the mid-chip and on-time points over six
Horner steps and then forms the part's Gardner product, so one multiplier
serves the whole chip. The on-time point's last step subtracts the point
from the previous on-time point and gives the Gardner difference directly.

6.3 Loop
--------

The timing error of chip k is the Gardner detector
e(k) = Re[(y(k-1) - y(k)) conj(y_mid(k))], normalized by the power level
of section 5. Its sign makes a late sampling point move earlier. Chip 0 has
no previous point, so its error is 0, and it sits at the packet's first
sample with mu = 0. A proportional-integral filter
gives the step v(k) = I(k) + Kp e(k-1) with I(k) = I(k-1) + Ki e(k), and the
NCO moves to t(k+1) = t(k) + 8 + v(k). The gains are powers of two set in
the LOOPS register.

The loop runs in the four gears listed in the following table. Kp and Ki
are the LOOPS gains, and a gain given as 2^-n is the one that a TIMING_KP
of n sets. The gear changes after the update of chips 31, 95 and 127. In
gear 0 the proportional term takes the newest error, e(k-1) in v(k). From
gear 1 on it takes 3/32 of the sum of the last 11 errors, 1.03 times their
mean, in its place.

===== ============== =========== ========= =========
Gear  Chips          Error       Kp        Ki
===== ============== =========== ========= =========
0     0 to 31        newest      2^-3      0
1     32 to 95       mean of 11  2^-2      0
2     96 to 127      mean of 11  2^-3      0
3     128 on         mean of 11  Kp / 4    Ki / 4
===== ============== =========== ========= =========

Gears 0 to 2 take up the start offset with fixed gains and the integrator
held at 0, so the pull-in ends before chip 128, the lowest WINDOW.START,
for every LOOPS value. An integrator that took part in the pull-in would
swing by some hundred ppm and then ring for several hundred chips in the
settled gear, so the applied timing over a window from chip 128 would not
be linear. A chip-clock offset of 25 ppm leaves the proportional gears a
lag of a few thousandths of a sample, which the integrator takes up in
gear 3. Gear 3 runs at a quarter of the LOOPS gains, because at Kp the
self-noise of the preamble moves single chips by up to 0.1 sample.

The Gardner self-noise of the DBPSK preamble and header repeats with the
11-chip Barker code, as pairs of opposite errors on consecutive chips of
about 1.6 times the gain in samples each. Taken chip by chip, a gain
change between the two chips of a pair would leave half of the step as an
offset, which a gain near the settled one takes up only over several
hundred chips. In the settled gear the chips would be moved by a fixed
pattern of up to 0.02 sample at a gain of 2^-6, and because the pattern
follows the chips' own values, the fit would take it as a timing offset
that differs from its plain mean in theta (section 6.4). In a window that
runs from the preamble or header into the CCK PSDU that difference steps
at the first PSDU chip, which adds about 0.1 ppm to the chip-clock error
of a window of 3,000 chips. Over 11 chips the pattern sums to a constant
and moves no chip, so a gear change leaves none of it behind. Within the
loop's bandwidth the mean passes detector noise as the single error does.
Gear 0 takes the newest error, so that the window holds only the packet's
own errors when gear 1 starts.

The mean of 11 errors delays the loop by about five chips. With that
delay the loop rings once its gain per chip is about 1.75 times the
largest that gear 1 reaches at 2^-2 after the power normalization, so no
gear runs above 2^-2. About three samples off the chip centre the mean
Gardner error is only a third of what its slope at the centre gives, so
gear 1 lasts 64 chips. Gear 0 has half the gain of gear 1, because near
half a chip the self-noise of the preamble at the higher gain can move an
early start onto the previous chip. A gear 0 of 16 chips leaves a chip 0
3.78 samples late still on its way at chip 128 in some noisy packets. Because the proportional term of chip
k moves chip k+2, chips 128 and 129 are still placed at the gain of gear 2.

The detector gives chip 0 from 3.44 samples before to 3.78 samples after
the chip centre (section 5). From every such chip 0 the pull-in leaves
chip 128, as the mean over chips 128 to 138, within 0.032 sample of the
settled sampling point of gear 3. That is the largest of 96 clean packets
at every covered LOOPS value in the reference model's loop model
(reference model description, section 9). At a chip SNR of 35 dB it is
0.076 sample and at 20 dB 0.333 sample. The settled loop's own mean over
11 chips wanders from its settled point by up to 0.044 sample at
TIMING_KP 7 and TIMING_KI 9 in clean packets, but by only 0.008 sample at
TIMING_KI 12, so at the lower integral gains the remainder is up to four
times that wander. Noise adds the jitter of
the loops, which the model's tolerance covers.

A quarter turn of the carrier between two chips of the SYNC field puts the
mid-chip point of the later chip across the turn. The Gardner error of that
chip is no timing error, and it lacks the opposite partner of the
preamble's self-noise pairs, so the window would hold it for 11 chips at
the gain of the pull-in gear, and after chip 95 gear 2 could not take the
step back before chip 128. From chip 16
to chip 127 the loop therefore looks for a turn in the square of each
on-time point, which removes the DBPSK modulation and follows twice the
carrier phase. The point is taken at the error's normalization with 6 bits
and sign, and a running mean of the squares moves by a quarter of the
difference at each chip. A chip marks a turn when its square lies more
than a quarter turn from the mean, by the sign of their dot product with
each part cut to its upper 10 bits, and the sum of the magnitudes of its
parts exceeds half that of the mean. The mean is then negated before it
takes the chip's square, so the chips after the turn match it again. In
gear 0 the marked chip's proportional term is 0. From gear 1 on, the terms
of the 11 window updates that hold the marked chip's error are 0, and the
NCO advances by 8 samples a chip, since the integrator is held in the
pull-in. The chip-clock offset moves the chips by at most 0.003 sample
over those 11 chips. Header and PSDU chips turn by design, so the detector
stops after chip 127, and a turn in the first 16 chips falls in gear 0,
where the newest error moves the chips only once. Chip 16 gives the mean
time to follow the points of the packet after its start at 0.

After a quarter turn ahead of any of SYNC symbols 1 to 11, the pull-in
leaves chip 128 within 0.055 sample of the settled sampling point in the
reference model's loop model, over 88 clean packets, every start of the
detector's range and every covered LOOPS value. The largest remainders
come from chip 0 at the ends of that range, and from every start within
3.25 samples of the chip centre the remainder is at most 0.046 sample.
Without the detector the remainder reaches 0.402 sample. The expected
results allow a mean sampling offset of 1/64 chip (0.125 sample). At a
chip SNR of 35 dB a turn leaves up to 0.094 sample. At 20 dB two of the
88 packets, each with chip 0 at the early end of the detector's range
and a turn ahead of SYNC symbol 4 or 5, still lie near the half-chip
point while their proportional terms are dropped, and end 1.90 and 2.76
samples off at chip 128.

The proportional term of chip k moves chip k+2, one chip after the integral
term. The mid-chip point y_mid(k) holds about -0.12 times chip k+1 as
intersymbol interference (the raised cosine at 1.5 chips), so e(k) depends
on c(k) conj(c(k+1)). A step at chip k+1 would then shift that chip's own
sampling point in step with its slope s(k+1), and the stored chips would
lose amplitude in the direction of the ideal chip. At the quarter gain this
lowered the measured amplitude by 0.06 to 0.1% in the testbench runs, as
much as the amplitude tolerance. One chip later the step no longer depends
on the chip that it moves, and the measured amplitude is within its
tolerance in every testbench run.

The slot of chip k runs as listed below, counted from the grant G of its
read.

======== ==============================================================
Cycle    Work
======== ==============================================================
G        four words read, one from each macro
G+1      fifth word read when m-5 is odd
G+2      words in the read registers, last tap when m-5 is even,
         mid-chip coefficients registered
G+3      fifth word in, last tap when m-5 is odd, on-time coefficients
         registered, first mid-chip Horner step
G+4..8   Horner steps, on-time and mid-chip in turn, mid-chip point
         normalized at G+8, Gardner difference at G+8
G+9      Gardner products of both parts and their sum, previous on-time
         point replaced
G+10     error shifted into the integral term, the window sum and in
         gear 0 the proportional term, NCO loaded,
         t(k+1) = t(k) + 8 + I(k-1) + Ki e(k) + Kp e(k-1),
         on-time point out
G+11     next grant, integrator loaded, and from gear 1 on the
         proportional term formed from the window sum, squared on-time
         point registered
G+12     turn detector's judgement registered
G+13     proportional term loaded, or 0 after a carrier turn, running
         mean of the squared points updated
======== ==============================================================

The loop processes one chip in each slot of 11 cycles, and a slot runs its
11 cycles also across a packet's start or stop, so that the interpolator
never holds two chips. When the NCO has
been updated for chip k, the reader fetches chip k+1's words, which enter
the tap window two cycles after their read. The NCO update caused by chip k
comes 7 or 8 cycles after the last tap of chip k entered the tap window,
within the bound of 11, and it selects the taps of chip k+1. Chip k's error therefore moves
chip k+1's sampling point. A slot is delayed while the newest word that it
needs has not been written yet.

Counted from the pins, a sample reaches the timing loop one lag later. The
delay buffer lies ahead of the loop and outside it.

The delay buffer and the timing loop take the controller's start and stop
of a measurement through a register of their own, one cycle late, so that
the controller's flops drive no logic in the capture channel. The lag is
still taken in the controller's start cycle. Because of this cycle, the
controller counts an overrun of the lag limit only when the measurement was
active in the two cycles before it, since an earlier one can belong to the
previous packet.

6.4 Applied timing
------------------

The applied timing offset of chip k is theta(k) = t(k) - t(0) - 8k samples.
Over the window the least-squares slope of theta against k is accumulated
from the sums of theta and of k theta. This slope holds all corrections that
the loop made, proportional ones included, which the fit cannot see because
they are already removed from the stored chips.

The fit sees a sampling offset only through the chips that it moves,
weighted by their slopes and their neighbours, while these sums weight
every chip alike. The two agree for an offset that changes slowly over the
window, but not for one that follows the chips' values from chip to chip,
so the settled gear places no such pattern (section 6.3).

7. Carrier loop
===============

The carrier loop derotates the on-time point by its phase phi(k) and takes
out its leakage estimate L(k), which gives the point z(k). It decides the
chip as the diagonal point d(k) nearest z(k) and forms the phase error
e(k) = Im[z(k) conj(d(k))] / 2. A proportional-integral filter sets the
frequency word f(k+1) = f(k) + Ki e(k) and the phase
phi(k+1) = phi(k) + f(k) + Kp e(k). The phase word has 24 bits per turn and
an unwrapped extension of 8 turn bits. The error is normalized by the power
level of section 5. The sine table is a generated quarter wave of 256
entries (scripts/sine_table.py). The frequency word starts at the
detector's coarse frequency, and the phase and the leakage estimate at 0.

The chip that leaves the loop is the derotated point with its leakage,
z(k) + L(k), because the fit measures the leakage. A chip leaves the loop
7 cycles after its on-time point.

Carrier leakage gives each chip value c its own phase error Im(L conj(c)),
which the fit cannot model. A loop that took its error from the derotated
point with the leakage in it would follow that error from chip to chip,
and in the DBPSK preamble leakage can also hold it 45 degrees off the
diagonals, with the two chip values decided on different diagonals. Each
part of the estimate therefore follows the mean of the derotated point,

    L(k+1) = L(k) + 2^-m z(k)

which needs no decision. Over random chips the mean is the leakage. In the
DBPSK preamble the 11 Barker chips of a symbol sum to one chip, so there
the estimate also holds part of the preamble's chip value (up to about 35
LSB at 900 LSB), which lies on the decision diagonal and moves no phase
error. After the preamble it decays at the step of gears 4 and 5. The estimate
keeps 9 fraction bits and is taken out rounded up to a whole LSB, in the
rounding constant of the derotation, so the error's cycle holds no extra
add.

A quarter turn of the carrier ahead of a SYNC symbol (reference model
description, section 3) turns the leakage in the loop's frame, while the
loop stays on a diagonal. At m = 6 most of the old leakage would still be
in the estimate at chip 128. The turn moves the preamble's chips onto the
other diagonal, so three chips in a row decided on the other diagonal
between chips 16 and 127 mark a turn. From that chip to chip 127 each part
of the estimate follows the residual of the decision instead,

    L(k+1) = L(k) + 2^-1 (z(k) - A d(k))

where A is that part's mean chip amplitude, followed at a step of 1/4
over chips 0 to 15 and 1/16 over chips 16 to 127. The residual holds only
noise and the remainder of the estimate, so the large step settles a turn
ahead of SYNC symbol 11 before chip 128. Its noise grows as the SNR falls,
so a turn is taken only while the spread, the mean change of the residuals
from chip to chip summed over both parts, is less than a quarter of the
two amplitudes' sum. The spread is followed at 1/16 from chip 16, where it
starts at 3/8 of that sum, so that the first chips of a noisy packet
cannot open the bound. The bound closes near a chip SNR of 15 dB, and
below that the estimate keeps its mean step. The estimate updates in the
cycle after the chip's decision.

The loop runs in the six gears listed in the following table, where m is
the step of the leakage estimate. Gears 0 to 3 pull in at fixed gains,
and gears 4 and 5 track at gains set by LOOPS. Kp and Ki are the LOOPS
gains, 2 to the power of minus CARRIER_KP and CARRIER_KI, and the fixed
gains are given on the same scale, so gear 3 runs at the reset gains
(CARRIER_KP 3, CARRIER_KI 9). Kp4 and Ki4 are the LOOPS gains, but at
least the reset gains of 1/8 and 1/512. The gear changes after the update
of chips 23, 55, 87, 127 and 255.

===== ============== ========= ========= ====
Gear  Chips          Kp        Ki        m
===== ============== ========= ========= ====
0     0 to 23        1         0         4
1     24 to 55       1/2       1/32      6
2     56 to 87       1/4       1/128     6
3     88 to 127      1/8       1/512     6
4     128 to 255     Kp4 / 2   Ki4 / 4   9
5     256 on         Kp / 4    Ki / 16   9
===== ============== ========= ========= ====

Gear 0 turns the loop onto a diagonal while the frequency word holds, so
that a start phase of up to 45 degrees does not drive the frequency word
away. Each later pull-in step halves the bandwidth at the same damping.
Because the pull-in gains do not depend on LOOPS, the pull-in ends before
chip 128, the lowest WINDOW.START, for every LOOPS value, and LOOPS only
sets how closely the settled loop tracks. The frequency error that the
pull-in leaves at chip 128 does not depend on the coarse frequency. It is
set by the noise of the preamble chips (about 60 Hz RMS at an SNR of
38 dB and 230 Hz at 25 dB), and gear 4 takes it up. The gains of gear 4
are never below the reset gains, because at lower gains the remainder
would stay in the window for some 600 chips. CARRIER_KP 2 to 4 and
CARRIER_KI 8 to 10 are covered: the IQ results of section 10.4 are
specified to stay within the reference model's tolerances there. Higher
gains pass more noise into the chips.

In gear 5 the loop also takes its error only from chips whose decision
lies on the main diagonal, the one on which most of chips 128 to 255 were
decided (the preamble's). The other chips give an error of 0. Chips 0 to
127 do not vote, because the loop may still be turning onto its diagonal
then.

The leakage estimate and the main-diagonal rule keep the loop from
following the transmitter's impairments, which the fit measures. With the
image term b, a chip on the 1+j diagonal is received as (a - j b) c and one
on the 1-j diagonal as (a + j b) c, so the two diagonals show phases about
2 Re(b / a) apart. A decision-directed loop that takes both locks between
them in CCK and DQPSK but onto one of them in the DBPSK preamble, so its
phase steps where a window crosses from one modulation to the other, and
it moves with every Barker symbol of DQPSK. The fit then sees part of b as
phase and reports a quadrature error 12 to 30% too small. Locked to one
diagonal, the loop keeps a constant offset from the phase of a, which no
result depends on (section 10.4).

The loop leaves a residual phase over a window that the fit models as
linear. Section 10.6 bounds it and the EVM error that it causes.

The applied phase phi(k), unwrapped, is accumulated over the window as the
sums of phi and of k phi, so that its least-squares slope can be added to
the fit's frequency term. The applied phase is the one that the sine table
used, the word's upper 18 bits (turns and table index) plus half a table
step, because the fit sees the chips derotated by that phase. The word's
lower 14 bits differ from it by up to half a step (3.1 mrad). Near a
frequency of a whole number of table steps per chip (10.74 kHz per step)
that difference drifts slowly, and summed from the full word it moved the
frequency of a 64-chip window by 84 Hz, beyond its tolerance of 77.5 Hz.

8. Reference receiver
=====================

8.1 Barker symbols
------------------

The Barker demodulator despreads 11 chips per symbol. During the first 8
symbols after the measurement start it correlates at every chip offset and
keeps the offset with the largest energy, measured as abs(Re) + abs(Im), as
the symbol boundary. The first decided symbol therefore starts between chips
88 and 98, and earlier chips get no ideal value. Each
despread symbol is decided to the nearest diagonal point. The ideal chips of
symbol m are the Barker sequence times that point. DBPSK (1 Mb/s) and DQPSK
(2 Mb/s) differ only in the bits that the PLCP decoder takes from the phase
changes.

The preamble's axis is the majority, from the first decided symbol to the
SFD, of the sign of Re(S) Im(S), where S is the despread symbol. It is 1 when
the DBPSK chips lie on the 1+j diagonal, and a tie counts as 0. Chip-buffer
words written before the SFD carry the running majority.

8.2 CCK symbols
---------------

At 5.5 and 11 Mb/s each symbol has 8 chips. The CCK demodulator correlates
the 8 received chips with all 64 codewords of the standard at both rates,
since the 5.5 Mb/s codewords are among them, and keeps the codeword and the
rotation with the largest real correlation over the four diagonal phases.
The search takes 32 steps of two candidates. A tie keeps the first
candidate in the order phi3, phi2, then phi4 of 0, 2, 1 and 3. The ideal
chips are that codeword with that phase, in the analyzer's frame.

8.3 PLCP
--------

The PLCP follows IEEE Std 802.11-2020, clause 16 (HR/DSSS PHY). The facts
that the decoder and the reference model need are these.

* Bits are scrambled by the self-synchronizing scrambler x^7 + x^4 + 1,
  and the decoder descrambles every Barker bit with
  d(n) = s(n) xor s(n-4) xor s(n-7).
* The long preamble has 128 SYNC bits (scrambled ones), the SFD F3A0h and a
  header at 1 Mb/s. The short preamble has 56 SYNC bits (scrambled zeros),
  the SFD 05CFh and a header at 2 Mb/s. Fields are sent LSB first.
* DBPSK changes the phase by pi for a 1 bit. DQPSK changes it by 0, pi/2,
  pi and 3 pi/2 for the dibits 00, 01, 11 and 10, first bit first.
* The header holds SIGNAL (0Ah, 14h, 37h or 6Eh for 1, 2, 5.5 and 11 Mb/s),
  SERVICE, LENGTH in microseconds and a CRC-16 (x^16 + x^12 + x^5 + 1,
  preset to ones, sent complemented with its highest-order bit first) over
  the first 32 bits.

A header whose CRC fails, or whose SIGNAL is none of the four values, ends
the packet and is counted in HEADER_ERRORS. SIGNAL selects the PSDU rate. The
packet's last chip is the last chip of its last whole PSDU symbol. With F the
first PSDU chip and L the LENGTH, it is F + 11 L - 1 at 1 and 2 Mb/s,
F + 16 floor(11 L / 16) - 1 at 5.5 Mb/s, and F + 8 (floor(11 L / 8) - x) - 1
at 11 Mb/s, where x is SERVICE bit 7 (the length extension). Chips after it
are never decided. The PSDU's bits are not decoded, because the ideal chips follow from
the decided symbols alone.

8.4 Re-spreading and alignment
------------------------------

A decision is known one symbol after the symbol's first chip. The received
chips wait in an alignment FIFO of 16 entries for their ideal values, and
chip n is written as soon as c(n+1) is known, so that s(n) can be formed.
The write latency, from the timing loop's chip to its chip-buffer write, is
at most 16 chips (176 cycles).

9. Measurement window and chip buffer
=====================================

9.1 Window
----------

Chip 0 of a packet is the first chip that the timing loop processes. The
window starts at chip WINDOW.START, which is at least 128 so that the first
decided symbol lies before it, and holds WINDOW.LENGTH chips. It ends at the
first of two events: WINDOW.LENGTH chips written or the packet's last chip,
as its header gives it. The detector's packet end does not end it, so a
frame that stops before its header's length is measured on what follows
it. A window of fewer than 64 chips is not
fitted and the packet is counted as skipped. Window index n counts from 0 at
the first chip of the window. The window can end before the header is
decoded, and the fit starts only when both are known.

A header with no whole PSDU symbol ends the window on the header's own last
chip, and the header is decoded only after both loops have started on the
two chips that follow it. Each loop therefore adds chip k to its applied sums
(sections 6.4 and 7) when it reaches chip k + 2, so that the sums end
exactly on the window's last chip.

9.2 Chip buffer
---------------

Chip n of the window is in macro n mod 8 at address n / 8. Each macro's read
data goes straight into a register. Pass reads have priority over the
writer, which waits at most two cycles.

With LANES of 4, lane k reads chips 4j + k in cycle j of a pass, which
alternate between macros k and k+4, so each macro is read every second
cycle and each lane selects between two read registers. With 3 or 5 lanes
every lane needs every macro, so a registered selection stage from the
eight read registers to the lanes follows. Lanes past the window's end are
masked. The first lane data comes 4 cycles after the pass starts at 4
lanes and 5 cycles at 3 or 5 lanes, and a 4,096-chip pass ends after 1,370,
1,027 and 824 cycles at 3, 4 and 5 lanes.

9.3 Ownership
-------------

A window belongs to the fit engine from its last written chip until its
residual pass starts. The writer of the next window may start only then,
because the residual pass reads at least three chips per cycle and the
writer stores one chip per 11 cycles, so it never overtakes the pass.

Until the chip buffer is free, the next packet waits in the delay buffer.
Its measurement starts at its first sample when the chip buffer is free, and
its lag is the larger of the detection latency and this wait. One packet
can wait. The fit starts only once its packet's mask result is known, so
the chip buffer stays held until then. A newer detection replaces a waiting
packet, and the replaced packet is counted as skipped, as is a waiting
packet whose lag reaches 2,040 samples. A packet whose detection latency is
already 2,040 samples or more, as after a core reset in mid-packet, never
starts and is counted as skipped at detection. Sample positions are counted
in 16 bits, so the detector also marks a packet whose power crossing lies
4,096 or more blocks of 8 samples back, and that packet is skipped at
detection at any latency. A packet
whose header has not come 4,095 cycles after it left the pins is ended and
counted as skipped, because a missed SFD would otherwise hold the path. A
header error counts only in HEADER_ERRORS.

9.4 Smallest gap after a full window
------------------------------------

The wait of the next packet includes the previous packet's lag, because the
previous window ends one lag after its last chip reached the pins. Let T be
the time from the timing loop's last window chip to the start of the
residual pass, which is the receiver's write latency (at most 16 chips, 176
cycles), any wait for the packet's mask result (section 9.3), the sums pass
and the solve. At their bounds T is 2,752 cycles at
4 lanes. Let G be the gap from the last window chip of packet A at the pins
to the first sample of packet B, and L(A) the lag of A in samples. Then

    L(B) = max(D, L(A) + (T - G) x 8/11)

where D is the detection latency. At SIFS the next frame's first chip
comes 1,210 cycles after the last window chip, and its first sample, 88
samples before the power crossing, about 100 cycles earlier, so G is about
1,110 cycles. At 4 lanes L(B) is then L(A) + 1,194 samples with T at its
bound. A first packet with L(A) = 528 gives L(B) = 1,722, and a third
full-window packet at SIFS would need 2,916 and is skipped. A faster solve shortens T, so fewer
packets wait. The testbench holds each packet's LAG to this formula with the
T that SUMS_CYCLES and SOLVE_CYCLES show.

The smallest gap after a full window at which the next packet is always
measured is G = T, since L(B) is then at most L(A) and never reaches the
limit. The following table gives it for each lane count.

======= ============= ============== ============ ===============
LANES   Pass (cycles) Solve (cycles) T (cycles)   Smallest gap
======= ============= ============== ============ ===============
3       1,382         1,536          3,094        25.6 us
4       1,040         1,536          2,752        22.7 us
5       836           1,536          2,548        21.1 us
======= ============= ============== ============ ===============

A single frame at SIFS after a full window is measured whenever L(A) is
below 846 samples at 4 lanes, which holds for any packet that did not
itself wait.

10. Least-squares model and solver
==================================

10.1 Model
----------

The received chip r(n) of window index n is modelled as

    r(n) = a c(n) + b conj(c(n)) + d + f u(n) c(n) + g s(n) + h u(n) s(n)

where u(n) = n - (N - 1)/2 and N is the window's length. The six complex
unknowns are the chip gain a, the image term b, the carrier leakage d, the
frequency term f, the constant timing term g and the chip-clock term h.

The constant timing term g takes up a mean sampling offset that the timing
loop leaves. Without it, and with an uncentred index, such an offset would
appear in h as a false chip-clock error of 1.5 tau / N (3.7 ppm at 0.01 chip
and 4,096 chips). Centring the index alone leaves 0.02 to 0.46 ppm.

10.2 Sums pass
--------------

The normal equations are G x = z, with G(i, l) the sum of conj(B_i) B_l and
z(i) the sum of conj(B_i) r over the window, for the basis
B = (c, conj(c), 1, u c, s, u s). Each lane accumulates the right-hand sums of its own chips, plain and
weighted by its local index j through running sums, and sends its small
Gram terms, which depend only on the ideal chips, to one Gram accumulator in
the solver. That unit adds the lanes' terms in each cycle and keeps their
plain, first and second moments once, for the reversed index
g = LANES J - 1 - n. The ideal values are small integers, so the sums pass
needs no multiplier. Every right-hand term of a chip is a sign times one of
ri + rq, ri - rq, ri, rq or 0, so a lane forms the sum and the difference
once and adds each term with its sign as a carry in. The sum, the
difference, the choice of term and its inversion are formed from the chip
word ahead of the lane's input register. The solver centres the index when
it reduces the sums.

10.3 Solve
----------

The solver is a sequential unit with one multiply-add chain and one divider,
which also takes square roots. It reduces the lane sums into the augmented matrix, solves the
6 x 6 Hermitian system by right-looking LDL decomposition with the
right-hand side as a seventh column, and substitutes back. The
floating-point format has 33 bits: a sign, an 8-bit two's-complement
exponent and a 24-bit mantissa with its leading one, rounded to nearest and
saturating. The chain forms a b + c in eight cycles, with the product
rounded before the addition, as a separate multiplier and adder would.

The matrix is held once, as its upper triangle with the right-hand side, in
a word file of 27 complex words. One word is read and one half is written
per cycle. A read takes two cycles, because the requested word's one-hot
select is registered ahead of the read multiplexer, and a microcode
instruction takes at least four. The contents are listed in the following
table, where word (r, c) is word base(r) + c with base 0, 6, 11, 15, 18 and
20 for rows 0 to 5, and column 6 is the right-hand side.

===================== =========================================================
Words                 Content
===================== =========================================================
(r, c), c >= r        the matrix entry, reduced from the lane sums in order
(i, i), imaginary     the real, then the imaginary part of the row multiplier
                      during elimination, and the pivot inverse after it
(r, 6)                the right-hand side, replaced by the solution x_r
                      (microcode registers 0 to 11)
0 to 5                microcode registers 12 to 23 once the solve is done,
                      except register 16
(5, 5), imaginary     microcode register 16
===================== =========================================================

Ahead of the reduction the microcode leaves the reduction's constants in
words that the reduction writes only after their last use. The index offset
K0 and its square are held in (5, 6), the entry (3, 3) in (4, 6),
and 4 - 4 K0 in the imaginary half of (5, 5). The reduction reads them
through the word file's read port, which is otherwise idle in that phase.

Step k of the elimination runs four sweeps over the rows i > k. The first
writes the real part of m_i = conj(A(k,i)) / d_k, the second updates
A(i,j) = A(i,j) - Re(m_i) A(k,j) for j >= i, and the third and fourth do the
same for the imaginary part, with j Im(m_i). Diagonal words take only their
real part. Back substitution forms x_j = z_j / d_j in place for j = 5 down
to 0, and removes x_j A(k,j) from z_k for every k < j in the same two
sweeps. A scoreboard holds each read until the halves that it needs are
written. The divider starts the inverse of d_(k+1) as soon as step k writes
that diagonal word.

A pivot below 2^-20 of its own row's diagonal entry, before elimination,
marks the term as not determined. The index-weighted entries exceed the
plain ones by about N squared over 12, so a bound taken from the largest
diagonal entry would drop the gain term. The pivot inverse of a term that is
not determined is set to 0, so its multipliers and its solution are 0, which
removes the term and gives the reduced system's solution in the same pass.
A window whose chips all lie on one diagonal, such as a 1 Mb/s window, does
not determine b, which is then reported as not measured (result word 0,
bit 16 clear, and words 2 and 3 zero).

The solve takes at most 1,536 cycles from the end of the sums pass to the
start of the residual pass.

10.4 Results
------------

The results are formed from the solution and the loops' applied sums.

* Chip amplitude: abs(a) times the square root of 2, in LSB.
* IQ imbalance: with R = j b / a when the preamble's axis is 0 and
  R = -j b / a when it is 1, R is the transmitter's image ratio K2 / K1,
  whatever phase the carrier loop locks to, because a and b turn together
  with the loop's phase. A carrier phase step after SYNC symbol 11 leaves
  the axis and the loop's main diagonal stale, and the result does not
  hold then. The loop locks where a is real, which is not the
  transmitter's frame when the quadrature error is not 0, so the ratio
  b / conj(a) would turn by twice the phase of K1. With K1 = (1 + conj(G)) / 2
  and K2 = (1 - G) / 2, the transmitter's Q branch has
  G = (1 + epsilon) e^(j phi) = (abs(1 - R) squared - 2 j Im(R)) / (1 - abs(R) squared).
  The numerator x + j y has x > 0. Four half-angle steps, each replacing
  x by x + r, where r is the magnitude, bring its angle within pi/32, and
  16 times the arctangent series of t = y / x up to the fifth power gives
  phi to within 10^-6 rad, well below the result's LSB of 2^-16 rad.
* Carrier leakage: abs(d) squared over 2 abs(a) squared.
* Frequency error: the carrier loop's applied slope plus Im(f / a), in
  radians per chip, times 11 MHz / (2 pi), in Hz. It is positive when the
  received carrier lies above its nominal frequency, so that the baseband
  turns as e^(+j 2 pi f t).
* Chip-clock error: the transmitter's chip rate over 11 MHz, less 1.
  It equals -(slope of theta / 8 + tau1), with
  tau1 = -(2 / pi) Re(h / a) chips per chip.

10.5 Fixed-point sums
---------------------

The received parts are 12-bit. A lane's plain right-hand sums are at most
2,048 x 2 x 1,366 chips and need 24 bits, and its index-weighted ones,
accumulated as running sums of the plain sums, need 33 bits. The Gram
accumulator keeps 15, 26 and 36 bits for the plain, first and second
moments. The seven Gram types without a second moment keep the first as
LANES S + Q, with S the running sum of the plain moment in 26 bits and Q
the sum of the cycles' own index terms in 16 bits, and form it when it is
read.

10.6 Residual phase bound
-------------------------

The linear terms hold only for a small residual phase, because the phase
ramp over the window is linearized. A residual frequency Delta f over a
window of N chips gives a phase run Phi = 2 pi Delta f N / 11 MHz. The
constant and linear parts are absorbed by a and f, and the quadratic part
leaves an RMS EVM error of Phi squared / (2 sqrt(180)). The formula is good
to 1% for Phi up to 0.5 rad. For 1 kHz at 4,096 chips (Phi = 2.34 rad) the
fit leaves 24%, and 1% needs Delta f below 221 Hz.

The carrier loop is of second order, so it leaves no steady frequency
error. The specification bounds the phase run over any window at 0.1 rad
(Delta f below 43 Hz at 4,096 chips), which bounds the EVM error of the
linearization at 0.04%. The reference model computes this bound.

11. Residual pass and EVM
=========================

In the residual pass each lane forms the error
e(n) = r(n) minus the fitted model for its chips and accumulates abs(e)
squared in a 48-bit accumulator that closes in one cycle with its addend
registered. It also keeps the largest abs(e) squared and its chip index.
The error, its magnitude, the sum of the two squares and the accumulation
take one cycle each. The error is registered as a sum and a carry row,
which the magnitude's cycle adds. The sum of the squares is registered
complete below bit 8 and as two rows above it, and one row of full adders
in the accumulation folds the two rows in. The accumulator's add is then a
parallel-prefix adder over the 29 bits of the addend, and the upper 19 bits
take their increment on its carry. Its prefix levels are kept through
synthesis, which would otherwise map the add as a ripple.

The model terms carry 20 bits and the error 23 bits, both with 6 fraction
bits. The solver adds half an LSB to the running terms so that the lanes'
truncation rounds. The error is rounded to 3 fraction bits and limited
below 2,048 LSB before it is squared.

RMS EVM is the square root of the sum of abs(e) squared over
2 N abs(a) squared. Peak EVM is the square root of the largest abs(e) squared
over 2 abs(a) squared.

12. Spectral mask
=================

The mask unit measures, for each packet, the band power at the offsets
-22, -11, 0, +11 and +22 MHz. These are -Fs/4, -Fs/8, 0, Fs/8 and Fs/4 of
the 88 MS/s stream, so each mixer is a rotation by a multiple of 45 degrees.

For offset fo and block k the band sample is

    Y(k) = sum over i = 0 to 63 of w(i) x(64k + i) exp(-j 2 pi fo (64k + i) / Fs)

with the triangular window w(i) = min(i + 1, 64 - i). Samples count from the
first live sample after detection, and blocks do not overlap. The triangular
window's sidelobes start at -26 dB, against -13 dB for a plain block sum, and
non-overlapping blocks need no stored samples. The band power is the mean of abs(Y(k)) squared over MASK.BLOCKS
blocks, or over the complete blocks before the detector reports the
packet's end (section 5). Each offset's
result is its band power over the power at 0 Hz, saturating at 1.

A packet with no complete block, MASK.BLOCKS of 0 or no power at 0 Hz has
no mask result, and its record says so. The Fs/8 mixers use 46341/65536 for
1/sqrt(2), Y is kept to 17 bits, and the power sums have 48 bits. The ratios
come about 310 cycles after the last block and are held until the next
measurement's ratios. The packet's fit waits for them (section 9.3). A new
detection or clearing CTRL.MASK_EN abandons a measurement in progress.

The datapath adds rounding noise to every Y, listed in the following table
in LSB squared of abs(Y) squared.

============================================ =================== =========
Source                                       Offsets             Power N
============================================ =================== =========
Y kept with an LSB of 64                     all                 683
running sums rounded to units of 4           all                 160
K(a + b) and K(a - b) rounded, odd samples   -11 and +11 MHz     1,907
============================================ =================== =========

The mixer term is 2 x 1/12 per odd sample times the sum of w(i) squared
over the odd i (11,440). Noise of power N in a band of power P moves the
mean of abs(Y) squared by N and by a cross term whose standard deviation
over B blocks is 2 sqrt(N P / B). A ratio is therefore within
N / P + 3 x 2 sqrt(N / (B P)) of its exact value, relative, at three
standard deviations. At -35 dBc and 256 blocks this is about 0.4% at the
11 MHz offsets. The reference model adds it to each mask tolerance, taken
on the largest ratio over the detector's range of starts.

13. Results and result port
===========================

A result record of 14 words is formed for every fitted window. Its format is
given in the interface description. The solver holds the record from one
record_valid to the next, and the APB result registers read it in place, so
they change in one cycle whatever the result port is doing.

The result port holds one record. A new record enters it only when it is
empty, which means the previous record has been sent whole and res_valid is
0. A record formed in the cycle in which the last word is taken is
dropped. Otherwise the
new record is dropped for the port and counted in DROPPED. The solver never
waits for the port. The port's words shift down by one as each word is
taken, so res_data comes straight from the register of word 0 and its
output budget holds no word select. A host that reads results only over APB can leave
res_ready at 0.

14. Throughput
==============

A window of N chips takes N / LANES cycles of reads in each pass, rounded
up. The passes of a 4,096-chip window take at most 4,096 / LANES + 16.9
cycles each (1,040 at 4 lanes) and the solve at most 1,536 cycles. The
testbench's workload run prints these figures from the SUMS_CYCLES,
SOLVE_CYCLES and RESIDUAL_CYCLES registers.

The peak workload is the residual pass of a full window with all lanes
active while the next packet streams in, the mask unit running and random
data on the crossing in every cycle. The workload run prints
``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns`` at the start and end of that
pass, and sign-off takes power over that interval.

15. Floorplan
=============

15.1 Outline
------------

The outline is a rectangle 3:2 wide east-west at 53% utilization of the
core, counting cells and macros. The macros take 0.92 mm2
(4 x 596.48 x 118.78 um and 8 x 416.64 x 191.34 um). The plan's first
estimate of 0.80 mm2 of placed cells gave a core of 1.72 / 0.53 = 3.25 mm2.
The frozen RTL needs 2.06 mm2 of cells with scan after global placement, so
the core is 2.98 / 0.53 = 5.62 mm2, which gives 2,903.04 by 1,935.36 um
(6,048 sites by 512 rows). The die adds 10.08 um east and west and 11.34 um
north and south for the supply straps at the edges, so it measures
2,923.20 by 1,958.04 um. Repair after placement adds about 9% of cell area.

15.2 Regions
------------

The first floorplan is listed below in core coordinates, origin at the
south-west corner, for LANES of 4.

===================== =========================================================
Region                Placement
===================== =========================================================
delay buffer          two rows of two macros at x 20 and 666.5. Lower row at
                      y 20 in MX with pins north, upper row at y 298.8 in R0
                      with pins south
capture channel       y 138.8 to 298.8, between the delay-buffer rows. Capture,
                      delay-buffer control, interpolator and timing loop. Sample
                      pins on the west edge at this height
south-east band       x 1,313 to 2,210, below y 470. Packet detector, carrier
                      loop, reference receiver, spectral mask
chip-buffer field     two rows of four macros, columns at x = 330 + 470k. Row A
                      (macros 4 to 7) at y 470 in MX, pins north. Row B
                      (macros 0 to 3) at y 961.3 in R0, pins south
lane channel          y 661.3 to 961.3. Lane k under column k, between macros
                      k and k+4
north band            above y 1,152.7. Solver, control, register file, APB,
                      result port, apb_clk tree. APB and result pins on the
                      north edge
crossing corridor     straight west to east through the north band on Metal3
                      and Metal5. Stage one within 50 um of the west pins,
                      stage two within 50 um of the east pins
===================== =========================================================

Channels between macros are at least 50 um wide. Macros are never rotated by
90 degrees, because their pins lie on Metal2 along one edge. With 3 or 5
lanes the lane channel also holds the selection stage.

15.3 Pins
---------

Each interface lies on one edge: ``smp_``, ``xin_``, core_clk and core_rst_n on the
west, ``xout_`` on the east, ``res_``, ``apb_p``, ``apb_irq``, apb_clk and apb_rst_n on the
north, and ``scan_`` on the south. core_clk enters at mid-height.

16. Power grid
==============

16.1 Structure
--------------

VDD and VSS each enter at five TopMetal2 taps from the chip's core ring,
three on the north edge at a quarter, a half and three quarters of the width
and two on the south edge at a third and two thirds. TopMetal2 carries power
only, and signals use Metal1 to TopMetal1. The grid is built by
flow/evm_analyzer/pdn.tcl from the layers in the following table.

============ ========== ======= ================= ====================================
Layer        Direction  Width   Pitch per rail    Use
============ ========== ======= ================= ====================================
Metal1       horizontal 0.44 um every other row   followpins on the cell rails
Metal5       horizontal 2.0 um  30.0 um           over each SRAM only, crossing its
                                                  Metal4 pins VDD!, VDDARRAY!, VSS!
TopMetal1    vertical   2.2 um  25.2 um           core straps, the first VDD strap
                                                  20 um from the west core edge
TopMetal2    horizontal 10.0 um 50.4 um           inner straps between the edge bands
TopMetal2    horizontal 20.0 um one on each edge  edge straps, VDD outermost, flush
                                                  with the north and south core edges
============ ========== ======= ================= ====================================

Every TopMetal1 strap crosses the Metal1 followpins with a via stack and the
TopMetal2 straps with TopVia2 arrays. The Metal5 stripes reach TopMetal1
through TopVia1, and the lane channel and the crossing corridor therefore
hold no Metal5 grid stripes. The first VDD strap lies inside the west
crossing stage, whose 258 flops switch in every cycle of the peak workload.

16.2 Taps
---------

At each tap point a VDD and a VSS tap stand side by side, 14 um apart
between centres. Each is a TopMetal2 stub 10 um wide from its rail's edge
strap to the die edge, and its pin fills the die margin. The VSS stub
crosses the outer VDD edge strap through a 14 um gap cut into that strap,
with 2 um to either side. A TopMetal1 bridge of 31 by 20 um under the stub
joins the two ends of the VDD strap through 40 TopVia2 cuts on each side,
and the VSS TopMetal1 straps stop short of it. Without the bridge the VDD
strap's current detoured through the SRAM stripes of the delay buffer,
whose TopVia1 cuts then carried 59% of their limit. The points are placed by query from the die and
core outline, at x = W/4, W/2 and 3W/4 on the north edge and W/3 and 2W/3
on the south edge, where W is the die width, with VDD to the west of each
point and VSS to the east. The grid stage writes the pin centres to
reports/taps.csv, and scripts/power_sources.py writes them as the sign-off
sources (``[power] sources``), so that sign-off feeds each rail at its five
taps only. For the fixed outline (die 2,923.20 by 1,958.04 um) the pin
centres lie at the following points, in die coordinates.

==== ====== ===================================== ==========
Net  Edge   x (um)                                y (um)
==== ====== ===================================== ==========
VDD  north  723.80, 1,454.60, 2,185.40            1,952.37
VSS  north  737.80, 1,468.60, 2,199.40            1,952.37
VDD  south  967.40, 1,941.80                      5.67
VSS  south  981.40, 1,955.80                      5.67
==== ====== ===================================== ==========

16.3 Peak power
---------------

The plan's first estimate of 65 mW, about 25 mW of it in the SRAMs, was
made for 31,000 cells. The synthesized design is about four times that
size, so the grid is sized from a new estimate. The testbench's workload
run is traced over the peak interval (445,067.6 to 458,105.9 ns, 1,578
core_clk cycles), and the toggle rate and duty of every register bit and
SRAM pin are applied to the placed netlist of run 3. OpenSTA propagates
them through the logic with the typical-corner Liberty and the placement's
wire estimates. The following table lists the result, which is an
estimate: the clock tree is not built yet, about 1,200 flops whose names
synthesis dropped get the activity that the timer propagates, and that
propagation gives the outputs of deep adder logic more than one
transition per cycle (46 at the mask unit's scaled-sum registers), so the
combinational part is likely too high.

=================================== ===========
Part                                Power (mW)
=================================== ===========
sequential cells                    87.2
combinational cells                 85.1
clock nets (ideal clocks)           1.2
SRAMs by Liberty                    5.4
SRAM shortfall against datasheet    14.9
total                               194
=================================== ===========

The grid is sized for 240 mW, which is 200 mA per rail at 1.20 V. This
leaves about a quarter of the estimate for the clock tree and for growth
up to sign-off.

The SRAM power is compared with the kit datasheets, which give the energy
of one access at tc_1d20V_25C: 47.61 pJ (47.61 uW/MHz) for the 512x32
macro and 55.14 pJ for the 256x48 macro. An access is a cycle with A_MEN
high. The Liberty power is lower, because the read energy on A_CLK is
36.0 pJ and the timer weights its condition (A_MEN and A_REN) with the
product of the two pins' probabilities instead of their joint probability.
The comparison over the peak interval is listed in the following table.

======================== ======== ============== ============ ========== ==========
Macro                    Count    Accesses per   Datasheet    Liberty    Added per
                                  cycle          (mW)         (mW)       instance
======================== ======== ============== ============ ========== ==========
RM_IHPSG13_1P_512x32     8        0.325          1.870        0.474      1.40 mW
RM_IHPSG13_1P_256x48     3        0.179          1.193        0.355      1.21 mW
RM_IHPSG13_1P_256x48     1        0.259          1.728        0.516
======================== ======== ============== ============ ========== ==========

Each macro kind gets the largest shortfall of its instances as
``[power] macro_mw`` in the sign-off configuration, which adds 16.0 mW in
all and overstates the delay buffer by 1.1 mW.

16.4 Limits
-----------

The static IR limit is 2% per rail at 1.25 times the peak workload power.
Static drop is linear in load current, so this is 1.6% (19.2 mV at the
typical corner's 1.20 V) at the peak workload power, which is the limit used
in sign-off with the five taps as the only sources. In the same way the
current-density limit of 70% of the technology LEF's DCCURRENTDENSITY at
1.25 times the load is 56% at the peak load. Sign-off does not judge current
density, so scripts/current_density.py holds every supply segment and via of
the grid analysis to the LEF's limits (``make current-density``).

16.5 Sizes
----------

The sizes follow from the 200 mA design current per rail.

The edge straps and tap pins carry the taps' current. In the analysis of
run 3 (runs/power_grid.rst) the south taps delivered 32 to 41 mA and the
north taps 27 to 31 mA at 194 mW, so a tap carries at most about 51 mA at
the design current. A tap pin of 10 um carries it at 5.1 mA/um, 32% of
TopMetal2's 16 mA/um. Half of it flows each way along the edge strap, which
needs 2.9 um at 56%. The width of the edge straps is set by the drop along
them instead. A sheet model of the two top layers under a uniform 240 mW
load (scripts/sheet_model.py) gives the worst drop at the west edge at
mid-height: 8.0 mV with 3.6 um edge straps, 6.8 mV with 10 um and 6.0 mV
with 20 um, and little more is gained beyond 20 um.

TopMetal2 takes no signals, so its inner straps are as wide as its density
rule allows with margin: two rails of 10 um in 50.4 um cover 40% of the
layer, inside its 25% to 70% window, and act as a sheet of
0.0145 x 50.4 / 10 = 0.073 ohm per square across the die.

TopMetal1 also carries signals, so its straps are kept to 17% of the layer:
2.2 um every 25.2 um for each rail, a sheet of 0.021 x 25.2 / 2.2 = 0.24 ohm
per square from north to south. Fed from both edges, a uniform load of
200 mA over the 5.62 mm2 core drops J R L^2 / 8 = 3.6e-8 A/um2 x 0.24 x
1,935^2 / 8 = 4.0 mV across it, which is most of the sheet model's 6.0 mV.
The pitch is set by the followpins, not by this drop. Each via stack feeds
12.6 um of followpin on each side, and a 0.44 um Metal1 rail carries at
most 0.25 mA at 56% of its 1 mA/um. With straps of 4 um every 50.4 um, as
first drawn, the rails next to the densest cells carried up to 0.45 mA
(103%) and the worst drop was 16.3 mV. Halving the pitch at the same share
of the layer cut those rail currents by a third and the drop by half. Straps of 2.0 um
left the SRAM stripes without TopVia1 (PDN-0110), so they are 2.2 um.

The SRAM stripes carry at most one macro's current, under 2 mA at the peak
workload, so 2 um stripes every 30 um are enough. They cross every Metal4
supply pin of each macro, which the grid check confirms.

The measured drop and current density are recorded in runs/power_grid.rst.

17. Clock structure, gating and scan
====================================

core_clk enters on the west edge at mid-height and drives one tree to every
register and to the 12 SRAM clock pins. The SRAM clock pins stay on the
register tree and must not arrive later than their capture registers.
apb_clk enters on the north edge and drives the APB domain in the north band.

The port budgets count from the mean clock arrival at the registers, so
every register on a port path must be clocked within 0.5 ns of that mean.
The crossing's output registers at the east edge lie beyond the chip-buffer
SRAMs, about 1.3 mm from the nearest branch of the register tree, and that
wire slows their leaf buffers. Their tree buffers are therefore fed from one
level further up the tree. The tree stage stops when a port register lies
more than 0.35 ns from the mean on the placement's parasitics.

Clock gates sit at the lanes (17 each, one for the lane and one for each
group of registers that loads together, which are the 14 sum registers, the
EVM accumulator and the peak), the solver (80, one for the unit and one for
each group of registers that loads together, including each half of each
word of its word file), the CCK demodulator (one) and the mask unit (five,
one for each group of registers that moves together). Their test enable is
scan_en.

Full scan uses eight chains, seven in core_clk and one in apb_clk, stitched
by placement, and includes the 258 crossing flops. No chain ends on a
synchronizer's first stage.

The APB interface passes each access to the register file through a
request and acknowledge handshake with two-flop synchronizers. The held
address and data are qualified by the synchronized request. These paths
carry set_max_delay of at most 8.0 ns with set_false_path -hold.

The register file decodes the held address into a one-hot select register
that loads only while the synchronized request is low, so the select is
qualified by the request synchronizer. Its last load is at the edge at
which the request leaves the synchronizer, which is at least one core_clk
period after the request and the held address were launched, and the read
data loads from it in the cycle after. The path from the held address to
the select register carries set_max_delay of 4.0 ns. Decoded straight into
the read mux, the path took 8.24 ns at placement (run 10), over the 8.0 ns
bound.

18. Sizes and margins
=====================

18.1 SRAM read budget
---------------------

The chip-buffer read takes 6.38 to 6.52 ns at slow_1p08V_125C. Of the
8.014 ns left after the setup uncertainty, 6.85 ns is the read with the 5%
derate, which leaves about 1.16 ns for the wire to the read register, its
setup and the clock skew. The read registers are therefore placed at the
macro pins, and the SRAM clock pins arrive no later than those registers.
The delay-buffer read (5.26 to 5.40 ns) leaves 2.3 ns.

18.2 Cell count and lane count
------------------------------

The plan's estimates add up to about 32,600 cells with 4 lanes, including
scan. The lane count is set from the first synthesis to come nearest 31,000
cells. That synthesis gave 134,029 cells at 4 lanes, with one lane about
9,500, so LANES is 3, and the size is an open item.

18.3 IR and current density
---------------------------

Section 16.4 derives the 1.6% IR limit and the 56% current-density limit at
the peak workload, and section 16.5 the grid's sizes from them.

19. Verification
================

The reference model (model/) generates 802.11b packets at 1, 2, 5.5 and
11 Mb/s with long and short preambles and known impairments, and writes the
test cases in tests/cases/ with the expected results and their tolerances.
The self-checking testbench (tb/) holds the results to the model. Its runs
and the tolerances are described in the testbench's own table in tb/README.rst.

The RTL carries assertions of the timing loop's 11-cycle interval and of
chip k's update selecting chip k+1's taps. The testbench checks the
crossing's two-cycle latency on every beat, through both resets.

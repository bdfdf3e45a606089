.. ======================================================================
.. interface.rst   evm_analyzer ports, registers and results
.. ======================================================================

=====================================
evm_analyzer interface
=====================================

1. Ports
========

Each interface sits on one edge of the block. Budgets count from the mean
clock arrival at the registers, in func mode. Every port is driven by an
sg13g2_buf_4 and loaded with 10 fF, and every minimum delay is 0 ns.

The ports are listed in the following table.

================= ====== ===== ======== ======== ======================================================
Port              Dir    Width Edge     Clock    Function
================= ====== ===== ======== ======== ======================================================
core_clk          in     1     west     (clock)  analyzer clock, 121 MHz
core_rst_n        in     1     west     (async)  analyzer reset, active low
smp_i             in     12    west     core_clk sample, real part, two's complement (3.3 ns input)
smp_q             in     12    west     core_clk sample, imaginary part (3.3 ns input)
smp_valid         in     1     west     core_clk sample strobe, 8 of every 11 cycles (3.3 ns input)
xin_data          in     128   west     core_clk raw-capture stream in (4.1 ns input)
xin_valid         in     1     west     core_clk raw-capture valid in (4.1 ns input)
xout_data         out    128   east     core_clk raw-capture stream out, two cycles later (3.7 ns output)
xout_valid        out    1     east     core_clk raw-capture valid out, two cycles later (3.7 ns output)
res_data          out    32    north    core_clk result word (3.3 ns output)
res_valid         out    1     north    core_clk result word valid (3.3 ns output)
res_ready         in     1     north    core_clk result word accepted (3.3 ns input)
apb_clk           in     1     north    (clock)  APB clock, 50 MHz
apb_rst_n         in     1     north    (async)  APB reset, active low
apb_paddr         in     12    north    apb_clk  byte address (8 ns input)
apb_psel          in     1     north    apb_clk  select (8 ns input)
apb_penable       in     1     north    apb_clk  enable (8 ns input)
apb_pwrite        in     1     north    apb_clk  write (8 ns input)
apb_pwdata        in     32    north    apb_clk  write data (8 ns input)
apb_pstrb         in     4     north    apb_clk  byte strobes (8 ns input)
apb_prdata        out    32    north    apb_clk  read data (8 ns output)
apb_pready        out    1     north    apb_clk  ready (8 ns output)
apb_pslverr       out    1     north    apb_clk  error (8 ns output)
apb_irq           out    1     north    apb_clk  interrupt, active high (8 ns output)
scan_en           in     1     south    both     scan shift enable, 0 in func
scan_mode         in     1     south    both     scan mode, 0 in func
scan_in           in     8     south    both     scan chain inputs (7 core_clk chains, chain 7 apb_clk)
scan_out          out    8     south    both     scan chain outputs
================= ====== ===== ======== ======== ======================================================

2. Crossing
===========

xout_data and xout_valid equal xin_data and xin_valid of exactly two
core_clk cycles earlier, in every cycle. The crossing has no reset and is
not affected by core_rst_n, apb_rst_n or any register. Its flops are in scan.

3. Sample input
===============

A sample is taken at every rising edge of core_clk with smp_valid at 1.
smp_valid must be 1 in exactly 8 of every 11 cycles, in a pattern that
repeats every 11 cycles. Samples are ignored while the core is in reset and
while CTRL.ENABLE is 0, apart from the delay buffer, which keeps storing
them.

4. Result port
==============

The result port sends each record as 14 words, word 0 first, with
valid/ready handshakes. A word is transferred in each cycle in which
res_valid and res_ready are both 1. res_valid stays 1 and res_data stays
unchanged until the word is transferred. res_valid is 0 while the core is in
reset.

The port holds one record. A new record enters it only when the previous
one has been sent whole. Otherwise the new record is dropped for the port,
DROPPED is incremented and STATUS.DROP is set. The APB result registers are
updated in either case. A record that was being sent when core_rst_n was
asserted is lost, and the next word after the reset, if any, is word 0 of a
new record.

5. APB
======

5.1 Transfers
-------------

The APB interface follows the APB protocol with PREADY and PSLVERR. Every
register is 32 bits wide at a word-aligned address. apb_paddr bits 1:0 are
ignored. An access is passed to the core_clk domain and back. The request is raised
in the setup phase, and an access takes 4 to 7 apb_clk cycles, back-to-back
accesses included, while both clocks run at their func periods. Cycles of
an access are counted from the first access-phase cycle up to and including
the one in which PREADY is 1 (3 to 6 wait states). PRDATA, PREADY and
PSLVERR are registered, and PRDATA is 0 on writes.

Because the request is raised in the setup phase, apb_penable is not
decoded. Writes honour apb_pstrb byte by byte. Register bits that the table
below does not list read as 0 and ignore writes, and no writable field lies
above bit 27. Unmapped addresses read as 0 and ignore writes. Writes to
read-only registers are ignored. Neither gives PSLVERR.

PSLVERR is given only while the core-in-reset flag is set (section 5.4).
Such an access completes within 3 apb_clk cycles of its access phase, with
read data 0, and changes no register.

5.2 Registers
-------------

The registers are listed in the following table. Reset values apply after
core_rst_n, since every register lies in the core_clk domain.

======= ================ ====== ============== =====================================================
Offset  Name             Access Reset          Fields
======= ================ ====== ============== =====================================================
000h    ID               RO     0B11_01xxh     [31:16] 0B11h, [15:8] revision 01h, [7:0] LANES
004h    CTRL             RW     0000_0003h     [0] ENABLE, [1] MASK_EN
008h    WINDOW           RW     0100_1000h     [12:0] LENGTH in chips, [27:16] START in chips
00Ch    DETECT           RW     0064_0040h     [15:0] POWER, [23:16] PEAK
010h    LOOPS            RW     0000_93A4h     [3:0] TIMING_KP, [7:4] TIMING_KI, [11:8] CARRIER_KP, [15:12] CARRIER_KI
014h    MASK             RW     0000_0100h     [15:0] BLOCKS
018h    IRQ_ENABLE       RW     0000_0000h     [0] RESULT, [1] SKIP, [2] HEADER_ERROR, [3] DROP
01Ch    STATUS           RO/W1C 0000_0000h     [0] RESULT, [1] SKIP, [2] HEADER_ERROR, [3] DROP (W1C); [8] BUSY, [9] MEASURING (RO)
020h    PACKETS          RO     0              records formed
024h    SKIPPED          RO     0              packets not fitted because of lag, abort or a short window
028h    HEADER_ERRORS    RO     0              packets ended by a failed header CRC
02Ch    DROPPED          RO     0              records not entered in the result port
030h    SUMS_CYCLES      RO     0              cycles of the last sums pass
034h    SOLVE_CYCLES     RO     0              cycles from the end of the last sums pass to the start of its residual pass
038h    RESIDUAL_CYCLES  RO     0              cycles of the last residual pass
03Ch    LAG              RO     0              lag of the last started packet, in samples
040h    RESULT0          RO     0              result record word 0
...     ...              ...    ...            ...
074h    RESULT13         RO     0              result record word 13
======= ================ ====== ============== =====================================================

The fields have the following meaning.

* CTRL.ENABLE: 1 lets the detector start packets. Clearing it lets the
  packet in progress finish.
* CTRL.MASK_EN: 1 runs the mask unit. Clearing it during a packet abandons
  that packet's mask results (word 0, bit 17 clear, words 10 to 13 zero).
  The bit is taken at detection, so setting it after a packet's detection
  leaves that packet's mask unmeasured.
* WINDOW.LENGTH: chips in the window. Values below 64 act as 64 and values
  above 4,096 as 4,096.
* WINDOW.START: the first window chip, counted from chip 0 of the packet.
  Values below 128 act as 128.
* WINDOW reads back the values written, also where LENGTH or START acts as
  another value.
* DETECT.POWER: the power threshold in units of 256 LSB squared.
* DETECT.PEAK: the threshold on the squared magnitude of the sign correlation,
  whose largest value is 242.
* LOOPS: each gain is 2 to the power of minus the field. The fields set the
  tracking gains of both loops from chip 128 on, except that over chips 128
  to 255 the carrier loop takes a CARRIER_KP or CARRIER_KI above its reset
  value as the reset value. The pull-in over chips 0 to 127 runs at fixed
  gains and does not depend on them. The covered values are TIMING_KP 4 to
  7, TIMING_KI 9 to 12, CARRIER_KP 2 to 4 and CARRIER_KI 8 to 10, which
  include the reset value and one step lower in each field. At these
  values the results are specified to stay within the reference model's
  tolerances.
* MASK.BLOCKS: blocks of 64 samples in the mask measurement.
* STATUS.RESULT, SKIP, HEADER_ERROR and DROP are set by their events and
  cleared by writing 1. An event in the cycle of the clearing write wins.
  BUSY is 1 while the fit engine holds a window, MEASURING while a packet is
  being measured.
* The counters count from 0 after core_rst_n and wrap at 2^32.

apb_irq is 1 while any STATUS bit of 0 to 3 and its IRQ_ENABLE bit are both
1. It is registered in apb_clk and follows STATUS within 4 apb_clk cycles.

5.3 Writes during a measurement
-------------------------------

WINDOW and LOOPS are sampled when a packet's measurement starts, and a write
takes effect from the next packet. DETECT is used by the detector at once
and does not end a window in progress.
MASK.BLOCKS is sampled at detection. A write to CTRL takes effect in the
cycle after it is executed.

5.4 Requests that can meet
--------------------------

The outcome wherever two requests can meet on one address or resource is
listed in the following table.

============================================== ===============================================================
Requests                                       Outcome
============================================== ===============================================================
APB read of RESULTn while a record is formed   the record replaces all 14 words in one cycle. A read sees the
                                               old or the new record. Word 0's sequence number tells which,
                                               so a host reads word 0 again after the others.
record formed while the port holds a record    the new record is dropped for the port and counted. The APB
                                               registers take the new record.
result port and APB reading the same record    independent. Neither changes what the other sees.
STATUS event and clearing write, same cycle    the event wins and the bit stays 1
APB write to WINDOW or LOOPS during a packet   takes effect at the next packet's start
delay-buffer read and write, same macro        the read goes first and the write waits in the holding register
chip-buffer pass read and write, same macro    the read goes first and the writer waits, at most two cycles
chip-buffer pass and writer, same chip         cannot happen. The writer starts only after the residual pass
                                               has started and stays behind it.
access while the core is in reset              PSLVERR, read data 0, no request sent, no register changed
core_rst_n during an access                    if the core acknowledged before the flag is seen, the access
                                               completes normally. Otherwise the request is withdrawn and the
                                               access completes with PSLVERR.
apb_rst_n during an access                     the access is abandoned. The core may still execute it with the
                                               address and data held for it.
first access after apb_rst_n                   PSLVERR, within 3 access-phase cycles, if its setup phase is
                                               sampled by the 1st to 4th apb_clk edge after the pin rises,
                                               normal from the 5th edge
first access after core_rst_n                  PSLVERR if its setup phase is sampled by the 1st to 4th apb_clk
                                               edge after the pin rises, then normal
============================================== ===============================================================

6. Result record
================

A record of 14 words is formed for every fitted window. Its words are listed
in the following table.

===== ========================= ==========================================================================
Word  Name                      Format
===== ========================= ==========================================================================
0     header                    [12:0] window chips N, [14:13] PSDU rate (0: 1, 1: 2, 2: 5.5, 3: 11 Mb/s),
                                [15] short preamble, [16] IQ terms measured, [17] mask measured,
                                [31:24] record sequence number, other bits 0
1     chip amplitude            [15:0] unsigned, LSB with 4 fraction bits, other bits 0
2     IQ gain imbalance         epsilon, signed, 16 fraction bits
3     quadrature error          phi in radians, signed, 16 fraction bits
4     carrier leakage           power ratio, unsigned, 32 fraction bits, saturating
5     frequency error           Hz, signed integer
6     chip-clock error          parts per billion, signed integer
7     RMS EVM                   ratio, unsigned, 16 fraction bits
8     peak EVM                  ratio, unsigned, 16 fraction bits
9     peak chip                 [12:0] window index of the peak, other bits 0
10    mask at -22 MHz           power ratio to 0 Hz, unsigned, 32 fraction bits, saturating
11    mask at -11 MHz           as word 10
12    mask at +11 MHz           as word 10
13    mask at +22 MHz           as word 10
===== ========================= ==========================================================================

The quantities are defined in the specification, sections 10 to 12. The
sequence number counts records from 0 after core_rst_n.

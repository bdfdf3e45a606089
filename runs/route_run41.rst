.. ======================================================================
.. route_run41.rst   run 41: six timing pull-in gears laid out
.. ======================================================================

=====================================
Run 41: loops settled by chip 128
=====================================

1. Run
======

Run 41 is the whole flow from a clean build folder on the RTL and flow of
commit d6468cd (``make route gds THREADS=12``, then ``make views``). The
flow is run 40's; the RTL changes against run 40 (commit a6e1438) are
these.

* Timing loop: six pull-in gears, the gain halved every 16 chips from
  chip 64 down to 2^-6 over chips 112 to 127 (specification, section
  6.3).
* Carrier loop: the leakage estimate follows a quarter turn of the
  carrier in the preamble, found as three chips in a row on the other
  diagonal, by stepping on the decision residual until chip 127; gear 4
  never runs below the reset gains (specification, section 7).

A hold margin of 0.03 ns in the limits stage was tried first on run 40's
skewed database (commit d8ab253, reverted by d6468cd): it took func setup
from +0.073 to -0.543 ns on 7 endpoints and hold at fast_1p32V_m40C only
from +0.009 to +0.018 ns, so the stage kept its margin of 0.

2. Figures
==========

Synthesis gave 107,048 cells (Yosys, run 40: 105,057), about 2,000 of
them in the carrier loop's turn detection. The stage figures of run 41
are listed in the following table with run 40's (func, slow_1p08V_125C,
the flow's estimates; hold is the worst of the slow and fast corners).

========================== ================== ==================
Stage                      Run 40             Run 41
========================== ================== ==================
synthesized cells          105,057            107,048
placed (ideal clocks)      -0.02, TNS -0.03   -0.01, TNS -0.01
tree hold buffers          1,663              1,639
worst port register        +0.210 ns          +0.225 ns
global route               -1.59, TNS -466    -1.51, TNS -679
global-route overflow      0                  0
first detailed route       4 violations       2 violations
antenna rounds             3                  3
========================== ================== ==================

The figures of the repair stages on the flow's extraction are listed in
the following table (ns; setup at slow_1p08V_125C, hold at
slow_1p08V_125C and fast_1p32V_m40C).

========================== ======== ======== ====== ======== ======== ===== ====
Stage                      Mode     Setup    TNS    Ends     Hold     Hold  Slew Cap
                                                             slow     fast
========================== ======== ======== ====== ======== ======== ===== ====
routed                     func     -1.808   -507.8 783      +0.037   -0.007 38  49
routed                     shift    -0.704   -119.9 755      +0.037   -0.007 38  49
after ECO repair           func     -0.134   -0.6   15       +0.132   +0.050 0    0
after ECO repair           shift    -0.050   -1.2   40       +0.132   +0.050 0    0
full reroute               func     -0.796   -55.9  308      +0.078   +0.007 16   7
full reroute               shift    +0.235   0.0    0        +0.078   +0.007 16   7
fix stage                  func     +0.041   0.0    0        +0.085   +0.022 2    0
fix stage                  shift    +0.296   0.0    0        +0.085   +0.022 2    0
trim stage                 func     +0.041   0.0    0        +0.085   +0.022 0    0
trim stage                 shift    +0.297   0.0    0        +0.085   +0.022 0    0
limits stage               func     +0.041   0.0    0        +0.085   +0.022 0    0
limits stage               shift    +0.291   0.0    0        +0.085   +0.022 0    0
========================== ======== ======== ====== ======== ======== ===== ====

The full reroute ended with 17 router violations, all shorts on
TopMetal1 between two signal nets (_008469_ and _059397_) and a VDD
strap near x = 981 to 987 um, y = 1,069 to 1,163 um. The fix stage's
antenna rounds and its two further routes of the whole design took
that to 32 (shorts and Metal spacing on TopMetal1), and the trim stage's
route of its changed nets left 6; the skew stage's route cleared the
last, and the limits stage and the faults stage found none. The fix
stage took 69 minutes (run 40: about 30), most of it in those
whole-design routes.
The skew stage found no register under its bound. The limits stage put
sg13g2_buf_4 cells on six SRAM outputs between 60.9 and 63.9 fF
(chip-buffer SRAM 0 A_DOUT[10], SRAM 1 A_DOUT[22] and A_DOUT[6], SRAM 7
A_DOUT[6], delay-buffer SRAM 2 A_DOUT[44] and SRAM 3 A_DOUT[14]).
``make route gds THREADS=12`` took 4 hours 28 minutes.

3. Sign-off
===========

The whole sign-off of run 41 (``signoff run signoff/evm_analyzer.toml
-j 12 --record``, from commit 61c7fd2, 6,584 s of DRC) gave SIGNOFF FAIL:
27 checks passed, size is open on its pending row, and electrical fails
on one pin in both modes:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst live_i[8]$_DFFE_PN0P_/Q 300.3 fF (at most 300)

Every other check passes: setup and hold at every corner in both modes,
clocks (port skew of core_clk 0.288 ns against 0.5, clock pin slew
138.5 ps against 150), DRC (862 rules, no marker), LVS, antenna,
routing, equivalence, the RTL comparison, gate-level simulation, power
(190.5 mW), IR drop (0.64% VDD, 0.63% VSS), bench, coverage, mutants (27
of 30 and 17 of 20), crossings, parasitics, corners, SDC, constraints,
exceptions, structure, placement, macros and grid. runs/signoff.csv
holds its figures.

The slack figures are listed in the following table with run 40's.

=============================== ========================= =========================
Check                           Run 40                    Run 41
=============================== ========================= =========================
setup, func, slow/typ/fast      +0.071, +2.00, +2.78 ns   +0.041, +1.93, +2.75 ns
setup, shift, slow              +0.391 ns                 +0.500 ns
hold, slow/typ/fast             +0.141, +0.079, +0.009 ns +0.085, +0.067, +0.022 ns
=============================== ========================= =========================

The trim stage's count of capacitance violators reported none, though
the limits stage's own report on the same extraction later read that
net at 300.26 fF. The limits stage now also buffers every cell output
over 95% of its own Liberty limit (commits 89aadb3 and 96f73c1). Run
again on a copy of run 41's skewed database (build folder outside the
repository), it put sg13g2_buf_4 cells on the six SRAM outputs and on
four flop outputs at 287.0 to 300.3 fF (live_i[8], chip-buffer
write_data[6], meas_frequency[17] and u_barker.input_i[6]), and the
faults stage and the GDS were written again. No sign-off has been run
on that database, so its timing, DRC and LVS are not known.

The clock report on the final database puts every SRAM clock pin ahead
of its capture registers by 249 ps or more at slow_1p08V_125C and 91 ps
at fast_1p32V_m40C, and the 750 port registers of core_clk within
+0.225 ns (slow) and +0.182 ns (fast) of the mean. ``make views`` wrote
SPEF with C_UNIT 1.12, 1 and 0.88 PF (140,361 nets each) and six timing
models of 626 arcs on 25 ports, and scripts/check_views.py passed.

The routed layout of run 41 is shown in the following picture (``make
route-image``).

.. image:: routed_run41.png
   :width: 600

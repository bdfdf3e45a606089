.. ======================================================================
.. route_run40.rst   run 40: fixed pull-in gains, late detection and tree
.. ======================================================================

==========================================
Run 40: fixed pull-in gains and port skew
==========================================

1. Run
======

Run 40 is the whole flow from a clean build folder on the RTL and flow of
commit a6e1438 (``make route gds views THREADS=12``); the skew stage's
script is that of commit 0747248, which was taken before the stage ran.
The changes against run 38 (commit 4a1b450) are these.

* Timing loop: gears 0 to 2 pull in at fixed gains with no integral
  term, and LOOPS sets only gear 3 from chip 128 (specification, section
  6.3).
* Carrier loop: gears 0 to 3 pull in at fixed gains, and LOOPS sets gears
  4 and 5 from chip 128 (specification, section 7).
* Detector and control: a crossing held for over 4,096 blocks is flagged,
  and a packet detected with the flag never starts and is counted as
  skipped (specification, section 9.3).
* Tree stage: the tree builder no longer repairs long wires itself; tree
  buffers over 300 um from their driver join a nearer net of their
  level, loads over 800 um go to a copy of their driver fed from one
  level further up, and the stage stops when a port register's clock
  lies more than 0.35 ns from the mean (specification, section 17).
* Skew stage: port registers are never given a later clock.

2. Cause of run 38's port skew
==============================

Run 38's clocks failure came from the tree builder's own long-wire
repair (clock_tree_synthesis -repair_clock_nets). It buffered a 2.09 mm
net of core_clk_regs (wire24767), and ten crossing output registers
behind it arrived 0.757 ns after the mean at slow_1p08V_125C. The
builder had hung twenty leaf buffers of the east edge 1.26 to 1.49 mm
from their level-8 drivers, because the crossing's output registers lie
beyond the chip-buffer SRAMs, far from any branch of the tree. On run
38's placed database the new tree stage gives the following port
register offsets on the placement's parasitics (slow_1p08V_125C).

======================================= ================ ===========
Tree stage                              Worst port       Tree WNS
                                        register offset
======================================= ================ ===========
run 38 as built (long-wire buffer)      +0.578 ns        -0.22 ns
long branches moved, no wire repair     +0.381 ns        not read
far loads fed one level up as well      +0.311 ns        -0.22 ns
======================================= ================ ===========

A trial that moved branch buffers to the middle of their long wires gave
+0.434 ns and was dropped. The leaf behind xout_data[66] took 0.55 ns on
the long wire's slew, against about 0.12 ns for a leaf beside its
driver, so a copy of the driver fed one level up takes one buffer delay
off those leaves.

3. Figures
==========

The stage figures of run 40 are listed in the following table with run
38's (func, slow_1p08V_125C, the flow's estimates; hold is the worst of
the slow and fast corners).

========================== ================== ==================
Stage                      Run 38             Run 40
========================== ================== ==================
synthesized cells          104,805            105,057
placed (ideal clocks)      0.00               -0.02, TNS -0.03
tree                       -0.22, TNS -0.95   -1.03, TNS -7.46
hold buffers of the tree   1,568              1,663
worst port register        +0.578 ns          +0.210 ns
global route               -1.99, TNS -601    -1.59, TNS -466
global-route overflow      0                  0
first detailed route       6 violations       4 violations
after the antenna rounds   6 violations       13 violations
========================== ================== ==================

The tree stage's worst paths are the solver's clock-gate enables (for
example u_solver.phase[1] to the gate of g_word[14], -1.03 ns through a
nor3_1 with a 1.85 ns slew), which the tree stage's repair of the worst
tenth leaves to the later repairs. The clock report on the tree stage's
database puts every SRAM clock pin at least 270 ps ahead of its capture
registers at slow_1p08V_125C and 101 ps at fast_1p32V_m40C, and every
port register within 0.210 ns (slow) and 0.172 ns (fast) of the mean.
The port register moved behind four buffers (make test-clock-report's
case) fails the report at +0.554 ns.

The figures of the repair stages on the flow's extraction are listed in
the following table (ns; setup at slow_1p08V_125C, hold at
slow_1p08V_125C and fast_1p32V_m40C).

========================== ======== ======== ====== ======== ======== ===== ====
Stage                      Mode     Setup    TNS    Ends     Hold     Hold  Slew Cap
                                                             slow     fast
========================== ======== ======== ====== ======== ======== ===== ====
routed                     func     -1.420   -258.3 714      +0.141   -0.021 34  31
routed                     shift    -0.860   -245.2 1,577    +0.141   -0.021 34  31
after ECO repair           func     -0.144   -0.5   6        +0.201   +0.050 0    0
after ECO repair           shift    +0.047   0.0    0        +0.201   +0.050 0    0
full reroute               func     -1.207   -67.5  374      +0.012   -0.061 18   8
full reroute               shift    +0.389   0.0    0        +0.011   -0.061 18   8
fix stage                  func     -0.269   -0.4   2        +0.141   +0.009 3    0
fix stage                  shift    +0.385   0.0    0        +0.141   +0.009 3    0
trim stage                 func     +0.073   0.0    0        +0.141   +0.009 0    0
trim stage                 shift    +0.385   0.0    0        +0.141   +0.009 0    0
limits stage               func     +0.071   0.0    0        +0.141   +0.009 0    0
limits stage               shift    +0.385   0.0    0        +0.141   +0.009 0    0
========================== ======== ======== ====== ======== ======== ===== ====

The full reroute ended with no router violation and no antenna net
after its rounds. The skew stage found no register under its bound and
changed nothing, and the faults stage found no net. ``make route gds
views THREADS=12`` took 3 hours 17 minutes.

The first whole sign-off of this database failed one check, electrical:
delay-buffer SRAM 1's A_DOUT[31] at 64.83 fF against its 64 fF limit at
slow_1p08V_125C. The trim stage's limit check (the timer's count of
capacitance violators) reported none, although the flow's own extraction
reads the same 64.83 fF on that net; why the timer's count missed it was
not traced. The
limits stage (commit 3bb5f61, between the skew and faults stages) now
buffers every SRAM output over 95% of its limit on the extracted wires.
On run 40 it put sg13g2_buf_4 cells on five of them (chip-buffer SRAM 1
A_DOUT[21] at 61.65 fF and A_DOUT[2] at 63.49 fF, chip-buffer SRAM 7
A_DOUT[18] at 64.04 fF, delay-buffer SRAM 1 A_DOUT[31] at 64.83 fF and
delay-buffer SRAM 2 A_DOUT[37] at 61.99 fF), and the route of the changed
nets left no violation. The limits, faults, GDS and views stages took 24
minutes. That first sign-off was stopped once the new GDS was written;
the checks that had ended by then passed (lock, design, structure,
equivalence, placement, bench, grid, antenna, crossings, coverage,
parasitics, slack, corners, power, exceptions, constrained, clocks, SDC,
LVS, IR, gate-level simulation and mutants), with size open.

``make views`` on the final database wrote SPEF with C_UNIT 1.12, 1 and
0.88 PF (138,123 nets each) and six timing models of 626 arcs on 25
ports, and scripts/check_views.py passed on them.

The clock report on the final database (scripts/clock_report.sh) puts
every SRAM clock pin ahead of its capture registers at both corners and
the 748 port registers of core_clk within +0.209 ns (slow_1p08V_125C)
and +0.171 ns (fast_1p32V_m40C) of the mean.

On the final netlist the scan flush passes every chain (7,172 bits
each, no mismatch) and the four-state run leaves no control output at X
after reset (make scan-flush four-state). make signoff-current-density
on the sign-off's currents gives 24.0% of the LEF limit at worst
(TopMetal2), 30.0% at 1.25 times the load.

The routed layout of run 40 is shown in the following picture (``make
route-image``).

.. image:: routed_run40.png
   :width: 600

4. Sign-off
===========

The whole sign-off of run 40 (``signoff run signoff/evm_analyzer.toml
-j 12 --record``, at commit 3bb5f61, started once the limits stage's GDS
was written) took 114 minutes, 6,841 s of it in the DRC deck, and gave
SIGNOFF OPEN: 28 checks passed, size failed on its pending row, and
frozen, rebuilt, levels and faults had nothing to judge. Its figures,
written to runs/signoff.csv, are listed in the following table with run
38's.

=============================== ========================= =========================
Check                           Run 38                    Run 40
=============================== ========================= =========================
setup, func, slow/typ/fast      +0.053, +2.00, +2.78 ns   +0.071, +2.00, +2.78 ns
setup, shift, slow              +0.337 ns                 +0.391 ns
hold, slow/typ/fast             +0.102, +0.078, +0.025 ns +0.141, +0.079, +0.009 ns
clocks                          FAIL: port skew 0.757 ns  pass: port skew 0.300 ns,
                                                          clock pin slew 110.7 ps
electrical                      pass                      pass (19 of 19)
routing, antenna, LVS           pass                      pass
DRC                             pass (separate run)       pass, no violation
RTL comparison, equivalence     pass                      pass
gate-level simulation           pass                      pass (24 of 24)
power, IR                       pass                      pass: 187.2 mW, drop 0.60%
                                                          VDD and 0.61% VSS
bench, coverage, mutants        pass                      pass
size                            open (pending row)        open (pending row)
=============================== ========================= =========================

Hold at fast_1p32V_m40C is +0.009 ns, as the flow's own estimate read
it, and is the thinnest margin of the run. Not checked in this run:
density (the deck's note) and the insides of the SRAM macros, which the
DRC reads as the kit's black boxes.

.. ======================================================================
.. route_run40.rst   run 40: issue 28's loops, late detection and tree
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

FIGURES

4. Sign-off
===========

SIGNOFF

.. ======================================================================
.. placement_run8.rst   run 8, the RTL reworked for size after freeze
.. ======================================================================

=====================================
Run 8: RTL reworked for size
=====================================

1. Run
======

Run 8 places the RTL of commit c509395 on the fixed outline with the flow
of commit d21486b, from a clean clone: ``make place THREADS=4``, then
``make gds views THREADS=8`` from the clock trees on. After freeze the
size check still failed (113,195 cells against 93,000), so four units were
reworked for area without a change of function, format or cycle count:

* solver: the CORDIC is gone (the magnitude is a square root on the
  divider, the angle comes from half-angle steps in the result microcode),
  a Booth multiplier, the record words kept in the word file, and the
  first Gram moment kept as LANES times S plus Q for the seven types
  without a second moment. The result
  microcode takes 740 cycles instead of 704. A saturation fault of the
  float-to-fixed converter, found on the way, was fixed (commit c509395).
* lanes: a Dadda tree for the sum of squares, only the prefix nodes that
  are read in the EVM adder, and clock gates for the sum, EVM and peak
  registers in place of hold multiplexers (17 gates a lane).
* packet detector: one fine-correlation tree for I and Q, a Booth product,
  no duplicate copies of its outputs and power sums, and a 19-bit CORDIC
  vector.
* carrier loop: Booth derotation, one step shifter, and chip outputs taken
  from the registers that hold them.

Each step passed every bench run, and the changed units' outputs were
compared with the previous RTL in random simulation.

2. Cells per unit
=================

The cells per unit at commit c509395 are listed in the following table
(``make synth-units``; each unit synthesized alone, so the sum exceeds the
flat netlist, in which equal logic is shared).

==================== ======== ======== =======
Unit                 Estimate Cells    Flops
==================== ======== ======== =======
capture              800      486      145
delay buffer         900      2,012    310
timing loop          3,000    9,461    699
packet detector      1,200    8,506    1,299
carrier loop         1,500    5,139    428
reference receiver   4,000    10,445   2,074
chip buffer          1,000    1,944    595
fit lanes (3)        9,000    24,902   2,091
solver               3,500    36,650   6,070
spectral mask        2,500    7,311    1,174
control and host     1,500    6,425    1,198
crossing             750      259      258
top level            0        23       4
flat netlist         31,000   102,665  16,209
==================== ======== ======== =======

Run 8's own synthesis gave 102,677 cells. The same RTL varies by a few
hundred cells between syntheses.

3. Placement
============

The placement figures are listed in the following table, at
slow_1p08V_125C in func with 5% OCV, 0.25 ns uncertainty and ideal clocks.

============================== ============ ============
Figure                         Run 7        Run 8
============================== ============ ============
synthesized cells              113,195      102,677
cells in the free core         50% (placer) 46% (placer)
placement target density       0.60         0.51
WNS after repair_timing        -1.57 ns     -1.77 ns
setup WNS, placed              -2.66 ns     -2.34 ns
setup TNS, placed              -310 ns      -305 ns
utilization after placement    58%          56%
chip-buffer read               +0.26 ns     +0.25 ns
delay-buffer read              +1.58 ns     +1.58 ns
EVM accumulator                +2.42 ns     +2.31 ns
timing loop                    -1.75 ns     -1.73 ns
============================== ============ ============

With the lower density the cells cover the core to its corners. The worst
paths are the solver's hold register after its float adder (-2.34 ns),
the carrier loop's frequency word (-1.88 ns) and the timing loop's
position (-1.73 ns). As in run 7, the last legalization puts rebuffer
chains on the worst paths (-1.61 ns before it), and the global-route
stage takes them out.

4. Clock trees and global routing
=================================

After the clock trees setup stood at -2.59 ns (TNS -523 ns) and hold at
+0.05 ns in func. The global-route stage took out 1,233 chained rebuffer
cells and repaired setup to -1.94 ns before routing. Global routing again
did not converge: after 50 extra iterations the overflow stood as listed
below, and the run was stopped there.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Total Overflow
   Metal2          363943        227887           62.62%         7
   Metal3          742567        526809           70.94%        39
   Metal4          959506        455401           47.46%       165
   Metal5         1335543        671012           50.24%       168
   TopMetal1       159410         18713           11.74%        74
   Total          3560969       1899822           53.35%       453

Spreading the cells cleared the north band, and the overflow moved south.
It now lies in the capture channel and around the delay-buffer macros at
the west edge (x 0 to 400 um, y 0 to 800 um) and below the chip-buffer
field between x 1,200 and 1,600 um, mostly on Metal4 and Metal5. These
are the places where the macros leave only narrow channels and where
Metal5 over the macros is taken by the grid's stripes. The next step is
read from this map: soft blockages or a lower density in those channels,
and wider channels around the delay-buffer macros.

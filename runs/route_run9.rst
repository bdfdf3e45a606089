.. ======================================================================
.. route_run9.rst   run 9, fanout trees and the first routed fixed outline
.. ======================================================================

=============================================
Run 9: fanout trees, routed fixed outline
=============================================

1. Run
======

Run 9 takes the RTL of commit c509395 through every stage on the fixed
outline with the flow of commit 3422f50 (``make grt``, then ``make drt gds
views``, 8 threads), and the whole sign-off followed
(``signoff run signoff/evm_analyzer.toml -j 10 --record``). Its figures
are in runs/signoff.csv. The LENGTH 0 fix, the WINDOW.START clamp and the
bench's turned-chip check came later and are not in this layout.

2. Cause of the overflow
========================

Runs 7 and 8 ended global routing with 627 and 453 overflows. The wire
of run 8 was read net by net. Global placement gave 4.38 m of
half-perimeter wire, and repair raised it to 9.37 m. Gain buffering had
built 13,177 nets with 5.36 m of it, because it groups each net's loads by
required time and not by place. Its tree for scan_en alone spanned 1.65 m.

Repair now builds the trees itself. Each net of more than eight loads is
split by recursive bisection of its loads' positions into groups of eight
at most, with a buffer at each group's centre, level by level. The
scan_en tree then spans 0.24 m. The floorplan was left as it was, because
four placements tried with wider macro channels and with routability-driven
placement routed without overflow as well before repair.

The figures of runs 8 and 9 are listed in the following table (func,
slow_1p08V_125C, flow parasitics before routing).

================================= ============== ==============
Figure                            Run 8          Run 9
================================= ============== ==============
buffers from high-fanout repair   13,726 (gain)  11,776 (trees)
half-perimeter wire after repair  9.37 m         6.19 m
area after repair                 56%            54%
setup WNS after repair            -1.77 ns       -1.75 ns
setup WNS / TNS, placed           -2.34 / -305   -1.98 / -717
setup WNS after the tree          -2.59 ns       -2.28 ns
global route wire                 17.1 m         10.2 m
global route usage                53.4%          29.5%
global route overflow             453            0
global route time                 51 min         19 s
================================= ============== ==============

Named paths placed (run 9): chip-buffer read +0.25 ns, delay-buffer read
+1.58 ns, EVM accumulator +2.78 ns, timing loop -1.42 ns. The worst path
ends at the solver's hold register after its float adder (-1.98 ns).

3. Routing
==========

Antenna repair at global route left no violation (134 diodes). Detailed
routing took 20 minutes and stopped after its eighth pass with 246
violations. The layout is 58% utilized after the tree and repair.

4. Sign-off
===========

Sign-off failed: 18 checks passed, crossings and lvs failed, and mutants,
size, rtl, routing, antenna, drc, slack, clocks and electrical are open.
The following excerpt gives the main figures.

=============================== ==========================================
Check                           Run 9
=============================== ==========================================
setup, func, slow               -3.98 ns, 2,588 of 33,122 endpoints
output setup, func, slow        -2.10 ns at res_data
hold, fast / typ / slow         -0.170 / -0.228 / -0.425 ns
recovery, shift, slow           -0.31 ns (was -6.30 ns in run 5)
slew / capacitance, slow        98 / 64 pins over
clock-pin slew, typ             362 ps at 56 pins, port skew 0.79 ns
routing                         45 shorts, Metal4 to TopMetal1, near the
                                delay-buffer macros and the chip buffer
lvs                             4 shorts
drc                             38 items of the back-end deck (Metal4,
                                Metal5, Via4, TopMetal1 spacing); no
                                TopVia2 item at the tap bridges
antenna                         45 nets after detailed routing
crossings                       read_select of the register file takes
                                held_address with no qualifier from a
                                listed synchronizer out of apb_clk
rtl                             3,102 of 16,641 registers reported as
                                differing, 8 macro inputs
power                           153.9 mW
IR drop                         0.57% VDD, 0.53% VSS
mutants                         23 of 30 (before the bench's new check)
=============================== ==========================================

Not run on this layout: the project's current-density script (it stopped
on a segment under an SRAM, since it was given no SRAM LEF in this call),
the scan flush, the four-state run, the clock report and the floorplan
check. No repair round ran on the routed database.

The routed layout of run 9 is shown below, and its placement in
runs/placed_run9.png.

.. image:: routed_run9.png
   :width: 480

.. ======================================================================
.. route_run11.rst   run 11, repair on the global routes and after routing
.. ======================================================================

===================================================
Run 11: repair on the global routes and after routing
===================================================

1. Run
======

Run 11 takes the RTL of commit cc6ebce through every stage with the flow
of commit e8938dc (``make gds views``, 8 threads), and the whole sign-off
followed (``signoff run signoff/evm_analyzer.toml -j 8 --record``). Its
figures are in runs/signoff.csv. Run 11e takes run 11's routed database
through the ECO and reroute stages of commit d0cc8ef (8 threads), and
then the same GDS and views steps. Its sign-off ran without drc, rtl,
bench, coverage and mutants (``--only``), from commit c6e8746, which is
d0cc8ef with the pending list of d7cce32.

The RTL holds the read select under the synchronized request (b5f4928)
and the RTL comparison fixes of commit 1aeb7c6. The shifted result port
words (b34ac18) and the single-source registers (6d58cea) came later and
are not in this layout.

2. Causes and fixes
===================

Repair on the global routes. After the first global route, slew,
capacitance and hold are repaired on the routes' parasitics inside an
incremental route (commit eb3f30a). The repair found only 6 slew and 2
capacitance violations there, and 1,425 hold endpoints, to -0.49 ns,
which 20 hold buffers and the tree stage's own repair left at -0.15 ns.

Placement repair without buffering. The setup repair of the detailed
placement stage now only sizes and swaps pins (commit 7b7f2ea), since its
rebuffer chains had reached 51 cells in a row.

Registers on trunk nets. The tree builder left 108 registers on nets that
also drive tree buffers. The 21 of them whose clock pin slew exceeded
0.1 ns on the placement's parasitics, among them u_cck.symbol_is_final
(0.63 ns in run 10's tree), were moved to the nearest leaf net of their
own tree, 10 to 338 um away (commit e8938dc).

Repair after routing. Run 11's routed database went through the new ECO
stage (run 11e). It extracts the routes in a session of its own, with
the kit's rules and the technology LEF's cut resistances, repairs slew,
capacitance and fanout, then setup on the worst fifth of the endpoints
within 20 passes each, then hold in both modes. Cells that the repairs
left alone are locked while the new and resized ones are legalized, and
only the nets whose pins changed or whose cells moved lose their wires
and are routed again.

The figures of runs 10 and 11 are listed in the following table (func,
slow_1p08V_125C unless named).

================================== ================= =================
Figure                             Run 10            Run 11
================================== ================= =================
setup WNS / TNS, placed            -1.96 / -563      -1.96 / -296
setup WNS, after the tree          -2.15             -1.99
hold buffers of the tree stage     1,797             805
setup WNS, global route            -3.60             -2.96
hold WNS, global route             -0.19             -0.15
global route overflow              0                 0
router faults left                 24, one net       0
antenna nets after routing         45, 3, 0          45, 3, 0
utilization after routing          60%               60%
================================== ================= =================

3. Routing
==========

Global routing needed six extra passes and ended with no overflow, at
31.4% usage and 10.4 m of wire. Detailed routing left no violation after
its fifth pass. The antenna rounds found 45 nets, then 3, then none. No
router fault was left, and sign-off's routing and LVS checks pass, so
the short of run 10 over chip-buffer macro 7 did not recur. Why the
router avoided it this time was not studied.

4. Sign-off of run 11
=====================

Sign-off failed with 21 checks passed. Routing, LVS, RTL comparison and
clocks failed only because their pending rows from run 10 had nothing
left to fail under, and those rows are now removed. Slack, electrical,
size and mutants are open. The scan flush and the four-state run pass on
the routed netlist (``make scan-flush four-state``), the floorplan check
is open only on the cell count, and the clock report finds two
delay-buffer SRAMs clocked 2 ps after their earliest capture registers
at the fast corner.

The following excerpt gives the main figures.

=============================== ==========================================
Check                           Run 11
=============================== ==========================================
setup, func, slow               -3.58 ns, 1,665 of 33,286 endpoints
output setup, func, slow        -1.09 ns at res_data, 10 endpoints
hold, slow / typ / fast         -0.130 / -0.087 / -0.087 ns
setup, shift, slow              -0.30 ns at the register file's read select
recovery, shift, slow           -0.19 ns, 34 endpoints, from core_rst_n
slew / capacitance, slow        154 / 74 pins over, 1 over fanout
clocks                          pass
routing                         pass, 7.88 m of wire, 940,977 vias
lvs                             pass
drc                             pass, no violation
antenna                         no net
crossings                       pass
rtl                             pass
power                           179.5 mW
IR drop                         0.59% VDD, 0.62% VSS
current density                 23.3% of the limit (TopMetal2)
mutants                         24 of 30, 14 of 20 control
=============================== ==========================================

The worst setup path runs from fetch_sample[9] to the delay buffer's
held index. The flop drives 118 fF, an inverter on the path drives
295 fF with 1.84 ns of slew, and a nor4 drives 169 fF with 2.25 ns.
Repair on the global routes had seen only 6 slew and 2 capacitance
violations, so these loads come from the detailed routes. The hold misses
are at delay-buffer SRAM 2's data inputs from capture_write_word, and on
scan paths into the packet detector.

5. Run 11e, repair after routing
================================

The ECO stage ran on run 11's routed database with 8 threads. Its first
version routed only the 3,732 nets that the repairs changed, and that
route stalled at 759 violations after six passes (the same stall as on
run 10, runs/eco_run10.rst), so it was stopped. The stage now ends with
the repaired and legalized database, and the reroute stage removes every
signal wire (134,297 nets), routes globally again and runs the detailed
routing stage. The stage figures are listed in the following table. The
repaired figures are placement estimates over the whole design, and
read pessimistic in shift against the extracted ones.

================================== ================== ==================
Figure                             Routed, extracted  Repaired, estimate
================================== ================== ==================
setup WNS / TNS, func (ns)         -3.581 / -1,174    -1.846 / -256
setup endpoints, func              1,694              587
setup WNS, shift (ns)              -0.297             -2.312
hold WNS, slow / fast (ns)         -0.130 / -0.087    +0.141 / -0.076
slew / capacitance / fanout pins   154 / 74 / 1       0 / 1 / 1
cell area (um2)                    3,349,639          3,364,635
================================== ================== ==================

repair_design inserted 54 buffers and resized 19 cells, setup repair
inserted 1,333 buffers and sized up 330 cells, and hold repair inserted
45 buffers. Extraction took 2.1 minutes, repair_design 2.5, setup 2.7
and hold 2.3. The reroute's global route needed five extra passes and
ended with no overflow at 31.7% usage and 10.5 m. Detailed routing left
no violation after its sixth pass, about 34 minutes after the stage
began, and the antenna rounds found 148 nets, then 6, then 1, then none,
in another 35 minutes.

Sign-off of run 11e left size, slack and electrical open, and passed the
other 20 checks that it ran. DRC, the RTL comparison, bench, coverage and
mutants were not run on it. The RTL and synthesized netlist are run 11's,
so the RTL comparison, bench, coverage and mutants stand as in section 4,
but the DRC of the rerouted layout is not checked. The following excerpt
compares the two layouts.

=============================== ====================== ======================
Check                           Run 11                 Run 11e
=============================== ====================== ======================
setup, func, slow               -3.58 ns, 1,665 ends   -2.02 ns, 962 ends
setup TNS, func, slow           -1,163 ns              -440 ns
output setup, func, slow        -1.09 ns               -0.87 ns
hold, slow / typ / fast         -0.130 / -0.087 /      +0.116 / +0.069 /
                                -0.087 ns              +0.032 ns
setup, shift, slow              -0.30 ns               -0.52 ns
recovery, shift, slow           -0.19 ns, 34 ends      -1.32 ns, 75 ends
slew / capacitance, slow        154 / 74 pins          25 / 45 pins
capacitance, typ                36 pins                26 SRAM output pins
fanout                          1 pin                  1 pin
routing, LVS, antenna           pass                   pass
DRC                             pass                   not run
power                           179.5 mW               180.0 mW
IR drop, VDD / VSS              0.59% / 0.62%          0.59% / 0.62%
wire, vias                      7.88 m, 940,977        7.90 m, 947,720
=============================== ====================== ======================

The worst setup path of run 11e runs from the timing loop's integrator
to position_base. Read again for run 12, 4.5 ns of it are 37 rebuffer
cells in series that the ECO stage's setup repair had inserted, and
1,171 cells of run 11e sat in such chains of four or more. The ECO
stage repairs setup in func only. Recovery from core_rst_n in shift
became worse (75 endpoints on the reset tree), and the shift setup item
now ends at an antenna diode on a net that core_rst_n reaches. Neither
was repaired or studied in this run. The fanout item is the root buffer
of the solver's row clock tree, which the tree builder gave 16 loads.

6. Not done or not checked
==========================

No sign-off ran on the commits after the ones named in section 1, so the
shifted result port words, the single-source registers and the solver's
size round have no layout. The tree stage's choice of a net for each SRAM
clock pin does not count the wire to the pin, which left delay-buffer
SRAMs 0 and 2 clocked 2 ps after their earliest capture registers at the
fast corner (``make clock-report`` on run 11). The current-density
script ran on run 11's sign-off currents, not on run 11e's. The run 11e
figures in section 5's first table are the stage's own, the rest are
sign-off's.

The routed layouts of run 11 and run 11e are shown below.

.. image:: routed_run11.png
   :width: 480

.. image:: routed_run11e.png
   :width: 480

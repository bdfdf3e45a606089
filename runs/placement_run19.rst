.. ======================================================================
.. placement_run19.rst   run 19, lane strobes kept inside each lane
.. ======================================================================

=====================================
Run 19: lane strobes inside each lane
=====================================

1. Run
======

Run 19 places the RTL of commit ea0e8c4 with the flow of the same commit,
from a clean clone: ``make dpl THREADS=4``, then ``make grt THREADS=4``
for the tree and global routing. The paths were read with
``scripts/report_paths.tcl`` on the placed database (func,
slow_1p08V_125C, ideal clocks, scan flops, clock gates, 5% OCV and the
250 ps uncertainty).

2. Cause and fix
================

All 41 failing endpoints of run 17 were in the lanes' first-order sum 1
and plain sum 4 (-0.42 ns, TNS -22.4 ns). In its placed database these
paths start at the solver's fixed_valid register. The load decode of
fixed_valid and fixed_result_target depends on solver signals alone, so
flat synthesis built it once for the three lanes, and single-strength
NOR, NAND and inverter cells drove nets across the whole lane field
(1.0, 1.9 and 1.4 ns). The decode then met sums_clear and fanned out to
the selects of every lane.

The solver now also gives the clear and the load strobe one cycle ahead,
and each lane registers its own copy on its gated clock, whose enable
takes the early strobes as well. The lanes' clocks come from separate
gate cells, so synthesis keeps three copies (18 flops). No cycle count,
latency or result changed. The assertion load_copies holds every copy to
the solver's strobes in every cycle, and it failed in the workload run on
a copy of the RTL without the early load strobe in the lane clock's
enable. All 12 bench runs and the 18 lane-count cases pass.

3. Results
==========

The placed and routed-estimate figures are listed in the following table
(func, slow_1p08V_125C).

================================== ============== ==============
Figure                             Run 17         Run 19
================================== ============== ==============
RTL commit                         00d4b34        ea0e8c4
synthesized cells                  103,038        103,804
setup WNS, placed (ns)             -0.42          -0.04
setup TNS, placed (ns)             -22.4          -0.04
endpoints under 0 ns, placed       41             1
setup WNS / TNS after the tree     -0.22 / -2.5   -0.35 / -3.1
setup WNS / TNS at global route    -1.48 / -276   -1.52 / -222
hold buffers, tree and global      1,483 and 737  1,622 and 764
route
global-route overflow              0              0
utilization after placement        54%            54%
================================== ============== ==============

The one failing placed endpoint is u_mask.sum_scaled[9] at -0.04 ns,
which had +1.58 ns in run 17. The mask RTL is unchanged; ABC mapped that
adder differently on the changed flat netlist. The worst endpoints
after it are in the solver and the packet detector, at +0.01 ns. The
paths that the specification names are listed in the following table.

================================== ========== ==========================================
Path                               Slack      Worst pair
================================== ========== ==========================================
chip-buffer read                   +0.26 ns   chip-buffer SRAM 0 to read_register[0][25]
delay-buffer read                  +1.44 ns   delay-buffer SRAM 2 to read_register[2][13]
EVM accumulator                    +1.97 ns   lane 1 energy_sum[0] to evm_sum[47]
timing loop                        +0.16 ns   lag_valid to chip_count[2]
================================== ========== ==========================================

Flat cells grow by 766 (0.7%): the 18 flops, and a select gate for each
loaded sum bit in every lane where the merged select had served three.
The cells per unit are listed in the following table (``make
synth-units`` on commit ea0e8c4; each unit synthesized alone, so the sum
exceeds the flat netlist).

==================== ======== ======== =======
Unit                 Estimate Cells    Flops
==================== ======== ======== =======
capture              800      486      145
delay buffer         900      2,027    308
timing loop          3,000    9,270    912
packet detector      1,200    8,534    1,342
carrier loop         1,500    5,379    483
reference receiver   4,000    10,377   2,060
chip buffer          1,000    2,103    594
fit lanes (3)        9,000    25,206   2,439
solver               3,500    32,411   5,771
spectral mask        2,500    7,350    1,247
control and host     1,500    6,832    1,196
crossing             750      259      258
top level            0        23       4
flat netlist         31,000   103,792  16,730
==================== ======== ======== =======

The flat count of the unit run (103,792) leaves out the 12 cells that
``make synth`` counts as well (103,804). The placed layout is shown
below (``make build/evm_analyzer/placed.png``).

.. image:: placed_run19.png
   :width: 480

4. Open
=======

The size check still fails (103,804 against 93,000). Setup after global
routing is -1.52 ns, and its worst endpoints were not read in this run.
Run 19 was not routed.

.. ======================================================================
.. route_run32.rst   run 32: clock gates and folded inverters in synthesis
.. ======================================================================

==========================================================
Run 32: synthesis for size, and the whole flow again
==========================================================

1. Run
======

Run 32 uses the RTL of commit d40c8b3, the RTL of run 31, and the flow of
commit af058da on branch size, whose synthesis gains two steps for size
(section 2). Main does not hold that flow yet.
Every stage ran again from a clean build folder in a clone of that
commit (``make route gds views THREADS=8``). The run was stopped in its
first detailed-route stage, whose route did not converge over the
delay-buffer macros (section 4), so it has no sign-off. Sign-off's size
check alone ran on its synthesis (section 2).

2. Synthesis
============

Sign-off's size check allows 1.5 times the locked limit of 62,000 cells
(93,000). Run 31's netlist had 103,580 (buffers and ties aside), so the
check stayed open. Two steps were added to synthesis, and the RTL was
left as it is.

* Clock gates. Before the flops are mapped, Yosys's clockgate pass puts
  one sg13g2_slgcp_1 in front of each set of at least 16 registers that
  share a clock and an enable, and the registers lose their hold
  multiplexers. After mapping, each such gate gets scan_en on its test
  enable (SCE), as the RTL's clock_gate wrapper has it, and a name after
  the unit of its registers (for example u_solver.u_divider.clock_gate_1).
* Folded inverters. ABC maps the logic between flops and sees a flop's
  output in one polarity only, and its delay mapping leaves many gate and
  inverter pairs. scripts/post_map.py removes each sg13g2_inv_1 that
  one of three rules can take: a flop whose Q feeds it becomes an
  sg13g2_dfrbp_1 and drives the inverter's loads from Q_N; a gate whose
  only load it is becomes its complement (nand2 and and2, nor2 and or2,
  xor2 and xnor2, a21oi and a21o, nor2b and nand2b, and the three- and
  four-input pairs); a single nand2, nor2, and2, or2 or nand3 that it
  drives takes it on an inverting input (nand2b, nor2b, nand3b). The
  script proves each rule from the Liberty functions before it changes
  anything, and ``make test-post-map`` holds it to a netlist of nine
  cells and three bad inputs.

The cell counts of the flat synthesis on the same RTL, as Yosys's stat
counts them, are listed in the following table. The first three rows are
trials from one saved generic netlist (the flow's script up to flop
mapping), the last is the flow of commit af058da.

========================================== ======== ============ =========
Synthesis                                  Cells    Clock gates  sg13g2_inv_1
========================================== ======== ============ =========
flow of run 31                             103,654  129          11,507
clock gates for sets of 4 registers        93,786   299          10,000
clock gates for sets of 16 registers       94,553   234          10,153
sets of 16, then inverters folded (run 32) 88,085   234          3,560
========================================== ======== ============ =========

In run 32 the folding took 6,453 inverters: 3,321 behind flops, 2,792
after gates with a complement and 340 before gates with an inverting
input. Sign-off's size check counts 88,073 cells and passes.

The counts per unit (``make synth-units``, each unit alone, with the
same steps) are listed in the following table.

==================== ======== ======== ======
Unit                 Estimate Cells    Flops
==================== ======== ======== ======
capture              800      191      145
delay buffer         900      1,726    308
timing loop          3,000    8,137    912
packet detector      1,200    6,376    1,342
carrier loop         1,500    4,590    483
reference receiver   4,000    7,135    2,060
chip buffer          1,000    1,872    594
three fit lanes      9,000    23,848   2,439
solver               3,500    29,780   5,771
spectral mask        2,500    6,934    1,247
control and host     1,500    4,789    1,196
crossing             750      259      258
top level            0        23       4
flat netlist         31,000   88,073   16,730
==================== ======== ======== ======

The outline stays as it was fixed at RTL freeze. The smaller netlist fills
49.7% of the core at global placement (cells 1,870,256 um2, macros
921,159 um2) against the 53 +- 3% of freeze, which the floorplan check
now lists as open, with the cell count.

3. Stages
=========

The stage figures of run 32 are listed in the following table with run
24's, the last whole run of the old synthesis on the same RTL (func,
slow_1p08V_125C, the flow's estimates; hold is the worst of the slow and
fast corners).

========================== ================== ==================
Stage                      Run 24             Run 32
========================== ================== ==================
placed (ideal clocks)      0.00               -0.08, TNS -0.09
tree                       -0.83, TNS -5.7    -0.52, TNS -5.6
hold buffers of the tree   1,377              2,924
global route               -2.06, TNS -333    -1.39, TNS -260
global-route overflow      0                  0
first detailed route       2 violations       270 violations
========================== ================== ==================

Placement used 52% of the core after repair (59% after the tree).
scripts/report_paths.tcl on the placed database gives the named paths
these slacks: chip-buffer read +0.16 ns, delay-buffer read +1.18 ns, EVM
accumulator +3.57 ns and timing loop +0.72 ns; the worst path is the
solver's word-file read (file_read_data[20], -0.08 ns). The tree's hold
repair doubled against run 24: the clock gates that synthesis added
delay their registers' clocks behind an extra cell, against launches
on ungated branches.

The scan flush (eight chains, 7,133 bits each, 0 mismatches) and the
four-state run (no control output unknown after reset) pass on the
netlist of the scan-stitching stage of a clone of commit 7dd93e7 (the
same synthesis, placed at 4 threads), with the new clock gates and the
flops that drive Q_N. A Yosys equivalence probe of the netlist before
and after the inverters were folded (equiv_simple -seq 2 after
async2sync) proved 8,788 of its 101,304 points, with none failing,
before its hour ran out; it is no proof of the whole netlist.

4. Route over the delay-buffer macros
=====================================

The first detailed route did not converge: 29,841 violations after its
first pass, 604 after the fourth and 270 after the sixteenth, against
125 and 2 in run 24. Every one of the 270 lies over or at the edge of
the delay-buffer macros at x = 50 to 470 um, y = 300 to 440 um (macro
gen_macro[2] spans 30 to 627 um by 310 to 429 um): 166 TopMetal1
spacing and short items against the grid's VDD and VSS straps, 75
Metal4 shorts against the macros' obstructions and supply pins, and 11
Metal5 shorts. The nets are mostly the spectral mask unit's
(sample_i, sample_q, sum_scaled) and the capture's live_q. The first
antenna round's route ended near 490.

Placement put the mask unit's registers on both sides of that macro row:
a tenth of them lie below y = 238 um in run 32, against 540 um in run 31,
and 280 of its named cells lie south of y = 430 um, against 30. Global
routing on the databases of the global-route stage then took 73 nets
across the delay-buffer macros on TopMetal1, the only layer over them,
against 33 in run 31. TopMetal1 wires are 1.64 um wide at a 2.28 um
track pitch, so only every other track can carry one, which the global
router does not know; with a TopMetal1 adjustment of 0.575 (half the
tracks, less the 0.15 of the other upper layers) it still took 71. The
Metal4 shorts show nets that come down from TopMetal1 at the macro's
edge with no room outside it.

The first antenna round routed again and ended at 616 violations after
its passes. Run 32 was stopped there, in its first detailed-route stage.

5. Trials on the route over the delay-buffer macros
===================================================

Each trial below ran outside make in a copy of run 32's build, from its
database of the power-grid stage, with 3 to 5 threads, and was judged at
placement (setup in func at slow_1p08V_125C, ideal clocks,
scripts/report_paths.tcl) and by global routing with the grid's
blockages over the macros (nets with TopMetal1 guides over the
delay-buffer macros). None of them was committed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup (ns)
     - TNS (ns)
     - Nets over the macros
   * - run 32, placed database
     - -0.08
     - -0.09
     - 85
   * - 32a: mask registers held to x 10 to 330 um, y 440 to 1,280 um
       during global placement
     - stopped in legalization (DPL-0036)
     -
     - not run
   * - 32b: as 32a, the region removed before legalization
     - -1.45
     - -22.4
     - not run
   * - 32c: as 32b, region x 10 to 420 um, y 440 to 1,400 um
     - -1.03
     - -15.1
     - not known: global routing still removing overflow after 22
       passes, and stopped
   * - 32d: as 32c, with timing-driven global placement
     - -5.75 after repair
     - -212.8
     - not run

A region holds only the mask unit's registers, since synthesis leaves the
combinational cells without a unit name, so those cells end up outside
it and the mask's own adder paths (u_mask.cumulative) fail by up to
1.03 ns. Legalization fails on cells that lie inside a region without
belonging to it (32a), and a region over the whole north of the core
stops global placement, since every other cell then has to fit south of
it (GPL-0301, 219% utilization). The solver's word-file read
(file_read_data) moves between -0.08 and -1.45 ns from one placement to
the next on the same netlist. None of the regions was kept.

The TopMetal1 tracks were the other cause found. On the LEF's 2.28 um
pitch a 1.64 um wire needs 1.64 um of space, so two neighbouring tracks
never both hold a wire, and the global router counts twice the tracks
that the detailed router can use. Laid at 3.28 um (width plus spacing),
the tracks of run 32's global-route database gave 62 nets over the
macros instead of 73, with no overflow and the same total wire length
(10.06 m). Commit a68db04 lays them so in the floorplan stage, and run
33 is the whole flow again with it (runs/route_run33.rst).

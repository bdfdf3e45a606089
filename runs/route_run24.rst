.. ======================================================================
.. route_run24.rst   runs 24 to 27: rebuffer chains, tree change, mapping
.. ======================================================================

==================================================
Runs 24 to 27: rebuffer chains, tree, ABC mapping
==================================================

1. Runs
=======

Five pieces of work are recorded here. All of them use the RTL of
commit d40c8b3, the RTL of main.

* Trials 24a and 24b: the fix stage alone, outside make at 4 and 3
  threads, on run 21's rerouted database (the database that run 22's fix
  stage started from), each with one change to the stage's first setup
  pass.
* Run 24: a whole route of main at commit 58050d6 (tree stage of commit
  f6c1198) from a clean clone, ``make route gds views THREADS=8``. The fix
  stage of commit 1fecd76 (trial 24b's) was pulled into the clone before
  make reached that stage.
* Run 25: synthesis with another ABC script (commit 667b56a), stopped
  after placement and reverted (commit 685a481).
* Run 26: run 21's database up to the reroute, trial 24b's fixed
  database, then make from the faults stage on (``make route gds views
  THREADS=7``) at commit 685a481, and the whole sign-off with
  ``--record``.
* Run 27: run 26's build with the fix stage of commit ec86074 (its func
  setup passes aim at +0.2 ns), so that make ran the fix stage again
  from run 21's rerouted database and every stage after it
  (``THREADS=8``), and the whole sign-off with ``--record``.

2. Rebuffer chains in the fix stage
===================================

In run 22 the fix stage's setup pass (5% of the failing endpoints, with
buffering) strung eleven sg13g2_buf_1 rebuffer cells in a row onto the
path from fetch_sample[3] to the delay buffer's held_index[1], each
driving under 0.01 pF. On the routed wires they made 1.2 ns of the worst
path of run 22 (-0.178 ns). remove_buffers merges nets, and a merge
inside the stage's incremental global route stopped the router with
GRT-0703 (run 22's record), so the chains could not be removed that way.

Two changes were tried on the same database, each through the stage's
own detailed route, antenna rounds and extraction. The figures are the
stage's own (func, slow_1p08V_125C; hold at fast_1p32V_m40C).

================================== ========== ======== ===== ========= =====
Fix stage                          Setup (ns) TNS (ns) Ends  Hold (ns) Slew
================================== ========== ======== ===== ========= =====
run 22 (chains left in)            -0.178     -7.6     73    +0.045    0
trial 24a (setup pass sizes only)  -0.133     -4.7     72    +0.045    0
trial 24b (chains bypassed)        -0.090     -2.4     67    +0.045    0
run 27 (as 24b, aim +0.2 ns)       -0.077     -0.2     5     +0.040    0
================================== ========== ======== ===== ========= =====

Trial 24b keeps buffering in the setup pass and then takes out every
series chain of three or more rebuffer cells that the pass created: the
loads of the chain's last net move onto the net that feeds its first
cell, and the chain's cells and nets are deleted. No net is merged, and
the incremental global route ran through. It took out two chains (21
cells), and a sizing pass followed. Commit 1fecd76 makes this the fix
stage of the flow.

The worst path of trial 24b is the same path without the chain: from
fetch_sample[3] to held_index[1], 7.6 ns of logic through an adder and
a comparison at slow_1p08V_125C, and the launch clock 0.39 ns later
than the capture clock. It is the delay buffer's index path, which the
RTL and the tree, not the fix stage, would have to shorten.

The stage's estimate read +0.006 ns at its end in run 22 and in trial
24b, and its extraction after the route -0.178 and -0.090 ns; in trial
24a -0.032 ns read -0.133 ns. Commit ec86074 makes the func setup
passes aim at +0.2 ns, twice that gap. Run 27 is that stage on the same
database: sizing reached +0.037 ns on the estimate, not +0.2 ns, and the
stage's extraction read -0.077 ns on 5 endpoints (TNS -0.2 ns). The
held_index paths pass; the worst path is now u_mask.input_sum[3] to
sum_scaled[9], where an sg13g2_o21ai_1 drives 0.10 pF with a 1.46 ns
edge (1.21 ns of delay). The slow-edge pass had not buffered that net,
because the path was not failing when the pass ran.

Trial 27b ran the stage of run 27 with the slow-edge pass taking every
path under +0.2 ns instead of every failing path (72 nets buffered
against 48). Its extraction read -0.127 ns on 6 endpoints and hold at
fast_1p32V_m40C fell to +0.001 ns, so the change was not kept.

3. Run 24: whole route with the tree change
===========================================

The stage figures of run 24 are listed in the following table, with
run 21's (same RTL and placement, older tree and fix stages).

========================== ================= =================
Stage (func, slow)         Run 21            Run 24
========================== ================= =================
placed (ideal clocks)      0.00              0.00
tree                       -0.83             -0.83
global route               -1.84, -306       -2.06, -333
first route, extracted     -2.06, 341 ends   -1.93, 373 ends
ECO repair, estimate       -0.03             -0.03
reroute, extracted         -0.96, 154 ends   -2.62, 456 ends
fix stage                  -0.599, 103 ends  -0.188, 68 ends
========================== ================= =================

Global routing had no overflow. The tree stage moved the registers that
lay over 500 um from their leaf buffer: five registers, one of them
(u_solver.rate[0]) onto a leaf buffer of its own, which the tree stage
of run 22 left up to 885 um away.

The reroute of run 24 came out 1.7 ns worse than run 21's on the same
placement. Its worst path (u_mask.input_sum[11]) runs from live_q[1]
through an sg13g2_o21ai_1 at (77.8, 275.9) um whose net reaches its two
loads at (184.8, 472.5) and (212.2, 476.3) um with 0.26 pF of wire, a
3.9 ns edge and 3.0 ns of delay: a detour several times the 335 um
between the pins, which the ECO stage's placement estimate did not
foresee. The fix stage buffered 75 such nets (48 in run 22), bypassed one
rebuffer chain (8 cells) and changed 719 cells, and ended at -0.188 ns
with 2 slew and 2 capacitance misses and 29 route violations, which the
faults stage took on. Run 24 was stopped in the faults stage: its slack
was worse than trial 24b's on run 21's database, and there was time for
one more whole sign-off only, so the tree change has no sign-off of its
own; runs 26 and 27 keep run 21's tree.

As a diagnostic only (not sign-off's clocks check), OpenSTA read run 24's
fixed database with the fix stage's extraction at typ_1p20V_25C
(capacitance unscaled), the func constraints and propagated clocks, and
listed every register clock pin over 150 ps. On trial 24b's database
(run 21's tree) the same script finds pass_chips[4] and pass_chips[7] at
173.1 and 172.3 ps, where sign-off found 172.5 ps on run 22. On run 24's
database it finds no pin over 150 ps; the worst is
gen_lane[2].u_lane.input_word[26] at 124 ps.

4. Sign-off
===========

Run 26's whole sign-off (``signoff run signoff/evm_analyzer.toml -j 7
--record``, 88 minutes, while run 27's fix stage and trial 27b ran
beside it) ended with the verdict SIGNOFF OPEN: 26 checks pass, and
size, slack and clocks are open on their pending rows. Its figures are
listed in the following table with run 22's.

=============================== ========================= =========================
Check                           Run 22                    Run 26
=============================== ========================= =========================
setup, func, slow               -0.178 ns, 73 ends        -0.090 ns, 67 ends
setup TNS, func, slow           -7.65 ns                  -2.40 ns
setup, func, typ / fast         +1.74 / +2.67 ns          +1.75 / +2.67 ns
setup, shift, slow / typ / fast +0.19 / +1.80 / +2.67 ns  +0.19 / +1.80 / +2.67 ns
hold, slow / typ / fast         +0.117 / +0.087 /         +0.116 / +0.087 /
                                +0.045 ns                 +0.045 ns
slew, capacitance, fanout       none over                 none over
clock pin slew, typ             2 pins, 172.5 ps          2 pins, 172.5 ps
routing, antenna, LVS, DRC      pass                      pass
RTL comparison, equivalence     pass                      pass
power                           185.7 mW                  185.7 mW
IR drop, VDD / VSS              0.64% / 0.62%             0.64% / 0.62%
coverage, lines / branches      pass                      99.2% / 98.4%
mutants, all / control          pass                      28 of 30 / 16 of 20
size, buffers and ties aside    103,580                   103,580
=============================== ========================= =========================

Run 27's whole sign-off (``-j 9``, 90 minutes, beside a trial of the fix
stage) also ended SIGNOFF OPEN, with the same 26 checks passing and the
same three open. Its figures are listed in the following table.

=============================== =========================
Check                           Run 27
=============================== =========================
setup, func, slow               -0.077 ns, 5 ends
setup TNS, func, slow           -0.224 ns
setup, func, typ / fast         +1.80 / +2.67 ns
setup, shift, slow / typ / fast +0.16 / +1.80 / +2.67 ns
hold, slow / typ / fast         +0.115 / +0.086 / +0.040 ns
slew, capacitance, fanout       none over
clock pin slew, typ             2 pins, 172.5 ps
routing, antenna, LVS, DRC      pass
RTL comparison, equivalence     pass
power                           185.7 mW
IR drop, VDD / VSS              0.64% / 0.62%
coverage                        pass
mutants, all / control          pass
size, buffers and ties aside    103,580
=============================== =========================

Its worst path runs from u_mask.input_sum[3] to sum_scaled[9] (section
2). The routed layout of run 27 is shown in the following picture
(``make route-image``).

.. image:: routed_run27.png
   :width: 600

The six survivors of the mutants check are those listed in the
testbench's record: the solver adder's exponent constant and the CCK
slot sample bit 6 over all modules, and four control mutants (the
detector's plateau choice and peak match, the solver's requested_single
and bit 15 of SKIPPED). The check passes its bars with them.

5. Project checks
=================

The project's own checks ran on run 26's databases after its sign-off,
and the clock report, floorplan check, scan flush and four-state run on
run 27's with the same results.
The scan flush passes on the final netlist (eight chains, 7,133 bits
each, 0 mismatches), and the four-state run leaves no control output
unknown after reset. The clock report puts every SRAM clock pin ahead of
its capture registers, by 261 ps or more at slow_1p08V_125C and 109 ps
or more at fast_1p32V_m40C (the tree of run 21). The current-density
script gives 24.8% of the LEF limit (31.0% at 1.25 times) on the sign-off
currents, and 24.3% on TopMetal2 beside a VDD tap. The floorplan check is
open only on the cell count (103,642 against 31,000 +- 10%).

6. Synthesis with the &nf mapper (run 25)
=========================================

The size check counts the synthesised netlist. The flat synthesis maps
with ABC's script ``strash; dch; map -B 0.9; topo; stime -c; upsize -c;
dnsize -c`` at the core period. Other scripts were run on the RTL of
d40c8b3 (flat synthesis only, cells as counted by Yosys's stat):

=============================================== =======
ABC script                                      Cells
=============================================== =======
flow's script (map -B 0.9)                      103,654
map without -B                                  106,230
map -a (area only)                              102,683
dc2 before dch, then the flow's mapping         101,451
fraig, dc2, &dch, &nf (Yosys's own script for
a Liberty and a delay target), then sizing      88,482
=============================================== =======

The &nf mapper gave 88,482 cells, under sign-off's ceiling of 93,000,
with 2,601 inverters where map gives 11,507. Its delay target made no
difference (the same count at 4,132 ps, 8,264 ps and none). Run 25
placed it (commit 667b56a) with the flow of main: after the placement
repair setup stood at -3.30 ns (TNS -455.7 ns) against 0.00 ns with the
flow's script, on the delay buffer's fetch_sample, the solver's divider
remainder and cascade_0, and theta_sum. That is far outside the -0.41 ns
of the specification, so run 25 was stopped at placement and the script
reverted (commit 685a481). Size stays open.

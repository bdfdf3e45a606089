.. ======================================================================
.. route_run21.rst   runs 21 and 22, routed RTL of d40c8b3
.. ======================================================================

=====================================
Runs 21 and 22: routed RTL of main
=====================================

1. Runs
=======

Run 21 routes the RTL of commit d40c8b3 (the divider change) with the
flow of commit 47b1e35, from a clean clone: ``make route gds views
THREADS=8``. It is the first routed run with the fitted layer RC of
commit 302e9b5 that reached the end. Three flow changes are new against
run 18:

* the tree stage bounds its move of registers off trunk nets to 60 um,
  and a register with no leaf net within that distance gets a leaf buffer
  of its own (11 registers moved, 5 of them onto buffers of their own)
* the faults stage gives a net that is still at fault after one round a
  new global route as well as a new detailed route
* the fix stage's first setup pass may insert buffers as well as size
  cells

Run 22 continues run 21's rerouted database with the fix stage of commit
4f9a6d6, which puts an sg13g2_buf_4 beside the driver of every net on a
failing path whose edge is slower than 1 ns. The fix stage of run 22 ran
outside make at 4 threads from run 21's rerouted database, and make then
took the copy from the faults stage on (8 threads). The whole sign-off
(``signoff run signoff/evm_analyzer.toml -j 10 --record``) and the
project's own checks ran after it.

2. Stages
=========

The figures of each stage are listed in the following table (func,
slow_1p08V_125C). Hold is the fast corner's on the extracted stages and
the stage's own worst figure otherwise. The tree and global-route figures
are the flow's estimates, the others its extraction with the kit's rules.

========================== ========== ========== ======= ========= =====
Stage                      Setup (ns) TNS (ns)   Ends    Hold (ns) Slew
========================== ========== ========== ======= ========= =====
placed (ideal clocks)      0.00       0.00       none    none      none
tree                       -0.83      -5.7       none    +0.05     none
global route               -1.84      -306       none    +0.05     none
first route, extracted     -2.06      -146       341     -0.041    60
ECO repair, estimate       -0.03      -0.1       7       +0.050    0
reroute, extracted         -0.96      -48.3      154     -0.040    3
fix stage, run 21          -0.599     -19.8      103     +0.018    0
fix stage, run 22          -0.178     -7.6       73      +0.045    0
========================== ========== ========== ======= ========= =====

Global routing had no overflow. The first detailed route took 24 minutes
(48 in run 18) and ended with 22 violations, which the ECO stage's
reroute cleared. Every later route ended clean, so the faults stage had
nothing to route in either run. On the placed database (``make dpl``,
ideal clocks) the paths that the specification names have these slacks:
chip-buffer read +0.30 ns, delay-buffer read +1.35 ns, EVM accumulator
+1.59 ns and timing loop +0.33 ns.

Run 21's worst path after the fix stage ran from the packet detector's
multiply_step[3] to square_q[17]. Its last gate but one, an
sg13g2_nand3_1, drove 0.13 pF of wire round a chip-buffer SRAM row from
(579, 953) um to its load at (636, 1,195) um, with a 1.73 ns edge and
1.46 ns of delay. The edge is under the 2.5 ns limit, so repair_design
left the net, and the fix stage's setup pass did not rebuffer it. The
new pass of run 22 found 48 such nets on failing paths and buffered each
one. The setup pass that followed (5% of the failing endpoints, with
buffering) brought the estimate from -0.85 ns to -0.15 ns, and the last
sizing pass to +0.006 ns. On the routed wires this reads -0.178 ns.

The worst path of run 22 runs from fetch_sample[3] to the delay buffer's
held_index[1]. It passes eleven sg13g2_buf_1 rebuffer cells in a row
(1.2 ns), which the fix stage's own setup pass put there. A trial that
removed such chains after that pass (the flow's remove_rebuffer_chains)
stopped with GRT-0703 inside the incremental global route, so chains are
still left in.

3. Sign-off
===========

Run 21's whole sign-off was ended by the kernel's out-of-memory killer
during DRC, while run 22's sign-off and a fix-stage trial ran beside it.
Every other check had finished. Run 22's whole sign-off ran to its end
in 83 minutes with the verdict SIGNOFF FAIL: 25 checks pass, electrical
fails, and size, slack and clocks are open. Its figures are listed in the
following table, with run 21's where that check finished.

=============================== ====================== ====================== ======================
Check                           Run 18                 Run 21                 Run 22
=============================== ====================== ====================== ======================
setup, func, slow               -0.645 ns, 86 ends     -0.599 ns, 103 ends    -0.178 ns, 73 ends
setup TNS, func, slow           -11.0 ns               -19.8 ns               -7.65 ns
setup, func, typ / fast         +1.92 / +2.75 ns       not read               +1.74 / +2.67 ns
setup, shift, slow              +0.28 ns               passes                 +0.19 ns
hold, slow / typ / fast         +0.164 / +0.108 /      passes                 +0.117 / +0.087 /
                                +0.048 ns                                     +0.045 ns
slew, slow                      5 pins (2.89 ns)       none                   none
capacitance, slow               1 pin (64.6 fF, SRAM)  1 pin (324 fF, buffer) none
clock pin slew, typ             16 pins, 299 ps        2 pins, 172.5 ps       2 pins, 172.5 ps
routing                         1 Metal5 short         pass                   pass
RTL comparison                  28 registers           pass                   pass
antenna, LVS                    pass                   pass                   pass
DRC                             pass (0)               not finished           pass
power                           186.9 mW               not recorded           185.7 mW
IR drop, VDD / VSS              0.62% / 0.60%          0.64% / 0.62%          0.64% / 0.62%
size, buffers and ties aside    102,980                103,580                103,580
mutants (run's own bench)       27 of 30               pass                   pass
=============================== ====================== ====================== ======================

The electrical check of run 22 fails only because the pending row for
slew and capacitance matched nothing: both limits are met. The row is
removed. The routing and RTL checks of run 21 failed the same way on the
rows of run 18, which were removed before run 22's sign-off, and both
pass in run 22.

The two clock pins over the limit are pass_chips[4] and pass_chips[7].
They share a leaf net of the solver's window clock with three solver
registers, and the leaf buffer stands between the two groups, 824 and
885 um from the pair and 535 to 564 um from the three. The tree stage
moves a leaf buffer only where its registers lie close together, so this
one stayed. Commit f6c1198 moves every register over 500 um from its
leaf buffer to the nearest other leaf of its tree within 60 um, or onto a
leaf buffer of its own, as it already did for registers on trunk nets.
No other register of run 22 lay over 380 um from its leaf buffer. On run
21's placement the tree stage then moved the pair to a leaf 11 and 50 um
away and put the three on one new buffer. That change has not been
routed.

4. Project checks
=================

The project's own checks ran on run 22's databases. The clock report
(on the tree stage's database, the same in both runs) puts every SRAM
clock pin ahead of its capture registers, by 261 ps or more at
slow_1p08V_125C and 109 ps or more at fast_1p32V_m40C. The scan flush
passes on the final netlist (eight chains, 7,133 bits each, 0
mismatches), the four-state run leaves no control output unknown after
reset, and the floorplan check is open only on the cell count (103,642
against 31,000 +- 10%). The current-density script gives 24.8% of the LEF
limit (31.0% at 1.25 times) on the sign-off currents, on a Metal1 rail,
and 24.3% on TopMetal2 beside a VDD tap. Run 21's checks gave the same
figures.

The tree stage of commit f6c1198 was run on run 21's placement through
global routing (run 23, not recorded in its own file). After the tree,
no register lies over 376 um from its leaf buffer, where run 22 had five
between 535 and 885 um. Global routing had no overflow, and its setup
estimate was -2.06 ns (TNS -333 ns) against run 21's -1.84 ns (TNS
-306 ns), with the same tree-stage figure (-0.83 ns). Its clock slews
have not been measured on routed wires.

5. Open
=======

Run 22 leaves these items open, each on the pending list:

* func setup at slow_1p08V_125C, -0.178 ns on 73 endpoints (TNS -7.65 ns),
  behind a rebuffer chain that the fix stage itself inserts
* clock pin slew on 2 registers of the solver's window clock (172.5 ps at
  typ), left on a trunk net
* size (103,580 against 93,000)

The tree-stage change for the clock pins has been run through the tree
stage only, and a fix stage that inserts no rebuffer chains has not been
found.

The routed layout of run 22 is shown below (``make route-image``).

.. image:: routed_run22.png
   :width: 480

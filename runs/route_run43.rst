.. ======================================================================
.. route_run43.rst   run 43: main's RTL from a clean build folder
.. ======================================================================

=====================================
Run 43: main's RTL, clean build
=====================================

1. Run
======

Run 43 is the whole flow from an empty build folder on main's RTL (last
RTL change d6a69be), started at commit bbb6eb0 with ``make gds
THREADS=12`` at 14:21 UTC on 2026-12-30. The flow's later commits
9604a0f and 4d46832 (the limits stage's report reader and buffer
removal, the default of 12 threads) were taken into the run's checkout
before its eco stage; they change only eco_lib.tcl and eco_route.tcl
among the stage inputs up to there, by new procedures that the earlier
stages do not call, so every stage of the run takes the inputs of commit
4d46832.

The run stopped with its session in the limits stage, during the
extraction after that stage's route, so the limits stage wrote no
database. It was not resumed, because main's RTL changed at commit
e12c15f (the timing loop's carrier turn detector), and run 44 lays out
that RTL. Its faults stage, the GDS, the views and a whole sign-off have
not run, and this record gives no layout picture.

2. Figures so far
=================

Synthesis gave 109,125 cells (Yosys stat, buffers and ties included).
The tree stages inserted 1,427 and 423 hold buffers, and the design
reached 56% utilization placed and 61% after the tree. The flow's
figures are listed in the following table (ns; setup at
slow_1p08V_125C, from each stage's log).

=========================== ======== ======== ========= ========== ==========
Stage                       Mode     Setup    Setup TNS Hold       Router
                                                        slow, fast violations
=========================== ======== ======== ========= ========== ==========
detailed placement          func     -0.87    -1.57                none
after the tree              func     -0.99              +0.05
global route                func     -2.47    -516.08   +0.05      0 overflow
first detailed route        func     -2.685   -246.6    -0.011,    0
                                                        +0.002
ECO repair (estimate)       func     -0.203   -0.4      +0.201,
                                                        +0.050
ECO repair (estimate)       shift    +0.002   0.0
full reroute                func     -1.276   -121.5    -0.042,    0
                                                        -0.042
full reroute                shift    -0.164   -0.6
fix stage (extracted)       func     -0.229   -8.3      +0.038,    0
                                                        +0.035
fix stage (extracted)       shift    +0.121   0.0
trim stage (extracted)      func     -0.152   -0.2      +0.038,    0
                                                        +0.035
skew stage (extracted)      func     -0.058   -0.1      +0.038,    0
                                                        +0.035
skew stage (extracted)      shift    +0.121   0.0
=========================== ======== ======== ========= ========== ==========

The limits stage read the timer's capacitance report with the input port
core_clk among its rows (295.56 fF against the stage's 285 fF), listed
it without a buffer, buffered 7 SRAM outputs and 4 cell outputs (11
buffers), and its route of the changed nets ended with no violation, so
no buffer was taken out again. This is the report row that stopped the
limits stage of the 4-thread build in FLW-0111.

Against run 42 (RTL d6468cd, the same flow up to its limits stage) setup
is worse at every stage: -1.51 ns at global route there, -0.134 ns after
the ECO repair and -0.796 ns after the full reroute. At global route the
worst path runs from fetch_sample[9] through 20 cells to delay-buffer
SRAM 2's A_MEN (-2.47 ns), with the flop's Q driving 0.28 pF at a slew of
1.76 ns, and the delay buffer's held_word registers follow within 0.2
ns (a report_checks on a copy of the grt database, 2 threads). The fix
stage leaves 64 func endpoints short of setup at slow_1p08V_125C, the
worst by 0.229 ns, with one capacitance violation; after the trim and
skew stages one func endpoint misses setup by 0.058 ns in the flow's
estimate, which a whole sign-off has not yet judged.

3. Open
=======

Run 43 ends here and gives no layout of any RTL on main. Its limits
stage read core_clk's report row as above. The stage's removal of a
buffer at fault found none to take out, so that removal has run only in
its own test (make test-limit-buffer).

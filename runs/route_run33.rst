.. ======================================================================
.. route_run33.rst   run 33: TopMetal1 tracks that the router can fill
.. ======================================================================

==================================================
Run 33: TopMetal1 tracks at 3.28 um
==================================================

1. Run
======

Run 33 uses the RTL of commit d40c8b3 and the flow of commit d27b246
on branch size: the synthesis of run 32 (runs/route_run32.rst, section
2), and TopMetal1 tracks laid at 3.28 um in the global-routing stage.
Its build folder holds run 32's databases up to the tree stage, whose
stage inputs are the same in both commits (make checked each stage's
hash); make (``make route gds views THREADS=8``) started at global
routing.

The tracks were first laid in the floorplan stage (commit a68db04). The
power grid's TopMetal1 straps moved with them and left Metal1 rails at
the west edge unjoined, so the grid stage stopped (PDN-0179, "Unable to
repair all channels"). Commit d27b246 leaves the floorplan's tracks and
the grid as they were and lays the new tracks at the start of global
routing, before any signal is routed.

2. Why the tracks
=================

TopMetal1 wires are 1.64 um wide and must stand 1.64 um apart. The LEF's
track pitch is 2.28 um, so two neighbouring tracks never both hold a
wire, and the global router counts twice the TopMetal1 tracks that the
detailed router can use. TopMetal1 is the only layer over the SRAMs, so
the error matters there: run 32's first detailed route left 270
violations, all over the delay-buffer macros (runs/route_run32.rst,
section 4). Tracks at 3.28 um, width plus spacing, can each hold a wire
next to its neighbours.

3. Figures
==========

The figures of run 33 are listed in the following table with run 32's
(func, slow_1p08V_125C, the flow's estimates; hold is the worst of the
slow and fast corners).

=============================== ==================== ====================
Stage                           Run 32               Run 33
=============================== ==================== ====================
placed; tree (one database)     -0.08; -0.52         -0.08; -0.52
global route, setup             -1.39, TNS -260      -1.55, TNS -283
global route, hold              +0.02                +0.04
global-route overflow           0                    0
TopMetal1 wire, first route     47,020 um            27,878 um
first route, after 4 passes     604 violations       222 violations
first route, after 16 passes    270 violations       6 violations
=============================== ==================== ====================

The 6 violations left after the first route are Metal4 and Metal5
spacing and shorts; none is on TopMetal1.

The detailed-route stage ended with 10 violations after its antenna
rounds (6 after the first route, 8 after the first round's route, 10
after the second's; no antenna net left). The ECO stage's figures on the
flow's extraction are listed in the following table with run 24's (ns;
hold at slow_1p08V_125C and fast_1p32V_m40C).

========================== ======== ======== ====== ======== ======== ====== ===== ====
Stage                      Mode     Setup    TNS    Ends     Hold     Hold   Slew  Cap
                                                             slow     fast
========================== ======== ======== ====== ======== ======== ====== ===== ====
run 24, routed             func     -1.931   -148.3 373      -0.001   -0.001 48    44
run 24, after ECO repair   func     -0.034   -0.1   4        +0.159   +0.050 0     0
run 24, after ECO repair   shift    -0.071   -1.3   33       +0.159   +0.050 0     0
run 33, routed             func     -1.564   -53.9  188      -0.002   -0.026 31    33
run 33, routed             shift    -1.495   -1,834 3,142    -0.002   -0.026 31    33
run 33, after ECO repair   func     -0.612   -1.5   8        +0.066   +0.050 0     0
run 33, after ECO repair   shift    -0.894   -1,733 5,202    +0.066   +0.050 0     0
========================== ======== ======== ====== ======== ======== ====== ===== ====

The shift-mode misses are the asynchronous reset. In scan mode
core_rst_n reaches every register's RESET_B through the reset
synchronizer's bypass, and set_max_delay of 8.0 ns with
-ignore_clock_latency bounds that path; the worst runs from the port
through the bypass and the repair's buffer tree to
u_solver.slope_busy/RESET_B, arriving at 8.62 ns against 7.73 ns (the
flop's recovery time taken off). The flow's timer starts the port at
5.23 ns: the input delay of 0 counts from the register whose clock
arrives nearest the mean, and that clock arrived at 5.20 ns
(runs/route_run34.rst, section 2). Sign-off timed the same path without
a miss in runs 28 to 31, whose mean latency was about 1 ns less. Run 24 had the same path at -0.670 ns on 766
endpoints before its ECO repair and -0.071 ns after it. In run 33 the
repair did not shorten it; the later stages repair both modes again.

The full reroute (commit d27b246's reroute stage, 8 threads) ended its
detailed route with 0 violations after 9 passes, and with 0 after each
of its three antenna rounds (34, 2 and 1 nets), no antenna net left and
59% of the core used. The fix stage's extraction of the rerouted
database gave the figures in the following table (ns).

========================== ======== ======== ====== ======== ======== ====== ===== ====
Stage                      Mode     Setup    TNS    Ends     Hold     Hold   Slew  Cap
                                                             slow     fast
========================== ======== ======== ====== ======== ======== ====== ===== ====
run 33, rerouted           func     -4.043   -103.4 182      -0.071   -0.115 14    29
run 33, rerouted           shift    -0.656   -296.3 1,507    -0.071   -0.115 14    29
========================== ======== ======== ====== ======== ======== ====== ===== ====

Run 24's reroute read -2.62 ns in func on 456 endpoints. The worst
slews of run 33 are 5.26 ns against the 2.51 ns limit on single nets,
weak drivers on long routes, which the fix stage's first pass buffers.
Run 33 was in its fix stage when stop 18 landed and was ended with it.
In the next stop make started again at the fix stage in the kept build
folder (``make route gds views THREADS=8``, commit d27b246) and ran the
later stages. Their figures on the flow's extraction are listed in the
following table (ns).

========================== ======== ======== ====== ======== ======== ====== ===== ====
Stage                      Mode     Setup    TNS    Ends     Hold     Hold   Slew  Cap
                                                             slow     fast
========================== ======== ======== ====== ======== ======== ====== ===== ====
run 33, fixed              func     -0.464   -2.9   20       +0.041   +0.009 0     0
run 33, fixed              shift    -0.335   -86.0  492      +0.041   +0.009 0     0
run 33, trimmed            func     -0.464   -2.1   15       +0.041   +0.009 0     0
run 33, trimmed            shift    -0.335   -85.7  490      +0.041   +0.009 0     0
run 33, skewed             func     -0.464   -1.3   11       +0.041   +0.009 0     0
run 33, skewed             shift    -0.329   -79.8  459      +0.041   +0.009 0     0
========================== ======== ======== ====== ======== ======== ====== ===== ====

The worst func path ends at the enable of the delay buffer's inferred
clock gate (u_delay_buffer.clock_gate_1/GATE): launched at 5.49 ns of
clock latency and closed against the gate's own clock pin at 4.02 ns, it
lost 1.47 ns to the tree. The shift misses are the reset, as above. Why
the tree was that deep, and the changes that followed, are in
runs/route_run34.rst.

The faults stage's route ended with 15 violations, all over the
delay-buffer macros (TopMetal1 spacing and shorts with the mask unit's
sample nets and a delay-buffer write-data net). GDS and views followed.

4. Logic and layout checks of sign-off
======================================

With timing known to miss, sign-off ran only its logic and layout
checks on run 33's final database and netlist (``signoff run
signoff/evm_analyzer.toml -j 8 --only
equiv,rtl,structure,crossings,routing,antenna,drc,lvs``, commit
d27b246). This is the first routed netlist of branch size, with clock
gates from synthesis and folded inverters, that sign-off compared with
the synthesized netlist and the RTL. The run took 99 minutes, most of
it the DRC deck (5,963 s) beside runs 34 and 35; its verdict was SIGNOFF
FAIL on routing, DRC and LVS.

=========== ======= ====================================================
Check       Verdict Items and notes
=========== ======= ====================================================
equiv       PASS    6 of 6; compared with scan_en = 0
rtl         PASS    7 of 7; 27 of 52,939 compare points rest on 20,000
                    random cycles (carrier loop product_low bits), the
                    rest proved
structure   PASS    7 of 7
crossings   PASS    7 of 7
antenna     PASS    1 of 1
routing     FAIL    4 of 8: 5 TopMetal1 spacing, 4 Metal4 shorts and 1
                    TopMetal1 short, all over delay-buffer SRAM 2
                    (x 277 to 316 um, y 318 to 430 um)
lvs         FAIL    10 of 11: the same 3 shorts (VSS with net40913, VDD
                    with u_mask.sample_q[6], _011132_ with
                    u_mask.sample_i[6])
drc         FAIL    3 of 4: 3 TopMetal1 spacing faults (TM1.b, 1.64 um)
                    at x = 308.6 um, y = 313 to 400 um, where routing
                    finds the same net beside VDD; nothing else
=========== ======= ====================================================


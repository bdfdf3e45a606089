.. ======================================================================
.. route_run34.rst   run 34: a shallower clock tree on branch size
.. ======================================================================

==================================================
Run 34: a shallower clock tree
==================================================

1. Run
======

Run 34 uses the RTL of commit d40c8b3 on branch size with synthesis of
commit c6a7e1e and the tree stage of commit f3ee15e, from a clean build
folder, with 6 threads (``make route gds views THREADS=6``). Commit
b60c325 first ran the tree stage without the fanout split of f3ee15e;
make was stopped in its global route and restarted at the tree stage.

2. Why: the clock latency of run 33
===================================

Run 33's shift-mode misses were the asynchronous reset, and its func
misses after the tree were clock-gate enables. Both came from the clock
tree's latency. The figures below were read here from the tree stage's
database of run 31 (main) and of run 33 (branch size at d27b246), on the
placement's parasitics at slow_1p08V_125C: each register clock pin's
arrival, and the number of clock gates and of the builder's delay
buffers between it and the clock port.

=============================== ==================== ====================
core_clk at the registers       Run 31 (main)        Run 33 (size)
=============================== ==================== ====================
delay buffers of the builder    148                  469
latency, lowest                 3.46 ns              4.41 ns
latency, median                 3.96 ns              4.94 ns
latency, highest                4.47 ns              5.62 ns
most gates on one path          2                    3
branch with no delay buffer     solver, 1 gate,      lanes' EVM sums,
                                21 buffers, 4.06 ns  3 gates, 18 buffers,
                                                     4.64 ns
=============================== ==================== ====================

The builder puts each clock gate at a leaf of the tree that feeds it,
builds the gate's own tree below it, and then delays every other branch
to the deepest one. In run 33 synthesis had put 18 of its 105 inferred
gates behind a gate of the RTL, and the lanes' EVM sums sat behind three
(the lane's gate, its EVM gate and an inferred gate). Every branch was
then delayed by about 1 ns, and further at the inferred gates of the
clock ports' own tree, which the builder's delay buffers overshot (the
registers behind one gate had a median of 5.07 ns, against 4.64 ns on
the branch with no delay buffer).

Two effects follow.

* The reset's input delay counts from the register whose clock arrives
  nearest the mean (the at_mean_arrival helper of the sign-off command's
  SDC file). In run 33 that was u_mask.source[0] at 5.20 ns, so the port
  started at 5.23 ns, and with 3.16 ns through the scan-mode bypass and
  the reset's buffer tree the path reached 8.39 ns against 7.73 ns
  (8.0 ns less the recovery time). That is the 5.23 ns that run 33's
  record left unexplained. In run 31 the mean was about 1 ns earlier.
* A gate of the RTL closes its enable against its own clock pin, which
  lies near the top of its tree, while the enable is launched by
  registers at the full latency. In run 33 after the tree the lane gate's
  enable missed by 2.93 ns before repair (gate clock pin at 1.99 ns).

3. Changes
==========

* Synthesis (commit c6a7e1e): registers whose clock is the output of a
  gate get no inferred gate and keep their enable multiplexer, so no
  path has more than the RTL's two levels of gating. 89,129 cells (Yosys
  stat) against 88,085, 216 clock gates against 234; sign-off's size
  count in CI: 89,117.
* Tree stage (commit b60c325): buffers every 200 um on the trunks, against
  100 um. A trial of the tree stage on run 34's placement (4 threads)
  gave a median core_clk latency of 3.94 ns against 4.45 ns at 100 um on
  the same placement, with 5,001 tree buffers against 5,718. At 200 um
  four leaves of the solver's window gate spanned 620 to 800 um, and two
  pass_chips clock pins switched in 196 ps (slow, placement parasitics),
  so every register whose clock pin is still over 0.1 ns after the
  stage's moves gets a leaf buffer of its own (17 in run 34).
* Tree stage (commit f3ee15e): at 200 um the builder drove all the leaf
  buffers of five compact gated trees from their root buffers (16 to 32
  loads against Liberty's 8; seen in run 34's first global route). Such
  nets are split by location into groups of at most 7, each with its own
  buffer (28 buffers in run 34).

4. Figures
==========

The figures of run 34 are listed in the following table with run 33's
(func, slow_1p08V_125C, the flow's estimates; hold is the worst of the
slow and fast corners).

=============================== ==================== ====================
Stage                           Run 33               Run 34
=============================== ==================== ====================
synthesized cells (Yosys stat)  88,085               89,129
placed setup, ideal clocks      -0.08                0.00
placed area                     52%                  53%
tree: delay buffers             469                  258
tree: core_clk latency, median  4.94 ns              3.94 ns
tree: hold buffers              2,924                1,943
tree: setup after repair        -0.52                -0.65
tree: area                      59%                  58%
global route, setup             -1.55, TNS -283      -2.29, TNS -200
global route, hold              +0.04                +0.05
global-route overflow           0                    0
TopMetal1 nets over delay SRAMs 81, 26 of the mask   78, 26 of the mask
first route, after 16 passes    6 violations         66 violations
after the antenna rounds        10 violations        188 violations
=============================== ==================== ====================

The detailed-route stage's antenna rounds found 47, 3 and 0 nets. The
ECO stage's figures on the flow's extraction are listed in the following
table with run 33's (ns; hold at slow_1p08V_125C and fast_1p32V_m40C).

========================== ======== ======== ====== ======== ======== ====== ===== ====
Stage                      Mode     Setup    TNS    Ends     Hold     Hold   Slew  Cap
                                                             slow     fast
========================== ======== ======== ====== ======== ======== ====== ===== ====
run 33, routed             func     -1.564   -53.9  188      -0.002   -0.026 31    33
run 33, routed             shift    -1.495   -1,834 3,142    -0.002   -0.026 31    33
run 33, after ECO repair   func     -0.612   -1.5   8        +0.066   +0.050 0     0
run 33, after ECO repair   shift    -0.894   -1,733 5,202    +0.066   +0.050 0     0
run 34, routed             func     -1.791   -71.0  210      -0.033   -0.044 39    34
run 34, routed             shift    -0.303   -5.7   24       -0.033   -0.044 39    34
run 34, after ECO repair   func     -0.289   -1.1   13       +0.071   +0.050 0     0
run 34, after ECO repair   shift    +0.057   0.0    0        +0.071   +0.050 0     0
========================== ======== ======== ====== ======== ======== ====== ===== ====

In shift mode the reset now meets its bound after the ECO repair. The 13
func endpoints left are data paths of the carrier loop (error[0],
-0.18 ns; cosine and sine values), the solver's cascade data, point_error
and the timing loop's integrator, and the delay buffer's inferred gate
(-0.01 ns); the later stages repair func again.

The worst setup at global route is a single slow net: _085256_ drives
u_timing_loop.integral_shift[0] over a long route with 2.88 ns of slew
against the 2.51 ns limit, which the later repairs buffer. Global
routing took as many nets across the delay-buffer macros as in run 33.
The 66 violations of the first route all lie over the delay-buffer
SRAMs 2 and 3 (38 Metal4 shorts, 16 TopMetal1 shorts, 4 TopMetal1, 3
Metal4 and 3 Metal5 spacing, 2 Metal5 shorts), on the mask unit's sample
nets, two core_clk leaf nets and the grid's straps; run 33 left 6 there
after the same passes, and its full reroute ended at 0.

5. The reset at the tree stage
==============================

On the tree stage's database (placement parasitics, slow_1p08V_125C,
shift mode) the mean core_clk latency is 3.96 ns, so the reset's port
starts at 4.17 ns (its reference register, carrier_ki[3]), and the worst
reset path misses by 0.79 ns (run 33: 5.2 ns and -2.02 ns). The path
takes 4.26 ns from the port to gen_lane[0].u_lane.lane_load_valid's
RESET_B, through a buf_4 input buffer, the bypass's nand2_1 and o21ai_1,
and repair_design's buf_8 and buf_4 fanout tree. The flow repairs shift
setup only from the ECO stage on (run 33: -2.02 ns at the tree, -0.33 ns
after the skew stage).

A trial on that database, not part of the flow: repair_timing in shift
mode (``-setup -setup_margin 0.3 -repair_tns 100 -max_passes 10``) took
the shift WNS from -0.68 ns to +0.22 ns in 14 s, and the reset path to
+0.34 ns, with 10 cells resized and 2 buffers added. Putting that repair
into the tree stage restarts a run there; it was not done during run 34.

6. The routes over the delay-buffer SRAMs
=========================================

The delay-buffer SRAMs stand in two rows at the south-west, SRAMs 0 and 1
at y = 31 to 150 um and SRAMs 2 and 3 at y = 310 to 429 um, from x = 30
to 1,273 um with a 50 um gap between the columns. On run 34's global
route database the channel between the rows holds 1,084 cells of the
delay buffer and 273 named cells of the mask unit, and the mask unit's
other cells lie north of the upper row. Its sample registers in the
channel drive loads north of it: u_mask.sample_i[3] from (241, 232) um to
(215, 489) um, u_mask.sample_q[4] from (155, 527) um to (253, 285) um.
Those nets cross SRAM 2 on TopMetal1, the only signal layer over an SRAM,
and the shorts and spacing faults of runs 32 to 34 lie on them, on
core_clk leaf nets that cross the same way, and at the SRAM's edge where
their vias reach TopMetal1 beside the grid's straps. Keeping the mask
unit out of the channel was tried in run 32 with placement regions for
its registers (trials 32a to 32d, runs/route_run32.rst), which failed to
legalize or gave placed setup of -1.03 to -5.75 ns. Nothing in run 34
changes it.

7. Run 35
=========

Run 35 is run 34 with a setup repair in shift mode added to the tree
stage (commit 4640c93 on branch size35, from branch size at 76da754),
made while run 34 was in its detailed route and before its ECO stage
had shown the reset meeting its bound. Its build folder took run 34's
databases up to the tree's func step, whose stage inputs are the same
in both commits (make checked each stage's hash), and make (6 threads)
started at the tree's shift step. There the shift WNS went from -0.68
to +0.22 ns (10 cells resized, 2 buffers added), as in the trial of
section 5. Global route: -2.25 ns in func, no overflow, hold +0.05 ns.
Its first detailed route ended at 26 violations after 16 passes (run
34: 66), 43 after the first antenna round (55 nets); it was in its
second antenna round (3 nets) when this stop landed, and was ended with
it.

8. State at this stop
=====================

Run 34 was in its full reroute (commit f3ee15e's reroute stage) when
this stop landed, and was ended with it; its databases up to the ECO
stage (eco.odb) are kept in its build folder, not committed. make starts
again at the reroute stage where that folder is kept, and rebuilds the
run from commit f3ee15e where it is not. No sign-off has run on run 34.
The flow figures above were read from its stage logs; the latencies,
the reset paths and the channel's cells were read here from its
databases with short scripts in scratch folders, which are not
committed.

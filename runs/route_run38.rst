.. ======================================================================
.. route_run38.rst   run 38: the loops' gears and the control fix
.. ======================================================================

==========================================
Run 38: loops' gears, expiry and views
==========================================

1. Run
======

Run 38 is the whole flow of main, from a clean build folder, on the RTL
of branch i24 at commit 4a1b450 (``make route gds views THREADS=10``),
with the hand-off views of commit 3768179. The RTL changes against run
31's (commit d40c8b3) are these.

* Carrier loop: a leakage estimate taken out of the phase detector, and
  five gears that end the pull-in before chip 128 (specification,
  section 7).
* Timing loop: four gears, with no integral term while the start offset
  is taken up, settled before chip 128 (specification, section 6.3).
* Control: a pending packet at or past the lag limit expires whatever its
  history, and never starts (specification, section 9.3).

The flow is that of run 31 (commit 9a14d5b), unchanged apart from the
views stage. Runs 36 and 37 were earlier whole runs in the same session:
run 36 on main's RTL (commit c486b2a, 8 threads) to check the flow on a
new machine, stopped in its full reroute, and run 37 on the RTL before
the timing loop's gears (commit fabcbc8), stopped in its first detailed
route once those gears were ready.

2. Figures
==========

The stage figures of run 38 are listed in the following table with run
24's, the last whole run of main's flow on run 31's RTL (func,
slow_1p08V_125C, the flow's estimates; hold is the worst of the slow and
fast corners).

========================== ================== ==================
Stage                      Run 24             Run 38
========================== ================== ==================
synthesized cells          103,654            104,805
placed (ideal clocks)      0.00               0.00
tree                       -0.83, TNS -5.7    -0.22, TNS -0.95
hold buffers of the tree   1,377              1,568
global route               -2.06, TNS -333    -1.99, TNS -601
global-route overflow      0                  0
first detailed route       2 violations       6 violations
========================== ================== ==================

Placement used 55% of the core after repair (59% after the tree).
scripts/report_paths.tcl on the placed database gives the named paths
these slacks: chip-buffer read +0.37 ns, delay-buffer read +1.34 ns,
EVM accumulator +1.43 ns and timing loop +0.51 ns; the worst endpoints
lie at 0.01 to 0.03 ns (solver fetch and hold registers, the delay
buffer's held_word, the carrier loop's cosine and error).

The detailed-route stage's antenna rounds found 35, 4 and 2 nets and
ended at 6 violations. The ECO stage's figures on the flow's extraction
are listed in the following table (ns; hold at slow_1p08V_125C and
fast_1p32V_m40C).

========================== ======== ======== ====== ======== ======== ====== ===== ====
Stage                      Mode     Setup    TNS    Ends     Hold     Hold   Slew  Cap
                                                             slow     fast
========================== ======== ======== ====== ======== ======== ====== ===== ====
routed                     func     -2.431   -339.0 619      +0.075   +0.024 52    41
routed                     shift    -0.445   -80.2  625      +0.075   +0.024 52    41
after ECO repair           func     -0.022   -0.0   2        +0.184   +0.050 0     0
after ECO repair           shift    +0.012   0.0    0        +0.184   +0.050 0     0
========================== ======== ======== ====== ======== ======== ====== ===== ====

3. Later stages
===============

The later stages' figures on the flow's extraction are listed in the
following table (ns; setup at slow_1p08V_125C, hold at slow_1p08V_125C
and fast_1p32V_m40C).

========================== ======== ======== ====== ======== ======== ====== ===== ====
Stage                      Mode     Setup    TNS    Ends     Hold     Hold   Slew  Cap
                                                             slow     fast
========================== ======== ======== ====== ======== ======== ====== ===== ====
full reroute               func     -0.773   -52.1  207      +0.038   -0.059 1     8
full reroute               shift    +0.474   0.0    0        +0.038   -0.059 1     8
fix stage                  func     -0.074   -0.1   3        +0.102   +0.025 0     0
fix stage                  shift    +0.337   0.0    0        +0.102   +0.025 0     0
trim stage                 func     +0.053   0.0    0        +0.102   +0.025 0     0
trim stage                 shift    +0.337   0.0    0        +0.102   +0.025 0     0
========================== ======== ======== ====== ======== ======== ====== ===== ====

The full reroute ended with 7 router violations after its antenna rounds,
and the fix stage's own route with none left for the faults stage. The
skew stage found no register under its 0.03 ns bound and changed
nothing. The faults stage found no signal net with a route fault. The
whole make (``make route gds views THREADS=10``) took 4 hours 10 minutes,
beside run 39 and other simulations on the same machine.
``make views`` wrote the SPEF of every corner with C_UNIT 1.12, 1 and
0.88 PF (138,273 nets each) and the six timing models, and
scripts/check_views.py passed on them: each model has 626 arcs on 25
ports, scan_in and scan_out included, and scan_en and scan_mode have no
arc, since both modes hold them by case analysis.

The routed layout of run 38 is shown in the following picture (``make
route-image``).

.. image:: routed_run38.png
   :width: 600

4. Sign-off
===========

The whole sign-off of run 38 (``signoff run signoff/evm_analyzer.toml
-j 12 --record``, at commit be4b6af, started once the GDS was written)
had failed one check, clocks, when this landing was made, with its DRC
deck still running. Every other check that had ended passed or was open
on its pending row (size), as listed in the
following table with run 31's figures.

=============================== ========================= =========================
Check                           Run 31                    Run 38
=============================== ========================= =========================
slack (setup, hold, recovery)   pass                      pass, 39 of 39 items
clocks                          pass (port skew 0.418 ns) FAIL: port skew of core_clk
                                                          0.757 ns at slow, 0.545 ns
                                                          at typ (at most 0.5)
electrical, corners, sdc        pass                      pass
constrained, exceptions         pass                      pass
routing, antenna, LVS           pass                      pass
DRC                             pass                      pass (separate run)
RTL comparison, equivalence     pass                      pass
gate-level simulation           pass                      pass
power, IR                       pass                      pass
bench, coverage, mutants        pass                      pass
size                            open (103,580)            open (pending row)
=============================== ========================= =========================

The DRC deck was stopped with that sign-off. It was run again alone in
the next session (``signoff run signoff/evm_analyzer.toml --only drc``,
at commit 0492dfc, on run 38's GDS) and passed with no violation in
6,569 s, the SRAMs read as black boxes and density not checked.

The clocks failure is 10 of the 782 port registers, the crossing's
output registers xout_data among them, whose clocks arrive more than 0.5
ns after the mean at slow_1p08V_125C (xout_data[3] at 4.815 ns against a
mean of 4.058 ns). Its cause was read on the final database with
sign-off's SPEF: the net from clkbuf_8_63_0_core_clk_regs to that corner's
leaf buffers carries a long-wire buffer of repair_design (wire24767,
sg13g2_buf_16), with 0.19 ns of its own delay and slews of 0.15 to 0.25
ns at its input and at the leaf buffer's input. It is the only such
buffer on the tree, and it was added in the tree stage's func step
(present in cts_func.odb, absent in placed.odb). In run 31 no repair
buffer lay on the tree and the port skew was 0.418 ns. The flow's own
checks do not measure port skew before sign-off. The mend, a tree stage
that keeps repair_design off the clock nets (or rebuffers that net as a
tree net) and a check of the port registers' spread before routing,
needs another whole run and was not made in this session.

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

3. State at this landing
========================

At this landing run 38 was in its fix stage (the full reroute had ended
with 7 violations after its antenna rounds, and the fix stage's route was
at 6). The trim, skew and faults stages, the GDS, the views and the whole
sign-off were still to run, so no result of run 38 is signed off here.
The databases are in its build folder and are not committed.

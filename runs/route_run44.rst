.. ======================================================================
.. route_run44.rst   run 44: main's RTL with the turn detector
.. ======================================================================

=====================================
Run 44: main's RTL, clean build
=====================================

1. Run
======

Run 44 is the whole flow from an empty build folder on main's RTL (last
RTL change e12c15f, the timing loop's carrier turn detector), started at
commit e6a949a with ``make gds THREADS=12`` at 22:12 UTC on 2026-12-30.
The flow is that of run 43 (commit 4d46832) up to the fix stage, so
those stages differ from run 43's only in the RTL. The trim stage's
buffers at slow drivers (commit ceeb3cc) were taken into the run's
checkout during its first detailed route, before the trim stage reads
trim.tcl, and the commit changes no other stage input.

The run was in its fix stage, routing the nets that the stage changed,
when this record was written (02:35 UTC), and its figures are given as far as the stages have
written them.

2. Figures so far
=================

Synthesis gave 112,825 cells (Yosys stat, buffers and ties included),
3,700 more than run 43's 109,125. The RTL differs from run 43's only in
the timing loop's turn detector (commit e12c15f).

The tree stages inserted 1,511 and 389 hold buffers. The flow's figures
are listed in the following table (ns; setup at slow_1p08V_125C, from
each stage's log), with run 43's for comparison.

=========================== ======== ============ ============ ============
Stage                       Mode     Setup, TNS   Run 43       Utilization
=========================== ======== ============ ============ ============
detailed placement          func     -0.11, -3.3  -0.87, -1.6  57%
after the tree              func     -0.91, -7.2  -0.99        62%
global route                func     -2.82, -739  -2.47, -516  62%
first detailed route        func     -3.078, -572 -2.685, -247
first detailed route        shift    -0.558, -33
ECO repair (estimate)       func     -0.179, -0.4 -0.203, -0.4
ECO repair (estimate)       shift    +0.004, 0.0  +0.002, 0.0
full reroute                func     -0.648       -1.276
full reroute                shift    -0.113       -0.164
=========================== ======== ============ ============ ============

Global routing ended with no overflow. Its repair started from -1.94 ns
at the delay buffer's held_index[0] and reached -0.153 ns before the
hold repair, and the stage's last report, after the hold buffers, gives
-2.82 ns. Hold after the tree and after global routing is +0.05 ns.

The first detailed route ended with 2 violations and no antenna
violation (8.5 minutes of routing at 12 threads). On its extraction hold
is +0.084 ns slow and +0.024 ns fast, and the ECO repair leaves 5 func
endpoints short of setup in its estimate, with hold at +0.165 and
+0.050 ns and no slew, capacitance or fanout violation.

The full reroute ended with 0 violations. On the fix stage's extraction
of it 565 func endpoints miss setup (worst -0.648 ns at
u_cck.slot_im[2][5]), shift misses by -0.113 ns at a reset pin, hold by
-0.045 ns at a scan input, and the design holds 17 slew, 9 fanout and 35
capacitance violations. The fix stage's repairs had run and its route of
the changed nets had started when this record was written; the stage's
own figures after that route are not yet known.

3. Open
=======

The fix stage's figures, the trim, skew, limits and faults stages, the
GDS, the views and a whole sign-off. The run goes on after this record
is written, and only the stage databases it saves can be taken up
again.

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
The flow is that of run 43 (commit 4d46832) and the stages differ from
run 43's only in the RTL.

The run was in its placement stages when this record was written, and
its figures are given as far as the stages have written them.

2. Figures so far
=================

Synthesis gave 112,825 cells (Yosys stat, buffers and ties included),
3,700 more than run 43's 109,125. The RTL differs from run 43's only in
the timing loop's turn detector (commit e12c15f).

3. Open
=======

Every stage after placement, the GDS, the views and a whole sign-off.

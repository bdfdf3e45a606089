.. ======================================================================
.. route_run39.rst   run 39: the size flow on main's RTL
.. ======================================================================

==========================================
Run 39: branch size3
==========================================

1. Run
======

Run 39 is branch size3 at commit 44e3b85 from a clean build folder with 5
threads (``make route gds views THREADS=5``), beside run 38. Branch size3
is branch size2 (synthesis with inferred clock gates and folded
inverters, the tree stage of run 34, a shift-mode setup repair in the
tree stage, TopMetal1 tracks at 3.28 um, a TopMetal1 obstruction over
the delay-buffer SRAMs and a partial placement blockage in their channel
during global placement) merged with main's RTL of run 38. It was
stopped after its ECO stage, to leave the machine to run 38 and its
sign-off.

2. Figures
==========

The figures of run 39 are listed in the following table with run 38's
(func, slow_1p08V_125C, the flow's estimates; hold is the worst of the
slow and fast corners).

============================= ==================== ====================
Stage                         Run 38 (main)        Run 39 (size3)
============================= ==================== ====================
synthesized cells (Yosys)     104,805              90,045
tree                          -0.22, TNS -0.95     -0.84, TNS -9.1
hold buffers of the tree      1,568                1,950
global route                  -1.99, TNS -601      -3.67, TNS -311
global-route overflow         0                    0
first detailed route          6 violations         15 violations
after the antenna rounds      6 violations         49 violations
ECO repair, func              -0.022, 2 ends       -0.049, 5 ends
ECO repair, shift             +0.012              -0.127, 24 ends
============================= ==================== ====================

Every one of run 39's 49 router violations lies on one signal net
(net38831) at the west edge of chip-buffer SRAM 3, near x = 1,985 um,
y = 1,043 um (Metal4 and Metal5 shorts against the macro's obstruction
and the grid's straps). None lies over the delay-buffer SRAMs, where
runs 32 to 34 of the lost branch failed. The full reroute, the later
repairs and a sign-off were not run.

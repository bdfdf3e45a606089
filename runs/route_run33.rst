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

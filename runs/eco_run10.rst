.. ======================================================================
.. eco_run10.rst   run 10, repair and incremental reroute after routing
.. ======================================================================

===============================================
Run 10, ECO: repair on the routed database
===============================================

1. Run
======

The eco stage (flow/evm_analyzer/eco.tcl, ``make eco``) ran on run 10's
routed database with run 10's constraints and 6 threads. It extracts
the routes with the kit's rules and cut resistances in a session of its
own, repairs slew, capacitance and fanout, then setup on the worst 20%
of the violating endpoints (at most 20 passes each), then hold in shift
and func. Only new and resized cells are legalized, and only the changed
nets and the nets on SRAM pins and ports are routed again. The antenna
rules are checked, fill is placed, and the result is extracted once
more. The figures before the repair equal sign-off's own for run 10
(setup -4.778 ns, hold -0.153 and -0.090 ns, 207 slew, 89 capacitance
and 3 fanout pins), and the extracted SPEF has the same size in bytes
as sign-off's.

2. Causes and fixes
===================

The earlier attempt on run 5 removed only the changed nets' wires, and
the router ended its first pass with 1,077,919 violations, mostly Metal2
minimum area and shorts on every layer. It then removed every signal
wire and routed the whole block again.

The router itself keeps every net that has wires through its first three
passes (incremental rip-up) and routes only the nets without. What broke
it was the extraction in the same session. In this run's first two
trials the stage extracted before the repairs, and the router then read
wires that gave 276,775 violations by 30% of its first pass (4,696 nets
to route), and stopped on diagonal wires at SRAM pins and ports
(DRT-1010, 25 nets). Two trials without that extraction, each with 40
sg13g2_buf_1 resized to sg13g2_buf_4 (79 nets routed again), stayed
clean, as the following table shows.

=================================== ================== ==================
Trial, 79 nets routed again         Guides of all nets Changed nets' only
=================================== ================== ==================
violations after pass 0             317                453
violations after passes 1 to 4     stopped            55, 43, 24, 24
track assignment                    55 s               9 s
=================================== ================== ==================

The 24 left are the faults that run 10 itself left on net21538. The
stage therefore extracts in a session of its own (flow/lib/extract.tcl)
from a database written for it, and keeps guides only on the nets that
lost their wires, which saves track assignment and guide reading. The
nets on SRAM pins and ports still lose their wires, because DRT-1010 was
not tried again without the extraction.

Three tool faults were met on the way. repair_design stopped on an
inconsistent parasitics state (EST-0104) when fill was removed after the
estimate, so fill now goes first. Setup repair with buffer removal
stopped the incremental global route on a net merge (GRT-0703), so it
removes no buffers. The timer's fanout count crashed (sta::CheckFanouts),
so fanout is counted in the script.

3. Figures
==========

The stage measures itself on the extracted routes before the repair. The
repairs are judged on those parasitics, with placement estimates on the
nets that they create or change. The figures are listed in the following
table (func, slow_1p08V_125C for setup, unless named).

================================== ================== ==================
Figure                             Routed, before     After the repairs
================================== ================== ==================
setup WNS / TNS (ns)               -4.778 / -2,528    -1.894 (estimate)
setup endpoints violating          2,828 (2,485 in    1,091 (estimate,
                                   the repair's       the repair's
                                   count)             count)
setup WNS, shift                   -0.954             not repaired
hold WNS, slow / fast (ns)         -0.153 / -0.090    +0.050 (estimate)
hold endpoints violating           16                 0
slew / capacitance / fanout pins   207 / 89 / 3       not measured
cells added or resized             none               1,177 buffers,
                                                      348 resized
================================== ================== ==================

repair_design inserted 49 buffers and resized 28 cells. Setup repair on
497 of 2,485 endpoints took 6.6 minutes, inserted 989 buffers and sized
up 320 cells. With 5% of the endpoints and 10 passes it took 1.6
minutes and reached -1.928 ns, so the wider share gained 34 ps. Hold
repair inserted 139 buffers, all on scan (SCD) paths in shift. Only the
new and resized cells moved in legalization (at most 115.8 um), and
3,288 nets changed.

The route took 7,383 nets without wires (3,288 changed, 2,846 on SRAM
pins and ports, and nets that the global router saw change). The
router's passes left the violations in the following table.

=========== ============ ============
Pass        Violations   Time (min)
=========== ============ ============
pin access               11.5
0           13,524       4.7
1           1,913        3.7
2           1,579        1.2
3           882          2.6
4           797          2.5
5           779          2.1
6           746          2.1
7           730          1.9
8           709          3.2
=========== ============ ============

From the fifth pass on the count falls by only 15 to 40 a pass, so the
16 passes that the stage allows are not expected to leave the route
clean.

The stage times were 2.3 minutes for extraction, 3.7 for repair_design,
6.6 for setup, 2.5 for hold and 0.1 for legalization and global routing.
Another 8-thread job ran on the machine throughout.

4. Not done or not checked
==========================

The stage had not finished on run 10 when this record was written: the
router was in its tenth pass with 709 violations left. The antenna
check, fill and the extraction after the route had therefore not run,
so no timing or electrical figure after the route is given, and the
final database was not signed off. The slew, capacitance and fanout
counts after repair_design were not measured on their own.

Shift-mode setup (-0.954 ns at the WINDOW.START register) and recovery
were not repaired. The router starts far higher than in the trials
(13,524 violations after pass 0, against 453) because the 2,846 nets on
SRAM pins and ports are routed again with the 3,288 changed ones, and
whether those nets still break the router without the extraction in the
session (DRT-1010) was not tried. The stage was not run on run 11.

5. Later
========

The stage routed only the changed nets on run 11 as well (run 11e),
this time without the nets on SRAM pins and ports (3,732 changed nets).
The first pass left 6,527 violations, and the route stalled the same way
at 759 after its sixth pass, so it was stopped. The stage now ends with the repaired and legalized
database, and a reroute stage routes the whole design again from a new
global route (runs/route_run11.rst).

.. ======================================================================
.. placement_run7.rst   run 7, the frozen RTL on the fixed outline
.. ======================================================================

=====================================
Run 7: frozen RTL on the fixed outline
=====================================

1. Run
======

Run 7 places the RTL frozen at commit 609101f on the fixed outline (core
2,903.04 by 1,935.36 um, 53.1% of it taken by cells and macros after
global placement). It was started with ``make gds views THREADS=8`` in a
clean clone and followed the flow's commits as they landed, each stage
taking the scripts committed when it started: synthesis to scan stitching
at aeb40e2, repair at 8219cab, detailed placement at f0816f7, the clock
trees at b08c3d7 and global routing at f85d982. It was stopped in global
routing, which ended with 627 overflows after 64 minutes (section 4).

2. Figures
==========

The placement figures are listed in the following table, at
slow_1p08V_125C in func with 5% OCV, 0.25 ns uncertainty and ideal clocks
(stage logs, and scripts/report_paths.tcl on the placed database). The
first column repeats the stage with the repair of run 6 (plain
repair_design), which run 7 ran first and then replaced.

============================== ================ =================
Figure                         Plain repair     Gain buffering
============================== ================ =================
synthesized cells              113,195          113,195
utilization, global placement  53.1%            53.1%
buffers from repair_design     13,057           14,768
WNS after repair_timing        -1.48 ns         -1.57 ns
TNS after repair_timing        -1,873 ns        -303 ns
utilization after repair       55%              58%
setup WNS, placed              -2.12 ns         -2.66 ns
setup TNS, placed              -2,199 ns        -310 ns
chip-buffer read, placed       not reported     +0.26 ns
delay-buffer read, placed      not reported     +1.58 ns
EVM accumulator, placed        not reported     +2.42 ns
timing loop, placed            not reported     -1.75 ns
============================== ================ =================

After the clock trees the worst setup slack was -3.89 ns (TNS -689 ns)
with hold repaired to +0.05 ns, and utilization was 64%. At the start of
global routing the chains of rebuffer cells were taken out and setup was
repaired again, which gave -2.06 ns (TNS -539 ns) on the tree's clocks.

3. Causes and fixes
===================

Plain repair_design built the reset network of about 17,000 pins as
chains of sg13g2_buf_1 with 2 ns slews, so recovery missed by 1.53 ns in
func after placement (and by 6.30 ns in shift after routing in run 5). It
left the chip-buffer macros' write-data pins at 4.4 ns of slew against
their 0.6 ns limit. With -buffer_gain 4.0 the same stage left no slew or
capacitance violation and func recovery passed with +2.50 ns. TNS fell by
a factor of six (commit 8219cab).

Legalizing after repair cost 0.64 ns of WNS with plain repair. A second
repair round on the legal placement was added (commit f0816f7). Its own
legalization then put the worst path through 19 rebuffer cells in a row:

.. code-block:: text

   u_timing_loop.have_previous/Q      0.429
   rebuffer31570/X (sg13g2_buf_1)     1.772
   ...
   rebuffer31552/X (sg13g2_buf_1)     4.236
   fetch_sample[15]/D                 9.78    slack -2.11

995 of the 1,528 rebuffer cells sat in such chains. Removing them and
repairing again took the placement from -2.66 ns to -1.65 ns (TNS -268
ns) in a trial on the placed database. The global-route stage now does
this before routing (commit f85d982).

4. Global routing
=================

Global routing with the stage's layer adjustments (Metal2 0.65, Metal3
0.5, Metal4 to TopMetal1 0.15) did not converge. After 50 extra
iterations the overflow stood as listed below (congestion report of the
stage).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Total Overflow
   Metal2          363943        229209           62.98%         3
   Metal3          742567        520800           70.14%       133
   Metal4          959506        486654           50.72%        94
   Metal5         1335543        696757           52.17%       341
   TopMetal1       159410         22224           13.94%        56
   Total          3560969       1955644           54.92%       627

The overflow lies in a strip from x 1,200 to 1,600 um through the chip-buffer
field and the north band, and in the capture channel at the west edge.
The placed picture (placed_run7.png) shows why. At a fixed density of 0.60,
with cells taking 50% of the free core, the placer gathered them into one
block and left the north-west, north-east and south-east corners empty, so
the middle of the die carried more wiring than its tracks. Run 5 routed
with no overflow at the same density. It differs from run 7 in the RTL
(run 6's rework of the lanes and the register file), the repair (no gain
buffering), the rebuffer step and the outline, and which of these tipped
the balance was not isolated. The target density now follows the cells'
share plus ten points (commit d21486b).
A second global route of the same database with Metal2 at 0.5 and Metal3
at 0.4 was still iterating at iteration 40 when this record was written.

.. image:: placed_run7.png
   :width: 480

The picture shows run 7's placed database (flow/lib/image.tcl).

5. Not done
===========

Detailed routing, GDS and the sign-off of the frozen RTL were not reached
in this run. The post-route ECO stage was not part of it.

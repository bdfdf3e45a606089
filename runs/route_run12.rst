.. ======================================================================
.. route_run12.rst   run 12, repair after routing in both modes
.. ======================================================================

==========================================
Run 12: repair after routing in both modes
==========================================

1. Run
======

Run 12 takes the RTL of commit 6c57b0e through every stage, with the flow
of commit c9f5608 up to detailed routing and of commit 8a984a3 for the
ECO and reroute stages (``make drt``, then ``make gds views``, 8 threads
in a clean clone). The flow files that the first stages read are the same
in both commits. It is the first layout that holds the shifted result
port words, the single-source registers and the solver's size round.

The whole sign-off started after the views, but the machine ran out of
memory 23 minutes in and the kernel stopped its main process. Its
figures for the checks that had ended are the same as those of the
split runs below, and it recorded nothing. The checks were then run in
three parts, each with its own output folder: every check but drc, rtl,
gatesim, bench, coverage and mutants (``--only``, 3 jobs), then drc, rtl
and gatesim, and LVS once more alone, because the LVS extraction of the
first part was ended by hand by mistake. Bench, coverage and mutants ran
in CI on commit 8a984a3, which holds run 12's RTL: 12 of 12 runs pass,
lines 99.1% and branches 98.4%, and 25 of 30 mutants (16 of 20 control)
are caught.

2. Causes and fixes
===================

SRAM clock pins. The tree stage picks a tree net for each SRAM clock pin
near its capture registers. It now counts the wire to the pin, at 50 ps
a millimetre, so that a far net must switch earlier by that much (commit
c9f5608). On run 12's tree every SRAM clock pin is ahead of its capture
registers at both corners, by 67 ps or more at fast_1p32V_m40C (``make
clock-report``), where run 11 had two pins 2 ps late.

Repair after routing. The ECO stage of commit 8a984a3 differs from run
11e's in five points, each tried first on run 11's routed database:

* repair_design takes 20% margins on slew and capacitance, since routed
  wires came out longer than the placement estimate
* a clock driver over the fanout limit gets a copy beside it for half of
  its loads
* setup is also repaired in shift, with a 0.3 ns margin, which took run
  11's shift figure from -2.31 to -0.45 ns on the estimates
* rebuffer cells in series chains of three or more are removed after the
  setup repair (1,323 cells in run 12). Run 11e's worst path held 37 such
  cells in a row, 4.5 ns of its delay. Removing every rebuffer cell that
  touches another, as the global-route stage does, left run 11's setup
  at -3.26 ns against -1.62 ns, so only series chains go
* the stage no longer opens an incremental global route, because buffer
  removal inside it stopped the router (GRT-0703) and the reroute stage
  routes every net again

3. Stages
=========

The stage figures are listed in the following table (func,
slow_1p08V_125C, setup in ns). Placement has ideal clocks, and the later
stages propagated clocks on placement, global-route or extracted
parasitics as named.

================================== ================== ==================
Figure                             Run 11             Run 12
================================== ================== ==================
synthesized cells                  102,807            101,808
setup WNS / TNS, placed            -1.96 / -296       -1.25 / -288
utilization after placement        54%                54%
setup WNS after the tree           -1.99              -2.01
hold buffers of the tree stage     805                1,652
setup WNS / TNS, global route      -2.96 / -1,429     -2.91 / -1,252
global route overflow              0                  0
antenna nets after routing         45, 3, 0           31, 2, 0
routed, extracted: setup           -3.58 / -1,174     -3.21 / -1,594
routed, extracted: hold slow/fast  -0.130 / -0.087    -0.064 / -0.104
routed, extracted: slew / cap pins 154 / 74           212 / 94
ECO estimate: setup func           -1.85 (run 11e)    -1.31 / -300
ECO estimate: setup shift          -2.31 (run 11e)    -0.27
reroute antenna nets               148, 6, 1, 0       165, 6, 1, 0
wire after the reroute             7.90 m (run 11e)   7.79 m
================================== ================== ==================

The ECO stage took 17 minutes: extraction 2.0, repair_design 1.9, setup
in both modes 10.6, hold 1.5. It inserted 194 buffers and resized 85
cells for slew, capacitance and fanout, inserted 1,242 buffers and
resized 422 cells for setup, removed 1,324 buffers (the series chains
and one more), and inserted 18 hold buffers. The reroute's detailed
routing left no violation, and its antenna rounds took about an hour.

4. Sign-off
===========

Sign-off failed. Routing, DRC, LVS, antenna, crossings, equivalence,
structure, gate-level simulation, the RTL comparison, power, IR,
parasitics, corners, macros and the SDC checks pass. The split runs found
the following.

=============================== ====================== ======================
Check                           Run 11e                Run 12
=============================== ====================== ======================
setup, func, slow               -2.02 ns, 962 ends     -1.72 ns, 1,347 ends
setup TNS, func, slow           -440 ns                -578 ns
output setup, func, slow        -0.87 ns               pass
hold, slow / typ / fast         +0.116 / +0.069 /      -0.038 / -0.049 /
                                +0.032 ns              -0.055 ns
setup, shift, slow              -0.52 ns               pass
recovery, shift, slow           -1.32 ns, 75 ends      pass
slew, slow                      25 pins                25 pins (worst 3.14 ns)
capacitance, slow / typ / fast  45 / 26 / not listed   17 / 6 / 1 pins
fanout                          1 pin                  pass
clock pin slew, typ             pass                   4 pins, 174 ps (150)
routing, antenna                pass                   pass
LVS, DRC                        pass, DRC not run      pass
power                           180.0 mW               179.5 mW
IR drop, VDD / VSS              0.59% / 0.62%          0.60% / 0.58%
current density                 23.3% (run 11)         23.2% (TopMetal2)
=============================== ====================== ======================

The worst setup path runs from fetch_sample[8] to delay-buffer SRAM 2's
A_MEN. Two weak cells on long wires carry 2.5 ns of it (an inv_1 at
147 fF and 0.93 ns, an o21ai_1 at 120 fF with 1.8 ns of slew), and the
SRAM's clock pin switches 0.66 ns before the register that launches the
path. The SRAM's clock net lies 562 um from the macro, and the long
clock wire is also why its data inputs miss hold at every corner by up
to 55 ps, from capture_write_word. The ECO stage repaired both on the
routes of the first detailed route, and the reroute laid new ones.

The clock-slew item is four registers of lane 2's timing sums at the
typical corner (174 ps against 150 ps). Scan flush and the four-state
run pass on the final netlist (6,875 bits a chain), the floorplan check
is open only on the cell count, and the current-density script gives
23.2% of the LEF limit (29.0% at 1.25 times) on the sign-off currents.

5. DRC and LVS
==============

LVS, run alone, passes (11 of 11 items, the kit's SRAMs as black boxes).
The RTL comparison (7 of 7) and gate-level simulation (24 of 24) pass.
The comparison holds scan_en at 0, and 108 of its 51,084 compare points,
among them bits of lane 0's error_imag, rest on 20,000 random cycles
rather than a proof.
DRC, run with the RTL comparison and gate-level simulation, passes (3 of
3 items, the kit's SRAMs as black boxes, no violation in any deck). Its
longest deck took 77 minutes. Sign-off notes that it did not check
density.

6. Placed-timing rounds after run 12
====================================

Run 12's placed report named about thirty RTL paths between -0.5 and
-1.25 ns in the carrier and timing loops, the interpolator, the packet
detector, the mask unit, analyzer control, the lanes, the Gram unit and
the register file's read multiplexer. Three rounds shortened them
without a change of cycle count, latency or format, and each commit
names the run 12 path that it answers. Runs 13 and 14 place the merged
RTL (``make dpl``, 4 threads, clean clones). Their figures are listed in
the following table (func, slow_1p08V_125C, ideal clocks).

================================== ========== ========== ==========
Figure                             Run 12     Run 13     Run 14
================================== ========== ========== ==========
RTL commit                         6c57b0e    65be68f    ad2f984
synthesized cells                  101,808    not read   103,547
setup WNS, placed (ns)             -1.25      -1.30      -1.96
setup TNS, placed (ns)             -288       -51        -70
endpoints under 0 ns               319 (a)    not read   169
================================== ========== ========== ==========

(a) The list was cut at 300 endpoints a path group, so run 12 had at least
this many. The rounds took TNS from -288 to -70 ns, but not WNS. In run 14 the 37 worst endpoints start at
the interpolator's held level shift and end at point_error and the
newest part (-1.96 ns). That chain (normalize, Booth select, an 8-row
sum, a 26-bit adder and the two products' add) must finish within its
cycle, since the error is due 10 cycles after the group starts. The
next paths are the PLCP decoder's length to last_chip, the solver's
cascade, the mask unit's input scaling from live_i, the timing loop's
integrator and the delay buffer's rotation into the interpolator. The
rounds added 1,739 cells (1.7%), about half of them in the Gram unit's
second-moment adder.

The cells per unit of the latest RTL are listed in the following table
(``make synth-units`` on commit ad2f984; each unit synthesized alone, so
the sum exceeds the flat netlist).

==================== ======== ======== =======
Unit                 Estimate Cells    Flops
==================== ======== ======== =======
capture              800      486      145
delay buffer         900      2,003    303
timing loop          3,000    9,769    842
packet detector      1,200    8,524    1,315
carrier loop         1,500    5,379    483
reference receiver   4,000    10,391   2,074
chip buffer          1,000    2,104    594
fit lanes (3)        9,000    24,941   2,406
solver               3,500    34,075   5,942
spectral mask        2,500    7,065    1,191
control and host     1,500    6,830    1,196
crossing             750      259      258
top level            0        23       4
flat netlist         31,000   103,547  16,684
==================== ======== ======== =======

In run 12's synthesis log, ABC's timing line after mapping reads a delay
of 7,004,660 ps under the library's 200k wire-load model, while the
units synthesized alone keep faster adders. Whether the flat mapping is
slower for this reason was not studied.

7. Not done or not checked
==========================

No whole sign-off ran to its end on run 12, so runs/signoff.csv holds no
run 12 row. The
three placed-timing rounds merged after run 12 have a placement only
(runs/README.rst), no routed layout. The ECO figures in section 3 are
placement estimates, and they read better than sign-off in func and
worse in shift, as in run 11e.

The routed layout of run 12 is shown below.

.. image:: routed_run12.png
   :width: 480

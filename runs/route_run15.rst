.. ======================================================================
.. route_run15.rst   run 15, last repairs on the rerouted database
.. ======================================================================

===================================================
Run 15: last repairs on the rerouted database
===================================================

1. Run
======

Run 15 takes the RTL of commit ad2f984 (the three placed-timing rounds
after run 12) through every stage. Its placement is run 14's database,
copied into a clean clone of commit 94731c2, whose flow files up to
detailed placement are the same as run 14's. From the clock trees on it
runs the flow of commit 74e991e (``make route gds views``, 8 threads):
the tree and routing stages are those of run 12, and three stages are
new or changed (section 2). The whole sign-off then ran with
``--record`` (section 4).

2. Causes and fixes
===================

Repairs after the reroute. Run 12's ECO stage repaired hold at
delay-buffer SRAM 2 and the slew and capacitance misses on the wires of
the first detailed route, and the full reroute that follows laid new
wires, so sign-off found them again. A fix stage now reads the rerouted
database with extracted parasitics, repairs slew and capacitance (10%
margins), sizes cells on the worst 5% of setup endpoints in func and in
shift (with the ECO stage's 0.3 ns margin there), repairs hold in both
modes and sizes again over the hold buffers. Only the nets of new,
resized or moved cells lose their wires, and an incremental global route
and a detailed route lay them again. On run 12's rerouted database it
took func setup from -1.716 to -1.394 ns (TNS -578 to -207 ns), hold
from -0.107 to +0.044 ns, and left shift setup passing (0.317 ns). Its
first version sized in func alone and left a shift-mode reset path at
-0.33 ns.

Far leaf clock buffers. Run 12's four clock pins over the limit share a
leaf buffer 260 um from its registers, whose wire (983 ohm, 222 fF) runs
round an SRAM. Moving such buffers to the middle of their loads in the
fix stage was tried twice on run 12's database, and both times the
detailed router found no access point on the moved buffers' outputs
(DRT-0073). The move was taken out of the fix stage, and the tree stage
now makes it before legalization (commit 72c12fd, section 7), too late
for run 15.

Route faults. Run 15's fix stage ended with four TopMetal1 spacing
faults between a lane sum net and a clock net, which two more routes of
the whole design left as they were. A faults stage routes the named nets
again alone along their guides. On run 15 one round took both nets and
left no fault and no antenna net.

Antennas of the reroute. The reroute repairs antennas on its global
routes before detailed routing. Its detailed routes then left 37 nets
over the ratio, against 165 in run 12, but it still took three rounds.

3. Stages
=========

The stage figures are listed in the following table (func,
slow_1p08V_125C, setup in ns). Placement has ideal clocks, and the later
stages propagated clocks on placement, global-route or extracted
parasitics as named.

================================== ================== ==================
Figure                             Run 12             Run 15
================================== ================== ==================
RTL commit                         6c57b0e            ad2f984
synthesized cells                  101,808            103,547
setup WNS / TNS, placed            -1.25 / -288       -1.96 / -70
setup WNS / TNS after the tree     -2.01 / -530       -2.32 / -157
hold buffers of the tree stage     1,652              1,861
setup WNS / TNS, global route      -2.91 / -1,252     -3.05 / -656
global route overflow              0                  0
antenna nets after routing         31, 2, 0           44, 3, 0
routed, extracted: setup           -3.21 / -1,594     -3.37 / -940
ECO estimate: setup func / shift   -1.31 / -0.27      -2.13 / -0.36
rebuffer cells removed in chains   1,323              1,039
reroute antenna nets               165, 6, 1, 0       37, 3, 0
wire after the reroute             7.79 m             7.93 m
rerouted, extracted: setup / TNS   not read           -2.68 / -336
rerouted, extracted: hold          not read           -0.112 (21 ends)
rerouted: slew / cap pins          not read           35 / 28
fixed, extracted: setup / TNS      none               -2.74 / -144
fixed, extracted: hold             none               +0.048
fixed: slew / cap pins             none               22 / 19
================================== ================== ==================

The fix stage changed 517 cells and routed 1,337 nets again. It took 57
minutes, most of it in detailed routing, one antenna round and the two
further routes that left the four faults.
Its figures are the flow's own extraction, whose func figures on run
12's rerouted database equalled sign-off's (-1.716 ns, 1,347 endpoints).

4. Sign-off
===========

The whole sign-off ran after the views in 105 minutes (8 jobs), beside a
placement and global route of run 17 at 4 threads, and recorded its
figures in runs/signoff.csv. Its verdict is SIGNOFF OPEN: 24 checks pass,
and every check that fails (mutants, size, slack, clocks, electrical) is
on the pending list. Routing, antenna, LVS, DRC, crossings, equivalence,
the RTL comparison, gate-level simulation, structure, placement, macros, grid,
power, IR, parasitics, corners, the SDC checks and the bench and coverage
pass. Slack, electrical, clocks, size and mutants fail, each on its
pending row. Its figures are listed in the following table.

=============================== ====================== ======================
Check                           Run 12                 Run 15
=============================== ====================== ======================
setup, func, slow               -1.72 ns, 1,347 ends   -2.73 ns, 322 ends
setup TNS, func, slow           -578 ns                -144 ns
setup, func, typ / fast         pass                   +1.44 / +2.81 ns
hold, slow / typ / fast         -0.038 / -0.049 /      +0.141 / +0.084 /
                                -0.055 ns              +0.048 ns
setup, shift, slow              pass                   +0.41 ns
slew, slow                      25 pins (3.14 ns)      22 pins (3.80 ns)
capacitance, slow / typ / fast  17 / 6 / 1 pins        19 / 10 / 0 pins
fanout                          pass                   pass
clock pin slew, typ             4 pins, 174 ps         30 pins, 434 ps
routing, antenna                pass                   pass
LVS, DRC                        pass                   pass
power                           179.5 mW               185.5 mW
IR drop, VDD / VSS              0.60% / 0.58%          0.60% / 0.62%
current density                 23.2% (TopMetal2)      23.7% (TopMetal2)
mutants (run's own bench)       25 of 30 (8a984a3)     24 of 30
=============================== ====================== ======================

The worst setup path runs from the interpolator's held level shift to
point_error, the path that the placed-timing rounds after run 14 took
apart (run 17 places it with slack). Hold passes at every corner in both
modes, delay-buffer SRAM 2 included. The fix stage cleared it on the
rerouted wires, and the faults stage left those nets alone. The slew and
capacitance pins are fewer than after the reroute (35 and 28 on the
flow's extraction), but the fix stage's 10% margins did not clear them.
The clock-slew pins belong to lane 2's plain-sum clocks, whose leaf
buffers the tree left up to 430 um from their registers across a
chip-buffer SRAM (section 2 and 7).

The project's own checks ran on run 15's databases after the sign-off
bench. The clock report puts every SRAM clock pin ahead of its capture
registers, by 261 ps or more at slow_1p08V_125C and 100 ps or more at
fast_1p32V_m40C. The scan flush passes on the final netlist (eight
chains, 7,115 bits each, 0 mismatches), the four-state run leaves no
control output unknown after reset, and the floorplan check is open only
on the cell count. The current-density script gives 23.7% of the LEF
limit (29.6% at 1.25 times) on the sign-off currents, at TopMetal2 beside
a VDD tap.

5. DRC and LVS
==============

LVS passes (11 of 11 items) and DRC passes (3 of 3 items, 862 rules
of the kit's decks, no marker), both with the kit's SRAMs as black boxes.
DRC's longest deck took 75 minutes, and sign-off notes that it did not
check density. The RTL comparison (7 of 7) and gate-level simulation (24
of 24) pass.

6. Placed-timing and size rounds after run 15
=============================================

Run 14's placed report named paths in the interpolator, the mask unit,
the lanes, the timing loop, the delay buffer, the packet detector, the
carrier loop and the solver. Four rounds answered them without a change of
cycle count or format, and each commit names the path that it answers.
The solver's size round took it from 34,075 to 32,636 cells (a word-file
home for the reduction constants, the slope numerators formed from the
loops' live sums, two-operand Gram updates). Run 16 places the first
three rounds and the size round (commit 9e656b3), run 17 a second round
on the interpolator, the packet detector and the CCK decision (commit
00d4b34), each with ``make dpl`` at 4 threads in a clean clone. Their
figures are listed in the following table (func, slow_1p08V_125C, ideal
clocks).

================================== ========== ========== ==========
Figure                             Run 14     Run 16     Run 17
================================== ========== ========== ==========
RTL commit                         ad2f984    9e656b3    00d4b34
synthesized cells                  103,547    103,186    103,038
setup WNS, placed (ns)             -1.96      -1.48      -0.42
setup TNS, placed (ns)             -70        -28        -22
endpoints under 0 ns               169        41         41
utilization after placement        54%        54%        54%
================================== ========== ========== ==========

In run 16 the worst endpoints are the interpolator's point_error
(gardner_step to the error's 20-bit add, -1.48 ns), the packet
detector's square and fine correlation (-0.78 and -0.64 ns), the
interpolator's newest window (-0.64 ns) and the CCK decision's best
metric (-0.45 ns). The chip-buffer read keeps +0.25 ns and the
delay-buffer read +1.44 ns. In run 17 every failing endpoint is a lane's first-order
sum 1 or plain sum 4 (-0.42 to about -0.2 ns); the interpolator, detector
and CCK paths meet. Its chip-buffer read keeps +0.27 ns and the
delay-buffer read +1.33 ns.

The cells per unit of run 17's RTL are listed in the following table
(``make synth-units`` on commit 00d4b34; each unit synthesized alone, so
the sum exceeds the flat netlist).

==================== ======== ======== =======
Unit                 Estimate Cells    Flops
==================== ======== ======== =======
capture              800      486      145
delay buffer         900      2,027    308
timing loop          3,000    9,270    912
packet detector      1,200    8,467    1,342
carrier loop         1,500    5,379    483
reference receiver   4,000    10,377   2,060
chip buffer          1,000    2,103    594
fit lanes (3)        9,000    25,201   2,421
solver               3,500    32,576   5,771
spectral mask        2,500    7,290    1,247
control and host     1,500    6,832    1,196
crossing             750      259      258
top level            0        23       4
flat netlist         31,000   103,038  16,712
==================== ======== ======== =======

Flat synthesis maps with ABC under the library's area-selected wire-load
model, which is why ABC reported 7,004,660 ps for run 12. A run-time copy
of the Liberty without the wire-load selection gave ABC the same 87,046
gates and the same area on run 16's RTL, so the wire-load model does not
steer the mapping here, only ABC's own delay figure (24,604 ps with the
zero model).

7. Run 17 through global routing
================================

Run 17's placement was taken on through the tree and global routing with
the flow of commit a9de0b2 (``make grt``, 4 threads), whose tree stage
moves far leaf buffers to the middle of their registers (26 moved). The
tree stage ended at setup -0.22 ns (TNS -2.5 ns) with 1,483 hold buffers,
and global routing at -1.48 ns (TNS -276 ns) with no overflow and 737
more hold buffers, against -2.32 and -3.05 ns for run 15's RTL. It was
not routed further in this session.

Run 17's failing placed endpoints in the lanes were traced in its flat
netlist, timed without wires. They start at the solver's sums_clear
register, which drives 480 loads, through a load select that flat
synthesis shares between the three lanes (one NOR for 92 loads of first
sum 1). A change inside fit_lane that applies the clear in the last gate
gained 0.2 to 0.35 ns there without wires, doubled the clear's loads and
added about 400 flat cells. It was not merged. A clear and load-select
register of its own for each lane, in the solver, is the likely fix and
was not tried.

8. Not done or not checked
==========================

The fix stage's figures in section 3 are the flow's own extraction. Run
15's RTL is that of commit ad2f984, so its sign-off bench and mutants
figures are those of the older bench (24 of 30 mutants); the RTL and bench
of commit a9de0b2 catch 27 of 30 (tb/README.rst section 9) but have no
routed layout. Runs 16 and 17 are placements, and run 17 a global route,
without sign-off. The current-density figure is the project's own script
on run 15's sign-off currents. The clock-slew item of run 15 lies with
the tree stage of run 15's flow, before the leaf-buffer move; whether the
move clears it is known only from the tree stage's positions, since no
routed run has it yet.

The routed layout of run 15 is shown below (``make route-image``).

.. image:: routed_run15.png
   :width: 480

.. ======================================================================
.. route_run18.rst   run 18, routed with the leaf move and limit buffers
.. ======================================================================

=====================================
Run 18: routed run of run 17's RTL
=====================================

1. Run
======

Run 18 routes the RTL of commit 00d4b34 (run 17's RTL) with the flow of
commit 5257ecb, from a clean clone: ``make route gds views THREADS=8``,
with the whole sign-off after it (``signoff run signoff/evm_analyzer.toml
-j 12 --record``) and the project's own checks. Two flow changes are
new against run 15. The tree stage moves leaf clock buffers that stand
far from their registers to the middle of their loads (26 moved), which
answers run 15's clock-slew item. The fix stage now puts an sg13g2_buf_4
beside the driver of every signal net that repair_design leaves over its
slew or capacitance limit on the extracted wires (28 buffers here).

2. Stages
=========

The figures of each stage are listed in the following table (func,
slow_1p08V_125C). Hold is the fast corner's on the extracted stages and
the stage's own worst figure otherwise. The tree and global-route figures
are the flow's estimates, the others its extraction with the kit's
rules, whose figures equalled sign-off's on run 12 and do again here.

========================== ========== ========== ======= ========= =====
Stage                      Setup (ns) TNS (ns)   Ends    Hold (ns) Slew
========================== ========== ========== ======= ========= =====
placed (ideal clocks)      -0.42      -22        41      none      none
tree                       -0.22      -2.5       none    +0.05     none
global route               -1.48      -276       none    +0.05     1
first route, extracted     -4.13      -576       1,100   -0.009    199
ECO repair, estimate       -0.10      -0.1       3       +0.050    0
reroute, extracted         -3.19      -121       368     -0.030    41
fix stage, extracted       -0.645     -11.0      86      +0.048    5
========================== ========== ========== ======= ========= =====

Global routing had no overflow, and every detailed route ended without a
violation or with the few that the next step routed again. The fix
stage changed its cells in 4 minutes and spent 50 in routing: the route
of the changed nets, three antenna rounds and the two further routes,
which left 10 violations for the faults stage. Its capacitance misses
went from 20 to 0 and its slew misses from 41 to 5: a gate whose two
antenna diodes lie on a long wire (2.89 ns against 2.51 ns) and data
input 20 of chip-buffer SRAM 7 (0.72 ns against 0.60 ns).

The worst setup path after the fix stage runs from the solver's
gram_select[1] to cascade_data[7] (-0.645 ns). Two sg13g2_a22oi_1 gates
drive 0.16 and 0.13 pF of wire (1.58 and 1.45 ns), and the capture clock
arrives 0.42 ns before the launch clock. The stage sizes cells only, and
the a22oi has no stronger variant in the library.

3. Sign-off
===========

The whole sign-off ran after the views (12 jobs, beside run 20 at 4
threads), with the verdict SIGNOFF FAIL. 23 checks pass, routing and the
RTL comparison fail without a pending row, and size, slack, clocks and
electrical are open. It took 84 minutes, set by the DRC deck, which ran
from the start beside the other checks. Its figures are listed in the
following table.

=============================== ====================== ======================
Check                           Run 15                 Run 18
=============================== ====================== ======================
setup, func, slow               -2.73 ns, 322 ends     -0.645 ns, 86 ends
setup TNS, func, slow           -144 ns                -11.0 ns
setup, func, typ / fast         +1.44 / +2.81 ns       +1.92 / +2.75 ns
setup, shift, slow              +0.41 ns               +0.28 ns
hold, slow / typ / fast         +0.141 / +0.084 /      +0.164 / +0.108 /
                                +0.048 ns              +0.048 ns
slew, slow                      22 pins (3.80 ns)      5 pins (2.89 ns)
capacitance, slow               19 pins (364 fF)       1 pin (64.6 fF, SRAM)
clock pin slew, typ             30 pins, 434 ps        16 pins, 299 ps
routing                         pass                   1 Metal5 short
RTL comparison                  pass                   28 registers
antenna, LVS                    pass                   pass
DRC                             pass                   pass (0)
power                           185.5 mW               186.9 mW
IR drop, VDD / VSS              0.60% / 0.62%          0.62% / 0.60%
size, buffers and ties aside    103,483                102,980
mutants (run's own bench)       24 of 30               27 of 30
=============================== ====================== ======================

Setup improved by 2.1 ns, and the slew and capacitance misses nearly
went, mostly through the fix stage's buffers beside weak drivers on long
wires. The worst path is the solver's (section 2). The remaining clock
slew lies on lane 1's chip_word registers. The tree stage moves
registers that the builder left on trunk nets to the nearest leaf net
with room, and two of them went to a leaf 209 and 217 um away, which
lengthened that leaf's wire for all its registers. The tree stage should
bound that distance and otherwise give such registers a leaf buffer of
their own, which was not done in this session.

Two checks fail that passed in run 15 and had no pending row when the
run started:

* routing: one Metal5 short between net24442 and the flow's own Metal5
  routing blockage over a chip-buffer SRAM, at (755.865, 1,113.000) um.
  The blockage keeps signals off the SRAM's Metal5 supply stripes. The
  faults stage routed the net again three times and left the same short.
  It is a blockage in the database, not drawn metal, and the kit's DRC
  deck passes the GDS (SRAMs as black boxes, density not checked).
* rtl: 28 registers differ from the RTL, all through
  u_solver.u_divider.divisor[23]. Since commit 2d7dccc the divider loads
  its divisor with the leading one set, so that bit only ever loads a
  one, synthesis dropped it, and the RTL's register had no partner.
  Commit d40c8b3 keeps only the 23 fraction bits. It passes the 12 bench
  runs and the 18 lane-count cases, and has not yet been taken through a
  netlist and this check.

4. Project checks
=================

The project's own checks ran on run 18's databases after the sign-off.
The clock report (on the tree stage's database) puts every SRAM clock pin
ahead of its capture registers, by 254 ps or more at slow_1p08V_125C and
114 ps or more at fast_1p32V_m40C. The scan flush passes on the final
netlist (eight chains, 7,127 bits each, 0 mismatches), the four-state run
leaves no control output unknown after reset, and the floorplan check is
open only on the cell count (103,038 against 31,000 +- 10%). The
current-density script gives 24.4% of the LEF limit (30.5% at 1.25
times) on the sign-off currents, at TopMetal2 beside a VDD tap.


5. Estimates against extraction
===============================

The first detailed route read 199 slew and 91 capacitance pins and
-4.13 ns on its extraction, where global routing had estimated 1 slew pin
and -1.48 ns. The nets behind the worst slews were read in the routed
database with the placement estimate, the global-route estimate and the
extraction (slow corner), as listed in the following table.

=========================== ============ ========= ======== =========
Net (driver to load)        Half-        Placement Global   Extracted
                            perimeter    estimate  route
=========================== ============ ========= ======== =========
a21oi_1 to lane 1           1,044 um     0.181 pF  0.122 pF 0.280 pF
chip_word[21]
o21ai_1 to lane 2 plain     264 um       0.046 pF  0.115 pF 0.225 pF
sum 4 logic
a22oi_1 to solver           409 um       0.073 pF  0.146 pF 0.291 pF
cascade_data[9] logic
=========================== ============ ========= ======== =========

These nets detour round the SRAM rows, which signals cross on TopMetal1
alone, and global routing puts the detours on Metal5. The platform's RC
gives Metal5 0.086 fF/um. A fit over the extraction of run 18's first
route (111,598 signal nets, ``make layer-rc``) gives 0.147 to 0.171 fF/um
on Metal2 to Metal5 (R2 0.970) and 0.44 ohm/um on each (the platform
gives 0.63 to 2.5), with 20 ohm a via. The average over the routed
signal wires is 0.160 fF/um, against 0.173 in the platform's wire RC, so
the placement estimate was close on average. The global-route estimate
was not, since it halves the layer that carries the long detours.

Commit 302e9b5 makes the flow's estimates use the fitted values
(flow/evm_analyzer/layer_rc.tcl, generated), with the capacitance
scaled by corner as the extraction is. Run 20 takes the RTL of commit
ea0e8c4 (run 19) through the same stages with it, as listed in the
following table.

========================== ================= =================
Stage                      Run 18            Run 20
========================== ================= =================
RTL, flow                  00d4b34, 5257ecb  ea0e8c4, 302e9b5
placed, setup (ns)         -0.42             -0.13
tree, setup (ns)           -0.22             -0.96
global route, setup / TNS  -1.48 / -276      -2.29 / -391
first route, extracted     -4.13 / -576      -1.92 / -205
setup / TNS (ns)
first route, endpoints     1,100             470
first route, slew / cap    199 / 91          87 / 30
pins
ECO repair, estimate (ns)  -0.10             -0.18
========================== ================= =================

With the fitted RC the estimates read worse at every stage up to global
routing, and the first route's extraction better than the global-route
estimate, where run 18's had read 2.65 ns worse. Run 20 carries the
lanes' strobe copies as well, which moved its placed figure by
0.38 ns, so the table does not separate the two changes. Its reroute and
fix stage did not finish: the reroute was still running when the
session ended.

6. Open
=======

Run 18 leaves these items open, each on the pending list:

* func setup at slow_1p08V_125C, -0.645 ns on 86 endpoints, behind weak
  gates on long solver wires that the fix stage cannot size up
* five slew pins and one SRAM output 0.6 fF over its capacitance limit
* clock pin slew on 16 of lane 1's registers (299 ps at typ), from the
  tree stage's trunk-register move
* the Metal5 short against the flow's own blockage
* the RTL comparison, answered on main and not yet rerun
* size (102,980 against 93,000)

Run 18 carries run 17's RTL, so the lanes' strobe copies of run 19, the
divider change and the fitted layer RC are not in it.

The routed layout of run 18 is shown below (``make route-image``).

.. image:: routed_run18.png
   :width: 480

.. ======================================================================
.. route_run31.rst   run 31: later capture clocks on the last setup misses
.. ======================================================================

==========================================
Run 31: skew stage
==========================================

1. Run
======

Run 31 uses the RTL of commit d40c8b3 and run 30's database up to its
trim stage (runs/route_run28.rst, sections 1 and 9): synthesis,
placement and the tree stage of commit f6c1198, the routes and repairs
of runs 24 and 28, and the trim stage of commit f959e4a. Its build
folder is a copy of run 30's without the faults stage's database, the
GDS and the views; make, given the same stage inputs, started at the new
skew stage (commit 9a14d5b, 8 threads) and went on through the faults
stage, the GDS and the views, and the whole sign-off ran after it.

2. Why the skew stage
=====================

Run 30 missed setup on 3 endpoints in func at slow_1p08V_125C (-0.013
ns, TNS -0.016 ns), all from fetch_sample[3] to the delay buffer's
held_index. The flow's extraction and sign-off's read the same slack to
the picosecond. On the worst path the launch register's leaf
(clkbuf_leaf_170) arrives at 4.13 ns and the capture register's leaf
(clkbuf_leaf_1082) at 3.71 ns, so the capture clock is 0.42 ns early,
0.21 ns of it given back as reconvergence pessimism. Sizing in the trim
stage had nothing left on the path, and larger sizing margins made the
route worse (runs/route_run28.rst, section 6).

A probe outside make (sign-off's SPEF of run 30 read on its trimmed
database) listed the 27 registers at endpoints under 0.03 ns: each of
the held_index and held_word registers launches paths with 3.96 ns or
more of setup slack in func, and has 0.16 ns or more of hold slack at
every input at the fast corner. A later clock on those registers costs
them nothing that they need.

The skew stage (flow/evm_analyzer/skew.tcl) takes every flop at an
endpoint under 0.03 ns of setup slack at the slow corner, in either
mode, whose launched paths keep 0.3 ns of setup slack and whose inputs
keep 0.07 ns of hold slack at both corners. The chosen clock pins of
one leaf net get one sg13g2_buf_2, placed at their centre, by
insert_buffer -load_pins (the tree builder ignores set_clock_latency on
pins). Hold is then repaired where it fails, the new cells legalized
with every other cell locked, the changed nets routed again, antennas
checked, and fill put back.

3. Figures
==========

The stage's figures on the flow's extraction are listed in the following
table (setup at slow_1p08V_125C; hold at slow_1p08V_125C and
fast_1p32V_m40C; ns).

========================= ====== ======== ===== ======== ======== =====
Stage                     Mode   Setup    Ends  Hold     Hold     Route
                                                slow     fast     DRC
========================= ====== ======== ===== ======== ======== =====
trimmed (run 30)          func   -0.013   3     +0.092   +0.023   0
trimmed (run 30)          shift  +0.033   0     +0.092   +0.040   0
skewed, first try         func   +0.001   0     +0.092   +0.040   0
skewed, first try         shift  +0.033   0     +0.092   +0.040   0
skewed (run 31)           func   +0.029   0     +0.092   +0.035   0
skewed (run 31)           shift  +0.033   0     +0.092   +0.035   0
========================= ====== ======== ===== ======== ======== =====

The first try (commit 108f6d4) kept a hold reserve of 0.12 ns. It
delayed 26 registers with 16 buffers and left the divider's exponent[8]
(setup +0.001 ns, hold +0.079 ns), which then set the worst slack at
+0.001 ns. With a reserve of 0.07 ns (commit 9a14d5b) the stage delayed
all 27 registers with 17 buffers; no hold miss was left for the hold
repair, the legalization moved only the new buffers, 34 nets (17 leaf nets and 17 new ones) were
routed again, and the route ended with 0 violations and no antenna net.
The worst setup paths left are held_address[7] to read_select[18] and
fetch_sample[3] to held_word[31] (+0.03 ns), and the worst hold is the
divider's exponent[8] at the fast corner (+0.035 ns on the flow's
extraction). The stage took 19 minutes, 8 of them in the detailed
route. The fast-corner hold of the trimmed row (+0.023 ns) is the
stage's first reading in a new session, before any edit; the trim stage
read +0.040 ns on the same database, and sign-off +0.040 ns.

4. Sign-off of run 31
=====================

The first whole sign-off of run 31 (``signoff run
signoff/evm_analyzer.toml -j 10 --record``, 91 minutes, at commit
9a14d5b) passed 27 checks, left size open on its pending row, and failed
slack only on its pending item: nothing failed under the row of slack
any more, and sign-off asks for such a row to be removed. The row was
removed (commit cb98d98), and a second whole sign-off of the same build
ran at that commit. The figures of run 31 are listed in the
following table with run 30's.

=============================== ========================= =========================
Check                           Run 30                    Run 31
=============================== ========================= =========================
setup, func, slow               -0.013 ns, 3 ends         +0.029 ns
setup TNS, func, slow           -0.016 ns                 0
setup, func, typ / fast         +1.68 / +2.61 ns          +1.68 / +2.61 ns
setup, shift, slow / typ / fast +0.033 / +1.68 / +2.61 ns +0.033 / +1.68 / +2.61 ns
hold, slow / typ / fast         +0.092 / +0.091 /         +0.092 / +0.091 /
                                +0.040 ns                 +0.035 ns
slew, capacitance, fanout       none over                 none over
clock pin slew, typ             none over 150 ps          none over (123.4 ps worst)
routing, antenna, LVS           pass                      pass
DRC                             pass                      pass
RTL comparison, equivalence     pass                      pass
power                           186.1 mW                  186.1 mW
IR drop, VDD / VSS              0.68% / 0.63%             0.68% / 0.63%
coverage, lines / branches      99.19% / 98.43%           99.19% / 98.43%
mutants, all / control          28 of 30 / 17 of 20       28 of 30 / 17 of 20
size, buffers and ties aside    103,580                   103,580
=============================== ========================= =========================

Three items pass close to their limits in run 31's first sign-off, as
they did in run 30: the slew at input_shift[1]'s D pin at slow_1p08V_125C
(2.492 ns of 2.507), the capacitance on chip-buffer SRAM 7's A_DOUT[0]
(63.8 fF of 64) and the port skew of core_clk at slow_1p08V_125C
(0.418 ns of 0.5, at live_i[11]).

The second whole sign-off of the same build (commit cb98d98, 89 minutes,
``--record``, which wrote runs/signoff.csv) ended with the verdict
SIGNOFF OPEN: 28 checks pass, and size is the only check open, on its
pending row. Its timing figures equal the first run's to the
picosecond (func setup +0.0287 ns at slow_1p08V_125C, shift +0.0331 ns,
hold +0.0351 ns at fast_1p32V_m40C).

The routed layout of run 31 is shown in the following picture (``make
route-image``).

.. image:: routed_run31.png
   :width: 600

The project's own checks ran on run 31's databases after its first
sign-off (``make clock-report floorplan-check scan-flush four-state
signoff-current-density``). The scan flush passes on the final netlist
(eight chains, 7,133 bits each, 0 mismatches), and the four-state run
leaves no control output unknown after reset. The clock report puts
every SRAM clock pin ahead of its capture registers by 261 ps or more at
slow_1p08V_125C and 109 ps or more at fast_1p32V_m40C, on the tree
stage's database and, run by hand (``scripts/clock_report.sh`` with the
make variables set), on the final database with the skew buffers; the
spread of late register arrivals of core_clk is 755 ps at slow and 569
ps at fast on both. The current-density script gives 25.0% of the LEF
limit on a Metal1 rail (31.3% at 1.25 times) on the sign-off currents,
and 24.3% on TopMetal2 beside a VDD tap. The floorplan check is open
only on the cell count (103,642 against 31,000 +- 10%).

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

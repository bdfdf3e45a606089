.. ======================================================================
.. route_run42.rst   run 42: limits stage on run 41's RTL
.. ======================================================================

=====================================
Run 42: flop-output buffers
=====================================

1. Run
======

Run 42 is the whole flow from a clean build folder on the RTL and flow of
commit 9ef9e80 (``make route gds THREADS=12``, 4 hours 42 minutes). The
RTL is run 41's (last RTL change 7b6d1fe), and the flow differs from run
41's only in the limits stage, which now also buffers every cell output
over 95% of its own Liberty limit (commits 89aadb3 and 96f73c1). The
detector and timing-loop changes of commits 6609cb4 to d6a69be came later and are not in this run.

2. Figures
==========

Every stage up to the skew stage gave run 41's figures, as expected of
the same inputs at the same thread count: 107,048 synthesized cells,
1,639 tree hold buffers, global route -1.51 ns with no overflow, 2
violations after the first detailed route, -0.134 ns after the ECO
repair, -0.796 ns after the full reroute and +0.041 ns from the fix stage
on, with hold +0.085 ns (slow) and +0.022 ns (fast). The skew stage's
route ended with no violation. The flow's figures of the last stages
are listed in the following table (ns; setup at slow_1p08V_125C).

========================== ======== ======== ======== ======== ==========
Stage                      Mode     Setup    Hold     Hold     Router
                                             slow     fast     violations
========================== ======== ======== ======== ======== ==========
skew stage                 func     +0.041   +0.085   +0.022   0
skew stage                 shift    +0.297   +0.085   +0.022   0
limits stage               func     +0.040   +0.085   +0.022   13
limits stage               shift    +0.296   +0.085   +0.022   13
faults stage               both                                30
========================== ======== ======== ======== ======== ==========

The limits stage put sg13g2_buf_4 cells on run 41's six SRAM outputs
(60.9 to 63.9 fF) and on four flop outputs: live_i[8] (300.26 fF),
chip-buffer write_data[6] (289.89 fF), meas_frequency[17] (288.50 fF) and
u_barker.input_i[6] (286.97 fF), as in the trial on a copy of run 41's
database.

3. Route fault
==============

The limits stage's route left 13 violations and the faults stage's route
30, all on one net, meas_frequency[17]:

::

    srcs: net:meas_frequency\[17\] net:VSS                 (13)
    srcs: obstruction:  obstruction:  net:meas_frequency\[17\] (15)
    srcs: net:meas_frequency\[17\] inst:u_chip_buffer.gen_macro\[0\].u_sram.u_macro (2)

They are Metal4 and Metal5 shorts near x = 566 to 573 um, y = 1,051 um,
against chip-buffer SRAM 0's obstruction and a VSS strap over it. The
buffer was placed beside its driver at (571.2, 1,183.1) um, while the
net's loads lie at (1,022, 937) and (556, 1,176) um, so the buffered net
runs across the SRAM field, and the router did not find a clean path
near the macro's edge. The faults stage ends without an error when
violations remain, so make reported success and the GDS was written.
This is a weakness of the faults stage, listed in the README.

4. Sign-off
===========

A whole sign-off did not fit in the session after the run. A run of every
check but DRC (``signoff run signoff/evm_analyzer.toml -j 12 --only
...``, from commit 9ef9e80 on the final database, 27 minutes) ended
with the following line.

::

    SIGNOFF FAIL evm_analyzer (not signed off): 25 passed; failed: routing, lvs; open: size; not applicable: frozen, rebuilt, levels, faults; not run: drc, record

Its checks are listed in the following table.

=============== ====== ===============================================
Check           Result Figure
=============== ====== ===============================================
electrical      pass   19 of 19; worst capacitance 60.8 fF of 64 (an
                       SRAM output), no flop output over its limit
slack           pass   setup func +0.040 / +1.93 / +2.75 ns (slow,
                       typ, fast), shift slow +0.500 ns; hold +0.085,
                       +0.067, +0.022 ns
antenna, power  pass
equiv, bench    pass
coverage        pass
crossings, grid pass
parasitics      pass
corners         pass
constrained,    pass
clocks, sdc,
exceptions,
macros
ir, gatesim     pass   gatesim 24 of 24; power 190.5 mW (typical)
mutants, rtl    pass
lvs             fail   10 of 11; the short below
routing         fail   4 of 8; shorts and spacing of meas_frequency[17]
                       against VSS on TopMetal1 and obstructions on
                       Metal5 near (570, 1,062) um
size            open   on its pending row
=============== ====== ===============================================

LVS reads the route fault as one short:

::

    fail shorts: 1 shorts: VSS [_088285_/VSS (1754.88, 1468.53)] with meas_frequency[17] [_137546_/A (557.28, 1177.47)]

The limits stage's buffer on live_i[8] thus clears run 41's electrical
failure. DRC was not run, and with the same shorts it cannot pass either, so run 42
is not signed off.

The limits stage of commit 4d46832 takes out again a buffer whose nets
the router leaves at fault. The faults stage still ends without an error
when violations remain, and leaves them to sign-off (README, section 2).

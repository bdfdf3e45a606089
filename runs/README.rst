.. ======================================================================
.. README.rst   table of flow runs
.. ======================================================================

=====================================
evm_analyzer runs
=====================================

Each run that decided something has its own record in this folder. The runs
are listed in the following table. Timing is setup at slow_1p08V_125C in
func, with ideal clocks up to placement and propagated clocks after the
tree. Hold is the worst hold slack over the slow and fast corners.
The grid analysis on the run 3 placement has its drop and current density in
its own record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 0
     - RTL of 16:31, not committed
     - synthesis
     - not timed
     - not timed
     - none
     - none
     - none
     - 1.92 mm2 of cells, 0.92 mm2 of macros
     - synthesis_first.rst
   * - 1
     - b6b6f64
     - detailed placement
     - -8.59
     - -186,375
     - none
     - none
     - none
     - 57% of a 5.53 mm2 core
     - placement_run1.rst
   * - 2
     - 2b567a9 (RTL), flow of the commit that adds its record
     - detailed placement
     - -3.37
     - -6,056
     - none
     - none
     - none
     - 57% of a 5.53 mm2 core
     - placement_run2.rst
   * - 3
     - ad36fb8
     - detailed placement
     - -1.10
     - -1,268
     - none
     - none
     - none
     - 58% of a 5.53 mm2 core
     - placement_run3.rst
   * - 3, grid
     - 19311c9 (grid) on the run 3 placement
     - grid analysis at the peak workload
     - -1.10
     - -1,268
     - none
     - none
     - none
     - 58% of a 5.53 mm2 core; drop 0.73% VDD, 0.84% VSS at 194 mW; followpins up to 67% of the DC limit
     - power_grid.rst
   * - 3, route
     - ad36fb8 (placement), flow of 023f44e and 95b1d6c
     - detailed route, GDS
     - -2.47 at global route
     - -2,304 at global route
     - -0.05 at global route
     - 0
     - 55 router violations, 36 antenna nets
     - 65% of a 5.53 mm2 core
     - route_run3.rst
   * - 4
     - 096710d
     - stopped in the grid stage (PSM-0069, tie cells off the rows)
     - none
     - none
     - none
     - none
     - none
     - none
     - placement_run5.rst
   * - 5
     - 17d9088
     - detailed placement
     - -2.11
     - -1,525
     - none
     - none
     - none
     - 56% of a 5.53 mm2 core
     - placement_run5.rst
   * - 6
     - b312d76
     - detailed placement
     - -2.39
     - -4,212
     - none
     - none
     - none
     - 56% of a 5.53 mm2 core
     - placement_run5.rst
   * - 5, route
     - 17d9088 (placement), flow of 3d037bb
     - detailed route, GDS, whole sign-off
     - -4.09 (extracted)
     - -2,830 (extracted)
     - -0.035 at fast
     - 0
     - 0 router faults; sign-off: 2 spacing, 54 antenna nets
     - 62% of a 5.53 mm2 core
     - route_run5.rst
   * - 7
     - RTL of 609101f, flow of aeb40e2 to f85d982 by stage
     - global route (stopped with overflow)
     - -2.66 placed, -2.06 before routing
     - -310 placed, -539 before routing
     - +0.05 after the tree
     - 627
     - none
     - 53.1% at global placement, 64% after the tree, of a 5.62 mm2 core
     - placement_run7.rst
   * - 8
     - RTL of c509395, flow of d21486b
     - global route (stopped with overflow)
     - -2.34 placed, -1.94 before routing
     - -305 placed
     - +0.05 after the tree
     - 453
     - none
     - 46% at global placement, 56% after repair, of a 5.62 mm2 core
     - placement_run8.rst
   * - 9
     - RTL of c509395, flow of 3422f50
     - detailed route, GDS, whole sign-off
     - -1.98 placed, -3.98 (extracted)
     - -717 placed
     - -0.170 at fast, -0.425 at slow
     - 0
     - 246 router faults; sign-off: 45 shorts, 38 DRC items, 45 antenna nets
     - 54% after repair, 58% after the tree, of a 5.62 mm2 core
     - route_run9.rst
   * - 10
     - RTL of bac44d7, flow of ab99701
     - detailed route, GDS, whole sign-off
     - -1.96 placed, -4.78 (extracted)
     - -563 placed
     - -0.090 at fast, -0.153 at slow
     - 0
     - 24 router faults on one net; sign-off: 2 shorts, DRC clean, no antenna net
     - 54% after repair, 60% after the tree, of a 5.62 mm2 core
     - route_run10.rst
   * - 10, ECO
     - flow of this record's commit on run 10's routed database
     - repair done, detailed route of the changed nets not finished
     - -4.78 before, -1.89 after repair (estimate)
     - -2,528 before
     - +0.050 after repair (estimate)
     - none
     - 709 router violations after the ninth pass, still routing
     - 1,177 cells added, 348 resized
     - eco_run10.rst
   * - 11
     - cc6ebce (RTL), e8938dc (flow)
     - sign-off
     - -3.58 routed, -1.96 placed
     - -1,163 routed, -296 placed
     - -0.130 slow, -0.087 fast
     - none
     - router clean; sign-off: routing, LVS and DRC pass, no antenna net
     - 54% after repair, 60% after routing, of a 5.62 mm2 core
     - route_run11.rst
   * - 11e
     - run 11's routed database, ECO and reroute stages of d0cc8ef
     - sign-off without drc, rtl, bench, coverage and mutants
     - -2.02 routed
     - -440 routed
     - +0.032 fast
     - none
     - router clean; sign-off: routing and LVS pass, no antenna net, DRC not run
     - 60% after the reroute
     - route_run11.rst
   * - 12
     - 6c57b0e (RTL), c9f5608 and 8a984a3 (flow)
     - sign-off in parts (the whole run ran out of memory)
     - -1.72 routed, -1.25 placed
     - -578 routed, -288 placed
     - -0.038 slow, -0.055 fast
     - none
     - router clean; sign-off: routing, LVS and DRC pass, no antenna net
     - 54% after placement, of a 5.62 mm2 core
     - route_run12.rst
   * - 13
     - 65be68f (RTL of two placed-timing rounds)
     - detailed placement
     - -1.30
     - -51
     - none
     - none
     - none
     - 55% after placement
     - route_run12.rst, section 6
   * - 14
     - ad2f984 (RTL of three placed-timing rounds)
     - detailed placement
     - -1.96
     - -70
     - none
     - none
     - none
     - 54% after placement
     - route_run12.rst, section 6
   * - 15
     - ad2f984 (RTL), 74e991e (flow from the tree on)
     - sign-off, whole run
     - -2.73 routed, -1.96 placed
     - -144 routed, -70 placed
     - +0.141 slow, +0.048 fast
     - none
     - router clean; sign-off: routing, LVS and DRC pass, no antenna net
     - 60% after routing, of a 5.62 mm2 core
     - route_run15.rst
   * - 16
     - 9e656b3 (RTL of the run 14 rounds and the solver's size round)
     - detailed placement
     - -1.48
     - -28
     - none
     - none
     - none
     - 54% after placement
     - route_run15.rst, section 6
   * - 17
     - 00d4b34 (RTL of the second rounds); a9de0b2 (flow) for the tree and global route
     - global route
     - -0.42 placed, -0.22 after the tree, -1.48 at global route
     - -22 placed, -276 at global route
     - +0.05 after the tree (flow estimate)
     - 0
     - none
     - 54% after placement, 59% after the tree
     - route_run15.rst, sections 6 and 7
   * - 18
     - 00d4b34 (RTL), 5257ecb (flow)
     - sign-off, whole run
     - -0.645 routed, -0.42 placed, -4.13 at the first route (extracted)
     - -11.0 routed, -22 placed
     - +0.164 slow, +0.048 fast
     - 0
     - sign-off: DRC and LVS clean, no antenna net, 1 Metal5 short against the flow's blockage
     - cell area 2.42 mm2 of a 5.62 mm2 core
     - route_run18.rst
   * - 19
     - ea0e8c4 (the lanes' own clear and load-strobe copies on run 17's RTL)
     - global route
     - -0.04 placed, -0.35 after the tree, -1.52 at global route
     - -0.04 placed, -3.1 after the tree, -222 at global route
     - +0.05 after the tree (flow estimate)
     - 0
     - none
     - 54% after placement, 60% at global route
     - placement_run19.rst
   * - 20
     - ea0e8c4 (RTL), 302e9b5 (flow, fitted layer RC)
     - first route and ECO repair; the reroute did not finish (ended by a session stop, then restarted at 4 threads and stopped after 95 minutes once run 21 had passed it)
     - -0.13 placed, -0.96 after the tree, -2.29 at global route, -1.92 at the first route (extracted)
     - -0.15 placed, -391 at global route, -205 at the first route
     - -0.022 fast at the first route, +0.050 after the ECO repair (estimate)
     - 0
     - router clean after the first route
     - 54% after placement
     - route_run18.rst, section 5
   * - 21
     - d40c8b3 (RTL, the divider change), 47b1e35 (flow)
     - sign-off, whole run; ended by the out-of-memory killer during DRC, every other check finished
     - -0.599 routed, 0.00 placed, -1.84 at global route, -2.06 at the first route (extracted)
     - -19.8 routed, -306 at global route
     - passes at every corner in sign-off
     - 0
     - router clean after the reroute; sign-off's DRC did not finish
     - 54% after placement, 59% after the tree
     - route_run21.rst
   * - 22
     - d40c8b3 (RTL), 4f9a6d6 (flow); run 21's database from the reroute on
     - sign-off, whole run
     - -0.178 routed
     - -7.65 routed
     - +0.117 slow, +0.045 fast
     - 0
     - sign-off: DRC and LVS clean, no antenna net, routing clean
     - 59% after the fix stage
     - route_run21.rst
   * - 23
     - d40c8b3 (RTL), f6c1198 (flow, registers far from their leaf buffer moved); run 21's placement
     - global route
     - -0.83 after the tree, -2.06 at global route
     - -5.7 after the tree, -333 at global route
     - +0.05 after the tree (flow estimate)
     - 0
     - none
     - 59% after the tree
     - route_run21.rst, section 4
   * - 24
     - d40c8b3 (RTL), 58050d6 (flow, tree change of f6c1198), fix stage of 1fecd76
     - fix stage; stopped in the faults stage
     - 0.00 placed, -0.83 after the tree, -2.06 at global route, -2.62 at the reroute, -0.188 after the fix stage (flow extraction)
     - -333 at global route, -5.9 after the fix stage
     - +0.040 fast after the fix stage
     - 0
     - 29 router violations left to the faults stage
     - 59% after the tree
     - route_run24.rst
   * - 25
     - 667b56a (ABC script with the &nf mapper), reverted in 685a481
     - placement
     - -3.30 placed
     - -455.7 placed
     - not timed
     - not routed
     - none
     - 54% after placement
     - route_run24.rst, section 6
   * - 26
     - d40c8b3 (RTL), 685a481 (flow); run 21's database to the reroute, fix stage of 1fecd76 (trial 24b)
     - sign-off, whole run
     - -0.090 routed (sign-off)
     - -2.40 routed (sign-off)
     - +0.116 slow, +0.045 fast
     - 0
     - sign-off: DRC and LVS clean, no antenna net, routing clean
     - 59% after the fix stage
     - route_run24.rst
   * - 27
     - d40c8b3 (RTL), ec86074 (flow, fix stage aims at +0.2 ns); run 21's database to the reroute
     - sign-off, whole run
     - -0.077 routed (sign-off)
     - -0.224 routed (sign-off)
     - +0.115 slow, +0.040 fast
     - 0
     - sign-off: DRC and LVS clean, no antenna net, routing clean
     - 59% after the fix stage
     - route_run24.rst
   * - 28
     - d40c8b3 (RTL); run 24's database to the reroute (tree stage of f6c1198), fix stage of ec86074, trim stage of 36e1eb3
     - sign-off, whole run
     - -2.62 at the reroute, -0.016 after the fix stage (flow extraction), -0.012 routed (sign-off)
     - -0.040 routed (sign-off)
     - +0.092 slow, +0.040 fast
     - 0
     - sign-off: DRC clean, LVS clean, no antenna net, routing clean
     - 59.5% after the trim stage (3,344,885 um2 of cells and macros)
     - route_run28.rst
   * - 29
     - d40c8b3 (RTL); run 24's database to the ECO stage, reroute of df8421f (30% critical nets, -resistance_aware), reverted in 5671922
     - reroute, stopped in its detailed route
     - -1.016 at global route (trial 28g)
     - -167.9 at global route (trial 28g)
     - not timed
     - 0
     - 603 router violations after 12 passes (TopMetal1 spacing and shorts, Metal4 shorts)
     - 59% after the tree
     - route_run28.rst, section 4
   * - 30
     - d40c8b3 (RTL); run 28's fixed database, trim stage of f959e4a (limits first), sign-off at 8a8362c
     - sign-off, whole run
     - -0.013 after the trim stage (flow extraction), -0.013 routed (sign-off)
     - -0.016 routed (sign-off)
     - +0.092 slow, +0.040 fast
     - 0
     - sign-off: DRC and LVS clean, no antenna net, routing clean
     - 59.5% after the trim stage
     - route_run28.rst, section 9
   * - 31
     - d40c8b3 (RTL); run 30's trimmed database, skew stage of 9a14d5b, sign-off at 9a14d5b and cb98d98
     - sign-off, whole run (twice)
     - +0.029 after the skew stage (flow extraction), +0.029 routed (sign-off)
     - 0.000 routed (sign-off)
     - +0.092 slow, +0.035 fast
     - 0
     - sign-off: DRC and LVS clean, no antenna net, routing clean
     - 59.5% (17 buffers added to run 30)
     - route_run31.rst
   * - 32
     - d40c8b3 (RTL); flow of af058da (synthesis with inferred clock gates and folded inverters, 88,085 cells), from a clean build
     - first detailed route, stopped
     - -0.08 placed (ideal clocks), -0.52 after the tree, -1.39 at global route
     - -0.09 placed, -5.6 after the tree, -260 at global route
     - +0.02 at global route (flow estimate)
     - 0
     - 270 router violations after 16 passes, all over the delay-buffer macros (TopMetal1 spacing and shorts, Metal4 shorts); 616 after the first antenna round
     - 52% placed, 59% after the tree
     - route_run32.rst
   * - 33
     - d40c8b3 (RTL); branch size at d27b246 (TopMetal1 tracks at 3.28 um from global routing); run 32's databases to the tree
     - GDS and views; sign-off's logic and layout checks only
     - -1.55 at global route, -0.612 after the ECO repair, -4.043 rerouted, -0.464 after the skew stage (flow extraction); shift -0.329 (reset)
     - -283 at global route, -1.5 after the ECO repair, -103.4 rerouted, -1.3 after the skew stage
     - +0.009 after the skew stage (fast)
     - 0
     - 0 router violations after the reroute, 15 after the faults stage; sign-off: equiv, rtl, structure, crossings and antenna pass; routing, LVS and DRC fail on 3 shorts and 3 TopMetal1 spacing faults over delay-buffer SRAM 2
     - 59% after the tree and after the reroute
     - route_run33.rst
   * - 34
     - d40c8b3 (RTL); branch size: synthesis of c6a7e1e (89,129 cells), tree of f3ee15e (buffers every 200 um), clean build, 6 threads
     - full reroute, ended by the stop
     - 0.00 placed (ideal clocks), -0.65 after the tree, -2.29 at global route, -0.289 after the ECO repair (flow extraction); shift +0.057 after the ECO repair
     - 0.00 placed, -5.3 after the tree, -200 at global route, -1.1 after the ECO repair
     - +0.050 after the ECO repair (fast)
     - 0
     - 66 router violations after the first route, 188 after its antenna rounds, all over the delay-buffer SRAMs
     - 53% placed, 58% after the tree
     - route_run34.rst
   * - 35
     - d40c8b3 (RTL); branch size35 at 4640c93 (run 34's flow with a shift-mode setup repair in the tree stage); run 34's databases to the tree's func step
     - detailed route (second antenna round), ended by the stop
     - -0.65 after the tree, -2.25 at global route; shift +0.22 after the tree
     - -195 at global route
     - +0.05 at global route (flow estimate)
     - 0
     - 26 router violations after the first route, 43 after the first antenna round
     - as run 34
     - route_run34.rst, section 7
   * - 36
     - c486b2a (main's RTL and flow), clean build, 8 threads, on a new machine
     - full reroute, stopped
     - 0.00 placed, -0.83 after the tree (as run 24)
     - 0.00 placed, -5.7 after the tree
     - not read
     - 0
     - not read
     - as run 24
     - route_run38.rst, section 1
   * - 37
     - fabcbc8 (branch i24: carrier-loop gears and leakage estimate, control fix; timing loop of run 31), clean build, 8 threads
     - first detailed route, stopped for run 38
     - 0.00 placed, -0.47 after the tree, -2.63 at global route
     - 0.00 placed, -4.0 after the tree, -499 at global route
     - +0.05 at global route (flow estimate)
     - 0
     - not reached
     - 104,742 cells (Yosys stat)
     - route_run38.rst, section 1
   * - 38
     - 4a1b450 (main: loops' gears, leakage estimate, expiry fix; views of 3768179), clean build, 10 threads
     - GDS, views and whole sign-off: SIGNOFF FAIL on clocks (port skew of core_clk 0.757 ns against 0.5)
     - 0.00 placed, -0.22 after the tree, -1.99 at global route, -0.022 after the ECO repair, +0.053 after the trim stage; sign-off func +0.053, shift +0.337
     - 0.00 placed, -0.95 after the tree, -601 at global route, 0 from the trim stage on
     - +0.025 at sign-off (fast)
     - 0
     - sign-off routing, antenna and LVS pass; DRC passes in a separate run
     - 55% placed, 59% after the tree
     - route_run38.rst
   * - 39
     - 44e3b85 (branch size3: size2's flow with main's RTL of run 38), clean build, 5 threads
     - ECO stage, then stopped
     - -0.84 after the tree, -3.67 at global route, -0.049 after the ECO repair; shift -0.127
     - -9.1 after the tree, -311 at global route
     - +0.05 at global route (flow estimate)
     - 0
     - 15 router violations after the first route, 49 after its antenna rounds, all on one net at chip-buffer SRAM 3
     - 90,045 cells (Yosys stat)
     - route_run39.rst
   * - 40
     - a6e1438 (loops' fixed pull-in gains, late-detection flag, tree stage with port-register check), skew stage of 0747248, limits stage of 3bb5f61; clean build, 12 threads
     - GDS, views and whole sign-off: SIGNOFF OPEN (size on its pending row), DRC clean, port skew 0.300 ns
     - -0.02 placed, -1.03 after the tree, -1.59 at global route, -0.144 after the ECO repair, +0.073 after the trim stage, +0.071 after the limits stage
     - -0.03 placed, -7.46 after the tree, -466 at global route, 0 from the trim stage on
     - +0.009 fast at the limits stage (flow estimate)
     - 0
     - 4 router violations after the first route, 0 after the full reroute
     - 55% placed, 60% after the tree
     - route_run40.rst
   * - 41
     - d6468cd (timing loop's six pull-in gears, carrier loop's turn detection and gear 4 floor); clean build, 12 threads
     - GDS, views and whole sign-off: SIGNOFF FAIL, electrical on one flop output (300.3 fF against 300), DRC clean, port skew 0.288 ns
     - -0.01 placed, -1.51 at global route, -0.134 after the ECO repair, -0.796 after the full reroute, +0.041 from the fix stage on
     - -0.01 placed, -679 at global route, 0 from the fix stage on
     - +0.022 fast from the fix stage on (flow estimate)
     - 0
     - 2 router violations after the first route, 17 after the full reroute, 0 after the skew stage
     - 55% placed, 60% after the tree
     - route_run41.rst
   * - 42
     - 9ef9e80
     - GDS, 30 router violations on one net (meas_frequency[17]) after the limits stage's buffer; no whole sign-off
     - -0.01 placed, -1.51 at global route, -0.134 after the ECO repair, -0.796 after the full reroute, +0.040 from the limits stage
     - -0.01 placed, -679 at global route, 0 from the fix stage on
     - +0.022 fast from the fix stage on (flow estimate)
     - 0
     - 2 after the first route, 0 after the skew stage, 13 after the limits stage, 30 after the faults stage
     - 55% placed, 60% after the tree
     - route_run42.rst
   * - 43
     - main's RTL (last change d6a69be), flow of 4d46832; clean build, 12 threads
     - limits stage, stopped during its extraction and not resumed; no GDS, no sign-off
     - -0.87 placed, -2.47 at global route, -0.203 after the ECO repair, -1.276 after the full reroute, -0.229 after the fix stage, -0.058 after the skew stage
     - -1.57 placed, -516 at global route, -121.5 after the full reroute, -8.3 after the fix stage, -0.1 after the skew stage
     - +0.035 fast after the fix stage (flow estimate)
     - 0
     - 0 after the first route and after the full reroute
     - 56% placed, 61% after the tree
     - route_run43.rst
   * - 44
     - main's RTL (last change e12c15f, carrier turn detector), flow of 4d46832 with the trim stage of ceeb3cc; clean build started at e6a949a, 12 threads
     - fix stage's route when recorded; no GDS, no sign-off yet
     - -0.11 placed, -2.82 at global route, -3.078 after the first route, -0.179 after the ECO repair, -0.648 after the full reroute
     - -3.3 placed, -739 at global route, -572 after the first route, -0.4 after the ECO repair
     - +0.05 after the tree and at global route (flow estimate)
     - 0
     - 2 after the first route, 0 after the full reroute
     - 57% placed, 62% after the tree
     - route_run44.rst

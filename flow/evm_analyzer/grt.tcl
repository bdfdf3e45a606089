# ======================================================================
# grt.tcl   evm_analyzer global routing and antenna repair
# ======================================================================

set ::clock_tree_built 1
read_constraints $flow_sdc

# ----------------------------------------------------------------------
# Setup before routing
# ----------------------------------------------------------------------

# The rebuffer chains of the tree stage are taken out, and setup is
# repaired once more on the tree's clocks before the routes are laid.
source $block_dir/chains.tcl
estimate_parasitics -placement
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
report_worst_slack -max

# ----------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------

# Crowded Metal2 slows detailed routing most on this kit, so global
# routing leaves Metal2 and Metal3 a smaller share of their tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex $signal_layers end] 0.15

# ----------------------------------------------------------------------
# Routing over the SRAMs
# ----------------------------------------------------------------------

# The SRAMs' Metal4 is their own VDD!, VSS! and VDDARRAY! pins and
# obstructions, and the macro grid lays Metal5 stripes over them with
# Via4 down to those pins. In run 9 the router still took Metal4 under
# the Metal5 stripes and Metal5 between the Via4 arrays: all 190 shorts
# that it left after 8 passes, and sign-off's 45 shorts and the M4, M5
# and V4 spacing items, lay over the delay-buffer and chip-buffer macros.
# Signals now cross the SRAMs on TopMetal1 only. The blockage stands
# 1 um inside each macro's outline, so the Metal2 pins on its edge keep
# their access.
set inset [um 1.0]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach name {Metal4 Metal5} {
        odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $name] \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set congestion_report $::env(OUT)/reports/congestion.rpt

# Overflow is judged after antenna repair, from the router's own
# congestion table, so that a congested run still leaves its map.
utl::teeStringBegin
global_route -congestion_report_file $congestion_report \
    -allow_congestion -verbose

# Repair on the routes' parasitics, and the changed nets routed again.
# Hold missed by up to 0.26 ns after the tree's repair (run 3). In run 10
# the routes around the SRAMs left weak drivers with up to 2.3 ns of slew
# on the delay-buffer write path, which electrical repair on these
# parasitics sees. Setup is not repaired here: inside the incremental
# route it stopped with a corrupt edge usage (GRT-0229), and outside it
# (run 10b) its first pass over 1,861 endpoints had not ended after 55
# minutes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report \
    -allow_congestion

repair_antennas sg13g2_antennanp -iterations 5 -allow_congestion
set log [utl::teeStringEnd]
global_connect
check_antennas

# ----------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------

set totals [regexp -all -inline -line {^Total\s.*%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log]
if {![llength $totals]} {
    utl::error FLW 40 "no congestion table in the global route log"
}
set overflow [lindex $totals end]
puts "global route overflow: $overflow"
if {$overflow > 0} {
    write_db $::env(OUT)/grt_congested.odb
    utl::error FLW 41 "global route overflow $overflow, map in $congestion_report"
}

# ----------------------------------------------------------------------
# Timing on the routes
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

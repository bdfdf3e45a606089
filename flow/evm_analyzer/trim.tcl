# ======================================================================
# trim.tcl   evm_analyzer last setup sizing on the fixed database
# ======================================================================

set ::clock_tree_built 1

set eco_dir $::env(OUT)/trim
file mkdir $eco_dir

source $block_dir/eco_lib.tcl

# ----------------------------------------------------------------------
# Figures before
# ----------------------------------------------------------------------

stamp start
use_mode func
remove_fillers
estimate_parasitics -placement
read_extracted_parasitics $::env(IN)
stamp extracted

record_figures fixed func
use_mode shift
record_figures fixed shift

# ----------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------

# The fix stage leaves a few endpoints within tens of picoseconds (run
# 28: -0.016 ns on 6 endpoints, fetch_sample to the delay buffer's
# held_index). Sizing alone keeps every other wire, so only the nets of
# resized or moved cells are routed again. The sizing stops at zero. On
# run 28 a margin of 0.08 ns sized 43 cells and 0.15 ns 75, and their
# fanout buffers loaded the gates before them (-0.042 and -0.016 ns after
# the route), where stopping at zero sized 9 cells (-0.012 ns).
set cells_before [cell_states]
set area_before  [sta::format_area [rsz::design_area] 0]

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex $signal_layers end] 0.15
global_route -start_incremental -allow_congestion
stamp incremental

# Drivers over their limits
# Run 28's fix stage left delay-buffer SRAM 2's A_DOUT[23] at 65.45 fF,
# over its 64 fF limit, after its own route, and repair_design in this
# stage (run 30a) left it there. Each net with a pin over its slew or
# capacitance limit on the extracted wires gets an sg13g2_buf_4 beside
# its driver, as in the fix stage.
use_mode func
with_output_to_variable limit_text {
    report_check_types -max_slew -max_capacitance -violators
}
set limit_nets [dict create]
foreach line [split $limit_text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        utl::error FLW 90 "limit violator $name: no such pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        dict set limit_nets [get_full_name $net] $net
    }
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set limit_buffers 0
dict for {name net} $limit_nets {
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    if {!$found} {
        set box [[$driver getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name trim_limit_buffer_$limit_buffers -net_name trim_limit_net_$limit_buffers
    incr limit_buffers
}
puts "limit buffers inserted: $limit_buffers"
stamp limits

# Delay cells of the hold repairs keep their size. On run 28 setup
# sizing turned hold39988 (an sg13g2_dlygate4sd3_1 on record_valid) into
# an sg13g2_buf_1, hold repair then put a new delay cell in front of it,
# and the carry path into dropped_count fell from +0.03 to -0.051 ns.
set delay_cells {}
foreach inst [[block] getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend delay_cells [$inst getName]
    }
}
set_dont_touch [get_cells $delay_cells]
puts "delay cells kept: [llength $delay_cells]"

use_mode func
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
stamp setup

# Slow edges on the paths still failing
# Sizing cannot speed up a gate that the kit has in one size only
# (sg13g2_a22oi_1, sg13g2_o21ai_1, sg13g2_xnor2_1). Each net on a path
# still failing whose driver switches slower than 1 ns gets an
# sg13g2_buf_4 beside its driver, as in the fix stage, and the sizing
# pass runs again over the new buffers.
set slow_edge 1.0
set slow_nets [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 500 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[get_property $pin slew_max] <= $slow_edge} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set slow_nets [get_full_name $net] $net
        }
    }
}
set slow_buffers 0
dict for {name net} $slow_nets {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    if {!$found} {
        set box [[$driver getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name trim_slow_edge_buffer_$slow_buffers -net_name trim_slow_edge_net_$slow_buffers
    incr slow_buffers
}
puts "slow-edge nets on failing paths: [dict size $slow_nets], buffers inserted: $slow_buffers"
if {$slow_buffers} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}
stamp slow_edges

# Hold is repaired only where it fails.
use_mode shift
repair_timing -hold -hold_margin 0.0
use_mode func
repair_timing -hold -hold_margin 0.0
unset_dont_touch [get_cells $delay_cells]
stamp hold

legalize_changed $cells_before
stamp legalize

# ----------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------

set changed_cells 0
set touched [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set rewired 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "changed cells: $changed_cells, nets routed again: [dict size $touched], wires removed: $rewired"

global_route -end_incremental -allow_congestion
stamp global_route

set route_report $::env(OUT)/reports/trim_violations.rpt
set last_iteration 16
detailed_route -output_drc $route_report -droute_end_iter $last_iteration -verbose 1
puts "detailed route violations: [drt::detailed_route_num_drvs]"
stamp detailed_route

set antenna_rounds 3
for {set round 0} {$round < $antenna_rounds} {incr round} {
    check_antennas
    set antennas [ant::antenna_violation_count]
    puts "antenna round $round: $antennas nets"
    if {$antennas == 0} break
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $route_report -droute_end_iter $last_iteration -verbose 1
    puts "detailed route violations: [drt::detailed_route_num_drvs]"
}
stamp antennas

# ----------------------------------------------------------------------
# Fill and figures after
# ----------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
check_antennas

set written $eco_dir/trimmed.odb
write_db $written
use_mode func
read_extracted_parasitics $written
file delete $written
record_figures trimmed func
report_check_types -max_slew -max_capacitance -violators
use_mode shift
record_figures trimmed shift
stamp extracted_after

foreach mode {func shift} {
    use_mode $mode
    report_checks -path_delay max -fields {slew cap fanout}
    report_checks -path_delay min -fields {slew cap fanout}
}

report_summary $area_before

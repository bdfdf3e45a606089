# ======================================================================
# fix.tcl   evm_analyzer last repairs on the rerouted database
# ======================================================================

set ::clock_tree_built 1

set eco_dir $::env(OUT)/fix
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

record_figures rerouted func
report_check_types -max_slew -max_capacitance -violators
use_mode shift
record_figures rerouted shift

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The ECO stage repairs on the wires of the first detailed route, and the
# reroute lays new ones. In run 12 that left delay-buffer SRAM 2's data
# inputs 55 ps short of hold, 25 slew and 17 capacitance misses, and weak
# drivers on long wires in the worst setup paths. The changes here are
# kept few, so that only their own nets are routed again and every other
# wire stays as it is.
set cells_before [cell_states]
set area_before  [sta::format_area [rsz::design_area] 0]

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex $signal_layers end] 0.15
global_route -start_incremental -allow_congestion
stamp incremental

use_mode func
repair_design -slew_margin 10 -cap_margin 10
stamp design

# Drivers left over their limits
# On run 15, repair_design left 22 slew and 19 capacitance pins on the
# extracted wires: single gates whose loads lay 270 um away across an
# SRAM, lane flops on long wires and SRAM outputs. Each such net gets a
# strong buffer beside its driver, which then drives the wire.
proc limit_violator_nets {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            utl::error FLW 63 "limit violator $name: no such pin"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        dict set nets [get_full_name $net] $net
    }
    return $nets
}

proc buffer_at_driver {net prefix index} {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} {
        return 0
    }
    set driver ""
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    if {$driver eq ""} {
        return 0
    }
    lassign [$driver getAvgXY] found x y
    if {!$found} {
        set box [[$driver getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
    return 1
}

set limit_buffers 0
dict for {name net} [limit_violator_nets] {
    incr limit_buffers [buffer_at_driver $net limit $limit_buffers]
}
puts "limit buffers inserted: $limit_buffers"
stamp limits

# Slow edges on failing paths
# In run 21 the worst path ended in an sg13g2_nand3_1 whose output ran
# round a chip-buffer SRAM row to its load (0.13 pF, 1.73 ns edge, 1.46 ns
# of delay), under the slew limit and so left by repair_design, and
# repair_timing did not rebuffer it. Every net on a failing path whose
# driver pin switches slower than 1 ns gets the same buffer beside its
# driver.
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
    incr slow_buffers [buffer_at_driver $net slow_edge $slow_buffers]
}
puts "slow-edge nets on failing paths: [dict size $slow_nets], buffers inserted: $slow_buffers"
stamp slow_edges

# Setup by sizing alone, on the worst endpoints
set fix_setup_share [expr {[info exists ::env(FIX_SETUP_SHARE)] ? $::env(FIX_SETUP_SHARE) : 5}]
# The func setup passes aim above zero. Their estimate (placement wires
# for the nets they change, extracted wires for the rest) read +0.006 ns
# at the end of the stage in run 22 and in trial 24b, and the stage's
# extraction after the route read -0.178 and -0.090 ns; in trial 24a
# -0.032 ns read -0.133 ns. The margin is twice that gap of 0.1 ns.
set fix_setup_margin 0.2
# The first pass may buffer too. Run 18's worst paths (solver gram_select
# to cascade_data) ran through sg13g2_a22oi_1 gates driving 0.13 and
# 0.16 pF of wire: the kit has no larger size of that cell, so sizing
# alone left them at -0.645 ns.
set cells_before_setup [cell_states]
repair_timing -setup -setup_margin $fix_setup_margin -repair_tns $fix_setup_share -max_passes 10 \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
stamp setup

# Series chains of new rebuffer cells
# In run 22 this pass strung eleven sg13g2_buf_1 rebuffer cells in a row,
# each driving under 0.01 pF, onto the worst path (1.2 ns of its delay).
# remove_buffers merges nets, and a merge inside the incremental global
# route stopped the router (GRT-0703), so each chain is taken out by
# moving the loads of its last net onto the net that feeds its first
# cell; the chain's cells and nets are then deleted. On run 21's
# rerouted database this took out two chains (21 cells) and gave -0.090 ns
# after the route, against -0.178 ns with the chains in and -0.133 ns with
# a setup pass that only sizes (trials 24a and 24b, runs/route_run24.rst).
proc new_rebuffer {inst cells_before} {
    return [expr {[string match rebuffer* [$inst getName]]
                  && ![dict exists $cells_before [$inst getName]]}]
}

proc only_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength [$net getBTerms]] || [llength $loads] != 1} {
        return ""
    }
    return [lindex $loads 0]
}

proc bypass_series_chains {cells_before shortest} {
    set chains {}
    foreach inst [[block] getInsts] {
        if {![new_rebuffer $inst $cells_before]} continue
        set input_net [[$inst getFirstInput] getNet]
        set driver [$input_net getFirstOutput]
        if {$driver ne "NULL" && [new_rebuffer [$driver getInst] $cells_before]
            && [only_load $input_net] ne ""} continue
        set chain [list $inst]
        while 1 {
            set next [only_load [[[lindex $chain end] getFirstOutput] getNet]]
            if {$next eq "" || ![new_rebuffer $next $cells_before]} break
            lappend chain $next
        }
        if {[llength $chain] >= $shortest} {
            lappend chains $chain
        }
    }
    set removed 0
    set bypassed 0
    foreach chain $chains {
        set head_net [[[lindex $chain 0] getFirstInput] getNet]
        set tail_net [[[lindex $chain end] getFirstOutput] getNet]
        if {[llength [$tail_net getBTerms]]} continue
        foreach iterm [$tail_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $head_net
            }
        }
        # The feeding net's old wire no longer reaches its loads.
        if {[$head_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$head_net getWire]
        }
        set nets {}
        foreach link $chain {
            lappend nets [[$link getFirstOutput] getNet]
        }
        foreach link $chain {
            odb::dbInst_destroy $link
            incr removed
        }
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        incr bypassed
    }
    puts "rebuffer chains of $shortest or more: [llength $chains], bypassed: $bypassed, cells removed: $removed"
}

bypass_series_chains $cells_before_setup 3
repair_timing -setup -setup_margin $fix_setup_margin -repair_tns $fix_setup_share -max_passes 10 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
stamp chains

# Shift mode's reset bound, as in the ECO stage. Sized in func alone on
# run 12, one reset path lost its recovery margin and missed by 0.33 ns.
use_mode shift
repair_timing -setup -setup_margin 0.3 -repair_tns $fix_setup_share -max_passes 10 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap

repair_timing -hold -hold_margin $hold_margin
use_mode func
repair_timing -hold -hold_margin $hold_margin
stamp hold

# Sizing again over the hold buffers
repair_timing -setup -setup_margin $fix_setup_margin -repair_tns $fix_setup_share -max_passes 10 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
stamp resize

legalize_changed $cells_before
stamp legalize

# ----------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------

# Every net on a new, resized or moved cell loses its wire and is routed
# again. The rest keep theirs.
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

set route_report $::env(OUT)/reports/fix_violations.rpt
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

# On run 12 the last antenna round ended with two shorts between a new
# net and a TopMetal1 supply strap. Up to two more routes run while any
# violation is left.
for {set try 0} {$try < 2 && [drt::detailed_route_num_drvs] > 0} {incr try} {
    detailed_route -output_drc $route_report -droute_end_iter $last_iteration -verbose 1
    puts "detailed route violations: [drt::detailed_route_num_drvs]"
}
stamp clean

# ----------------------------------------------------------------------
# Fill and figures after
# ----------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
check_antennas

set written $eco_dir/fixed.odb
write_db $written
use_mode func
read_extracted_parasitics $written
file delete $written
record_figures fixed func
report_check_types -max_slew -max_capacitance -violators
use_mode shift
record_figures fixed shift
stamp extracted_after

foreach mode {func shift} {
    use_mode $mode
    report_checks -path_delay max -fields {slew cap fanout}
    report_checks -path_delay min -fields {slew cap fanout}
}

report_summary $area_before

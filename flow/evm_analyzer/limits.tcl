# ======================================================================
# limits.tcl   evm_analyzer SRAM and cell outputs buffered short of their limit
# ======================================================================

# The SRAMs' A_DOUT pins allow 64 fF, against 300 fF and more on the
# cells, and the flow's extraction reads nets lower than sign-off's
# (slow_1p08V_125C). Every A_DOUT net over 95% of its limit on the
# extracted wires gets an sg13g2_buf_4 beside the SRAM pin, every cell
# output over 95% of its own limit gets the same beside its driver, and
# only the changed nets are routed again. A buffer whose nets the router
# leaves at fault is taken out again. Input ports over the margin are
# listed, not buffered.

set ::clock_tree_built 1

set eco_dir $::env(OUT)/limits
file mkdir $eco_dir

source $block_dir/eco_lib.tcl
source $block_dir/eco_route.tcl

set dout_limit  0.064
set dout_margin 0.95

# ----------------------------------------------------------------------
# Figures before
# ----------------------------------------------------------------------

stamp start
use_mode func
remove_fillers
estimate_parasitics -placement
read_extracted_parasitics $::env(IN)
stamp extracted

record_figures skewed func
use_mode shift
record_figures skewed shift

# ----------------------------------------------------------------------
# SRAM outputs near their limit
# ----------------------------------------------------------------------

use_mode func
set near {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [get_nets [[$iterm getNet] getName]]
        set net_file $eco_dir/net.txt
        report_net -scene slow -digits 5 [get_full_name $net] > $net_file
        set file [open $net_file]
        set net_text [read $file]
        close $file
        if {![regexp {Total capacitance:\s+([0-9.]+(?:[eE][-+]?[0-9]+)?)(?:-([0-9.]+(?:[eE][-+]?[0-9]+)?))?\s*\n} $net_text -> low high]} {
            utl::error FLW 110 "[$inst getName]/[[$iterm getMTerm] getName]: no total capacitance in report_net: $net_text"
        }
        set load [expr {$high eq "" ? $low : max($low, $high)}]
        if {$load > $dout_limit * $dout_margin} {
            lappend near [list $iterm $net $load]
        }
    }
}
puts "SRAM outputs over [expr {$dout_margin * 100}]% of [expr {$dout_limit * 1000}] fF: [llength $near]"

# ----------------------------------------------------------------------
# Cell outputs near their limit
# ----------------------------------------------------------------------

# A design limit at 95% of 300 fF lists every cell output over it, since
# the timer takes the tighter of the design's and the cell's limit, and
# each is kept if it lies over 95% of its own cell's limit in the slow
# Liberty.
set cell_limits [dict create]
set file [open [lindex [corner_libs slow] 0]]
set cell_name ""
foreach line [split [read $file] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell_name]} continue
    if {$cell_name ne "" && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        if {![dict exists $cell_limits $cell_name] || $value < [dict get $cell_limits $cell_name]} {
            dict set cell_limits $cell_name $value
        }
    }
}
close $file
if {![dict size $cell_limits]} {
    utl::error FLW 112 "no max_capacitance read from the slow Liberty"
}

set cell_limit 0.300
set cap_file $eco_dir/capacitance.txt
set_max_capacitance [expr {$cell_limit * $dout_margin}] [current_design]
report_check_types -max_capacitance -violators -digits 5 > $cap_file
set_max_capacitance 100.0 [current_design]
set cells_near 0
set ports_near 0
foreach row [capacitance_violators $cap_file] {
    lassign $row kind name limit load inst_name pin_name
    # An input port's driver lies outside the block: the SDC's driving
    # cell stands for it, and sign-off's electrical check judges the
    # port's load against that cell's limit. The stage lists such ports
    # and buffers none, since a buffer on core_clk's port net would add
    # to every register's clock latency.
    if {$kind eq "port"} {
        puts [format "port %s over %.0f fF: %.2f fF, not buffered" $name [expr {$limit * 1000}] [expr {$load * 1000}]]
        incr ports_near
        continue
    }
    set inst   [[block] findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {$master in $sram_masters || ![dict exists $cell_limits $master]} continue
    if {$load <= [dict get $cell_limits $master] * $dout_margin} continue
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} continue
    lappend near [list $iterm [get_nets [[$iterm getNet] getName]] $load]
    incr cells_near
}
puts "ports over [expr {$dout_margin * 100}]% of [expr {$cell_limit * 1000}] fF: $ports_near"
puts "cell outputs over [expr {$dout_margin * 100}]% of [expr {$cell_limit * 1000}] fF: $cells_near"

set cells_before [cell_states]
set area_before  [sta::format_area [rsz::design_area] 0]

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex $signal_layers end] 0.15
global_route -start_incremental -allow_congestion

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set index 0
set limit_buffers {}
foreach entry $near {
    lassign $entry iterm net load
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    # insert_buffer refuses some flop outputs (RSZ-3009), and those take
    # the next drive strength.
    set inst [$iterm getInst]
    if {[catch {set made [insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name limit_buffer_$index -net_name limit_net_$index]} message]} {
        set master   [[$inst getMaster] getName]
        set stronger [regsub {_1$} $master _2]
        if {$stronger eq $master || [[ord::get_db] findMaster $stronger] eq "NULL"} {
            utl::error FLW 113 "[$inst getName]/[[$iterm getMTerm] getName]: no buffer ($message) and no stronger cell than $master"
        }
        replace_cell [get_cells [$inst getName]] $stronger
        puts [format "%s from %s to %s, %.2f fF" [$inst getName] $master $stronger [expr {$load * 1000}]]
        continue
    }
    # insert_buffer appends a number to the name that it is given.
    set made [get_full_name $made]
    puts [format "%s on %s/%s, %.2f fF" $made [$inst getName] \
        [[$iterm getMTerm] getName] [expr {$load * 1000}]]
    lappend limit_buffers $made
    incr index
}
puts "limit buffers inserted: $index"

# Hold is repaired only where it fails, as in the trim stage.
set delay_cells {}
foreach inst [[block] getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend delay_cells [$inst getName]
    }
}
set_dont_touch [get_cells $delay_cells]
use_mode shift
repair_timing -hold -hold_margin 0.0
use_mode func
repair_timing -hold -hold_margin 0.0
unset_dont_touch [get_cells $delay_cells]
stamp buffers

legalize_changed $cells_before
stamp legalize

# ----------------------------------------------------------------------
# Route of the changed nets, fill and figures after
# ----------------------------------------------------------------------

route_changed $cells_before $::env(OUT)/reports/limits_violations.rpt

# A buffer whose input or output net the router leaves at fault is taken
# out again (remove_limit_buffer in eco_route.tcl), and the one net of
# its driver and loads alone is routed again.
set faulty [faulty_limit_buffers $::env(OUT)/reports/limits_violations.rpt $limit_buffers]
puts "limit buffers on nets at fault: [llength $faulty]"
if {[llength $faulty]} {
    remove_fillers
    global_route -start_incremental -allow_congestion
    foreach inst $faulty {
        set name [$inst getName]
        set net [[[$inst getFirstOutput] getNet] getName]
        set moved [remove_limit_buffer $inst]
        puts "$name taken out: $moved pins back on $net"
    }
    route_and_fill $::env(OUT)/reports/limits_violations.rpt
}

set written $eco_dir/limited.odb
write_db $written
use_mode func
read_extracted_parasitics $written
file delete $written
record_figures limited func
report_check_types -max_slew -max_capacitance -violators
use_mode shift
record_figures limited shift
stamp extracted_after

report_summary $area_before

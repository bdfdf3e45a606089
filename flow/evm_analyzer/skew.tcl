# ======================================================================
# skew.tcl   evm_analyzer capture clocks delayed on the last setup misses
# ======================================================================

# Run 30 ended the trim stage at -0.013 ns on 3 endpoints (sign-off
# agreed to the picosecond), all of them fetch_sample[3] into the delay
# buffer's held_index, whose clock leaf arrives 0.42 ns before the
# launch register's. Sizing had nothing left there. This stage gives
# each register at such an endpoint a later clock: one buffer on its
# clock pins, placed among them, where the register has setup slack to
# spare on the paths that it launches and hold slack at every input.
# The tree builder ignores set_clock_latency on pins, so the buffer is
# real (insert_buffer -load_pins after the tree).

set ::clock_tree_built 1

set eco_dir $::env(OUT)/skew
file mkdir $eco_dir

source $block_dir/eco_lib.tcl
source $block_dir/eco_route.tcl

# Endpoints below this setup slack at the slow corner, in either mode,
# are candidates. Run 30's sign-off read its own extraction within
# 0.001 ns of this flow's on the failing endpoints; the window covers
# the nets that the route of this stage may move.
set skew_window     0.030
# The buffer on the capture clock: about 0.08 ns at the slow corner and
# 0.04 ns at the fast one with up to seven flop clock pins.
set skew_cell       sg13g2_buf_2
# A register is delayed only if the paths that it launches keep this
# much setup slack in both modes and every input keeps this much hold
# slack at both corners, before the buffer's delay is taken off. With a
# hold reserve of 0.12 ns the divider's exponent[8] (hold +0.079 ns) was
# left, and the stage ended at +0.001 ns on it (run 31, first try); the
# buffer takes about 0.04 ns of hold at the fast corner, and the stage's
# hold repair acts on any miss.
set launch_reserve  0.300
set hold_reserve    0.070

proc worst_path_slack {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# ----------------------------------------------------------------------
# Figures before
# ----------------------------------------------------------------------

stamp start
use_mode func
remove_fillers
estimate_parasitics -placement
read_extracted_parasitics $::env(IN)
stamp extracted

record_figures trimmed func
use_mode shift
record_figures trimmed shift

# ----------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------

set registers [dict create]
foreach mode {func shift} {
    use_mode $mode
    set paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
        -group_path_count 200 -endpoint_path_count 1 -slack_max $skew_window]
    foreach path $paths {
        set pin  [get_property $path endpoint]
        set cell [get_cells -of_objects $pin]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        set master [get_property $cell ref_name]
        if {$clock_pin eq "" || ![string match sg13g2_*df* $master]} {
            puts "skew: [get_full_name $pin] ([format %.3f [get_property $path slack]] ns) is no flop data pin, left"
            continue
        }
        dict set registers [get_full_name $cell] 1
    }
}
puts "skew: [dict size $registers] candidate registers"

# Port registers keep their clock, because sign-off holds them within
# 0.5 ns of the mean arrival and the tree stage leaves them up to 0.35 ns
# from it.
foreach register [port_registers] {
    set name [get_full_name [get_cells $register]]
    if {[dict exists $registers $name]} {
        puts "skew: $name is a port register, left"
        dict unset registers $name
    }
}

# Worst setup slack launched from each register and worst hold slack at
# its inputs, over both modes (each mode's files read once)
set launch [dict create]
set hold   [dict create]
foreach mode {func shift} {
    use_mode $mode
    foreach name [dict keys $registers] {
        set cell [get_cells $name]
        set slack [worst_path_slack [find_timing_paths -from $cell -path_delay max -scenes slow]]
        if {$slack ne "" && (![dict exists $launch $name] || $slack < [dict get $launch $name])} {
            dict set launch $name $slack
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin name] eq "CLK"} continue
            foreach corner $timing_corners {
                set slack [worst_path_slack [find_timing_paths -to $pin -path_delay min -scenes $corner]]
                if {$slack ne "" && (![dict exists $hold $name] || $slack < [dict get $hold $name])} {
                    dict set hold $name $slack
                }
            }
        }
    }
}

set chosen [dict create]
foreach name [dict keys $registers] {
    if {![dict exists $launch $name] || ![dict exists $hold $name]} {
        utl::error FLW 100 "skew: $name has no timed launch or hold path"
    }
    set launch_slack [dict get $launch $name]
    set hold_slack   [dict get $hold $name]
    set verdict [expr {$launch_slack >= $launch_reserve && $hold_slack >= $hold_reserve ? "delayed" : "left"}]
    puts [format "skew: %-50s launch %7.3f hold %7.3f %s" $name $launch_slack $hold_slack $verdict]
    if {$verdict eq "delayed"} {
        set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
        set net [get_full_name [get_nets -of_objects $clock_pin]]
        dict lappend chosen $net $clock_pin
    }
}
stamp candidates

# ----------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------

set cells_before [cell_states]
set area_before  [sta::format_area [rsz::design_area] 0]

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex $signal_layers end] 0.15
global_route -start_incremental -allow_congestion

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set index 0
dict for {net pins} $chosen {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    insert_buffer -buffer_cell $skew_cell -net [get_nets $net] -load_pins $pins \
        -location $location -buffer_name skew_buffer_$index -net_name skew_net_$index
    puts "skew: skew_buffer_$index on $net, $count clock pins"
    incr index
}
puts "skew: buffers inserted: $index"
if {$index == 0} {
    puts "skew: no register delayed"
}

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
# Extracted wires elsewhere, the repair's estimate on the new nets
record_figures buffered func
use_mode shift
record_figures buffered shift
stamp buffers

legalize_changed $cells_before
stamp legalize

# ----------------------------------------------------------------------
# Route of the changed nets, fill and figures after
# ----------------------------------------------------------------------

route_changed $cells_before $::env(OUT)/reports/skew_violations.rpt

set written $eco_dir/skewed.odb
write_db $written
use_mode func
read_extracted_parasitics $written
file delete $written
record_figures skewed func
report_check_types -max_slew -max_capacitance -violators
use_mode shift
record_figures skewed shift
stamp extracted_after

foreach mode {func shift} {
    use_mode $mode
    report_checks -path_delay max -fields {slew cap fanout}
    report_checks -path_delay min -fields {slew cap fanout}
}

report_summary $area_before

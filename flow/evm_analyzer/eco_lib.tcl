# ======================================================================
# eco_lib.tcl   evm_analyzer procedures of the routed-database repairs
# ======================================================================

# Both modes define the same clocks, case-analysis pins, port delays and
# crossing bounds, so reading one mode's files over the other's replaces
# every value.
set mode_sdc [dict create func $flow_sdc shift $shift_sdc]

proc use_mode {mode} {
    global mode_sdc
    read_constraints [dict get $mode_sdc $mode]
    puts "timing mode: $mode"
}

# Extraction runs in a session of its own, on a database written for
# it. Extracted in this session, the wires are rewritten in the
# extractor's order, and the router then misread them: 276,775
# violations halfway through its first pass, and diagonal wires at SRAM
# pins and ports (DRT-1010). The slow and fast corners scale the
# capacitance through the SPEF's unit, as sign-off's own SPEF files do.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cap_scale [dict create slow 1.12 fast 0.88]

proc read_extracted_parasitics {odb} {
    global rcx_rules cap_scale eco_dir tech_lef
    set raw $eco_dir/routed.spef
    file delete $raw
    exec env IN=$odb SPEF=$raw RULES=$rcx_rules TECH_LEF=$tech_lef \
        openroad -no_init -threads 1 -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
    if {![file exists $raw]} {
        utl::error FLW 62 "extraction of $odb wrote no SPEF"
    }
    dict for {corner scale} $cap_scale {
        set spef $eco_dir/routed_$corner.spef
        exec sed -e "1,20s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $raw > $spef
        if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" $spef}]} {
            utl::error FLW 50 "$spef: capacitance unit not scaled"
        }
        read_spef -corner $corner $spef
    }
    file delete $raw
}

proc worst_slack {min_max corner} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

proc total_slack {min_max} {
    return [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
}

# Drivers with more loads than the Liberty limit, antenna diodes aside.
# The timer's own fanout count (sta::max_fanout_violation_count) crashed
# on this database.
proc fanout_violations {} {
    global fanout_limit
    set count 0
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
                incr loads
            }
        }
        if {$loads > $fanout_limit} {
            incr count
        }
    }
    return $count
}

# The rows of a report_check_types -max_capacitance -violators report,
# each as {kind name limit load}: kind is "port" for a top-level port,
# whose driver lies outside the block, or "pin" for a cell pin, with its
# instance and pin name. Any other line, or a name that is neither a
# port nor a cell pin of the block, stops the stage.
proc capacitance_violators {report} {
    if {![file exists $report]} {
        utl::error FLW 114 "$report: capacitance report not found"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set rows {}
    set header 0
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s*max capacitance\s*$} $line] || [regexp {^\s*Pin\s+Limit\s+Cap\s+Slack\s*$} $line]} {
            set header 1
            continue
        }
        if {[regexp {^-+$} [string trim $line]]} continue
        if {![regexp {^\s*(\S+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+\(VIOLATED\)\s*$} $line -> name limit load slack]} {
            utl::error FLW 115 "$report: unparsed line: $line"
        }
        set slash [string last / $name]
        if {$slash < 0} {
            if {[[block] findBTerm $name] eq "NULL"} {
                utl::error FLW 111 "$report: $name is no port of the block"
            }
            lappend rows [list port $name $limit $load]
            continue
        }
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [[block] findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [[block] findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 116 "$report: instance of $name not found"
        }
        set pin_name [string range $name [expr {$slash + 1}] end]
        if {[$inst findITerm $pin_name] eq "NULL"} {
            utl::error FLW 117 "$report: $name: no pin $pin_name on [$inst getName]"
        }
        lappend rows [list pin $name $limit $load [$inst getName] $pin_name]
    }
    if {!$header} {
        utl::error FLW 118 "$report: no max capacitance header"
    }
    return $rows
}

# Setup at the slow corner, hold at both, and the electrical counts, in
# the mode now read.
set figures {}

proc record_figures {stage mode} {
    global figures
    set row [list $stage $mode \
        [format %.3f [worst_slack max slow]] \
        [format %.1f [total_slack max]] \
        [sta::endpoint_violation_count max] \
        [format %.3f [worst_slack min slow]] \
        [format %.3f [worst_slack min fast]] \
        [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] \
        [fanout_violations]]
    lappend figures $row
    puts "figures: $row"
}

proc stamp {step} {
    global stamps
    lappend stamps [list $step [clock seconds]]
    puts "step $step at [clock format [clock seconds] -format %H:%M:%S -gmt 1]"
}

# Master, place and orientation of every cell
proc cell_states {} {
    set states [dict create]
    foreach inst [[block] getInsts] {
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Cells that the repairs left alone are locked, so that legalization
# moves only new and resized ones.
proc legalize_changed {cells_before} {
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "cells locked during legalization: [llength $locked]"
}

# Figures table, cell area and step times
proc report_summary {area_before} {
    global figures stamps
    puts ""
    puts [format "%-9s %-6s %8s %9s %6s %8s %8s %6s %6s %5s %6s" \
        stage mode setup "setup TNS" ends "hold sl" "hold fa" ends slew cap fanout]
    foreach row $figures {
        puts [format "%-9s %-6s %8s %9s %6s %8s %8s %6s %6s %5s %6s" {*}$row]
    }
    puts "cell area: $area_before before, [sta::format_area [rsz::design_area] 0] after"
    set previous [lindex $stamps 0 1]
    foreach stamp [lrange $stamps 1 end] {
        lassign $stamp step seconds
        puts [format "time %-16s %5.1f min" $step [expr {($seconds - $previous) / 60.0}]]
        set previous $seconds
    }
}

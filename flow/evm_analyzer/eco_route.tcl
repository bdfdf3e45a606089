# ======================================================================
# eco_route.tcl   evm_analyzer route of the nets that a repair changed
# ======================================================================

# The nets of every cell that is new, resized or moved since
# cells_before lose their wires and are routed again, inside the
# incremental global route that the caller started; antenna rounds and
# fill follow. The route report goes to the named file, which the faults
# stage reads.
proc route_changed {cells_before route_report} {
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

    route_and_fill $route_report
}

# The incremental global route that the caller started ends, the
# detailed router routes what has no wire, antenna faults get diodes,
# and fill goes back in.
proc route_and_fill {route_report} {
    global_route -end_incremental -allow_congestion
    stamp global_route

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

    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    filler_placement $fill_cells
    global_connect
    check_placement
    check_antennas
}

# The signal nets that a detailed-route report names.
proc fault_nets {report} {
    set names {}
    if {![file exists $report]} {
        utl::error FLW 80 "$report: route report not found"
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
            lappend names $name
        }
    }
    close $file
    set nets {}
    foreach name [lsort -unique $names] {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            set net [[block] findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 81 "$report: net $name not found"
        }
        if {[$net isSpecial]} continue
        lappend nets $net
    }
    return $nets
}

# The limits stage's buffers whose input or output net a route report
# names.
proc faulty_limit_buffers {report buffers} {
    set faulty {}
    foreach net [fault_nets $report] {
        lappend faulty [$net getName]
    }
    set found {}
    foreach name $buffers {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 120 "limit buffer $name not found"
        }
        set in_net  [[$inst getFirstInput] getNet]
        set out_net [[$inst getFirstOutput] getNet]
        if {[$in_net getName] in $faulty || [$out_net getName] in $faulty} {
            lappend found $inst
        }
    }
    return $found
}

# A limits-stage buffer taken out again: the driver's net, which the
# buffer's insertion named anew, gives its pins back to the net of the
# loads, which keeps its name and loses its wire, so that the driver has
# its load as before the stage. Returns the number of pins moved.
proc remove_limit_buffer {inst} {
    set in_net  [[$inst getFirstInput] getNet]
    set out_net [[$inst getFirstOutput] getNet]
    if {[llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]} {
        utl::error FLW 121 "[$inst getName] is on a port's net"
    }
    set moved 0
    foreach iterm [$in_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $out_net
        incr moved
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $in_net
    if {[$out_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$out_net getWire]
    }
    return $moved
}

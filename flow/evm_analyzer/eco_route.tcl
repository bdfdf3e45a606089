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

# ======================================================================
# faults.tcl   evm_analyzer route faults cleared net by net
# ======================================================================

# The detailed router can leave a fault that its own repair passes keep
# moving, and more routes of the whole design can leave it as it is.
# Here the named signal nets lose their wires and are routed again along
# their guides, with every other wire in place, for up to four rounds.
# Faults left after them stay in the database and in the report, for
# sign-off's routing check to judge.
source $block_dir/eco_route.tcl

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex $signal_layers end] 0.15

set route_report $::env(OUT)/reports/limits_violations.rpt
set last_iteration 16
set faults_report $::env(OUT)/reports/faults_violations.rpt

for {set round 0} {$round < 4} {incr round} {
    set nets [fault_nets $route_report]
    puts "route fault round $round: [llength $nets] signal nets"
    if {![llength $nets]} break
    # From the second round on, a net that is still at fault gets a new
    # global route too: its driver pin is joined again, so that the
    # incremental global router takes the net as changed.
    if {$round > 0} {
        global_route -start_incremental -allow_congestion
    }
    foreach net $nets {
        puts "  [$net getName]"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {$round > 0} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $net
                    break
                }
            }
        }
    }
    if {$round > 0} {
        global_route -end_incremental -allow_congestion
    }
    detailed_route -output_drc $faults_report -droute_end_iter $last_iteration -verbose 1
    puts "detailed route violations: [drt::detailed_route_num_drvs]"
    set route_report $faults_report
    if {[drt::detailed_route_num_drvs] == 0} break
}

check_antennas
global_connect
check_placement

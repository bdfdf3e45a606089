# ======================================================================
# net_rc.tcl   extracted wire RC and routed lengths per net
# ======================================================================

# IN: routed database, SPEF: its extraction at nominal capacitance,
# CSV: output. One row a routed signal or clock net: type, loads, wire
# capacitance (F), wire resistance (ohm), then the routed length (dbu)
# or cut count on every technology layer.
read_db $::env(IN)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_spef $::env(SPEF)

set tech [ord::get_db_tech]
set out [open $::env(CSV) w]
puts $out "# [lmap layer [$tech getLayers] {$layer getName}]"
set scene [sta::cmd_scene]
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$db_net getWire] eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set cap [$net wire_capacitance $scene max]
    set res [rsz::sum_parasitic_network_resist $net]
    set lengths [drt::route_layer_lengths [$db_net getWire]]
    puts $out [join [concat [list [$db_net getSigType] $loads $cap $res] $lengths] ,]
}
close $out

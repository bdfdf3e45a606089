# ======================================================================
# late_port_register.tcl   deliberate fault: a port register clocked late
# ======================================================================

# Deliberate fault for the clock report: the register behind output port
# xout_data[0] is moved behind four extra buffers, so that its clock
# arrives well after the mean.
source flow/lib/flow.tcl
read_db $::env(IN)

set register [lindex [port_flops [[block] findBTerm {xout_data[0]}]] 0]
if {$register eq ""} {
    utl::error FLW 90 "no register behind xout_data\[0\]"
}
set pin [$register findITerm CLK]
set net [$pin getNet]
set master [[ord::get_db] findMaster sg13g2_buf_1]
foreach stage {1 2 3 4} {
    set buffer [odb::dbInst_create [block] $master late_port_clock_$stage]
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create [block] late_port_clock_net_$stage]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set net $output
}
$pin disconnect
$pin connect $net
puts "[$register getName]/CLK behind four buffers"

write_db $::env(DB)

# ======================================================================
# read_capacitance.tcl   the limits stage's capacitance report reader
# ======================================================================

# Reads the report named by REPORT against the database IN with the
# limits stage's reader. Without REPORT, the timer writes one for a
# limit of 1 fF on the placed database, which must read with both port
# and cell-pin rows. A bad line or name must stop the run with its own
# message.
set block_dir flow/$::env(DESIGN)
source flow/lib/flow.tcl
source $block_dir/setup.tcl
load_input $::env(IN)
set_layers
source $block_dir/eco_lib.tcl

if {[info exists ::env(REPORT)]} {
    set report $::env(REPORT)
} else {
    set report $::env(WORK)/capacitance.rpt
    file mkdir $::env(WORK)
    use_mode func
    estimate_parasitics -placement
    set_max_capacitance 0.001 [current_design]
    report_check_types -max_capacitance -violators -digits 5 > $report
}

set kinds [dict create port 0 pin 0]
foreach row [capacitance_violators $report] {
    dict incr kinds [lindex $row 0]
}
puts "rows read: $kinds"
dict for {kind count} $kinds {
    if {!$count} {
        utl::error FLW 119 "$report: no $kind row read"
    }
}

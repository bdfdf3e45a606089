# ======================================================================
# clock_report.tcl   clock arrival at registers and SRAMs, one corner
# ======================================================================

source flow/lib/flow.tcl
source flow/$::env(DESIGN)/setup.tcl

# One corner a session, because with several loaded the timer reports
# the latest and earliest arrival over all of them.
set corner $::env(CORNER)
set timing_corners [list $corner]

load_input $::env(IN)
set_layers
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

proc ps {value} {
    return [format %.0f [expr {$value * 1000.0}]]
}

proc arrival {pin} {
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

puts "== corner $corner"

# ----------------------------------------------------------------------
# Skew as the timer reports it
# ----------------------------------------------------------------------

# Path-based skew between launch and capture registers, clock gates
# included.
puts "== skew"
report_clock_skew -setup
report_clock_skew -hold

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

foreach clock {core_clk apb_clk} {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {$master in $sram_masters} continue
        lassign [arrival $pin] min max
        lappend early $min
        lappend late $max
    }
    if {![llength $late]} {
        utl::error FLW 60 "no registers on $clock"
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts "== registers $clock"
    puts [format "%-28s %8d" "registers" [llength $late]]
    puts [format "%-28s %8s ps" "insertion delay, earliest" [ps [lindex $early 0]]]
    puts [format "%-28s %8s ps" "insertion delay, late min" [ps [lindex $late 0]]]
    puts [format "%-28s %8s ps" "insertion delay, late mean" [ps $mean]]
    puts [format "%-28s %8s ps" "insertion delay, late max" [ps [lindex $late end]]]
    puts [format "%-28s %8s ps" "spread of late arrivals" [ps [expr {[lindex $late end] - [lindex $late 0]}]]]
}

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# Each SRAM clock pin must not arrive later than the registers that
# capture its read data.
puts "== sram clock pins"
puts [format "%-48s %8s %8s %8s %8s" "macro" "sram" "capture" "margin" "registers"]
set late_pins 0
set macros 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    incr macros
    set name [$inst getName]
    lassign [arrival [get_pins "$name/A_CLK"]] sram_early sram_late
    set capture {}
    foreach register [capture_registers $inst] {
        foreach iterm [$register getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend capture [lindex [arrival [get_pins "[$register getName]/CLK"]] 1]
            }
        }
    }
    if {![llength $capture]} {
        utl::error FLW 61 "$name has no capture registers"
    }
    set first [lindex [lsort -real $capture] 0]
    set margin [expr {$first - $sram_late}]
    puts [format "%-48s %8s %8s %8s %8d" $name [ps $sram_late] [ps $first] [ps $margin] [llength $capture]]
    if {[ps $margin] < 0} {
        incr late_pins
    }
}
if {$macros != 12} {
    utl::error FLW 62 "$macros SRAMs found, 12 planned"
}
puts "SRAM clock pins later than their capture registers: $late_pins"

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

puts "== port registers"
set port_faults [port_skew_faults {core_clk apb_clk} $port_skew_limit]
foreach fault $port_faults {
    puts "port skew: $fault"
}
puts "port registers over $port_skew_limit ns from the mean: [llength $port_faults]"
puts "== end"

if {$late_pins} {
    utl::error FLW 63 "$late_pins SRAM clock pins arrive after their capture registers"
}
if {[llength $port_faults]} {
    utl::error FLW 64 "[llength $port_faults] port registers over $port_skew_limit ns from the mean clock arrival"
}

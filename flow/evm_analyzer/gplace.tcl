# ======================================================================
# gplace.tcl   evm_analyzer global placement
# ======================================================================

source $block_dir/clock.tcl
read_constraints $flow_sdc

# The target density follows the cells' share of the space that the
# macros leave, plus a margin for repair. The placer counts about six
# points more than this sum (it leaves out the macros' halos), so the
# margin is ten points. At a fixed 0.60 with cells at 50% (run 7), the cells gathered in one block that left the core's
# corners empty, and global routing ended with 627 overflows in the
# middle of the die.
set core [[block] getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set free_area [expr {$free_area - $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set place_density [format %.3f [expr {$cell_area / $free_area + 0.10}]]
puts "cells fill [format %.1f [expr {100 * $cell_area / $free_area}]]% of the free core, target density $place_density"

# Not timing driven while the worst path misses by several ns: on this
# netlist its repair passes ran over 25 minutes without a better result.
global_placement -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

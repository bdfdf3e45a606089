# ======================================================================
# cts.tcl   evm_analyzer clock trees and post-tree repair
# ======================================================================

source $block_dir/clock.tcl
read_constraints $flow_sdc

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder puts macro clock pins on a tree of their own, balanced
# apart from the registers. The chip-buffer read leaves about 1 ns, so
# every SRAM clock pin is taken off the clock here and joined to the
# register tree once it is built.
set sram_clock_pin A_CLK
set sram_clocks {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set iterm [$inst findITerm $sram_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "core_clk"} {
        utl::error FLW 30 "[$inst getName]/$sram_clock_pin is not on core_clk"
    }
    $iterm disconnect
    lappend sram_clocks $inst
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# Liberty's fanout limit of 8 holds for clock nets too, so leaf clusters
# keep 7 sinks within 60 um and leave room for an SRAM clock pin. Buffers
# repeat every 100 um on the trunks across the 2.9 mm core. Non-default
# rules are left off, because repair after the tree can stop on them
# (ODB-0445).
set clock_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer   sg13g2_buf_16
set cluster_size        7
set cluster_diameter    60
set buffer_distance     100

clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -apply_ndr none

# ----------------------------------------------------------------------
# Long branches
# ----------------------------------------------------------------------

# The builder can hang a tree buffer far from the buffer that drives it.
# In run 38 twenty leaf buffers of core_clk_regs lay 1.26 to 1.49 mm
# from their level-8 drivers, and the long-wire buffer that repair put on
# one of those nets clocked ten crossing output registers 0.76 ns after
# the mean at the slow corner, against the port skew limit of 0.5 ns.
# Every tree buffer over 300 um from its driver joins the nearest net of
# the same level and tree that has room under the fanout limit and lies
# at most half as far. Nets of one level are balanced against each
# other, so the arrival changes only by the wire saved. A driver left
# without loads is removed.
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

set long_branch 300
set fanout_limit 8
set level_nets [dict create]
foreach inst [[block] getInsts] {
    if {![regexp {^clkbuf_(\d+)_\d+_\d+_(.+)$} [$inst getName] -> level clock]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    dict lappend level_nets "$level $clock" [$output getNet]
}

proc real_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
        lappend loads $iterm
    }
    return $loads
}

set moved_branches 0
foreach key [dict keys $level_nets] {
    set nets [dict get $level_nets $key]
    foreach net $nets {
        lassign [[$net getFirstOutput] getAvgXY] ok driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {![string match clkbuf_* [$load getName]]} continue
            lassign [$iterm getAvgXY] ok x y
            set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {[dbu $d] <= $long_branch} continue
            set chosen ""
            set chosen_d [expr {$d / 2}]
            foreach other $nets {
                if {$other eq $net || [load_count $other] >= $fanout_limit} continue
                lassign [[$other getFirstOutput] getAvgXY] ok other_x other_y
                set other_d [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_d < $chosen_d} {
                    set chosen $other
                    set chosen_d $other_d
                }
            }
            if {$chosen eq ""} {
                puts [format "%s stays %.1f um from its driver on %s" \
                    [$load getName] [dbu $d] [$net getName]]
                continue
            }
            $iterm disconnect
            $iterm connect $chosen
            incr moved_branches
            puts [format "%s moved from %s (%.1f um) to %s (%.1f um)" \
                [$load getName] [$net getName] [dbu $d] [$chosen getName] [dbu $chosen_d]]
        }
    }
}

# Tree buffers that stay over 800 um from their driver (the east edge's
# crossing registers lie beyond the chip-buffer SRAMs, far from any
# branch of the tree) switch late, because the wire's slew slows their
# own delay: in run 38 the leaf behind xout_data[66] took 0.55 ns, against
# about 0.12 ns for a leaf beside its driver. Those loads are moved to a
# copy of their driver that is fed from one level further up, so that
# they skip one buffer delay.
set far_branch 800
set far_copies 0
foreach key [dict keys $level_nets] {
    foreach net [dict get $level_nets $key] {
        if {![llength [real_loads $net]]} continue
        set driver [[$net getFirstOutput] getInst]
        lassign [[$net getFirstOutput] getAvgXY] ok driver_x driver_y
        set far {}
        foreach iterm [real_loads $net] {
            if {![string match clkbuf_* [[$iterm getInst] getName]]} continue
            lassign [$iterm getAvgXY] ok x y
            if {[dbu [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $far_branch} {
                lappend far $iterm
            }
        }
        if {![llength $far]} continue
        set parent [[$driver getFirstInput] getNet]
        set parent_driver [$parent getFirstOutput]
        if {$parent_driver eq "NULL" || ![is_buffer [$parent_driver getInst]]} continue
        set upper [[[$parent_driver getInst] getFirstInput] getNet]
        if {[load_count $upper] >= $fanout_limit} {
            puts "[$driver getName]: [llength $far] far loads stay, [$upper getName] is full"
            continue
        }
        set master [$driver getMaster]
        set copy [odb::dbInst_create [block] $master clkbuf_far_$far_copies]
        set copy_net [odb::dbNet_create [block] clknet_far_$far_copies]
        $copy_net setSigType CLOCK
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        foreach copy_iterm [$copy getITerms] {
            set mterm [$copy_iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                $copy_iterm connect $upper
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                $copy_iterm connect $copy_net
            }
        }
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $copy_net
        }
        puts [format "%s: %d loads over %d um on %s, fed from %s" [$driver getName] \
            [llength $far] $far_branch [$copy getName] [$upper getName]]
        incr far_copies
    }
}
puts "far branches on copies fed one level up: $far_copies"

set removed_drivers 0
foreach key [dict keys $level_nets] {
    foreach net [dict get $level_nets $key] {
        if {[llength [real_loads $net]]} continue
        foreach iterm [$net getITerms] {
            if {[string match clkload* [[$iterm getInst] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        set driver [[$net getFirstOutput] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed_drivers
    }
}
puts "long branches moved: $moved_branches, drivers removed: $removed_drivers"

# Wires still too long for the slew limit get buffers of their own. Each
# one is listed, because it adds delay to one branch alone.
set buffers_before [llength [[block] getInsts]]
repair_clock_nets
puts "clock net repair buffers: [expr {[llength [[block] getInsts]] - $buffers_before}]"

# ----------------------------------------------------------------------
# SRAM clock pins back on the register tree
# ----------------------------------------------------------------------

# Nets of the ungated core_clk tree: those reached from the port through
# buffers alone.
proc ungated_tree {port} {
    set tree {}
    set nets [list [[[block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend tree $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            # The builder's dummy loads drive nothing.
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $tree
}

proc distance_to {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok px py
        if {!$ok} continue
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    return $best
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

# ----------------------------------------------------------------------
# Registers on trunk nets
# ----------------------------------------------------------------------

# The builder can leave a register on a trunk net between tree buffers.
# In run 10 it hung u_cck.symbol_is_final on a net of the CCK tree that
# ran 1.3 mm between buffers, and that clock pin's slew reached 553 ps.
# Every register on a net that also drives tree buffers, whose clock pin
# slew is over 0.1 ns on the placement's parasitics, is moved to the
# nearest leaf net of its own tree with room under the fanout limit. In
# run 10 this was 20 of the 104 such registers. A move is bounded: in
# run 18 the nearest leaf with room lay 209 and 217 um from two lane-1
# chip_word registers, whose clock pins then switched in 298 ps at the
# typical corner, against 150 ps. A register with no such leaf within
# 60 um gets a leaf buffer of its own beside it, driven from the trunk.
proc is_tree_buffer {inst} {
    return [expr {[string match clkbuf_* [$inst getName]] && [is_buffer $inst]}]
}

proc tree_top {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
}

proc leaf_nets {top} {
    set leaves {}
    set nets [list $top]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![is_tree_buffer [$iterm getInst]]} continue
            set leaf 0
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

set fanout_limit 8
set trunk_registers {}
foreach inst [[block] getInsts] {
    if {![is_tree_buffer $inst]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
    set trunk 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_tree_buffer $load]} {
            set trunk 1
        } elseif {[[$iterm getMTerm] getName] eq "CLK"
                  && ![string match *lgcp* [[$load getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {$trunk} {
        lappend trunk_registers {*}$registers
    }
}

set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

set trunk_slew_limit 0.1
set slow_registers {}
foreach iterm $trunk_registers {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] > $trunk_slew_limit} {
        lappend slow_registers $iterm
    }
}

set move_limit 60
set own_leaf_buffer sg13g2_buf_4
set own_leaves 0

# A register joins the nearest other leaf net of its tree with room, or
# a leaf buffer of its own beside it, driven from its present net. The
# new buffer is named as the builder names its own, so that the steps
# below count it as part of the tree.
proc rehome_register {iterm} {
    global fanout_limit move_limit own_leaf_buffer own_leaves
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    set chosen ""
    set d ""
    foreach leaf [leaf_nets [tree_top $net]] {
        if {$leaf eq $net || [load_count $leaf] >= $fanout_limit} continue
        set leaf_d [distance_to $leaf $x $y]
        if {$leaf_d ne "" && ($d eq "" || $leaf_d < $d)} {
            set chosen $leaf
            set d $leaf_d
        }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$chosen ne "" && [dbu $d] <= $move_limit} {
        $iterm disconnect
        $iterm connect $chosen
        puts [format "%s moved from %s to %s, %.1f um" \
            $name [$net getName] [$chosen getName] [dbu $d]]
        return
    }
    set master [[ord::get_db] findMaster $own_leaf_buffer]
    if {$master eq "NULL"} {
        utl::error FLW 34 "$own_leaf_buffer not found"
    }
    set buffer [odb::dbInst_create [block] $master clkbuf_trunk_leaf_$own_leaves]
    set leaf [odb::dbNet_create [block] clknet_trunk_leaf_$own_leaves]
    $leaf setSigType CLOCK
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $leaf
    foreach buffer_iterm [$buffer getITerms] {
        set mterm [$buffer_iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $buffer_iterm connect $net
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            $buffer_iterm connect $leaf
        }
    }
    incr own_leaves
    puts [format "%s on its own leaf buffer %s from %s (nearest leaf with room %s um)" \
        $name [$buffer getName] [$net getName] \
        [expr {$d eq "" ? "none" : [format %.1f [dbu $d]]}]]
}

foreach iterm $slow_registers {
    rehome_register $iterm
}
puts "own leaf buffers after the trunk moves: $own_leaves"
puts "registers on trunk nets: [llength $trunk_registers], moved: [llength $slow_registers]"

# ----------------------------------------------------------------------
# Leaf buffers far from their registers
# ----------------------------------------------------------------------

# In runs 12 and 15 the builder left leaf buffers of lane 2's gated clocks
# 260 to 430 um from the middle of their registers, across a chip-buffer
# SRAM, while the registers lay within 100 um of that middle. Routed round
# the macro, those wires gave the clock pins 174 and 434 ps of slew at the
# typical corner, against 150 ps. A leaf buffer that lies over 150 um from
# the middle of its loads, and over twice as far as its farthest load,
# moves to that middle. Leaves whose loads are spread out stay, because a
# move does not shorten their wires. The builder leaves its buffers FIRM,
# which the legalizer does not move, so a moved one is set PLACED.
set leaf_offset 150
set moved_leaves 0
foreach inst [[block] getInsts] {
    if {![is_tree_buffer $inst]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
    set leaf 1
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_tree_buffer [$iterm getInst]]} {
            set leaf 0
            break
        }
        lassign [$iterm getAvgXY] ok x y
        lappend points $x $y
    }
    if {!$leaf || ![llength $points]} continue
    set sum_x 0
    set sum_y 0
    foreach {x y} $points {
        incr sum_x $x
        incr sum_y $y
    }
    set loads [expr {[llength $points] / 2}]
    set middle_x [expr {$sum_x / $loads}]
    set middle_y [expr {$sum_y / $loads}]
    set spread 0
    foreach {x y} $points {
        set spread [expr {max($spread, abs($x - $middle_x) + abs($y - $middle_y))}]
    }
    lassign [$output getAvgXY] ok out_x out_y
    set offset [expr {abs($out_x - $middle_x) + abs($out_y - $middle_y)}]
    if {[dbu $offset] <= $leaf_offset || $offset <= 2 * $spread} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$middle_x - [$master getWidth] / 2}] \
        [expr {$middle_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved_leaves
    puts [format "%s: %.1f um from the middle of %d loads within %.1f um" \
        [$inst getName] [dbu $offset] $loads [dbu $spread]]
}
puts "leaf buffers moved: $moved_leaves"

# ----------------------------------------------------------------------
# Registers far from their leaf buffer
# ----------------------------------------------------------------------

# A leaf whose registers lie far apart keeps its buffer where it is. In
# run 22 one leaf of the solver's window clock drove two registers at
# x = 1,780 to 1,830 um and three at x = 771 to 786 um from x = 1,093 um,
# and the far pair's clock pins switched in 172.5 ps at the typical
# corner, against 150 ps. In run 22 no other register lay over 380 um
# from its leaf buffer. Every register over 500 um from its leaf buffer
# is moved as the trunk registers are.
set far_register 500
set far_registers {}
foreach inst [[block] getInsts] {
    if {![is_tree_buffer $inst]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
    lassign [$output getAvgXY] ok out_x out_y
    set registers {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_tree_buffer $load]} {
            set leaf 0
            break
        }
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match *lgcp* [[$load getMaster] getName]]} continue
        lassign [$iterm getAvgXY] ok x y
        if {[dbu [expr {abs($x - $out_x) + abs($y - $out_y)}]] > $far_register} {
            lappend registers $iterm
        }
    }
    if {$leaf} {
        lappend far_registers {*}$registers
    }
}
foreach iterm $far_registers {
    rehome_register $iterm
}
puts "registers far from their leaf buffer: [llength $far_registers], own leaf buffers in all: $own_leaves"

set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# Each pin joins the net two buffers above the leaf of its earliest
# capture register, or the first net further up that has room under the
# fanout limit. Arrival grows along the path from the root, so the SRAM
# is clocked ahead of that register at every corner. One buffer was too
# little: with 200 um between tree buffers, a capture register in a
# neighbouring branch came 6 ps ahead of its SRAM at the fast corner.
set fanout_limit 8
set levels_up    2
set wire_delay   0.00005    ;# ns per um of wire to an SRAM clock pin
set tree [ungated_tree core_clk]

foreach inst $sram_clocks {
    set iterm [$inst findITerm $sram_clock_pin]
    lassign [$iterm getAvgXY] ok x y
    set earliest ""
    foreach register [capture_registers $inst] {
        set arrival [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
        if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
            set earliest [list $register $arrival]
        }
    }
    if {$earliest eq ""} {
        utl::error FLW 32 "[$inst getName] has no capture registers"
    }
    lassign $earliest register capture
    set net [[$register findITerm CLK] getNet]
    set chosen ""
    set level 0
    while {$chosen eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] getFirstInput] getNet]
        incr level
        if {$level >= $levels_up && $net in $tree && [load_count $net] < $fanout_limit} {
            set chosen $net
        }
    }
    if {$chosen eq ""} {
        utl::error FLW 31 "no net above the clock of [$register getName] has room for [$inst getName]/$sram_clock_pin"
    }

    # The nearest tree net with room serves in its place if its driver
    # switches at most 0.2 ns earlier and the wire to the SRAM still lets
    # the pin switch no later than the chosen net's driver. In run 10 the
    # first choice lay up to 955 um from its SRAM, and that pin's slew
    # broke its limit. An earlier net would take the time from the SRAM's
    # write inputs. Without the wire, run 11 put delay-buffer SRAM 0 on a
    # net 727 um away and clocked it 2 ps after its capture registers at
    # the fast corner.
    set latest   [net_arrival $chosen]
    set earliest [expr {$latest - 0.2}]
    set d        [distance_to $chosen $x $y]
    set nearest  ""
    foreach other $tree {
        if {[load_count $other] >= $fanout_limit} continue
        set arrival [net_arrival $other]
        if {$arrival eq "" || $arrival < $earliest} continue
        set other_d [distance_to $other $x $y]
        if {$other_d eq "" || ($nearest ne "" && $other_d >= $d)} continue
        if {$arrival + [dbu $other_d] * $wire_delay > $latest} continue
        set chosen  $other
        set d       $other_d
        set nearest $other
    }
    $iterm connect $chosen
    puts [format "%s/%s on %s, %.1f um, capture from %.3f ns" \
        [$inst getName] $sram_clock_pin [$chosen getName] [dbu $d] $capture]
}

detailed_placement

# ----------------------------------------------------------------------
# Repair with propagated clocks
# ----------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, with the SRAMs on it.
read_constraints $flow_sdc

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Placement repaired every endpoint at ideal clocks. Here only the worst
# tenth is reworked, to bound the stage's run time, because the rest miss
# in the RTL paths that the placement record names.
set setup_repair_share 10

repair_timing -setup -repair_tns $setup_repair_share
repair_timing -hold -hold_margin $hold_margin

detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

fail_on port_skew [port_skew_faults {core_clk apb_clk} $port_skew_limit]

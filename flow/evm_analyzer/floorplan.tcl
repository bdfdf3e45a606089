# ======================================================================
# floorplan.tcl   evm_analyzer outline, macros, keep-outs and pins
# ======================================================================

# Core coordinates in this file count from the core's south-west corner.
proc die_x {x} { global margin_x; return [expr {$x + $margin_x}] }
proc die_y {y} { global margin_y; return [expr {$y + $margin_y}] }

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc macros_of {master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc ports_like {pattern} {
    set found {}
    foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    if {![llength $found]} {
        utl::error FLW 10 "no port matches $pattern"
    }
    return [lsort -dictionary $found]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Outline, fixed at RTL freeze: 3:2 wide at 53% utilization of the core by
# cells and macros. The frozen RTL takes 2.98 mm2 after global placement
# (2.06 mm2 of cells with scan and 0.92 mm2 of macros), so the core is
# 5.62 mm2, or 6,048 sites by 512 rows. The margins hold the supply ring
# that takes the taps, and are the nearest multiples of the site width and
# the row height above 10 um.
set margin_x      10.08
set margin_y      11.34
set core_width    2903.04
set core_height   1935.36
set die_width     [expr {$core_width + 2 * $margin_x}]
set die_height    [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [die_x $core_width] [die_y $core_height]]

# Metal1 to Metal5 tracks follow the cell grid, 0.48 um across the rows
# and 0.42 um along them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------
# Delay buffer
# ----------------------------------------------------------------------

# Two rows of two with their pins facing the capture channel between them.
set delay_columns  {20 666.5}
set delay_rows     {{20 MX} {298.8 R0}}

set index 0
foreach name [macros_of $delay_buffer_ram] {
    set x [lindex $delay_columns [expr {$index % 2}]]
    lassign [lindex $delay_rows [expr {$index / 2}]] y orient
    place_macro -macro_name $name -location [list [die_x $x] [die_y $y]] -orientation $orient
    incr index
}

# ----------------------------------------------------------------------
# Chip buffer
# ----------------------------------------------------------------------

# Macro n stores chips n mod 8. Column k holds macros k (row B) and k + 4
# (row A), so that lane k in the channel between them reads both locally.
set chip_column_x  330
set chip_column_dx 470
set chip_row_a     {470 MX}
set chip_row_b     {961.3 R0}

set index 0
foreach name [macros_of $chip_buffer_ram] {
    set x [expr {$chip_column_x + $chip_column_dx * ($index % 4)}]
    if {$index < 4} {
        lassign $chip_row_b y orient
    } else {
        lassign $chip_row_a y orient
    }
    place_macro -macro_name $name -location [list [die_x $x] [die_y $y]] -orientation $orient
    incr index
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

set halo            10.0
set narrow_strip    30.0
set channel_limit   80.0

cut_rows -halo_width_x $halo -halo_width_y $halo

proc add_blockage {x1 y1 x2 y2 soft} {
    set blockage [odb::dbBlockage_create [block] [um $x1] [um $y1] [um $x2] [um $y2]]
    if {$soft} {
        $blockage setSoft
    }
}

set macro_boxes {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
    }
}

# Strips between a macro and the core edge: rows under the narrow limit
# would hold only stray cells, and channels up to the channel limit get
# only buffers.
set core [list [die_x 0] [die_y 0] [die_x $core_width] [die_y $core_height]]
lassign $core core_x1 core_y1 core_x2 core_y2
foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    set strips [list \
        [list [expr {$x1 - $core_x1}] $core_x1 $y1 $x1 $y2] \
        [list [expr {$core_x2 - $x2}] $x2 $y1 $core_x2 $y2] \
        [list [expr {$y1 - $core_y1}] $x1 $core_y1 $x2 $y1] \
        [list [expr {$core_y2 - $y2}] $x1 $y2 $x2 $core_y2]]
    foreach strip $strips {
        lassign $strip gap sx1 sy1 sx2 sy2
        if {$gap <= 0 || $gap > $channel_limit} continue
        add_blockage $sx1 $sy1 $sx2 $sy2 [expr {$gap >= $narrow_strip}]
    }
}

# Channels between facing macros carry wires and buffers, not logic.
for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
    lassign [lindex $macro_boxes $i] ax1 ay1 ax2 ay2
    for {set j 0} {$j < [llength $macro_boxes]} {incr j} {
        lassign [lindex $macro_boxes $j] bx1 by1 bx2 by2
        set low  [expr {max($ay1, $by1)}]
        set high [expr {min($ay2, $by2)}]
        if {$bx1 > $ax2 && $bx1 - $ax2 <= $channel_limit && $high > $low} {
            add_blockage $ax2 $low $bx1 $high 1
        }
        set low  [expr {max($ax1, $bx1)}]
        set high [expr {min($ax2, $bx2)}]
        if {$by1 > $ay2 && $by1 - $ay2 <= $channel_limit && $high > $low} {
            add_blockage $low $ay2 $high $by1 1
        }
    }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_length  1.0
set pin_width   0.2

# Spreads the ports evenly over a stretch of one edge, in core
# coordinates, alternating over the given layers and on their tracks.
proc place_edge_pins {ports edge from to layers} {
    global die_width die_height pin_length pin_width
    set inset [expr {$pin_length / 2}]
    set step [expr {double($to - $from) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list $inset [snap [die_y $along] 0.42]] }
            east  { set location [list [expr {$die_width - $inset}] [snap [die_y $along] 0.42]] }
            north { set location [list [snap [die_x $along] 0.48] [expr {$die_height - $inset}]] }
            south { set location [list [snap [die_x $along] 0.48] $inset] }
        }
        if {$edge in {west east}} {
            set size [list $pin_length $pin_width]
        } else {
            set size [list $pin_width $pin_length]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        incr index
    }
}

# Sample input faces the capture channel, and the clock enters at
# mid-height to reach both macro fields evenly.
place_edge_pins [ports_like smp_*]    west 158.8 278.8 $pin_layers_hor
place_edge_pins [list core_clk]       west [expr {$core_height / 2 - 2}] [expr {$core_height / 2 + 2}] {Metal5}
place_edge_pins [list core_rst_n]     west [expr {$core_height / 2 + 20}] [expr {$core_height / 2 + 24}] {Metal3}

# Crossing pins face each other across the north band, bit for bit.
set corridor_low   1172.64
set corridor_high  1460.42
place_edge_pins [ports_like xin_*]    west $corridor_low $corridor_high $pin_layers_hor
place_edge_pins [ports_like xout_*]   east $corridor_low $corridor_high $pin_layers_hor

place_edge_pins [ports_like apb_*]    north 760 1100 $pin_layers_ver
place_edge_pins [ports_like res_*]    north 1220 1360 $pin_layers_ver
place_edge_pins [ports_like scan_*]   south 1600 1680 $pin_layers_ver

foreach bterm [[block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 11 "port [$bterm getName] has no place on the plan's edges"
    }
}

# ----------------------------------------------------------------------
# Crossing stages
# ----------------------------------------------------------------------

# Each crossing flop is fixed in the row of its own pin, within 50 um of
# the edge, so that stage one sits at the west pins and stage two at the
# east pins. Every slot is as wide as the widest scan flop, because scan
# replaces the flop and repair may resize it in place.
set stage_depth  39.84

proc place_stage {pattern edge} {
    global scan_equivalent stage_depth
    set core [[block] getCoreArea]
    set rows {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set half_row [expr {[$box dy] / 2}]
        set at_edge [expr {$edge eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
        if {$at_edge && [$box dx] >= [um $stage_depth]} {
            dict set rows [$box yMin] [$row getOrient]
        }
    }
    set wanted {}
    foreach bterm [[block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        foreach flop [port_flops $bterm] {
            lappend wanted [list [expr {([$pin yMin] + [$pin yMax]) / 2}] $flop]
        }
    }
    set width 0
    foreach master [dict values $scan_equivalent] {
        set width [expr {max($width, [[[ord::get_db] findMaster $master] getWidth])}]
    }
    set used {}
    set placed 0
    foreach entry [lsort -integer -index 0 $wanted] {
        lassign $entry pin_y flop
        set best ""
        foreach y [dict keys $rows] {
            set offset [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
            if {$offset + $width > [um $stage_depth]} continue
            set distance [expr {abs($y + $half_row - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $y $offset]
            }
        }
        if {$best eq ""} {
            utl::error FLW 12 "no room for [$flop getName] within $stage_depth um of the $edge edge"
        }
        lassign $best distance y offset
        if {$edge eq "west"} {
            set x [expr {[$core xMin] + $offset}]
        } else {
            set x [expr {[$core xMax] - $offset - $width}]
        }
        $flop setOrient [dict get $rows $y]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        dict set used $y [expr {$offset + $width}]
        incr placed
    }
    puts "crossing stage at the $edge pins: $placed flops"
}

place_stage xin_*  west
place_stage xout_* east

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------

# Every flop of the kit has a reset pin, so each register without a reset
# has RESET_B tied high, and synthesis gives all of them one tie cell
# (12,279 pins in run 3). Repair skips constant nets, so each load gets its
# own tie cell here, which placement then puts beside it.
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    repair_tie_fanout -separation 0 [get_lib_pins */$cell/$port]
}

# Ties beside the fixed macros come out placed off the rows; global
# placement places them all, with the rest of the logic.
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
        $inst setPlacementStatus NONE
    }
}

report_design_area

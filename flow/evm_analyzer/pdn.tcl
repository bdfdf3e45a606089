# ======================================================================
# pdn.tcl   evm_analyzer power grid
# ======================================================================

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

set core        [[block] getCoreArea]
set core_height [dbu [$core dy]]

set rail_width      0.44

# The first VDD strap lies inside the crossing stage at the west edge,
# whose 258 flops switch in every cycle.
set strap1_width    2.2
set strap1_pitch    25.2
set strap1_offset   20.0

# Each edge band holds a VDD and a VSS strap, VDD outermost on both edges.
set edge_width      20.0
set edge_spacing    2.0
set edge_band       [expr {2 * $edge_width + $edge_spacing}]

# Inner TopMetal2 straps fill the height between the edge bands with a
# whole number of pitches, so that none of them runs into a band. Strap
# offsets give the centre line of the first strap.
set strap2_width    10.0
set strap2_pitch    50.4
set strap2_gap      [expr {$strap2_pitch / 2 - $strap2_width}]
set strap2_offset   [expr {$edge_band + $strap2_gap + $strap2_width / 2}]
set strap2_count    [expr {int(($core_height - 2 * $edge_band - $strap2_gap) / $strap2_pitch)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap1_width \
    -pitch $strap1_pitch -offset $strap1_offset -starts_with POWER
add_pdn_stripe -grid core -layer $power_layer_top -width $strap2_width \
    -pitch $strap2_pitch -offset $strap2_offset -number_of_straps $strap2_count \
    -starts_with POWER

# Edge straps. The strap offset places a centre line, but pdngen checks
# it as a lower edge, so the north band needs -allow_out_of_core to lie
# flush with the core's edge. It stays inside the core.
add_pdn_stripe -grid core -layer $power_layer_top -width $edge_width -spacing $edge_spacing \
    -pitch $core_height -offset [expr {$edge_width / 2}] -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core -layer $power_layer_top -width $edge_width -spacing $edge_spacing \
    -pitch $core_height -offset [expr {$core_height - $edge_band + $edge_width / 2}] -number_of_straps 1 \
    -starts_with GROUND -allow_out_of_core

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers [list TopMetal1 $power_layer_top]

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4. Metal5 stripes cross them
# over each macro only, so that the lane channel and the crossing corridor
# keep Metal5 for signals.
set sram_stripe_width  2.0
set sram_stripe_pitch  30.0
set sram_stripe_offset 10.0

define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary \
    -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width \
    -pitch $sram_stripe_pitch -offset $sram_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------

# The chip's core ring feeds each rail at five points of the block's
# edges: the north quarter points and the south third points. At each
# point a VDD and a VSS tap stand side by side, each a TopMetal2 stub from
# its rail's edge strap to the die edge, with its pin in the margin. The
# VSS stub crosses the outer VDD strap through a gap cut into that strap.
set tap_width 10.0
set tap_gap   4.0

set bridge_layer     [[ord::get_db_tech] findLayer TopMetal1]
set bridge_overlap   8.5
set bridge_spacing   1.64
set bridge_cut_pitch 1.96
set bridge_columns   4
set die       [[block] getDieArea]
set die_width [dbu [$die dx]]
set core_y1   [dbu [$core yMin]]
set core_y2   [dbu [$core yMax]]
set die_y2    [dbu [$die yMax]]
set layer     [[ord::get_db_tech] findLayer $power_layer_top]
set grid      [[ord::get_db_tech] getManufacturingGrid]

# Removes a rectangle from a net's grid shapes on one layer, and the vias
# that land on it from below.
proc cut_grid {net layer x1 y1 x2 y2} {
    lassign [list [um $x1] [um $y1] [um $x2] [um $y2]] cut_x1 cut_y1 cut_x2 cut_y2
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2 ||
                [$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getTopLayer] getName] eq [$layer getName]} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            if {[$box getTechLayer] ne $layer} continue
            set type [$box getWireShapeType]
            if {[$box xMin] < $cut_x1} {
                odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] $cut_x1 [$box yMax] $type
            }
            if {[$box xMax] > $cut_x2} {
                odb::dbSBox_create $swire $layer $cut_x2 [$box yMin] [$box xMax] [$box yMax] $type
            }
            odb::dbSBox_destroy $box
        }
    }
}

# Removes the parts of a net's upright straps within a rectangle, keeping
# each strap whole across its width, with the vias and via pads there.
# Followpins stay.
proc cut_straps {net layer x1 y1 x2 y2} {
    global strap1_width
    set pad_size $strap1_width
    lassign [list [um $x1] [um $y1] [um $x2] [um $y2]] cut_x1 cut_y1 cut_x2 cut_y2
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2 ||
                [$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2} continue
            if {[$box isVia]} {
                odb::dbSBox_destroy $box
                continue
            }
            if {[$box getTechLayer] ne $layer} {
                if {[$box getWireShapeType] ne "FOLLOWPIN" &&
                    [$box getDX] <= [um $pad_size] && [$box getDY] <= [um $pad_size]} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            set type [$box getWireShapeType]
            if {[$box yMin] < $cut_y1} {
                odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] $cut_y1 $type
            }
            if {[$box yMax] > $cut_y2} {
                odb::dbSBox_create $swire $layer [$box xMin] $cut_y2 [$box xMax] [$box yMax] $type
            }
            odb::dbSBox_destroy $box
        }
    }
}

# The TopVia2 array that joins a TopMetal1 strap to an edge strap
proc edge_via {} {
    global edge_width strap1_width
    foreach via [[block] getVias] {
        if {[$via getBottomLayer] eq "NULL" || [$via getTopLayer] eq "NULL"} continue
        set box [$via getBBox]
        if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2" &&
            [$box getDY] == [um $edge_width]} {
            return $via
        }
    }
    utl::error FLW 20 "no TopVia2 array of the edge straps"
}

# Edge strap centre lines and the margin each tap's pin fills
set edge_centre [dict create \
    VDD,south [expr {$core_y1 + $edge_width / 2}] \
    VSS,south [expr {$core_y1 + $edge_width + $edge_spacing + $edge_width / 2}] \
    VDD,north [expr {$core_y2 - $edge_width / 2}] \
    VSS,north [expr {$core_y2 - $edge_width - $edge_spacing - $edge_width / 2}]]
set margin [dict create south [list 0.0 $core_y1] north [list $core_y2 $die_y2]]
set tap_fractions [dict create north {0.25 0.5 0.75} south {0.333333333333 0.666666666667}]
set tap_side [dict create VDD -1 VSS 1]

foreach net {VDD VSS} {
    set db_net [[block] findNet $net]
    set bterm [odb::dbBTerm_create $db_net $net]
    $bterm setSigType [$db_net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
}

# Centre lines of a net's TopVia2 arrays within an edge band
proc band_via_centres {net y1 y2} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [dbu [$box yMax]] <= $y1 || [dbu [$box yMin]] >= $y2} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
            lappend centres [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    return $centres
}

proc near_any {x centres distance} {
    foreach centre $centres {
        if {abs($x - $centre) < $distance} {
            return 1
        }
    }
    return 0
}

set skipped_columns 0
set taps [open $::env(OUT)/reports/taps.csv w]
puts $taps "net,edge,layer,x_um,y_um"
foreach edge {north south} {
    lassign [dict get $margin $edge] pin_y1 pin_y2
    foreach fraction [dict get $tap_fractions $edge] {
        set point [expr {round($fraction * $die_width * 1000 / $grid) * $grid / 1000.0}]
        set band_y1 [expr {$edge eq "north" ? $core_y2 - $edge_width : $core_y1}]
        set band_y2 [expr {$band_y1 + $edge_width}]
        set gap_x2  [expr {$point + $tap_width + $tap_gap}]
        cut_grid [[block] findNet VDD] $layer $point $band_y1 $gap_x2 $band_y2

        # A TopMetal1 bridge under the VSS stub carries the VDD strap's
        # current across the gap. The VSS straps give way to it within the
        # band, and their followpins stay fed by the neighbouring straps.
        set bridge_x1 [expr {$point - $bridge_overlap}]
        set bridge_x2 [expr {$gap_x2 + $bridge_overlap}]
        cut_straps [[block] findNet VSS] $bridge_layer \
            [expr {$bridge_x1 - $bridge_spacing}] [expr {$band_y1 - $bridge_spacing}] \
            [expr {$bridge_x2 + $bridge_spacing}] [expr {$band_y2 + $bridge_spacing}]
        set vdd_wire [lindex [[[block] findNet VDD] getSWires] 0]
        odb::dbSBox_create $vdd_wire $bridge_layer \
            [um $bridge_x1] [um $band_y1] [um $bridge_x2] [um $band_y2] STRIPE
        # Columns that would come within a cut pitch of a strap's own
        # TopVia2 array are left out, because overlapping arrays merge into
        # cuts of the wrong size (TV2.a, TV2.b).
        set via [edge_via]
        set via_centre_y [um [expr {($band_y1 + $band_y2) / 2}]]
        set strap_vias [band_via_centres [[block] findNet VDD] $band_y1 $band_y2]
        for {set column 0} {$column < $bridge_columns} {incr column} {
            set offset [expr {$strap1_width / 2 + $column * $bridge_cut_pitch}]
            foreach x [list [expr {$point - $offset}] [expr {$gap_x2 + $offset}]] {
                if {[near_any $x $strap_vias $bridge_cut_pitch]} {
                    incr skipped_columns
                    continue
                }
                odb::dbSBox_create $vdd_wire $via [um $x] $via_centre_y STRIPE
            }
        }
        foreach net {VDD VSS} {
            set db_net [[block] findNet $net]
            set x [expr {$point + [dict get $tap_side $net] * ($tap_width + $tap_gap) / 2}]
            set x1 [expr {$x - $tap_width / 2}]
            set x2 [expr {$x + $tap_width / 2}]
            set strap_y [dict get $edge_centre $net,$edge]
            set stub_y1 [expr {$edge eq "north" ? $strap_y : $pin_y1}]
            set stub_y2 [expr {$edge eq "north" ? $pin_y2 : $strap_y}]
            odb::dbSBox_create [lindex [$db_net getSWires] 0] $layer \
                [um $x1] [um $stub_y1] [um $x2] [um $stub_y2] STRIPE
            set pin [odb::dbBPin_create [[block] findBTerm $net]]
            odb::dbBox_create $pin $layer [um $x1] [um $pin_y1] [um $x2] [um $pin_y2]
            $pin setPlacementStatus FIRM
            puts $taps "$net,$edge,$power_layer_top,[format %.3f $x],[format %.3f [expr {($pin_y1 + $pin_y2) / 2}]]"
        }
    }
}
close $taps
utl::info FLW 21 "tap bridges: $skipped_columns TopVia2 columns left out beside strap vias"

foreach net {VDD VSS} {
    check_power_grid -net $net
}

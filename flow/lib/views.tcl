# ======================================================================
# views.tcl   hand-off views of the final database
# ======================================================================

source flow/lib/flow.tcl
source flow/$::env(DESIGN)/setup.tcl

set view  $::env(VIEW)
set views $::env(VIEWS)

# ----------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------

if {$view eq "physical"} {
    load_input $::env(IN)
    write_verilog -remove_cells {sg13g2_fill_*} $views/$design.v
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# ----------------------------------------------------------------------
# Parasitics of every corner
# ----------------------------------------------------------------------

# Extracted as sign-off extracts: the technology LEF's cut resistances
# (extract.tcl, a session of its own) and the capacitance scaled through
# the SPEF's unit at the slow and fast corners.
set cap_scale [dict create slow 1.12 typ 1 fast 0.88]

if {$view eq "parasitics"} {
    set raw $views/${design}_extracted.spef
    file delete $raw
    exec env IN=$::env(IN) SPEF=$raw RULES=$platform/rcx_patterns.rules TECH_LEF=$tech_lef \
        openroad -no_init -threads 1 -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
    if {![file exists $raw]} {
        utl::error FLW 63 "extraction of $::env(IN) wrote no SPEF"
    }
    dict for {corner scale} $cap_scale {
        set spef $views/${design}_$corner.spef
        exec sed -e "1,20s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $raw > $spef
        if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" $spef}]} {
            utl::error FLW 64 "$spef: capacitance unit not scaled to $scale PF"
        }
    }
    file delete $raw
    exit
}

# ----------------------------------------------------------------------
# Timing model of one corner and mode
# ----------------------------------------------------------------------

# One session a corner: with several corners loaded, a fast view gets
# the slow corner's clock-to-output.
set mode $::env(MODE)
set mode_files [dict create func $flow_sdc shift $shift_sdc]
if {![dict exists $cap_scale $view] || ![dict exists $mode_files $mode]} {
    utl::error FLW 65 "no timing view for corner $view and mode $mode"
}

set timing_corners [list $view]
load_input $::env(IN)
read_spef -corner $view $views/${design}_$view.spef

# The model is written without the port driving cells: write_timing_model
# counts the clock port's driver into every arc, which makes hold at the
# level above look better than flat timing.
set model_sdc {}
foreach file [dict get $mode_files $mode] {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set copy $views/[file rootname [file tail $file]]_${view}_model.sdc
    set stream [open $copy w]
    puts $stream [regsub -all -line {^set_driving_cell .*$} $text {}]
    close $stream
    lappend model_sdc $copy
}

set ::clock_tree_built 1
read_constraints $model_sdc
write_timing_model -library_name ${design}_${mode}_$view -cell_name $design \
    $views/${design}_${mode}_$view.lib
foreach file $model_sdc {
    file delete $file
}

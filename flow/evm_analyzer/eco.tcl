# ======================================================================
# eco.tcl   evm_analyzer repair on the routed database
# ======================================================================

set ::clock_tree_built 1

set eco_dir $::env(OUT)/eco
file mkdir $eco_dir

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

source $block_dir/eco_lib.tcl

# A copy of the driver beside it takes the loads east of the median. The
# tree builder left 16 loads, dummy loads among them, on the solver row
# clock's root buffer.
proc split_driver {net} {
    set driver [[$net getFirstOutput] getInst]
    set master [$driver getMaster]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x]
    }
    set loads [lsort -real -index 1 $loads]
    set east [lrange $loads [expr {[llength $loads] / 2}] end]

    set copy     [odb::dbInst_create [block] $master [$driver getName]_east]
    set copy_net [odb::dbNet_create [block] [$net getName]_east]
    $copy_net setSigType CLOCK
    lassign [$driver getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy getFirstInput] connect [[$driver getFirstInput] getNet]
    [$copy getFirstOutput] connect $copy_net
    foreach load $east {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    puts [format "%s: %d loads moved to %s" [$net getName] [llength $east] [$copy getName]]
}

# Rebuffer cells in series, each driving only the next, are delay and
# nothing else. The names are checked first, because remove_buffers with
# no instance strips every buffer, the clock tree too.
proc single_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc is_rebuffer {inst} {
    return [string match rebuffer* [$inst getName]]
}

proc remove_series_chains {shortest} {
    set names {}
    foreach inst [[block] getInsts] {
        if {![is_rebuffer $inst]} continue

        # Heads only
        set input_net [[$inst getFirstInput] getNet]
        set driver [$input_net getFirstOutput]
        if {$driver ne "NULL" && [is_rebuffer [$driver getInst]] && [single_load $input_net] ne ""} continue

        set chain [list $inst]
        while 1 {
            set next [single_load [[[lindex $chain end] getFirstOutput] getNet]]
            if {$next eq "" || ![is_rebuffer $next]} break
            lappend chain $next
        }
        if {[llength $chain] >= $shortest} {
            foreach link $chain {
                lappend names [$link getName]
            }
        }
    }

    foreach name $names {
        if {[[block] findInst $name] eq "NULL"} {
            utl::error FLW 70 "rebuffer cell $name not found"
        }
    }
    puts "rebuffer cells in series chains of $shortest or more: [llength $names]"
    if {[llength $names]} {
        remove_buffers {*}$names
    }
}

# ----------------------------------------------------------------------
# Figures before
# ----------------------------------------------------------------------

stamp start
use_mode func

# Fill is taken out ahead of the estimates: removed later, it leaves the
# supply nets' parasitics invalid, and repair_design stopped on that
# (EST-0104). Placement estimates stand for the nets that the repairs
# create or change, and the extracted parasitics for every other net.
remove_fillers
estimate_parasitics -placement
read_extracted_parasitics $::env(IN)
stamp extracted

record_figures routed func
report_check_types -max_slew -max_capacitance -violators
use_mode shift
record_figures routed shift

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set cells_before [cell_states]
set area_before  [sta::format_area [rsz::design_area] 0]

# The repairs run without an incremental global route. The reroute stage
# that follows routes the whole design again, and removing buffers inside
# an incremental route stopped the global router (GRT-0703).

# Slew, capacitance and fanout first, in func, since the weak drivers on
# long wires that they find also carry the worst setup paths. The margins
# allow for routed wires that come out longer than the placement estimate:
# after the reroute of run 11e, 45 pins that the estimate had cleared were
# up to 13% over the capacitance limit.
use_mode func
repair_design -slew_margin 20 -cap_margin 20
stamp design

# Clock drivers over the fanout limit
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [load_count $net] <= $fanout_limit} continue
    split_driver $net
}

# Setup on the worst endpoints only. Unbounded, setup repair on this
# database ran for an hour without ending a pass.
set setup_share  [expr {[info exists ::env(ECO_SETUP_SHARE)] ? $::env(ECO_SETUP_SHARE) : 20}]
set setup_passes [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 20}]
repair_timing -setup -repair_tns $setup_share -max_passes $setup_passes

# In shift mode the reset pins reach every register through the scan
# bypass, and their bound counts from the tree's mean arrival. Repaired in
# func alone, run 11e lost 1.0 ns of recovery there, on the reset tree's
# small buffers. Repaired to zero on run 11's extracted wires, the same
# tree read -0.78 ns on placement estimates, so it is repaired with a
# margin of 0.3 ns.
use_mode shift
repair_timing -setup -setup_margin 0.3 -repair_tns $setup_share -max_passes $setup_passes

# In run 11e 37 rebuffer cells in series from this repair made 4.5 ns of
# the worst path, and 1,171 cells sat in chains of four or more.
# Only series chains go. Removing every rebuffer cell that drives or is
# driven by another, as the global-route stage does, took 1,285 cells
# from run 11 here and left setup at -3.26 ns against -1.62 ns.
estimate_parasitics -placement
remove_series_chains 3
stamp setup

# Hold in both modes, func last
use_mode shift
repair_timing -hold -hold_margin $hold_margin
use_mode func
repair_timing -hold -hold_margin $hold_margin
stamp hold

legalize_changed $cells_before
stamp legalize

# ----------------------------------------------------------------------
# Figures after repair
# ----------------------------------------------------------------------

# Routed alone, the changed nets stalled the router at about 700 faults
# after 16 passes in runs 10 and 11, because it keeps the other nets'
# wires as they are.
estimate_parasitics -placement
record_figures repaired func
use_mode shift
record_figures repaired shift

foreach mode {func shift} {
    use_mode $mode
    report_checks -path_delay max -fields {slew cap fanout}
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
}

report_summary $area_before

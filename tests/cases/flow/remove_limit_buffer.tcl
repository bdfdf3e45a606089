# ======================================================================
# remove_limit_buffer.tcl   the limits stage's buffer taken out again
# ======================================================================

# On the placed database IN, a flop output with two or more loads gets a
# limits-stage buffer, as the stage inserts it. A route report written
# to WORK names one of the buffer's nets (NET=output or NET=input), a
# net of no buffer (NET=other) or a net that the block lacks
# (NET=missing). The stage's procedures must find the buffer only in the
# first two cases and, taking it out, leave the flop driving its own
# net, by its name, with every load as before; the last case must stop
# the run. Any other outcome stops the run too.
set block_dir flow/$::env(DESIGN)
source flow/lib/flow.tcl
source $block_dir/setup.tcl
load_input $::env(IN)
set_layers
source $block_dir/eco_lib.tcl
source $block_dir/eco_route.tcl
use_mode func

set flop ""
foreach inst [[block] getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && [load_count $net] >= 2 && ![llength [$net getBTerms]]} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    utl::error FLW 130 "no flop output with two loads"
}
set flop_net [[$flop findITerm Q] getNet]
set flop_net_name [$flop_net getName]
set loads_before [load_count $flop_net]
lassign [[$flop findITerm Q] getAvgXY] found x y
set made [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $flop_net_name] \
    -location [list [dbu $x] [dbu $y]] -buffer_name limit_buffer_0 -net_name limit_net_0]
set buffer_name [get_full_name $made]
set buffer [[block] findInst $buffer_name]
set in_name  [[[$buffer getFirstInput] getNet] getName]
set out_name [[[$buffer getFirstOutput] getNet] getName]
puts "$buffer_name on [$flop getName]/Q: input net $in_name, output net $out_name"

switch $::env(NET) {
    output { set named $out_name }
    input  { set named $in_name }
    missing { set named no_such_net }
    other  {
        set named ""
        foreach net [[block] getNets] {
            if {![$net isSpecial] && [$net getName] ni [list $in_name $out_name]} {
                set named [$net getName]
                break
            }
        }
    }
}
file mkdir $::env(WORK)
set report $::env(WORK)/route_$::env(NET).rpt
set file [open $report w]
puts $file "violation type: Short"
puts $file "\tsrcs: net:$named net:VSS"
puts $file "\tbbox = ( 1, 1 ) - ( 2, 2 ) on Layer Metal5"
close $file

set found [faulty_limit_buffers $report [list $buffer_name]]
puts "limit buffers at fault: [llength $found]"
if {$::env(NET) eq "other"} {
    if {[llength $found]} {
        utl::error FLW 131 "$buffer_name found at fault on $named"
    }
    exit 0
}
if {[llength $found] != 1} {
    utl::error FLW 132 "$buffer_name not found at fault on $named"
}
set moved [remove_limit_buffer [lindex $found 0]]
set flop_net [[$flop findITerm Q] getNet]
if {[[block] findInst $buffer_name] ne "NULL"} {
    utl::error FLW 133 "$buffer_name still in the block"
}
if {[$flop_net getName] ne $flop_net_name} {
    utl::error FLW 134 "[$flop getName]/Q is on [$flop_net getName], not $flop_net_name"
}
if {[load_count $flop_net] != $loads_before} {
    utl::error FLW 135 "[$flop getName]/Q drives [load_count $flop_net] loads, not $loads_before"
}
puts "$buffer_name taken out: $moved pins back on [$flop_net getName], $loads_before loads"

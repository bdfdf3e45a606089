# ======================================================================
# chains.tcl   removal of rebuffer chains left by setup repair
# ======================================================================

# repair_timing strings chains of sg13g2_buf_1 rebuffer cells onto paths
# and later fails on them. The worst placed path of run 7 ran through 19
# in a row (2.8 ns), and 995 of the 1,528 rebuffer cells sat in chains.
# The chains are taken out after setup repair, and the names are checked
# for none, since remove_buffers with no instance strips every buffer,
# the clock tree too.
proc rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set linked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set input [$iterm isInputSignal]
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![string match rebuffer* [$neighbour getName]]} continue
                if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
                    set linked 1
                }
            }
        }
        if {$linked} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc remove_rebuffer_chains {} {
    set chained [rebuffer_chains]
    puts "rebuffer cells in chains: [llength $chained]"
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
}

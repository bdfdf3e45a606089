# ======================================================================
# flow.tcl   shared procedures of the OpenROAD stages
# ======================================================================

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}

proc block {} {
    return [ord::get_db_block]
}

# ----------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------

proc read_libraries {} {
    global timing_corners
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical {} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

proc load_input {path} {
    global design
    read_libraries
    if {[file extension $path] eq ".v"} {
        read_physical
        read_verilog $path
        link_design $design
    } else {
        read_db $path
    }
}

# The platform's RC halves Metal5's capacitance against the kit's
# extraction, and global routing puts the long detours round the SRAM
# rows on Metal5, so their drivers were sized for half their load. The
# block's own values, fitted to a routed run's extraction, replace it.
proc set_layers {} {
    global platform signal_layers clock_layers
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    source $platform/setRC.tcl
    source flow/$::env(DESIGN)/layer_rc.tcl
}

# ----------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------

# The flops that a crossing port reaches through buffers only: those
# whose D it drives, or the one that drives it.
proc is_buffer {inst} {
    return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc port_flops {bterm} {
    set flops {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend flops $inst
                } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
                    lappend nets [[$inst getFirstOutput] getNet]
                }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] findMTerm D] ne "NULL"} {
                lappend flops $inst
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst getFirstInput] getNet]
            }
        }
    }
    return $flops
}

proc crossing_flops {pattern} {
    set flops {}
    foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend flops {*}[port_flops $bterm]
        }
    }
    return [lsort -unique $flops]
}

# Registers that capture an SRAM's read data, found through at most
# three levels of buffers, enable muxes or repair cells.
proc capture_registers {inst} {
    set registers {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] findMTerm CLK] ne "NULL"} {
                    lappend registers $load
                } elseif {![[$load getMaster] isBlock]} {
                    set output [$load getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return [lsort -unique $registers]
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Reads the SDC files and stops on any timer warning, so that a name that
# matches nothing fails the stage instead of dropping its constraint.
proc read_constraints {files} {
    foreach file $files {
        utl::teeStringBegin
        set failed [catch {read_sdc $file} message]
        set log [utl::teeStringEnd]
        if {$failed} {
            utl::error FLW 1 "$file: $message"
        }
        set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
        if {[llength $warnings]} {
            utl::error FLW 2 "$file: [llength $warnings] timer warnings, first: [lindex $warnings 0]"
        }
    }
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

proc count_unconstrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -no_clock -verbose
    set log [utl::teeStringEnd]
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $log -> count]} {
        return $count
    }
    return 0
}

proc macro_faults {} {
    set block [block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is rotated ([$inst getOrient])"
        }
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} {
                lappend faults "$name is off the manufacturing grid"
                break
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    return $faults
}

# Supply pins left off a net, and grid shapes or macros that the grid
# does not reach. Cells meet their rails only once legalized, so the grid
# check judges fixed instances alone.
proc supply_faults {} {
    set faults {}
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
            }
        }
    }
    if {$open > 10} {
        lappend faults "[expr {$open - 10}] more supply pins have no net"
    }
    foreach net {VDD VSS} {
        if {[[block] findNet $net] eq "NULL"} {
            lappend faults "no net $net"
            continue
        }
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            lappend faults "check_power_grid $net: $message"
        }
    }
    return $faults
}

# Clock gates whose output lies outside the clock network of the
# constraints read. sta::find_all_clk_nets returns database nets.
proc gated_clock_faults {gate_cell} {
    set clock_nets [sta::find_all_clk_nets]
    set faults {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $gate_cell} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL" || [lsearch -exact $clock_nets $net] < 0} {
            lappend faults "[$inst getName] drives a net outside the clock network"
        }
    }
    return $faults
}

# Registers on port paths: those whose data an input port reaches and
# those that start a path to an output port, found through at most 12
# levels of logic. Clock, reset and scan control ports have no port
# budget and are left out, and so are clock gates.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"
                  && ![string match *lgcp* [$master getName]]}]
}

proc port_registers {} {
    set skip {core_clk apb_clk core_rst_n apb_rst_n scan_en scan_mode}
    set registers [dict create]
    foreach bterm [[block] getBTerms] {
        if {[$bterm getName] in $skip || [$bterm getNet] eq "NULL"} continue
        set nets [list [$bterm getNet]]
        set seen [dict create]
        for {set level 0} {$level < 12 && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                if {[dict exists $seen $net]} continue
                dict set seen $net 1
                if {[$bterm getIoType] eq "INPUT"} {
                    foreach iterm [$net getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set inst [$iterm getInst]
                        if {[is_register $inst]} {
                            dict set registers [$inst getName] 1
                        } elseif {![[$inst getMaster] isBlock] && [$inst getFirstOutput] ne "NULL"} {
                            lappend next [[$inst getFirstOutput] getNet]
                        }
                    }
                } else {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} continue
                    set inst [$driver getInst]
                    if {[is_register $inst]} {
                        dict set registers [$inst getName] 1
                    } elseif {![[$inst getMaster] isBlock]} {
                        foreach iterm [$inst getITerms] {
                            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                                lappend next [$iterm getNet]
                            }
                        }
                    }
                }
            }
            set nets [lsearch -all -inline -not -exact $next NULL]
        }
    }
    return [dict keys $registers]
}

# Port registers whose late clock arrival lies more than limit ns from
# the mean arrival at every register of their clock, SRAMs aside. The
# port budgets count from that mean.
proc port_skew_faults {clocks limit} {
    global sram_masters
    set faults {}
    set port_pins [dict create]
    foreach register [port_registers] {
        dict set port_pins [get_full_name [get_pins $register/CLK]] 1
    }
    foreach clock $clocks {
        set arrivals {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] ref_name] in $sram_masters} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {![llength $arrivals]} {
            lappend faults "no registers on $clock"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set count 0
        set worst 0.0
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {![dict exists $port_pins [get_full_name $pin]]} continue
            incr count
            set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            if {abs($offset) > $limit} {
                lappend faults [format "%s on %s at %+.3f ns from the mean %.3f ns" \
                    [get_full_name $pin] $clock $offset $mean]
            }
        }
        if {!$count} {
            lappend faults "no port registers on $clock"
        }
        puts [format "port registers on %s: %d, mean arrival %.3f ns, worst offset %+.3f ns" \
            $clock $count $mean $worst]
    }
    return $faults
}

proc fail_on {check faults} {
    foreach fault $faults {
        puts "$check: $fault"
    }
    if {[llength $faults]} {
        utl::error FLW 3 "$check: [llength $faults] faults"
    }
    puts "$check: clean"
}

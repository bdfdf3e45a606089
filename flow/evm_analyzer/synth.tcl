# ======================================================================
# synth.tcl   evm_analyzer synthesis with Yosys and slang
# ======================================================================

yosys -import
source flow/evm_analyzer/setup.tcl

set out      $::env(OUT)
set rtl      $::env(RTL_FILES)
set by_unit  [expr {[info exists ::env(BY_UNIT)] && $::env(BY_UNIT)}]
set name     [expr {$by_unit ? "synth_units" : "synth"}]
set slow     [corner_libs slow]
set stdcell  [lindex $slow 0]

# ----------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------

# Cells and SRAMs that the wrappers instantiate stay black boxes.
foreach lib $slow {
    read_liberty -lib -overwrite $lib
}

read_slang --top $design -D SYNTHESIS --ignore-assertions --keep-hierarchy {*}$rtl
hierarchy -check -top $design

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

proc read_lines {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# The solver's fetch state keeps its binary code. The FSM pass recoded it
# one-hot under the same name, so that fetch[0] of the netlist was another
# bit than fetch[0] of the RTL.
select -assert-count 1 fit_solver*/w:fetch
setattr -set fsm_encoding {"none"} fit_solver*/w:fetch

# Flops stay out of memory read ports (-nordff). memory_dff moved the
# detector's correlation registers into the address of its squared
# correlation ROM, and memory_map rebuilt them as unnamed data flops, which
# the register comparison with the RTL cannot pair.
if {$by_unit} {
    synth -top $design -noabc -nordff
} else {
    # Element width of every array kept as a memory, by flat name
    set listing $out/$name.list
    design -push-copy
    flatten
    select m:*
    write_rtlil -selected $listing
    design -pop
    set element_width [dict create]
    foreach line [read_lines $listing] {
        if {[regexp {^\s*memory (?:width (\d+) )?size \d+ \\(\S+)$} $line -> width memory]} {
            dict set element_width $memory [expr {$width eq "" ? 1 : $width}]
        }
    }

    # Elements per word of each memory that memory_share widened, read
    # between the coarse and fine steps while the memories still exist
    synth -top $design -flatten -noabc -nordff -run :fine
    set packing [dict create]
    tee -q -o $listing select -list t:\$mem_v2
    foreach line [read_lines $listing] {
        set cell [lindex [split $line /] 1]
        set memory [rtlil::get_param -string $design $cell MEMID]
        if {[string index $memory 0] eq "\$"} {
            continue
        }
        set memory [string range $memory 1 end]
        set width [dict get $element_width $memory]
        set word_width [rtlil::get_param -int $design $cell WIDTH]
        if {$word_width > $width} {
            dict set packing $memory [list $width [expr {$word_width / $width}]]
        }
    }
    synth -top $design -flatten -noabc -nordff -run fine:
}
opt -purge

# Flops keep the RTL register's name, so that equivalence and the
# constraints find them.
splitnets

# memory_share packs adjacent elements of an array into one wide word,
# and memory_map names the flops after the word, so that bit 12 of
# slot_im[1] holds bit 0 of slot_im[5]. Each bit gets back the element
# and bit that the RTL names it by, through a temporary name because the
# two sets of names overlap.
if {!$by_unit} {
    tee -q -o $listing select -list w:*
    set renames {}
    foreach line [read_lines $listing] {
        set wire [string range $line [string length $design/] end]
        if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $wire -> memory word bit] &&
            [dict exists $packing $memory]} {
            lassign [dict get $packing $memory] width count
            set element [expr {$word * $count + $bit / $width}]
            if {$width == 1} {
                set target "$memory\[$element\]"
            } else {
                set target "$memory\[$element\]\[[expr {$bit % $width}]\]"
            }
            lappend renames $wire $target
        }
    }
    yosys cd $design
    foreach {wire target} $renames {
        yosys rename $wire $wire\$word
    }
    foreach {wire target} $renames {
        yosys rename $wire\$word $target
    }
    yosys cd ..
    file delete $listing
}

# Flop cells take the names of their outputs
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

techmap -map $platform/cells_latch.v
dfflibmap -liberty $stdcell {*}$dont_use_args
opt

set constraints $out/$name.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file

# ABC maps for delay at the core period, then sizes. It does not buffer:
# on the flat netlist its fanout buffering more than doubled the cell
# count (178,000 buffers), and repair_design buffers to the kit's fanout
# limit of 8 after placement instead.
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -liberty $stdcell {*}$dont_use_args \
    -constr $constraints -D $core_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------

set stat_libs {}
foreach lib $slow {
    lappend stat_libs -liberty $lib
}

check -assert -mapped
tee -o $out/reports/$name.stat stat {*}$stat_libs
tee -q -o $out/reports/$name.json stat -json {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/$name.v

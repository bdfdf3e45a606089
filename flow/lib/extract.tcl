# ======================================================================
# extract.tcl   SPEF of a routed database with the kit's rules
# ======================================================================

read_db $::env(IN)

# ----------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------

# The platform's set_layer_rc, saved in every database of the flow,
# gives the cuts a hundredth of their resistance. They are set back to
# the technology LEF's own values, as sign-off does.
set values [dict create]
set layer ""
set cut 0
set file [open $::env(TECH_LEF)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set values $layer $value
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
        set layer ""
        set cut 0
    }
}
close $file

if {![dict size $values]} {
    utl::error FLW 60 "$::env(TECH_LEF): no cut resistance found"
}
dict for {name ohms} $values {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)

# ============================================================================
# extract.tcl                routed parasitics of each corner
# ============================================================================

# Run by the open extractor, outside the place-and-route session, on the
# DEF that the stage has just written. EXTRACT_CORNERS holds pairs of an
# output SPEF and the corner's rules file.
foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "extract.tcl: $name is not set"
    }
}

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance of each cut layer, from the technology LEF
set tech [ord::get_db_tech]
set channel [open [lindex $::env(EXTRACT_LEFS) 0]]
set layer ""
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        set cut [$tech findLayer $layer]
        if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
            $cut setResistance $ohms
        }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $channel

define_process_corner -ext_model_index 0 X
foreach {spef rules} $::env(EXTRACT_CORNERS) {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}

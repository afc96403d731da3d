# ============================================================================
# views.tcl                  hand-off views of the finished block
# ============================================================================

source [file join [file dirname [info script]] settings_back.tcl]

set in_db [setting IN_DB $results_dir/eco/$design.odb]
file mkdir $stage_dir

# With VIEW_CORNER set, one corner's SPEF and, at the slow and fast corners,
# its Liberty view; else the LEF abstract, the netlists and the SDC of each
# mode. A timing view is written with its corner alone loaded, because with
# both loaded the fast view takes the slow clock-to-output.
set view_corner [setting VIEW_CORNER ""]

# The constraints look for the mode in the environment first.
set ::env(OFU_MODE) $view_mode

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view_corner eq ""} {
    open_stage $in_db
    set block [ord::get_db_block]
    set lef $stage_dir/$design.lef

    write_abstract_lef -bloat_occupied_layers $lef

    # The abstract blocks each layer over the whole die. The keep-out is cut
    # out of every layer, so that the parent can place the process and
    # temperature monitor there and route to it. The technology LEF has no
    # overlap layer, so the outline itself stays a rectangle.
    set unit [$block getDbUnitsPerMicron]
    set keepout {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $keepout] != 1} {
        error "views: [llength $keepout] hard placement blockages, expected the keep-out alone"
    }
    lassign [lindex $keepout 0] keep_x1 keep_y1 keep_x2 keep_y2

    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    lassign $die_box die_x1 die_y1 die_x2 die_y2

    set pieces {}
    if {$keep_y1 > $die_y1} { lappend pieces [list $die_x1 $die_y1 $die_x2 $keep_y1] }
    if {$keep_y2 < $die_y2} { lappend pieces [list $die_x1 $keep_y2 $die_x2 $die_y2] }
    if {$keep_x1 > $die_x1} { lappend pieces [list $die_x1 $keep_y1 $keep_x1 $keep_y2] }
    if {$keep_x2 < $die_x2} { lappend pieces [list $keep_x2 $keep_y1 $die_x2 $keep_y2] }

    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set output {}
    set in_obs 0
    foreach line $lines {
        set words [string trim $line " ;"]
        if {$words eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $words eq "END"} {
            set in_obs 0
        } elseif {$in_obs && [lindex $words 0] eq "RECT"} {
            set rect [lmap value [lrange $words 1 4] {expr {round($value * $unit)}}]
            if {$rect ne $die_box} {
                error "views: obstruction [lrange $words 1 4] is not the die"
            }
            foreach piece $pieces {
                lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                    {*}[lmap edge $piece {expr {double($edge) / $unit}}]]
            }
            continue
        }
        lappend output $line
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $output \n]
    close $channel
}

# ----------------------------------------------------------------------------
# Netlists and constraints
# ----------------------------------------------------------------------------

if {$view_corner eq ""} {
    write_verilog -remove_cells [physical_only_cells] $stage_dir/$design.v
    write_verilog -include_pwr_gnd $stage_dir/${design}_power.v

    # Reading the constraints into a new mode drops those of the first one,
    # so the functional file is written first.
    write_sdc -no_timestamp $stage_dir/${design}_$view_mode.sdc

    set ::env(OFU_MODE) shift
    foreach sdc $sdc_files {
        read_sdc -mode shift $sdc
    }
    write_sdc -no_timestamp -mode shift $stage_dir/${design}_shift.sdc
    exit 0
}

# ----------------------------------------------------------------------------
# Parasitics of the typical corner
# ----------------------------------------------------------------------------

# The typical corner serves the power analysis only, so it gets no timing
# view.
if {$view_corner eq $typical_corner} {
    read_db $in_db
    set corners [list $view_corner]
    write_corner_spefs $stage_dir
    exit 0
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

if {$view_corner ni $corners} {
    error "VIEW_CORNER $view_corner is none of $corners"
}
set corners [list $view_corner]

# The port drivers come out of the constraints: the model would count the
# clock port's driving cell into every arc.
set view_sdc $stage_dir/${design}_${view_corner}_nodrive.sdc
set output [open $view_sdc w]
foreach sdc $sdc_files {
    set input [open $sdc]
    foreach line [split [read $input] \n] {
        if {[string match "set_driving_cell*" [string trim $line]]} continue
        puts $output $line
    }
    close $input
}
close $output
set sdc_files [list $view_sdc]

open_stage $in_db
extract_corners $stage_dir

write_timing_model -corner $view_corner -library_name ${design}_$view_corner \
    $stage_dir/${design}_$view_corner.lib

# ----------------------------------------------------------------------------
# Port paths for the view check
# ----------------------------------------------------------------------------

# The worst path from each input and to each output, in this session, for
# scripts/check_views.py to hold the model against. The model's delay arcs
# leave out the derates, which the parent applies to them as to any cell,
# while its setup arcs keep them, because the parent's cell derate does not
# reach a check. The outputs are therefore reported without derates.
set channel [open $stage_dir/${design}_${view_corner}_ports.rpt w]
foreach port [lsort -dictionary [lmap pin [all_inputs -no_clocks] {get_name $pin}]] {
    with_output_to_variable text \
        [list report_checks -from [get_ports $port] -path_delay max -format full -digits 4]
    puts $channel "Port: $port (input)"
    puts $channel $text
}
unset_timing_derate
foreach port [lsort -dictionary [lmap pin [all_outputs] {get_name $pin}]] {
    with_output_to_variable text \
        [list report_checks -to [get_ports $port] -path_delay max -format full -digits 4]
    puts $channel "Port: $port (output)"
    puts $channel $text
}
close $channel

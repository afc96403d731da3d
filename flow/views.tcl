# ============================================================================
# views.tcl                  hand-off views of the finished block
# ============================================================================

source [file join [file dirname [info script]] settings_back.tcl]

set in_db [setting IN_DB $results_dir/eco/$design.odb]
file mkdir $stage_dir

# With VIEW_CORNER set, one corner's SPEF and Liberty view; else the LEF
# abstract, netlist and SDC. A timing view is written with its corner alone
# loaded, because with both loaded the fast view takes the slow clock-to-output.
set view_corner [setting VIEW_CORNER ""]

# The views are of the functional mode, with scan held off.
set ::OFU_MODE $view_mode

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------

if {$view_corner eq ""} {
    open_stage $in_db

    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
    write_verilog -remove_cells [physical_only_cells] $stage_dir/$design.v
    write_sdc -no_timestamp $stage_dir/$design.sdc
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

extract_parasitics -ext_model_file $corner_rcx($view_corner)
write_spef $stage_dir/${design}_$view_corner.spef
read_spef $stage_dir/${design}_$view_corner.spef

write_timing_model -corner $view_corner -library_name ${design}_$view_corner \
    $stage_dir/${design}_$view_corner.lib

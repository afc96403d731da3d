# ============================================================================
# port_slack.tcl             worst port slack by port group
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_back.tcl]

set in_db    [setting IN_DB $results_dir/eco/$design.odb]
set spef_dir [setting SPEF_DIR [file dirname $in_db]]
set corner   [setting PORT_CORNER $setup_corner]
set mode     [setting PORT_MODE $view_mode]
if {$corner ni $corners} {
    error "PORT_CORNER $corner is none of $corners"
}
file mkdir $stage_dir

# One corner and one mode a session
set corners [list $corner]
set ::env(OFU_MODE) $mode
set ::OFU_MODE $mode

open_stage $in_db
read_spef -corner $corner $spef_dir/${design}_$corner.spef

proc worst {kind args} {
    with_output_to_variable report [list report_checks {*}$args -path_delay $kind \
        -scenes $::corner -digits 3 -format end -group_path_count 100000 -endpoint_path_count 1]
    set least ""
    foreach line [split $report \n] {
        if {[regexp {([-0-9.]+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$least eq "" || $slack < $least} {
                set least $slack
            }
        }
    }
    return [expr {$least eq "" ? "-" : $least}]
}

# Port groups
set groups [list \
    s_axis_inputs  [list -from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]] \
    s_axis_tready  [list -to   [get_ports s_axis_tready]] \
    m_axis_tready  [list -from [get_ports m_axis_tready]] \
    m_axis_outputs [list -to   [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]] \
    scan_in        [list -from [get_ports scan_in*]] \
    scan_out       [list -to   [get_ports scan_out*]] \
    resets         [list -from [get_ports {rst_pix_n rst_fab_n}]]]

set channel [open $stage_dir/port_slack_${mode}_$corner.txt w]
foreach {group selection} $groups {
    set line [format "ports %-8s %-14s %-15s setup %s hold %s" $mode $corner $group \
        [worst max {*}$selection] [worst min {*}$selection]]
    puts $line
    puts $channel $line
}
close $channel

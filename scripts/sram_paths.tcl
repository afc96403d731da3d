# ============================================================================
# sram_paths.tcl             SRAM port gate and macro pin paths, routed
# ============================================================================

# Worst slack of the paths that the SRAM port clock gates touch, on the
# timing-repair stage's database and SPEF in the functional mode: the
# enables into the gates (setup), the read data from dout1 into the capture
# flops (setup) and every SRAM input pin (hold).

source [file join [file dirname [info script]] .. flow settings_back.tcl]

file mkdir $stage_dir
open_stage $results_dir/eco/$design.odb

foreach corner $corners {
    read_spef -corner $corner $results_dir/eco/${design}_$corner.spef
}

set gates {}
set macro_inputs {}
set captures {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {u_sram_[a-z]+[./]u_(write|read)_gate[./]u_cell$} $name]} {
        lappend gates [get_pins $name/GATE]
    }
    if {[regexp {u_sram_[a-z]+[./]read_data\\?\[[0-9]+\\?\]} $name] && [[$inst getMaster] isSequential]} {
        lappend captures [get_pins $name/D]
    }
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && ![regexp {^clk[01]$} $pin_name] && [$iterm getNet] ne "NULL"} {
                lappend macro_inputs [get_pins $name/$pin_name]
            }
        }
    }
}
if {[llength $gates] != 18 || [llength $captures] != 288 || [llength $macro_inputs] == 0} {
    puts "sram_paths: found [llength $gates] gates, [llength $captures] capture flops, [llength $macro_inputs] macro inputs"
    exit 1
}

# Worst endpoint of a group; prints it and returns its slack
proc worst {label pins kind corner} {
    with_output_to_variable report [list report_checks -to $pins -path_delay $kind \
        -corner $corner -group_path_count 1 -format end -digits 3]
    set found ""
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin required slack status]} {
            set found [list $pin $slack]
            break
        }
    }
    if {$found eq ""} {
        puts "sram_paths: no $kind path to the $label pins at $corner"
        exit 1
    }
    set line [format "%-22s %-6s %-14s worst %+.3f ns at %s" $label $kind $corner [lindex $found 1] [lindex $found 0]]
    puts $line
    puts $::sram_report $line
    return [lindex $found 1]
}

set sram_report [open $stage_dir/sram_paths.rpt w]
worst gate_enable $gates max $setup_corner
worst read_capture $captures max $setup_corner
foreach corner $corners {
    worst sram_input $macro_inputs min $corner
}
close $sram_report

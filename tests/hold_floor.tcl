# ============================================================================
# hold_floor.tcl             ECO hold floor and extractor on a bad input
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_back.tcl]

set in_db [setting IN_DB $results_dir/eco/$design.odb]
if {![file readable $in_db]} {
    error "no database at $in_db"
}
set failures 0
proc outcome {ok text} {
    puts "[expr {$ok ? "ok  " : "FAIL"}] $text"
    if {!$ok} {
        incr ::failures
    }
}

open_stage $in_db
read_budgets [list read_corner_spefs [file dirname $in_db]]

# Routed block: no end under the floor
set worst [worst_hold_slack]
set misses [hold_floor_misses $eco_hold_floor]
outcome [expr {[llength $misses] == 0}] \
    [format "routed block: worst hold %.4f ns, %d ends under the floor of %.4f ns" $worst [llength $misses] $eco_hold_floor]

# A floor above the worst end must find it
set raised [expr {$worst + 0.001}]
set misses [hold_floor_misses $raised]
outcome [expr {[llength $misses] > 0}] \
    [format "floor raised to %.4f ns: %d ends under it" $raised [llength $misses]]

# Extraction without an extractor, and with one that fails, must stop
set scratch [file join $stage_dir scratch]
file mkdir $scratch
set saved [setting OFU_EXTRACTOR ""]
set ::env(OFU_EXTRACTOR) ""
outcome [catch {extract_corners $scratch} message] "no extractor: $message"
set ::env(OFU_EXTRACTOR) false
outcome [catch {extract_corners $scratch} message] "failing extractor: [lindex [split $message \n] 0]"
set ::env(OFU_EXTRACTOR) true
foreach corner $corners {
    file copy -force [file dirname $in_db]/${design}_$corner.spef $scratch/${design}_$corner.spef
}
outcome [catch {extract_corners $scratch} message] "extractor that writes nothing, old SPEFs in place: $message"
set ::env(OFU_EXTRACTOR) $saved

# With every hold path cut, the floor must stop rather than pass unread
set_false_path -hold -from [all_clocks]
outcome [catch {hold_floor_misses $eco_hold_floor} message] "no hold path timed: $message"

puts "hold floor check: $failures failures"
exit [expr {$failures > 0}]

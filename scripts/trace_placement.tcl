# ============================================================================
# trace_placement.tcl        worst clk_pix ends and cell places
# ============================================================================

# Same session as routed_timing.tcl: the timing-repair stage's database
# and SPEF in the functional mode

source [file join [file dirname [info script]] .. flow settings_back.tcl]

set trace_dir   [setting TRACE_DIR [pwd]]
set path_count  [setting TRACE_PATHS 20]
set corner      ss_100C_1v60
file mkdir $trace_dir

open_stage $results_dir/eco/$design.odb
read_spef -corner $corner $results_dir/eco/${design}_$corner.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc unit_of {name} {
    return [lindex [split $name ./] 0]
}

proc inst_place {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        return {- -}
    }
    set box [$inst getBBox]
    list [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
         [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------

set channel [open [file join $trace_dir endpoints.tsv] w]
puts $channel "slack\tstart\tstart_x\tstart_y\tend\tend_x\tend_y\tdepth"
set ends [find_timing_paths -path_delay max -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack -corner $corner \
    -to [get_clocks clk_pix]]
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    regsub {/[^/]+$} $start {} start_inst
    regsub {/[^/]+$} $end {} end_inst
    set depth [llength [get_property $path_end points]]
    puts $channel [join [list [format %.3f $slack] $start_inst {*}[inst_place $start_inst] \
        $end_inst {*}[inst_place $end_inst] $depth] \t]
}
close $channel

# ----------------------------------------------------------------------------
# Cell places by unit
# ----------------------------------------------------------------------------

set channel [open [file join $trace_dir cells.tsv] w]
puts $channel "unit\tx\ty\tname"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    puts $channel [format "%s\t%.1f\t%.1f\t%s" [unit_of [$inst getName]] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$inst getName]]
}
close $channel

# Macro boxes for the pictures
set channel [open [file join $trace_dir macros.tsv] w]
puts $channel "name\tx1\ty1\tx2\ty2"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $channel [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set die [$block getDieArea]
puts $channel [format "die\t0\t0\t%.1f\t%.1f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
close $channel
puts "trace: [llength $ends] endpoints in $trace_dir"

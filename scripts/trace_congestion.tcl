# ============================================================================
# trace_congestion.tcl       source units of overflowed gcells
# ============================================================================

# The netlist is flat and only registers keep a unit name, so a net driven
# by an unnamed cell is followed back through the first input of each cell,
# up to a fixed depth.

set results_dir $::env(OFU_RESULTS)
set trace_dir   $::env(TRACE_DIR)
set depth_limit 12

read_db [file join $results_dir route ofu_grt.odb]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc source_unit {net} {
    for {set step 0} {$step < $::depth_limit} {incr step} {
        set inst [driver_of $net]
        if {$inst eq ""} {
            return port
        }
        if {[regexp {^(u_[a-z_]+)[.]} [$inst getName] -> unit]} {
            return $unit
        }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return [$inst getName]
        }
        set net $next
    }
    return unresolved
}

set report [open [file join $results_dir route congestion.rpt]]
set out [open [file join $trace_dir congestion.tsv] w]
puts $out "direction\tx1\ty1\tusage\tcapacity\tsources"
set nets {}
foreach line [split [read $report] \n] {
    if {[regexp {violation type: (\w+)} $line -> direction]} continue
    if {[regexp {srcs: (.*)} $line -> sources]} {
        set nets [regsub -all {net:} $sources {}]
        continue
    }
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} continue
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1]} {
        set units [dict create]
        foreach name $nets {
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net eq "NULL"} {
                set unit unknown
            } else {
                set unit [source_unit $net]
            }
            dict incr units $unit
        }
        set counted [lsort -stride 2 -index 1 -integer -decreasing $units]
        puts $out [join [list $direction $x1 $y1 $usage $capacity $counted] \t]
    }
}
close $report
close $out

# ============================================================================
# scan_stitch.tcl            scan chains by clock and location
# ============================================================================

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# Follows the clock pin back through gates and buffers to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin_name {CLK A} {
            set found [$inst findITerm $pin_name]
            if {$found ne "NULL"} {
                set iterm $found
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# Spare registers join the clock of the registers around them first, so
# that the chains take them in
set spare_domains [spare_connect_clocks $block]
set spare_counts [dict create]
dict for {cluster port} $spare_domains {
    dict incr spare_counts $port
}
puts "Spare clusters by clock: $spare_counts"

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "scan: [$inst getName] is clocked by '$clock', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend flops_by_clock $clock [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain takes a horizontal band of equal count and runs west along its
# lower half and back east along its upper half, so both ends lie near the
# scan ports on the east edge. Within a half the chain snakes up and down
# columns of flops, because a half ordered by x alone stepped between rows
# far apart at every flop: the band that spans the corridor beside the
# keep-out crossed it 192 times (run r36).
proc snake {piece westward} {
    set columns [dict create]
    foreach item $piece {
        dict lappend columns [expr {int(floor([lindex $item 1] / $::scan_column_dbu))}] $item
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$westward} {
        set keys [lreverse $keys]
    }
    set order {}
    set upward 1
    foreach key $keys {
        set column [lsort -integer -index 2 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        foreach item $column {
            lappend order [lindex $item 0]
        }
        set upward [expr {!$upward}]
    }
    return $order
}

set scan_column_dbu [expr {round($scan_column_width * [$block getDefUnits])}]
set chains {}
dict for {clock count} $scan_chains {
    if {![dict exists $flops_by_clock $clock]} {
        error "scan: no scan flops on $clock"
    }
    set flops [lsort -integer -index 2 [dict get $flops_by_clock $clock]]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last  [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set size [llength $members]
        set order {}
        for {set part 0} {$part < $chain_band_split} {incr part} {
            set piece [lrange $members [expr {$part * $size / $chain_band_split}] [expr {($part + 1) * $size / $chain_band_split - 1}]]
            lappend order {*}[snake $piece [expr {$part % 2 == 0}]]
        }
        lappend chains [list $clock $order]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {port_name} {
    set term [$::block findBTerm $port_name]
    if {$term eq "NULL"} {
        error "scan: port $port_name is missing"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $port_name]
        $term connect $net
    }
    return $net
}

proc output_net {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_${pin_name}_scan"]
        $iterm connect $net
    }
    return $net
}

# Removes a driver that has lost all loads, and whatever fed only it
proc remove_dead_drivers {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isInputSignal]} {
                        return
                    }
                }
            }
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set chain_file [open [file join $stage_dir chains.txt] w]
puts $chain_file "# chain position clock instance, position 0 next to scan_in, names as in the netlist"
set index 0
foreach chain $chains {
    lassign $chain clock order
    set last_name [[lindex $order end] getName]
    if {[regexp $scan_exclude_regex $last_name]} {
        error "scan: chain $index ends on synchronizer flop $last_name"
    }

    set previous [port_net "${scan_in_port}\[$index\]"]
    set position 0
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        puts $chain_file "$index $position $clock [string map {\\ {}} [$inst getName]]"
        incr position
    }

    # scan_out is tied low in the netlist; that tie and its buffer go
    set out_term [$block findBTerm "${scan_out_port}\[$index\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old_net ne "NULL"} {
        remove_dead_drivers $old_net
    }
    puts [format "  chain %d  %-8s %6d flops" $index $clock [llength $order]]
    incr index
}
close $chain_file

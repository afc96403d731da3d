# ============================================================================
# spares.tcl                 spare-cell clusters of the metal-only base
# ============================================================================

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------

# The core is cut into square tiles. Within a tile the row pieces that touch
# form one part, and each part with enough row area gets a cluster at its
# centroid, so that a tile holding a channel and the spine's edge gets one
# in each.
proc spare_cluster_points {block tile_um least_um2} {
    set dbu [$block getDefUnits]
    set tile [expr {round($tile_um * $dbu)}]
    set least [expr {$least_um2 * $dbu * $dbu}]
    set core [$block getCoreArea]

    set pieces [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y1 [$box yMin]
        set y2 [$box yMax]
        set ty [expr {($y1 - [$core yMin]) / $tile}]
        for {set tx [expr {([$box xMin] - [$core xMin]) / $tile}]} \
            {[$core xMin] + $tx * $tile < [$box xMax]} {incr tx} {
            set x1 [expr {max([$box xMin], [$core xMin] + $tx * $tile)}]
            set x2 [expr {min([$box xMax], [$core xMin] + ($tx + 1) * $tile)}]
            if {$x2 > $x1} {
                dict lappend pieces "$tx $ty" [list $x1 $y1 $x2 $y2]
            }
        }
    }

    set points {}
    foreach key [lsort -dictionary [dict keys $pieces]] {
        set parts {}
        foreach piece [lsort -integer -index 1 [dict get $pieces $key]] {
            lassign $piece x1 y1 x2 y2
            set joined {}
            set rest {}
            foreach part $parts {
                set touches 0
                foreach other $part {
                    lassign $other ox1 oy1 ox2 oy2
                    if {$oy2 >= $y1 && $oy1 <= $y2 && $ox1 <= $x2 && $ox2 >= $x1} {
                        set touches 1
                        break
                    }
                }
                if {$touches} {
                    lappend joined {*}$part
                } else {
                    lappend rest $part
                }
            }
            lappend joined $piece
            set parts [concat $rest [list $joined]]
        }
        foreach part $parts {
            set area 0.0
            set sum_x 0.0
            set sum_y 0.0
            foreach piece $part {
                lassign $piece x1 y1 x2 y2
                set piece_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
                set area [expr {$area + $piece_area}]
                set sum_x [expr {$sum_x + $piece_area * ($x1 + $x2) / 2.0}]
                set sum_y [expr {$sum_y + $piece_area * ($y1 + $y2) / 2.0}]
            }
            if {$area >= $least} {
                lappend points [list [expr {$sum_x / $area}] [expr {$sum_y / $area}] $area]
            }
        }
    }

    # Parts of neighbouring tiles that lie within half a tile of each other,
    # such as the two halves of a channel that a tile edge splits, share
    # one cluster at their centroid
    set merged {}
    foreach point $points {
        lassign $point x y area
        set joined 0
        for {set i 0} {$i < [llength $merged]} {incr i} {
            lassign [lindex $merged $i] mx my marea
            if {abs($mx - $x) + abs($my - $y) < $tile / 2} {
                set total [expr {$marea + $area}]
                lset merged $i [list [expr {($mx * $marea + $x * $area) / $total}] \
                    [expr {($my * $marea + $y * $area) / $total}] $total]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend merged $point
        }
    }
    return [lmap point $merged {list [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]}]
}

proc spare_cluster_area {db mix} {
    set area 0.0
    foreach {name count} $mix {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each cell takes the free site nearest its cluster's point, largest cells
# first, and is fixed there. The tie keeps a site clear on each side. The
# placement blockages, soft ones too, are kept clear like fixed cells,
# because they hold the tracks at the channels' mouths: a tap in the upper
# row channel's mouth helped take its global route to 46 gcells over
# capacity (run r125).
proc spare_keep_blockages {block} {
    global occupied
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} continue
            if {[$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} continue
            dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}

proc spare_place {block points mix group_format} {
    global occupied
    set db [$block getDataBase]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set order {}
    foreach {name count} $mix {
        lappend order [list $name $count [[$db findMaster $name] getWidth]]
    }
    set order [lsort -integer -decreasing -index 2 $order]
    set tie_master [lindex $::tie_low_cell 0]

    set spares {}
    set index 0
    foreach point $points {
        lassign $point x y
        set cluster [format $group_format $::spare_prefix $index]
        foreach entry $order {
            lassign $entry name count width
            set short [regsub {^sky130_fd_sc_hd__} $name {}]
            set pad [expr {$name eq $tie_master ? $site_width : 0}]
            for {set k 0} {$k < $count} {incr k} {
                set spot [nearest_free_site $block $x $y [expr {$width + 2 * $pad}]]
                if {$spot eq ""} {
                    error "spares: no free site for cluster $cluster"
                }
                lassign $spot row site_x row_y
                set master [$db findMaster $name]
                set inst [odb::dbInst_create $block $master ${cluster}_${short}_$k]
                $inst setOrient [$row getOrient]
                $inst setLocation [expr {$site_x + $pad}] $row_y
                $inst setPlacementStatus FIRM
                dict lappend occupied $row_y [list $site_x [expr {$site_x + $width + 2 * $pad}]]
                lappend spares $inst
            }
        }
        incr index
    }
    return $spares
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc spare_insts {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "$::spare_prefix*" [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# A cluster's registers take the clock of most of the 16 registers nearest
# to it, the domain around them, and the scan enable. The cluster nearest
# the centroid of a clock's registers takes that clock, so that every
# domain has spare registers.
proc spare_connect_clocks {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match "$::spare_prefix*" [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master findMTerm SCD] eq "NULL"} continue
        set port [clock_port [$inst findITerm CLK]]
        if {$port eq ""} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $port]
    }

    set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
    set domains [dict create]

    set sums [dict create]
    foreach flop $flops {
        lassign $flop fx fy port
        if {![dict exists $sums $port]} {
            dict set sums $port {0 0 0}
        }
        lassign [dict get $sums $port] sx sy count
        dict set sums $port [list [expr {$sx + $fx}] [expr {$sy + $fy}] [expr {$count + 1}]]
    }
    set firsts [dict create]
    foreach inst [spare_insts $block] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        regexp "^($::spare_prefix\[t\]?\[0-9\]+)_" [$inst getName] -> cluster
        if {![dict exists $firsts $cluster]} {
            dict set firsts $cluster [$inst getLocation]
        }
    }
    foreach port [lsort [dict keys $sums]] {
        lassign [dict get $sums $port] sx sy count
        set cx [expr {$sx / $count}]
        set cy [expr {$sy / $count}]
        set best ""
        dict for {cluster location} $firsts {
            lassign $location x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $cluster
                set best_distance $distance
            }
        }
        if {$count < [llength $flops] / 2} {
            dict set domains $best $port
        }
    }
    foreach inst [spare_insts $block] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        regexp "^($::spare_prefix\[t\]?\[0-9\]+)_" [$inst getName] -> cluster
        if {![dict exists $domains $cluster]} {
            lassign [$inst getLocation] x y
            set near {}
            foreach flop $flops {
                lassign $flop fx fy port
                lappend near [list [expr {abs($fx - $x) + abs($fy - $y)}] $port]
            }
            set votes [dict create]
            foreach item [lrange [lsort -integer -index 0 $near] 0 15] {
                dict incr votes [lindex $item 1]
            }
            set best ""
            dict for {port count} $votes {
                if {$best eq "" || $count > [dict get $votes $best]} {
                    set best $port
                }
            }
            dict set domains $cluster $best
        }
        set port [dict get $domains $cluster]
        [$inst findITerm CLK] connect [[$block findBTerm $port] getNet]
        [$inst findITerm SCE] connect $scan_enable
    }
    return $domains
}

# Data inputs go to the cluster's tie cell, low and high in turn along a
# cell's pins, and resets high. Two pins of one cell on one tie net put
# their contacts too close: sign-off found mcon cut spacing at the A and B
# pins of two xor2_2 spares (run r126). Outputs stay open; register outputs
# join the scan chains. Combinational
# spares, ties and their nets are then marked dont_touch, so that no repair
# sizes, buffers or removes them. Registers stay free of it, because the
# tree builder stops on a dont_touch sink.
proc spare_tie {block} {
    set tie_master [lindex $::tie_low_cell 0]
    set ties [dict create]
    foreach inst [spare_insts $block] {
        if {[[$inst getMaster] getName] ne $tie_master} continue
        regexp "^($::spare_prefix\[t\]?\[0-9\]+)_" [$inst getName] -> cluster
        set low [odb::dbNet_create $block ${cluster}_tie_low]
        set high [odb::dbNet_create $block ${cluster}_tie_high]
        [$inst findITerm [lindex $::tie_low_cell 1]] connect $low
        [$inst findITerm [lindex $::tie_high_cell 1]] connect $high
        dict set ties $cluster [list $low $high]
    }

    set tied 0
    foreach inst [spare_insts $block] {
        set master [$inst getMaster]
        if {[$master getName] eq $tie_master || [$master getName] eq [lindex $::diode_cell 0]} continue
        regexp "^($::spare_prefix\[t\]?\[0-9\]+)_" [$inst getName] -> cluster
        lassign [dict get $ties $cluster] low high
        set turn 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SCD SCE}} continue
            if {$pin eq "RESET_B"} {
                $iterm connect $high
            } else {
                $iterm connect [expr {$turn % 2 ? $high : $low}]
                incr turn
            }
            incr tied
        }
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    dict for {cluster nets} $ties {
        foreach net $nets {
            $net setDoNotTouch 1
        }
    }
    foreach inst [spare_insts $block] {
        if {[[$inst getMaster] getName] in [list $tie_master [lindex $::diode_cell 0]]} {
            $inst setDoNotTouch 1
        }
    }
    return $tied
}

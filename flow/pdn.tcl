# ============================================================================
# pdn.tcl                    supply connections, grid and feed pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The drop is set by the met5 straps, which are fed only at the east and
# west edges: 125 mW over 2.4 mm gives about 7 mV per rail where both ends
# are fed and about 22 mV along the keep-out, where only the east end is.
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Only met5 crosses the SRAMs, landing on the vertical met4 sides of their
# rings. The core's met4 straps stop short of the faces by the grid halo:
# where they ran up to the port 0 face, the router was left no room to reach
# the met4 pins between them (13 markers in run r37). The halo keeps clear of
# the rows, so it is the channel halo less one row, and above the V row the
# north halo, whose rows hold the capture flops.
set north_macros {}
set other_macros {}
foreach inst [concat {*}$grid_insts] {
    if {$inst in [lindex $grid_insts 0]} {
        lappend north_macros [$inst getName]
    } else {
        lappend other_macros [$inst getName]
    }
}
set face_halo [expr {$channel_halo - $row_height}]

define_pdn_grid -name sram_north -macro -instances $north_macros -grid_over_boundary \
    -halo [list 0 $face_halo 0 $north_halo]
add_pdn_connect -grid sram_north -layers {met4 met5}

define_pdn_grid -name sram -macro -instances $other_macros -grid_over_boundary \
    -halo [list 0 $face_halo 0 $face_halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# Feed pins
# ----------------------------------------------------------------------------

# Supply pins stand only at the ends of the met5 straps, so the grid is fed
# at the die edge and not over the whole strap.
set die_box   [$block getDieArea]
set feed_list {}
foreach net_name [list $power_net $ground_net] {
    set net  [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
    }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $feed_layer} {
                continue
            }
            set layer [$wire getTechLayer]
            set width [$wire getDY]
            foreach {edge x1} [list west [$die_box xMin] east [expr {[$die_box xMax] - $width}]] {
                if {($edge eq "west" && [$wire xMin] != [$die_box xMin])
                    || ($edge eq "east" && [$wire xMax] != [$die_box xMax])} {
                    continue
                }
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin $layer $x1 [$wire yMin] [expr {$x1 + $width}] [$wire yMax]
                $pin setPlacementStatus FIRM
                lappend feed_list [list $net_name $edge [um [expr {$x1 + $width / 2}]] [um [expr {([$wire yMin] + [$wire yMax]) / 2}]]]
            }
        }
    }
}

puts "Feed points (net, edge, x, y in um)"
foreach feed $feed_list {
    puts [format "  %-5s %-5s %9.2f %9.2f" {*}$feed]
}
set feed_file [open [file join $stage_dir feed_points.txt] w]
foreach feed $feed_list {
    puts $feed_file [format "%s %s %s %.2f %.2f" [lindex $feed 0] $feed_layer {*}[lrange $feed 1 end]]
}
close $feed_file

check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

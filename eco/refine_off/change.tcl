# ============================================================================
# change.tcl                 metal-only ECO of refinement off
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings_back.tcl]

set start_dir [setting RO_START $results_dir/eco]
file mkdir $stage_dir
set_thread_count $drt_threads

open_stage $start_dir/$design.odb
foreach corner $corners {
    read_spef -corner $corner $start_dir/${design}_$corner.spef
}
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
report_stage_timing $stage_dir/timing_before.rpt

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer
set cell_prefix sky130_fd_sc_hd__

# Longest net between a spare driver and its loads, the flow's longest
# unbuffered wire, and the reach of a weak register output, within which
# a tap buffer takes its signal (design specification, section 5.3)
set hop_limit [expr {round(400 * $unit)}]
set tap_reach [expr {round($spare_tap_reach * $unit)}]

# ----------------------------------------------------------------------------
# Objects by query
# ----------------------------------------------------------------------------

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "change: no instance $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "change: $name/$pin has no net"
    }
    return [$iterm getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The mapping of the RTL change onto the netlist: the configuration
# registers' clock gate enable, the range check, beat bit 32, the ingress
# reset, and the refiner's stage 7 pair count
set config_ok  [pin_net "u_ingress.config_ok\$_DFF_PN0_" Q]
set bit_32     [pin_net "u_ingress.head_data\[32\]\$_DFF_PN0_" Q]
set apply      [pin_net "u_ingress.u_config_gate.u_cell" GATE]
set pairs {}
foreach bit {0 1 2} {
    lappend pairs "u_refine.pairs_7\[$bit\]\$_DFF_PN0_"
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while every input of it is on its cluster's tie nets
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SCD SCE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {![string match "$::spare_prefix*_tie_*" [$net getName]]} {
            return 0
        }
    }
    return 1
}

set used {}

# The free spare of a master nearest a point, within a distance if one is given
proc take_spare {master point {within 0}} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "$::spare_prefix*" [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne "$::cell_prefix$master"} continue
        if {$inst in $::used || ![spare_free $inst]} continue
        set gap [distance [center $inst] $point]
        if {$within > 0 && $gap > $within} continue
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "change: no free $master spare near $point"
    }
    lappend ::used $best
    return $best
}

# Free spares of the given masters from one cluster, the nearest to a
# point that holds them all, so that their nets stay inside it
proc take_group {masters point} {
    set clusters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^($::spare_prefix\[0-9\]+)_" [$inst getName] -> cluster]} continue
        if {$inst in $::used || ![spare_free $inst]} continue
        dict lappend clusters $cluster $inst
    }
    set best ""
    dict for {cluster insts} $clusters {
        set chosen {}
        foreach master $masters {
            set found ""
            foreach inst $insts {
                if {[[$inst getMaster] getName] eq "$::cell_prefix$master" && $inst ni $chosen} {
                    set found $inst
                    break
                }
            }
            if {$found eq ""} break
            lappend chosen $found
        }
        if {[llength $chosen] != [llength $masters]} continue
        set gap [distance [center [lindex $chosen 0]] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $chosen
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "change: no cluster with free $masters"
    }
    lappend ::used {*}$best
    return $best
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set touched [dict create]
set edits {}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Moves a pin of a spare from its tie net to a net. Spares, ties and tie
# nets are dont_touch, which the edit lifts and puts back.
proc wire_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [lsearch -all -inline [list $inst $old $net] *]
    set held [lmap object $held {expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]}}]
    foreach object $held {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    touch $net
    lappend ::edits [format "%-30s %-8s %-40s -> %s" [$inst getName] $pin \
        [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc output_net {inst pin name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "change: cannot create net $name"
    }
    wire_pin $inst $pin $net
    return $net
}

# True where an input pin only leads to scan inputs, directly or through
# buffers (hold buffers of a chain hop)
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![regexp {__(buf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal] && ![scan_only $load]} {
                return 0
            }
        }
    }
    return 1
}

# Moves every functional load of a net to another, leaving scan paths
proc move_loads {net to} {
    set moved 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [scan_only $iterm]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        $iterm connect $to
        lappend ::edits [format "%-30s %-8s %-40s -> %s" [$inst getName] $pin [$net getName] [$to getName]]
        incr moved
    }
    touch $net
    touch $to
    return $moved
}

# A signal of the design taken into the change. Where the spare that
# needs it lies beyond a tap's reach of the driver, the free tap buffer
# nearest the driver takes it first.
proc tap {net driver_point spare_point name} {
    if {[distance $driver_point $spare_point] <= $::tap_reach} {
        return [list $net $driver_point]
    }
    set buffer [take_tap $driver_point]
    wire_pin $buffer A $net
    lappend ::taps_used [list $buffer $name]
    return [list [output_net $buffer X ${name}_tap] [center $buffer]]
}

proc take_tap {point} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "$::spare_prefix\[t\]*" [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne "$::cell_prefix$::tap_master"} continue
        if {$inst in $::used || ![spare_free $inst]} continue
        set gap [distance [center $inst] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq "" || $best_gap > $::tap_reach} {
        error "change: no free tap buffer within reach of $point"
    }
    lappend ::used $best
    return $best
}

# Carries a net toward a point through free buf_8 spares, each within a
# hop of the last driver and nearest the point
proc carry {net from to name} {
    set count 0
    while {[distance $from $to] > $::hop_limit} {
        set best ""
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match "$::spare_prefix*" [$inst getName]]} continue
            if {[[$inst getMaster] getName] ne "$::cell_prefix$::carry_master"} continue
            if {$inst in $::used || ![spare_free $inst]} continue
            set point [center $inst]
            if {[distance $from $point] > $::hop_limit} continue
            set left [distance $point $to]
            if {$left >= [distance $from $to]} continue
            if {$best eq "" || $left < $best_left} {
                set best $inst
                set best_left $left
            }
        }
        if {$best eq ""} {
            error "change: no spare $::carry_master within a hop of $from toward $to"
        }
        lappend ::used $best
        lappend ::carriers [list $best $name]
        wire_pin $best A $net
        set net [output_net $best X ${name}_$count]
        set from [center $best]
        incr count
    }
    return $net
}

# The tie-low net of a spare's own cluster, for an input that must be 0
proc tie_low {inst} {
    regexp "^($::spare_prefix\[t\]?\[0-9\]+)_" [$inst getName] -> cluster
    set net [[ord::get_db_block] findNet ${cluster}_tie_low]
    if {$net eq "NULL"} {
        error "change: no tie-low net for [$inst getName]"
    }
    return $net
}

set tap_master buf_4
set carry_master buf_8
set taps_used {}
set carriers {}
set diode_list {}

# The router follows every edit from here on
global_route -start_incremental

# ----------------------------------------------------------------------------
# Pair count gates, in the refiner
# ----------------------------------------------------------------------------

# Each gate passes stage 7's pair count bit while refinement is on and 0
# while it is off: a mux2 with A1 on its cluster's tie low, or an and2 or
# an a21o (B1 on the tie low) on the inverted bit, whichever is nearest the
# pair register. The bit's functional loads move to the gate's output; its scan hop stays
# on the register. The gates take their spares first, nearest the pair
# count: taken after the register's, the third gate went 233 um away and
# its output read 0.477 ns at sign-off (run r130).
set gates {}
set inverters [dict create]
foreach name $pairs {
    set point [center [instance $name]]
    set best ""
    foreach kind {mux2_2 and2_2 a21o_2} {
        if {[catch {take_spare $kind $point} candidate]} continue
        set gap [distance [center $candidate] $point]
        if {$best eq "" || $gap < $best_gap} {
            if {$best ne ""} {
                set used [lsearch -all -inline -not -exact $used $best]
            }
            set best $candidate
            set best_gap $gap
        } else {
            set used [lsearch -all -inline -not -exact $used $candidate]
        }
    }
    if {$best eq ""} {
        error "change: no spare gate near $name"
    }
    set kind [regsub "^$cell_prefix" [[$best getMaster] getName] {}]
    set source [pin_net $name Q]
    regexp {\[([0-9])\]} $name -> bit
    set gated [odb::dbNet_create $block "u_refine.pairs_used_7\[$bit\]"]
    set moved [move_loads $source $gated]
    wire_pin $best X $gated
    lassign [tap $source $point [center $best] refine_off_pairs_$bit] source
    if {$kind eq "mux2_2"} {
        wire_pin $best A0 $source
        wire_pin $best A1 [tie_low $best]
        lappend gates [list $best S]
    } else {
        if {$kind eq "a21o_2"} {
            wire_pin $best B1 [tie_low $best]
        }
        regexp "^($spare_prefix\[0-9\]+)_" [$best getName] -> cluster
        if {![dict exists $inverters $cluster]} {
            dict set inverters $cluster [take_spare inv_2 [center $best]]
        }
        set pins [expr {$kind eq "and2_2" ? {A B} : {A1 A2}}]
        wire_pin $best [lindex $pins 0] $source
        lappend gates [list $best [lindex $pins 1] [dict get $inverters $cluster]]
    }
    puts "change: $name, $moved loads onto [$best getName] ($kind, [format %.1f [expr {$best_gap / double($unit)}]] um)"
}

# ----------------------------------------------------------------------------
# Refinement-off register, by the refiner
# ----------------------------------------------------------------------------

# The register holds its value through a multiplexer on the apply enable,
# so it stays on its own leaf of the ungated tree and the clock tree is
# kept. It stands with its multiplexer and input gate in the cluster
# nearest the refiner's pair count, because its output feeds stage 8 in
# the cycle it is read, while apply, config_ok and bit 32 have a whole
# configuration's time: with the register beside config_ok in the ingress,
# its path into stage 8 kept 0.29 ns at ss_100C_1v60 (run r129). Its reset
# is the refiner's, the same synchronized reset as the ingress's. The two
# come from one cluster. The input gate stands by config_ok in the ingress,
# so that bit 32 and config_ok meet there and one carried net comes down:
# with the gate by the register, both carried nets broke the side-area
# antenna rule at its pins, and the cluster has one diode (run r138).
# Each signal leaves a weak driver through a tap and is carried by buf_8
# spares.
set sum_x 0
set sum_y 0
foreach name $pairs {
    lassign [center [instance $name]] x y
    incr sum_x $x
    incr sum_y $y
}
set refiner_point [list [expr {$sum_x / [llength $pairs]}] [expr {$sum_y / [llength $pairs]}]]
lassign [take_group {sdfrtp_4 mux2_2} $refiner_point] register hold
set register_point [center $register]
set reset [pin_net [lindex $pairs 0] RESET_B]

set ingress_point [center [instance "u_ingress.config_ok\$_DFF_PN0_"]]
set head_point [center [instance "u_ingress.head_data\[32\]\$_DFF_PN0_"]]
set apply_driver ""
foreach iterm [$apply getITerms] {
    if {[$iterm isOutputSignal]} {
        set apply_driver [center [$iterm getInst]]
    }
}
set load_gate [take_spare and2_2 $ingress_point]
set gate_point [center $load_gate]
lassign [tap $bit_32 $head_point $gate_point refine_off_bit_32] bit_32_tapped tapped_point
set bit_32_carried [carry $bit_32_tapped $tapped_point $gate_point refine_off_bit_32]
lassign [tap $config_ok $ingress_point $gate_point refine_off_config_ok] config_ok_tapped config_ok_point
set config_ok_carried [carry $config_ok_tapped $config_ok_point $gate_point refine_off_config_ok]
lassign [tap $apply $apply_driver [center $hold] refine_off_apply] apply_tapped apply_point
set apply_carried [carry $apply_tapped $apply_point [center $hold] refine_off_apply]

set loaded [output_net $load_gate X refine_off_load]
wire_pin $load_gate A $config_ok_carried
wire_pin $load_gate B $bit_32_carried
lassign [tap $loaded $gate_point [center $hold] refine_off_load] load_tapped load_point
set load_carried [carry $load_tapped $load_point [center $hold] refine_off_load]

# The register's output already carries its scan chain hop; the change
# adds its functional loads to that net
set refine_off [pin_net [$register getName] Q]
set next [output_net $hold X refine_off_next]
wire_pin $hold S $apply_carried
wire_pin $hold A0 $refine_off
wire_pin $hold A1 $load_carried
wire_pin $register D $next
wire_pin $register RESET_B $reset

# ----------------------------------------------------------------------------
# Route of the bit to the gates
# ----------------------------------------------------------------------------

# Spare buffers carry the bit where the gates lie beyond one hop of the
# register: each is the free buf_8 within a hop of the last driver that
# comes nearest the gates.
set sum_x 0
set sum_y 0
foreach entry $gates {
    lassign [center [lindex $entry 0]] x y
    incr sum_x $x
    incr sum_y $y
}
set target [list [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]]
set driver_net [carry $refine_off $register_point $target refine_off_buffered]
set inverted ""
dict for {cluster inverter} $inverters {
    wire_pin $inverter A $driver_net
    if {$inverted eq ""} {
        set inverted [output_net $inverter Y refine_on]
    } else {
        error "change: gates on the inverted bit in two clusters"
    }
}
foreach entry $gates {
    lassign $entry gate pin inverter
    wire_pin $gate $pin [expr {$inverter eq "" ? $driver_net : $inverted}]
}
puts "change: [llength $carriers] spare buffers carry signals, [llength $taps_used] tap buffers take them"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Every other routed net is held as special while the router works, so
# that its wires stay where they are: left free, the router moved 8
# neighbouring nets to make way (run r127). The held wires are obstacles
# to it, and a check of the whole block follows. The router's own antenna
# cure is left out, because it adds cells: on run r135 it put a buf_1 in a
# decap's place on a changed net, and its bridges, asked for alone, went
# into 11 nets of the base (run r137).
proc route_nets {nets report} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::stage_dir/congestion_$report.rpt
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || $net in $nets || [$net getWire] eq "NULL"} continue
        $net setSpecial
        lappend held $net
    }
    detailed_route \
        -output_drc           $::stage_dir/drc_$report.rpt \
        -droute_end_iter      $::drt_iterations \
        -droute_time_limit    $::drt_time_limit \
        -bottom_routing_layer $::bottom_layer \
        -top_routing_layer    $::top_layer \
        -skip_antennas \
        -verbose              1
    foreach net $held {
        $net clearSpecial
    }
    puts "change: [llength $nets] nets routed, [llength $held] held"
}

route_nets [dict values $touched] route
file copy -force $stage_dir/congestion_route.rpt $stage_dir/congestion.rpt

# Antennas on the changed nets are cured with the clusters' spare diodes:
# each net that breaks a rule gets the free diode nearest the gate that it
# breaks it at, and is routed again. On run r136 three carried nets broke
# the side-area rule into spare and design gates.
set diodes {}
check_antennas -report_file $stage_dir/antenna_route.rpt
set channel [open $stage_dir/antenna_route.rpt]
set net_name ""
set pin_name ""
foreach line [split [read $channel] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[string match "*VIOLATED*" $line] && $net_name ne "" && ![dict exists $diodes $net_name]} {
        dict set diodes $net_name $pin_name
    }
}
close $channel
if {[dict size $diodes]} {
    global_route -start_incremental
    set cured {}
    dict for {net_name pin_name} $diodes {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || ![dict exists $touched [$net getName]]} {
            error "change: antenna violation on $net_name, which the change did not touch"
        }
        set diode [take_spare diode_2 [center [instance [file dirname $pin_name]]]]
        wire_pin $diode DIODE $net
        lappend diode_list [list $diode $net_name]
        lappend cured $net
        puts "change: [$diode getName] on $net_name"
    }
    route_nets $cured antenna
}
# ----------------------------------------------------------------------------
# Spares used
# ----------------------------------------------------------------------------

set channel [open $stage_dir/spares_used.rpt w]
puts $channel "# spare master x_um y_um role"
set roles [dict create [$register getName] "refinement-off register" [$load_gate getName] "register input, config_ok and bit 32" \
    [$hold getName] "register hold on apply"]
foreach entry $gates name $pairs {
    dict set roles [[lindex $entry 0] getName] "gate of $name"
}
dict for {cluster inverter} $inverters {
    dict set roles [$inverter getName] "inverted bit for the gates"
}
foreach entry $carriers {
    dict set roles [[lindex $entry 0] getName] "carries [lindex $entry 1]"
}
foreach entry $taps_used {
    dict set roles [[lindex $entry 0] getName] "taps [lindex $entry 1]"
}
foreach entry $diode_list {
    dict set roles [[lindex $entry 0] getName] "antenna diode of [lindex $entry 1]"
}
foreach inst $used {
    lassign [center $inst] x y
    puts $channel [format "%-30s %-28s %9.2f %9.2f  %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($unit)}] [expr {$y / double($unit)}] [dict get $roles [$inst getName]]]
}
close $channel
set channel [open $stage_dir/edits.rpt w]
puts $channel [join $edits \n]
close $channel
set channel [open $stage_dir/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "change: [llength $used] spares used, [llength $edits] pin edits, [dict size $touched] nets touched"

detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
set overflow [count_markers $stage_dir/congestion.rpt]
set markers [expr {[count_markers $stage_dir/drc_route.rpt] + [count_markers $stage_dir/drc_check.rpt]}]
if {[dict size $diodes]} {
    incr markers [count_markers $stage_dir/drc_antenna.rpt]
}

# The incremental route's report holds every gcell over the reduced
# capacity, the base's own included; the change answers for those that a
# changed net passes
set overflow_changed 0
set channel [open $stage_dir/congestion.rpt]
set text [read $channel]
close $channel
foreach block_text [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*} $text] {
    foreach name [dict keys $touched] {
        if {[string first "net:$name " "$block_text "] >= 0} {
            incr overflow_changed
            break
        }
    }
}
puts "change: incremental global route $overflow gcells over capacity, $overflow_changed of them on changed nets, $markers router markers"

set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

extract_corners $stage_dir
report_stage_timing $stage_dir/timing_routed.rpt

# The change's paths: into the register, from it to the gates, and through
# the gates into stage 8, worst setup at the slow corner and worst hold at
# the fast and typical corners
set channel [open $stage_dir/change_paths.rpt w]
set through [list [get_pins [$register getName]/D] [get_pins [$register getName]/Q]]
foreach entry $gates {
    lappend through [get_pins "[[lindex $entry 0] getName]/X"]
}
foreach pin $through {
    foreach {kind corner} [list max $setup_corner min $hold_corner min $typical_corner] {
        set paths [find_timing_paths -through $pin -path_delay $kind -corner $corner -group_path_count 1]
        foreach path $paths {
            puts $channel [format "%-40s %-4s %-14s slack %8.4f ns  from %s to %s" [get_full_name $pin] $kind $corner \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $channel
report_check_types -max_slew -max_capacitance -violators

set channel [open $stage_dir/change_result.rpt w]
puts $channel "spares_used [llength $used]"
puts $channel "pin_edits [llength $edits]"
puts $channel "nets_touched [dict size $touched]"
puts $channel "overflow_gcells_all $overflow"
puts $channel "overflow_gcells $overflow_changed"
puts $channel "router_markers $markers"
puts $channel "antenna_nets $antenna_nets"
close $channel

write_db  $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# ============================================================================
# make_tech.tcl              technology set-up from the installed kit
# ============================================================================
#
# tclsh flow/tech/make_tech.tcl OUT_DIR writes these fixed names:
#   tech.lef cells.lef <macro>.lef <macro>.lib     LEF and SRAM run-time views
#   tech.tcl setup.tcl                             paths and cells, for Tcl
#   tracks.tcl rc.tcl rc_min.tcl rc_nom.tcl        tracks, estimate RC
#   dont_use.txt synth_dont_use.txt clock_cells.txt   cell names
#   manifest.txt                                   kit files read, with sums
#
# Cells are only taken away and values only tightened, so the kit's own
# decks still hold. The SRAM views are the one exception (see below).

set here [file dirname [file normalize [info script]]]
if {[llength $argv] != 1} {
    puts stderr "usage: tclsh make_tech.tcl OUT_DIR"
    exit 2
}
set out [lindex $argv 0]
file mkdir $out

proc fail {text} {
    puts stderr "make_tech: $text"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# Lines of a list file without comments and blank lines
proc table {path} {
    set rows {}
    foreach line [split [read_file $path] \n] {
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line ne ""} { lappend rows $line }
    }
    return $rows
}

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------

if {![info exists env(PDK_ROOT)]} { fail "PDK_ROOT is not set" }

set kit       $env(PDK_ROOT)/sky130A
set cell_lib  $kit/libs.ref/sky130_fd_sc_hd/lib
set sram_dir  $kit/libs.ref/sky130_sram_macros
set cell_dir  $kit/libs.ref/sky130_fd_sc_hd
set kit_tlef  $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set rcx_dir   $kit/libs.tech/openlane

set corners {
    slow    ss_100C_1v60
    fast    ff_n40C_1v95
    typical tt_025C_1v80
}
set macros {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

set kit_files [list $kit_tlef $cell_dir/lef/sky130_fd_sc_hd.lef $cell_dir/lef/sky130_ef_sc_hd.lef \
                    $cell_dir/gds/sky130_fd_sc_hd.gds \
                    $rcx_dir/rules.openrcx.sky130A.max.calibre $rcx_dir/rules.openrcx.sky130A.min.calibre \
                    $rcx_dir/rules.openrcx.sky130A.nom.calibre]
foreach {role corner} $corners {
    lappend kit_files $cell_lib/sky130_fd_sc_hd__$corner.lib
}
foreach macro $macros {
    lappend kit_files $sram_dir/lef/$macro.lef $sram_dir/lib/${macro}_TT_1p8V_25C.lib \
                      $sram_dir/gds/$macro.gds
}
foreach path $kit_files {
    if {![file readable $path]} { fail "kit file missing: $path" }
}

# ----------------------------------------------------------------------------
# Technology and cell LEF
# ----------------------------------------------------------------------------

set tech_lef [read_file $kit_tlef]
write_file $out/tech.lef $tech_lef

# One cell LEF: the fd library with the ef spacers and fillers spliced in
set cell_lef [read_file $cell_dir/lef/sky130_fd_sc_hd.lef]
set extra_lef [read_file $cell_dir/lef/sky130_ef_sc_hd.lef]
set first [string first "\nMACRO " $extra_lef]
set last [string last "\nEND LIBRARY" $extra_lef]
set tail [string last "\nEND LIBRARY" $cell_lef]
if {$first < 0 || $last < 0 || $tail < 0} { fail "cell LEF: no MACRO or END LIBRARY found" }
set cell_lef "[string range $cell_lef 0 $tail][string range $extra_lef $first+1 $last]\nEND LIBRARY\n"

# The kit's diode cells give their DIODE pin a gate area as well as its
# diffusion area. The router's antenna check then counts each diode as a
# gate, which divides every ratio on a protected net, and it passed two
# SRAM address nets that sign-off's check fails at over 1.7 times the limit
# (run r98). The gate area is removed, so the check sees what sign-off sees.
set stripped 0
set edited {}
set in_diode 0
foreach line [split $cell_lef \n] {
    if {[regexp {^MACRO\s+sky130_fd_sc_hd__diode_} $line]} { set in_diode 1 }
    if {[regexp {^END\s+sky130_fd_sc_hd__diode_} $line]} { set in_diode 0 }
    if {$in_diode && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
        incr stripped
        continue
    }
    lappend edited $line
}
if {$stripped == 0} { fail "cell LEF: no diode gate area found" }
set cell_lef [join $edited \n]
puts "make_tech: gate area removed from $stripped diode pins"
write_file $out/cells.lef $cell_lef

set cell_names {}
foreach {whole name} [regexp -all -inline -line {^MACRO\s+(\S+)} $cell_lef] {
    lappend cell_names $name
}
set cell_names [lsort -unique $cell_names]

# ----------------------------------------------------------------------------
# SRAM run-time views
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna figures, so the router cannot protect the
# macro inputs. Each input pin gets the gate area of a small cell input.
# The kit's Liberty limits the address and mask slew to 0.04 ns, which no
# cell meets and which stops repair at the slow corner. The limit is
# dropped here and a max transition in the constraints stands in for it.
foreach macro $macros {
    set lef [read_file $sram_dir/lef/$macro.lef]
    set count 0
    set edited {}
    foreach line [split $lef \n] {
        append edited $line \n
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            append edited "      ANTENNAGATEAREA 0.06 ;\n"
            incr count
        }
    }
    if {$count == 0} { fail "$macro.lef: no input pin found" }
    write_file $out/$macro.lef [string trimright $edited \n]\n

    set lib [read_file $sram_dir/lib/${macro}_TT_1p8V_25C.lib]
    set dropped [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $lib "" lib]
    if {$dropped == 0} { fail "$macro.lib: no 0.04 ns slew limit found" }
    write_file $out/$macro.lib $lib
    puts "make_tech: $macro: $count input pins with antenna area, $dropped slew limits dropped"
}

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------

# Each pattern must match a cell of the kit, so a renamed cell is noticed.
proc expand {path names} {
    set found {}
    foreach pattern [table $path] {
        set matches [lsearch -all -inline -glob $names $pattern]
        if {![llength $matches]} { fail "[file tail $path]: '$pattern' matches no cell" }
        lappend found {*}$matches
    }
    return [lsort -unique $found]
}

set dont_use       [expand $here/dont_use.txt $cell_names]
set synth_dont_use [lsort -unique [concat $dont_use [expand $here/synth_dont_use.txt $cell_names]]]
write_file $out/dont_use.txt       [join $dont_use \n]\n
write_file $out/synth_dont_use.txt [join $synth_dont_use \n]\n

set clock_cells {}
foreach row [table $here/clock_cells.txt] {
    lassign $row role cell
    if {$cell ni $cell_names} { fail "clock_cells.txt: no cell $cell" }
    if {$cell in $dont_use} { fail "clock_cells.txt: $cell is barred" }
    dict lappend clock_cells $role $cell
}
write_file $out/clock_cells.txt [join [concat {*}[dict values $clock_cells]] \n]\n

set tech_cells {}
foreach row [table $here/tech_cells.txt] {
    set role [lindex $row 0]
    set values [lrange $row 1 end]
    if {[string match sky130_* [lindex $values 0]] && [lindex $values 0] ni $cell_names} {
        fail "tech_cells.txt: no cell [lindex $values 0]"
    }
    dict lappend tech_cells $role $values
}
foreach role {site tap tie_high tie_low diode port_buffer hold decap fill tap_distance} {
    if {![dict exists $tech_cells $role]} { fail "tech_cells.txt: no $role" }
}

# ----------------------------------------------------------------------------
# Layers, directions and estimate RC
# ----------------------------------------------------------------------------

# Table of one OpenRCX rule block: {distance coupling fringe resistance} rows
proc rcx_table {rules metal plane} {
    set start [string first "\nMetal $metal OVER $plane\n" $rules]
    if {$start < 0} { fail "OpenRCX rules: no table Metal $metal OVER $plane" }
    set end [string first "END DIST" $rules $start]
    set rows {}
    foreach line [lrange [split [string range $rules $start $end] \n] 3 end-1] {
        if {[llength $line] == 4} { lappend rows $line }
    }
    if {![llength $rows]} { fail "OpenRCX rules: empty table Metal $metal OVER $plane" }
    return $rows
}

# Coupling at a gap, linear between the table's distances; the last row
# (coupling 0) closes the table and is passed over.
proc coupling_at {rows gap} {
    set rows [lrange $rows 0 end-1]
    lassign [lindex $rows 0] near_distance near_coupling
    if {$gap <= $near_distance} { return $near_coupling }
    foreach row [lrange $rows 1 end] {
        lassign $row distance coupling
        if {$gap <= $distance} {
            set share [expr {($gap - $near_distance) / ($distance - $near_distance)}]
            return [expr {$near_coupling + $share * ($coupling - $near_coupling)}]
        }
        lassign $row near_distance near_coupling
    }
    return $near_coupling
}

proc fringe_at {rows gap} {
    set rows [lrange $rows 0 end-1]
    set best [lindex $rows 0]
    foreach row $rows {
        if {abs([lindex $row 0] - $gap) < abs([lindex $best 0] - $gap)} { set best $row }
    }
    return [lindex $best 2]
}

# Direction of each routing layer as the technology LEF states it
proc lef_direction {lef layer} {
    if {![regexp "LAYER $layer\\s*\\n(.*?)END $layer" $lef -> body]} { return "" }
    if {![regexp {DIRECTION\s+(\S+)\s*;} $body -> direction]} { return "" }
    return [string tolower $direction]
}

set tracks ""
set layer_rows {}
set rc_rows {}
foreach row [table $here/layers.txt] {
    if {[lindex $row 0] eq "signal_layers"} { set signal_layers [lrange $row 1 end]; continue }
    if {[lindex $row 0] eq "clock_layers"}  { set clock_layers  [lrange $row 1 end]; continue }
    if {[lindex $row 0] eq "via_capacitance"} { set via_cap([lindex $row 1]) [lindex $row 2]; continue }
    lassign $row layer direction x_pitch x_offset y_pitch y_offset metal plane gap c_scale r_scale
    if {$r_scale eq ""} { fail "layers.txt: $layer needs c_scale and r_scale" }
    set stated [lef_direction $tech_lef $layer]
    if {$stated ne $direction} { fail "layers.txt: $layer is $direction, the technology LEF says '$stated'" }
    lappend layer_rows $layer
    lappend rc_rows [list $layer $metal $plane $gap $c_scale $r_scale]
    append tracks [format "make_tracks %-5s -x_offset %-5s -x_pitch %-5s -y_offset %-5s -y_pitch %s\n" \
                       $layer $x_offset $x_pitch $y_offset $y_pitch]
}
if {![info exists signal_layers] || ![info exists clock_layers]} {
    fail "layers.txt: signal_layers or clock_layers missing"
}

# Via resistance per cut, from the kit's technology LEF
set via_rc ""
foreach via {mcon via via2 via3 via4} {
    if {![regexp "LAYER $via\\s*\\n(.*?)END $via" $tech_lef -> body]
        || ![regexp {RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
        fail "kit technology LEF: no resistance for $via"
    }
    if {![info exists via_cap($via)]} { fail "layers.txt: no via_capacitance for $via" }
    append via_rc [format "set_layer_rc -via   %-5s -capacitance %.5e -resistance %.5e\n" \
                       $via [expr {$via_cap($via) / 1000.0}] [expr {$ohms / 1000.0}]]
}

write_file $out/tracks.tcl $tracks

# One file a corner, from that corner's OpenRCX rules
foreach corner {max min nom} {
    set rules [read_file $rcx_dir/rules.openrcx.sky130A.$corner.calibre]
    set layer_rc "# Units: pF and kohm per um, kohm per cut\n"
    foreach row $rc_rows {
        lassign $row layer metal plane gap c_scale r_scale
        set table [rcx_table $rules $metal $plane]
        set capacitance [expr {$c_scale * ([fringe_at $table $gap] + 2.0 * [coupling_at $table $gap])}]
        append layer_rc [format "set_layer_rc -layer %-5s -capacitance %.5e -resistance %.5e\n" \
                             $layer $capacitance [expr {$r_scale * [lindex $table 0 3]}]]
    }
    append layer_rc $via_rc
    append layer_rc "set_wire_rc -signal -layers {$signal_layers}\n"
    append layer_rc "set_wire_rc -clock  -layers {$clock_layers}\n"
    write_file $out/[dict get {max rc.tcl min rc_min.tcl nom rc_nom.tcl} $corner] $layer_rc
}

# ----------------------------------------------------------------------------
# Paths and cells for Tcl
# ----------------------------------------------------------------------------

# The same values in two forms: tech.tcl as the array ::tech for the clock
# tree, routing and finishing scripts, setup.tcl as plain variables for the
# floorplan and placement scripts.
set macro_lefs [lmap macro $macros { string cat $out/ $macro .lef }]
set macro_libs [lmap macro $macros { string cat $out/ $macro .lib }]

set values {}
dict set values tech_lef       $out/tech.lef
dict set values cell_lef       $out/cells.lef
dict set values macro_lefs     $macro_lefs
dict set values macro_libs     $macro_libs
dict set values macro_gds      [lmap macro $macros { string cat $sram_dir/gds/ $macro .gds }]
dict set values cell_gds       $cell_dir/gds/sky130_fd_sc_hd.gds
foreach {role corner} $corners {
    dict set values lib_$role    $cell_lib/sky130_fd_sc_hd__$corner.lib
    dict set values corner_$role $corner
}
foreach corner {max min nom} {
    dict set values rcx_$corner $rcx_dir/rules.openrcx.sky130A.$corner.calibre
}
dict set values rc             $out/rc.tcl
dict set values rc_min         $out/rc_min.tcl
dict set values rc_nom         $out/rc_nom.tcl
dict set values tracks         $out/tracks.tcl
dict set values layers         $layer_rows
foreach role {site tap tie_high tie_low diode port_buffer tap_distance} {
    dict set values $role [join [dict get $tech_cells $role]]
}
foreach role {hold decap fill} {
    dict set values $role [concat {*}[dict get $tech_cells $role]]
}
dict for {role cells} $clock_cells {
    dict set values clock_$role $cells
}
dict set values dont_use       $dont_use
dict set values synth_dont_use $synth_dont_use

set tech ""
dict for {key value} $values {
    append tech [format "set %-22s %s\n" ::tech($key) [list $value]]
}
write_file $out/tech.tcl $tech

proc plain {name value} {
    return [format "set %-21s %s\n" $name [list $value]]
}

set setup ""
foreach key {tech_lef cell_lef macro_lefs macro_libs macro_gds cell_gds tracks} {
    append setup [plain $key [dict get $values $key]]
}
foreach {role corner} $corners {
    append setup [plain ${role}_corner $corner]
    append setup [plain ${role}_libs [concat [dict get $values lib_$role] $macro_libs]]
}
append setup [plain layer_rc_max   [dict get $values rc]]
append setup [plain layer_rc_min   [dict get $values rc_min]]
append setup [plain routing_layers $layer_rows]
append setup [plain site_name      [dict get $values site]]
append setup [plain tap_distance   [dict get $values tap_distance]]
foreach role {tap tie_high tie_low diode port_buffer} {
    append setup [plain ${role}_cell [dict get $values $role]]
}
foreach role {hold decap fill} {
    append setup [plain ${role}_cells [dict get $values $role]]
}
dict for {role cells} $clock_cells {
    append setup [plain clock_${role}_cells $cells]
}
append setup [plain dont_use_cells       $dont_use]
append setup [plain synth_dont_use_cells $synth_dont_use]
write_file $out/setup.tcl $setup

set manifest ""
foreach path $kit_files {
    set sum [lindex [exec sha256sum $path] 0]
    append manifest "$sum  $path\n"
}
write_file $out/manifest.txt $manifest

puts "make_tech: [llength $dont_use] cells barred, [llength $synth_dont_use] kept from synthesis, written to $out"

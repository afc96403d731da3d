# ============================================================================
# picture.tcl                layout picture of a stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
# The placed block by default, or the stage that OFU_PICTURE_STAGE names
set stage [setting_from_env OFU_PICTURE_STAGE place]
set stage_dir [file join $results_dir $stage]
read_def [file join $stage_dir [setting_from_env OFU_PICTURE_DEF ofu.def]]

# Wires hide the cells, so by default only cells, macros and blockages are
# drawn; OFU_PICTURE_NETS=1 draws the signal and clock wires too, and
# OFU_PICTURE_DENSITY=1 the placement density map.
set nets [expr {[setting_from_env OFU_PICTURE_NETS 0] ? "true" : "false"}]
set clock_nets $nets
# OFU_PICTURE_CLOCK=1 draws the clock wires alone
if {[setting_from_env OFU_PICTURE_CLOCK 0]} {
    set nets false
    set clock_nets true
}
set options [list \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $nets] \
    -display_option [list Nets/Clock $clock_nets]]
if {[setting_from_env OFU_PICTURE_DENSITY 0]} {
    lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width [setting_from_env OFU_PICTURE_WIDTH 1200] {*}$options \
    [setting_from_env OFU_PICTURE_FILE [file join $stage_dir ofu.png]]

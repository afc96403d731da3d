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
read_def [file join $stage_dir ofu.def]

# Wires would hide the cells, so only cells, macros and blockages are drawn
save_image -width [setting_from_env OFU_PICTURE_WIDTH 1200] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    [setting_from_env OFU_PICTURE_FILE [file join $stage_dir ofu.png]]

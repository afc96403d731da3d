# ============================================================================
# routed_timing.tcl          functional timing of the routed block
# ============================================================================

# The flow's own stage reports leave scan_en free, so they also time
# scan_en into the clock gates' test pins at the functional period, a path
# that neither mode has. This session reads the timing-repair stage's
# database and SPEF in the functional mode (OFU_MODE=func), which the
# stage-margin check takes as the routed figure.

source [file join [file dirname [info script]] .. flow settings_back.tcl]

file mkdir $stage_dir
open_stage $results_dir/eco/$design.odb

foreach corner $corners {
    read_spef -corner $corner $results_dir/eco/${design}_$corner.spef
}
report_stage_timing $stage_dir/routed_timing.rpt

# ============================================================================
# synth.tcl                  synthesis of ofu at the slow corner
# ============================================================================

if {[llength $argv] < 4} {
    error "usage: gatesyn tools/synth.tcl TECH_DIR OUT_DIR SDC RTL..."
}
lassign $argv tech_dir out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

source $tech_dir/setup.tcl
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cells first, since the first library sets the units, and the SRAMs last
foreach lib $slow_libs {
    read_liberty $lib
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
flow_source $layer_rc_max

set_dont_use -quiet $synth_dont_use_cells
set_tie_cells -high $tie_high_cell -low $tie_low_cell

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Registers keep their names, values and polarity, so that the register-level
# checks against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_pix_n rst_fab_n}

# Synthesis spends spare time on area until its own layout estimate reads
# zero slack, which placement and the clock tree then lose (up to 2.5 ns on
# the refiner). Aim at 85% of the period with the sign-off derate, so that
# the netlist keeps the stage margin written in the design specification.
set_layout_estimate -figures {aim 0.85 derate 0.05}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top ofu {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

report_results      > $out_dir/results.txt
report_estimate     > $out_dir/estimate.txt
report_cell_usage   > $out_dir/cell_usage.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.txt
report_checks -path_count 2000 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

# Buffers and tie cells are left out of the logic count, as in sign-off
set total 0
set logic 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr total
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {![regexp {__(buf|clkbuf|conb)_} [get_property $cell ref_name]]} {
        incr logic
    }
}
set channel [open $out_dir/counts.txt w]
puts $channel [format "cells           %d" $total]
puts $channel [format "logic_cells     %d" $logic]
puts $channel [format "cell_area_um2   %.1f" $cell_area]
puts $channel [format "macro_area_um2  %.1f" $macro_area]
close $channel

write_netlist $out_dir/ofu.v

# ============================================================================
# ofu.sdc                    clocks, ports and crossings of both modes
# ============================================================================

# OFU_MODE selects func or shift. The flow reads the file without it, and
# then scan_en stays free so that one layout closes both modes.
if {[info exists ::env(OFU_MODE)]} {
    set ofu_mode $::env(OFU_MODE)
} elseif {[info exists ::OFU_MODE]} {
    set ofu_mode $::OFU_MODE
} else {
    set ofu_mode flow
}
if {$ofu_mode ni {func shift flow}} {
    error "ofu.sdc: unknown mode '$ofu_mode'"
}

# OFU_GRADE selects the speed grade of the pixel clock. The flow closes the
# faster one, and both are signed off on the same layout.
if {[info exists ::env(OFU_GRADE)]} {
    set ofu_grade $::env(OFU_GRADE)
} elseif {[info exists ::OFU_GRADE]} {
    set ofu_grade $::OFU_GRADE
} else {
    set ofu_grade 72fps
}
if {$ofu_grade ni {60fps 72fps}} {
    error "ofu.sdc: unknown grade '$ofu_grade'"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$ofu_mode eq "shift"} {
    set pix_period 50.0
    set fab_period 50.0
} elseif {$ofu_grade eq "72fps"} {
    set pix_period 10.716
    set fab_period 11.11
} else {
    set pix_period 12.86
    set fab_period 11.11
}

create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]

set_clock_uncertainty -setup 0.39 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.33 [get_clocks clk_fab]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_pix clk_fab}]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk_pix clk_fab}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan enable and reset bypass held off.
if {$ofu_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# The flow holds the reset bypass off as well. test_mode is static in both
# modes, and left free it would time a path from the pin through the reset
# tree that neither mode has.
if {$ofu_mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}

# Scan shift: enable and reset bypass held on, both clocks at 20 MHz.
if {$ofu_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Derates and design rules
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their derate is doubled.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# The SRAM address and mask pins carry a 0.04 ns slew limit that no cell
# meets. This design limit holds them instead, at the macro's own default
# for its other inputs.
set_max_transition 0.5 [current_design]

# ----------------------------------------------------------------------------
# Ports: drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_t*]

# ----------------------------------------------------------------------------
# Ports: budgets from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set pix_ref [at_mean_arrival clk_pix]
set fab_ref [at_mean_arrival clk_fab]

set ingress_inputs  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set ingress_outputs [get_ports s_axis_tready]
set egress_inputs   [get_ports m_axis_tready]
set egress_outputs  [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]

# Chains 0 to 7 shift on clk_pix and chain 8 on clk_fab
set pix_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fab_scan_in  [get_ports {scan_in[8]}]
set fab_scan_out [get_ports {scan_out[8]}]
set test_inputs  [get_ports {scan_en test_mode}]

# The 72 fps share of 45% is 4.8222 ns, rounded up to the picosecond.
if {$ofu_mode eq "shift"} {
    set ingress_budget [expr {0.40 * $pix_period}]
    set egress_budget  [expr {0.40 * $fab_period}]
} elseif {$ofu_grade eq "72fps"} {
    set ingress_budget 4.823
    set egress_budget  5.5
} else {
    set ingress_budget 5.8
    set egress_budget  5.5
}
set pix_budget [expr {0.40 * $pix_period}]
set fab_budget [expr {0.40 * $fab_period}]

# Ingress, clk_pix
set_input_delay  {*}$pix_ref -max $ingress_budget $ingress_inputs
set_input_delay  {*}$pix_ref -min 0.0             $ingress_inputs
set_output_delay {*}$pix_ref -max $ingress_budget $ingress_outputs
set_output_delay {*}$pix_ref -min 0.0             $ingress_outputs

# Egress, clk_fab
set_input_delay  {*}$fab_ref -max $egress_budget $egress_inputs
set_input_delay  {*}$fab_ref -min 0.0            $egress_inputs
set_output_delay {*}$fab_ref -max $egress_budget $egress_outputs
set_output_delay {*}$fab_ref -min 0.0            $egress_outputs

# Scan chains
set_input_delay  {*}$pix_ref -max $pix_budget $pix_scan_in
set_input_delay  {*}$pix_ref -min 0.0         $pix_scan_in
set_output_delay {*}$pix_ref -max $pix_budget $pix_scan_out
set_output_delay {*}$pix_ref -min 0.0         $pix_scan_out
set_input_delay  {*}$fab_ref -max $fab_budget $fab_scan_in
set_input_delay  {*}$fab_ref -min 0.0         $fab_scan_in
set_output_delay {*}$fab_ref -max $fab_budget $fab_scan_out
set_output_delay {*}$fab_ref -min 0.0         $fab_scan_out

# Scan enable and reset bypass reach both domains
set_input_delay  {*}$pix_ref -max $pix_budget $test_inputs
set_input_delay  {*}$pix_ref -min 0.0         $test_inputs
set_input_delay  {*}$fab_ref -max $fab_budget $test_inputs -add_delay
set_input_delay  {*}$fab_ref -min 0.0         $test_inputs -add_delay

# The reference pin of each budget is the register nearest the mean
# arrival. Sign-off picks it at each corner alone on its parasitics, and
# the flow over all of its corners at once, reading these lines again once
# a stage's parasitics are loaded. Port hold in the flow then came within
# 4.4 ps of sign-off's on release 1.8's draws (run r167), which the layout's
# final hold floor covers, so the flow times port hold against the same
# minimum delays as sign-off.

# In the flow the two functional clocks differ, so the budget of scan_en to
# one clock would also be timed against the other clock's registers. Only
# the flow cuts these pairs. In shift both clocks run at one period.
if {$ofu_mode eq "flow"} {
    set_false_path -from [get_clocks clk_fab] -through [get_ports scan_en] -to [get_clocks clk_pix]
    set_false_path -from [get_clocks clk_pix] -through [get_ports scan_en] -to [get_clocks clk_fab]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous to every clock, so their pins have no input
# delay. Assertion is bounded, and removal is not timed because each release
# passes its domain's reset synchronizer. The bound is one clk_fab period at
# 60 fps. At 72 fps a clk_pix Gray pointer can change every 10.716 ns, so
# the bound is that period less the launch skew, 10.3 ns, for every crossing.
if {$ofu_grade eq "72fps"} {
    set crossing_bound 10.3
} else {
    set crossing_bound 11.1
}
set reset_ports [get_ports {rst_pix_n rst_fab_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Crossings between clk_pix and clk_fab
# ----------------------------------------------------------------------------

# Gray pointers and request and acknowledge flags enter two-flop
# synchronizers. The data pin of each first stage is bounded as the resets
# are, and hold is not timed because that stage may go metastable.
set sync_first [get_pins -hierarchical u_egress_fifo.u_sync_*.stage1*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_first
set_false_path -hold -to $sync_first

# The FIFO storage is written on clk_pix and read through the clk_fab
# multiplexer into the output register. The synchronized write pointer
# qualifies the read, so the entry is stable for at least one clk_fab period.
set fifo_storage [get_cells -hierarchical u_egress_fifo.g_entry*.word*]
set fifo_output  [get_cells -hierarchical u_egress_fifo.out_data*]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_storage -to $fifo_output
set_false_path -hold -from $fifo_storage -to $fifo_output

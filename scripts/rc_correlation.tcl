# ============================================================================
# rc_correlation.tcl         OpenRCX extraction of the routed block
# ============================================================================

foreach name {RC_LEFS RC_DEF RC_RULES RC_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "rc_correlation.tcl: $name is not set"
    }
}

foreach lef $::env(RC_LEFS) {
    read_lef $lef
}
read_def $::env(RC_DEF)

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)

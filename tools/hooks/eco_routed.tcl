# ============================================================================
# eco_routed.tcl             router's own repair rounds on extracted wires
# ============================================================================

# The router's repair_routed_timing extracts, repairs slew, load and setup,
# routes the changes and extracts again, and takes back a round that makes
# timing worse. Hold was repaired in the round before, so it is left out.
repair_routed_timing \
    -rounds       $::eco_routed_rounds \
    -setup_margin $::eco_setup_margin \
    -skip_hold \
    -extract_args [list -ext_model_file $::corner_rcx($::setup_corner)] \
    -design_args  [list -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin -case_ports] \
    -route_args   [list -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer]

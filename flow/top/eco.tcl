# ============================================================================
# eco.tcl : cell sizing on the routed fmb_top
# ============================================================================

source [file dirname [info script]]/../common.tcl

set ::clock_tree_built 1
load_stage 9_route $top_corners

read_extracted $top_corners 9_eco_extracted
report_slacks

# Sizes only, so that no new wire is drawn and the router mends only the nets
# whose cells changed size or moved
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $top_eco_setup_margin \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_remap -skip_buffer_removal
detailed_placement
global_route -end_incremental
route_in_detail 9_eco_drc.rpt

read_extracted $top_corners 9_eco_rerouted
report_slacks

# Fill
fill_and_save $top_fill_cells 9_eco

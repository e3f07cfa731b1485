# ============================================================================
# eco.tcl : cell sizing on the routed fmb_top
# ============================================================================

source [file dirname [info script]]/../common.tcl

set ::clock_tree_built 1
load_stage 9_route $top_corners

read_extracted $top_corners 9_eco_extracted
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Sizes only, so that no new wire is drawn and the router mends only the nets
# whose cells changed size or moved
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $top_eco_setup_margin \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_remap -skip_buffer_removal
detailed_placement
global_route -end_incremental
detailed_route \
  -output_drc           $level_dir/9_eco_drc.rpt \
  -bottom_routing_layer $routing_layer_min \
  -top_routing_layer    $routing_layer_max

read_extracted $top_corners 9_eco_rerouted
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Fill
filler_placement $top_fill_cells
global_connect
check_placement -verbose

check_antennas -report_file $level_dir/9_eco_antenna.rpt
detailed_route -check_only -output_drc $level_dir/9_eco_check.rpt

save_stage 9_eco

# ============================================================================
# route.tcl : detailed routing and fill of fmb_top
# ============================================================================

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/modes.tcl

set ::clock_tree_built 1
load_stage 8_global_route $top_corners

detailed_route \
  -output_drc           $level_dir/9_route_drc.rpt \
  -bottom_routing_layer $routing_layer_min \
  -top_routing_layer    $routing_layer_max

# Repair on extracted wires, which the estimates of global routing miss on
# the long wires along the bands
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup repair can leave a long wire behind a new buffer, so the slew and
# load repair runs again after it, ahead of hold
global_route -start_incremental
repair_design -slew_margin $top_slew_margin -cap_margin $top_cap_margin -max_wire_length $top_max_wire_length
repair_timing -setup -setup_margin $top_extracted_setup_margin
repair_design -slew_margin $top_slew_margin -cap_margin $top_cap_margin -max_wire_length $top_max_wire_length
repair_timing -hold  -hold_margin $top_hold_margin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The session is timed in shift mode from here on, so the figures below are
# those of shift
repair_shift_hold
detailed_placement
global_route -end_incremental
detailed_route \
  -output_drc           $level_dir/9_route_drc.rpt \
  -bottom_routing_layer $routing_layer_min \
  -top_routing_layer    $routing_layer_max
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Fill
filler_placement $top_fill_cells
global_connect
check_placement -verbose

check_antennas -report_file $level_dir/9_route_antenna.rpt
detailed_route -check_only -output_drc $level_dir/9_route_check.rpt

save_stage 9_route

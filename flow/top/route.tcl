# ============================================================================
# route.tcl : detailed routing and fill of fmb_top
# ============================================================================

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/modes.tcl

set ::clock_tree_built 1
load_stage 8_global_route $top_corners

route_in_detail 9_route_drc.rpt

# Repair on extracted wires, which the estimates of global routing miss on
# the long wires along the bands
read_extracted $top_corners 9_route_routed
report_slacks

# Setup repair can leave a long wire behind a new buffer, so the slew and
# load repair runs again after it, ahead of hold
global_route -start_incremental
repair_design -slew_margin $top_slew_margin -cap_margin $top_cap_margin -max_wire_length $top_max_wire_length
repair_timing -setup -setup_margin $top_extracted_setup_margin
repair_design -slew_margin $top_slew_margin -cap_margin $top_cap_margin -max_wire_length $top_max_wire_length
repair_timing -hold  -hold_margin $top_hold_margin
report_slacks

# The session is timed in shift mode from here on, so the figures below are
# those of shift
repair_shift_hold
detailed_placement
global_route -end_incremental
route_in_detail 9_route_drc.rpt
read_extracted $top_corners 9_route_repaired
report_slacks

# Fill
fill_and_save $top_fill_cells 9_route

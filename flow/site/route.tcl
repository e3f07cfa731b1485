# ============================================================================
# route.tcl : detailed routing and fill of fmb_site
# ============================================================================

source [file dirname [info script]]/../common.tcl

set ::clock_tree_built 1
load_stage 8_global_route $site_corners

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

route_in_detail 9_route_drc.rpt

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The estimates of global routing miss long nets that detour round the bank
# column. Sign-off takes 12 % more capacitance at the slow corner than this
# extraction, hence the margins.
read_extracted $site_corners 9_route_routed
report_slacks
global_route -start_incremental
repair_design -slew_margin $site_slew_margin -cap_margin $site_cap_margin
repair_timing -setup -setup_margin $site_extracted_setup_margin
repair_timing -hold  -hold_margin $site_hold_margin
detailed_placement
global_route -end_incremental

# The nets that repair touched
route_in_detail 9_route_drc.rpt
read_extracted $site_corners 9_route_repaired
report_slacks

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

# Plain fill cells only: the decap cells break Metal1 spacing beside wires
fill_and_save $site_fill_cells 9_route

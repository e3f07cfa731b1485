# ============================================================================
# final.tcl : final database, DEF, netlist and extracted timing of fmb_site
# ============================================================================

source [file dirname [info script]]/../common.tcl

set ::clock_tree_built 1
load_stage 9_route $site_corners

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage final
write_verilog -remove_cells $site_fill_cells $level_dir/final.v

# ----------------------------------------------------------------------------
# Figures on extracted wires
# ----------------------------------------------------------------------------

read_extracted $site_corners final_extracted
report_design_area
report_clock_latency -digits 3
report_slacks
report_tns -digits 3
foreach corner $site_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5
}
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

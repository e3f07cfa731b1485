# ============================================================================
# final.tcl : final database, DEF, netlist and extracted timing of fmb_top
# ============================================================================

source [file dirname [info script]]/../common.tcl

set ::clock_tree_built 1
load_stage 10_clock_pins $top_corners

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage final
write_verilog -remove_cells $top_fill_cells $level_dir/final.v

# ----------------------------------------------------------------------------
# Figures on extracted wires
# ----------------------------------------------------------------------------

read_extracted $top_corners final_extracted
report_design_area
report_clock_latency -digits 3
report_clock_skew -digits 3
report_slacks
report_tns -digits 3
foreach corner $top_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5
}
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Units held in regions
foreach group [[ord::get_db_block] getGroups] {
  set boxes [lmap inst [$group getInsts] {box_um [$inst getBBox]}]
  if {![llength $boxes]} {
    continue
  }
  puts [format "final: region %s, %d cells at x %.2f to %.2f um, y %.2f to %.2f um" [$group getName] [llength $boxes] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

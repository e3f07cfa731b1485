# ============================================================================
# final.tcl : eco1 site database from the spliced DEF
# ============================================================================

source [file dirname [info script]]/../../flow/common.tcl

set ::clock_tree_built 1
read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_libraries $site_corners
read_def $level_dir/eco1_spliced.def
read_constraints
limit_routing_layers

set block [ord::get_db_block]

# A DEF holds no dont_touch, so the spare cells that eco1 left get theirs back
set kept 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL" || ![string match eco1_* [$output getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "eco: $kept spare cells kept as dont_touch"

# ----------------------------------------------------------------------------
# Checks and the final database
# ----------------------------------------------------------------------------

check_placement -verbose
check_antennas -report_file $level_dir/eco1_antenna.rpt
detailed_route -check_only -output_drc $level_dir/eco1_check.rpt
save_stage final
write_verilog -remove_cells $site_fill_cells $level_dir/final.v

# ----------------------------------------------------------------------------
# Figures on extracted wires
# ----------------------------------------------------------------------------

extract_for_timing
report_design_area
report_slacks
report_tns -digits 3
foreach corner $site_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5
}
foreach pin {A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN} {
  foreach corner $site_corners {
    report_checks -path_delay min_max -scenes $corner -to [get_pins u_bank*.u_macro/$pin] \
      -format end -group_path_count 8
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

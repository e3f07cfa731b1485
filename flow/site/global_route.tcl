# ============================================================================
# global_route.tcl : global routing, repair and antennas of fmb_site
# ============================================================================

source [file dirname [info script]]/../common.tcl

set ::clock_tree_built 1
load_stage 7_cts $site_corners

# ----------------------------------------------------------------------------
# Diodes at the input pins
# ----------------------------------------------------------------------------

# The top's wire to an input pin ends on the gates behind it, and the abstract
# carries no antenna figures, so the top's check cannot see that charge. Each
# input takes a diode beside each gate that its pin drives.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $site_antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box  [[$iterm getInst] getBBox]
    set cell [odb::dbInst_create $block $diode pin_diode_$diodes]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr diodes
  }
}
global_connect
detailed_placement
puts "global route: $diodes diodes at input pins"

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

foreach {layers adjustment} $site_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route -congestion_report_file $level_dir/8_global_route_congestion.rpt

estimate_parasitics -global_routing
report_slacks

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $site_slew_margin -cap_margin $site_cap_margin
repair_timing -setup -setup_margin $site_route_setup_margin
repair_timing -hold  -hold_margin $site_hold_margin
detailed_placement
global_route -end_incremental

# Diodes where a gate would collect too much charge from long wires
estimate_parasitics -global_routing
repair_antennas $site_antenna_diode -ratio_margin $site_antenna_margin
global_connect
detailed_placement
check_placement -verbose
check_antennas

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_clock_latency -digits 3
report_slacks
report_tns -digits 3
foreach corner $site_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 8_global_route

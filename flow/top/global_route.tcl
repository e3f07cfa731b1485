# ============================================================================
# global_route.tcl : partition diodes, global routing and repair of fmb_top
# ============================================================================

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/modes.tcl

set ::clock_tree_built 1
load_stage 7_cts $top_corners

set block      [ord::get_db_block]
set db         [ord::get_db]
set partitions [lmap pattern $top_site_instances {instance_of $top_site_master $pattern}]

# ----------------------------------------------------------------------------
# Diodes at the partitions
# ----------------------------------------------------------------------------

# The router checks a partition's pins only by its abstract, and the kit's
# deck passes a gate whose driver only a higher metal joins. A diode
# therefore stands beside each partition input and beside each gate that a
# partition drives, placed before routing so that it costs no detailed route.
proc add_diode {net name x y} {
  global block db top_antenna_diode
  set diode [odb::dbInst_create $block [$db findMaster $top_antenna_diode] $name]
  [$diode findITerm A] connect $net
  $diode setLocation [to_dbu $x] [to_dbu $y]
  $diode setPlacementStatus PLACED
}

set diodes 0
foreach inst $partitions {
  set side_y [expr {[[$inst getBBox] yCenter]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin  [box_um [$iterm getBBox]]
    set name [$inst getName]_[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      set x [lindex $pin 0]
      set y [expr {[lindex $pin 1] < [to_um $side_y] ? [lindex $pin 1] - $top_diode_offset : [lindex $pin 3] + $top_diode_offset}]
      add_diode $net [string map {[ _ ] _} $name]_diode $x $y
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      set index 0
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal]} {
          continue
        }
        lassign [box_um [[$sink getInst] getBBox]] x y
        add_diode $net [string map {[ _ ] _} $name]_diode$index $x $y
        incr index
        incr diodes
      }
    }
  }
}
puts "global route: $diodes diodes at the partitions"

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# No capacity is held back on any layer: the bands fill well under half
# of their tracks, and the router closes them without it.
file delete $level_dir/8_global_route_congestion.rpt
global_route -verbose -congestion_report_file $level_dir/8_global_route_congestion.rpt

estimate_parasitics -global_routing
report_slacks

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# Repair works on estimates that foretell the extraction from the kit's
# rules. On the platform's wire values the weak drivers of the merge paths'
# long wires in the south band looked fast enough, and those paths lost up to
# 1.4 ns to the routed layout, which took up to 1,436 cells of repair after
# detailed routing.
forecast_extraction $platform_dir/rcx_patterns.rules
estimate_parasitics -global_routing
report_slacks

global_route -start_incremental
repair_design -slew_margin $top_strip_slew_margin -cap_margin $top_strip_cap_margin -max_wire_length $top_max_wire_length
repair_timing -setup -setup_margin $top_route_setup_margin
repair_timing -hold  -hold_margin $top_hold_margin
detailed_placement
global_route -end_incremental

# Diodes where a gate would collect too much charge from long wires
estimate_parasitics -global_routing
repair_antennas $top_antenna_diode -ratio_margin $top_antenna_margin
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
foreach corner $top_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_route -start_incremental
repair_shift_hold
detailed_placement
global_route -end_incremental

save_stage 8_global_route

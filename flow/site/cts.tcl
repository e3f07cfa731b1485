# ============================================================================
# cts.tcl : clock tree, timing repair and placement of fmb_site
# ============================================================================

source [file dirname [info script]]/../common.tcl

load_stage 6_place $site_corners
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Ungated nets of the register tree that drive leaf buffers, with room for
# one more load within the fanout limit. A leaf driven by an inverter is
# passed over, since its parent carries the clock inverted.
proc leaf_parents {} {
  global scan_twins site_cts_cluster_size
  set registers [dict values $scan_twins]
  set parents   {}
  foreach net [[ord::get_db_block] getNets] {
    set leaf 0
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [[[$sink getInst] getMaster] getName] in $registers} {
        set leaf 1
        break
      }
    }
    set driver [net_driver $net]
    if {!$leaf || $driver eq "NULL" || [string match *BTerm* $driver] || ![ungated_clock_net $net]} {
      continue
    }
    set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
    if {![get_property $cell is_buffer]} {
      continue
    }
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        set parent [$pin getNet]
      }
    }
    if {[$parent getITermCount] - 1 < $site_cts_cluster_size && $parent ni $parents} {
      lappend parents $parent
    }
  }
  return $parents
}

# The banks would otherwise get a tree of their own, clocked apart from the
# registers that feed them. Their clock pins leave the net while the register
# tree is built.
set bank_clock_pins [bank_clock_pins]
foreach iterm $bank_clock_pins {
  $iterm disconnect
}

clock_tree_synthesis \
  -sink_clustering_size $site_cts_cluster_size \
  {*}[clock_tree_limits $site_cts_max_slew $site_cts_max_skew]

# Each bank then takes a buffer of its own beside its clock pins, on the level
# of the leaf buffers, fed from the nearest net that feeds leaf buffers.
set parents [leaf_parents]
foreach bank [instances_of $bank_master] {
  set pins {}
  foreach iterm $bank_clock_pins {
    if {[$iterm getInst] eq $bank} {
      lappend pins $iterm
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest {}
  foreach net $parents {
    set box  [[[net_driver $net] getInst] getBBox]
    set span [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$nearest eq "" || $span < $nearest_span} {
      set nearest      $net
      set nearest_span $span
    }
  }
  set parents [lsearch -all -inline -not -exact $parents $nearest]
  foreach iterm $pins {
    $iterm connect $nearest
  }
  set load_pins [lmap iterm $pins {get_pins [$bank getName]/[[$iterm getMTerm] getName]}]
  set location  [list [to_um $pin_x] [to_um [expr {$pin_y + ($pin_y > [[$bank getBBox] yCenter] ? 1 : -1) * [to_dbu $site_halo_y]}]]]
  insert_buffer -buffer_cell $clock_buffer_master -load_pins $load_pins -location $location \
    -buffer_name [plain_name $bank]_clock -net_name [plain_name $bank]_clock
  puts [format "cts: %s clock from %s" [plain_name $bank] [$nearest getName]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Sign-off holds the slew at register clock pins at the typical corner
sharpen_clock_leaves $clock_leaf_slew_limit

# ----------------------------------------------------------------------------
# Port registers about their mean
# ----------------------------------------------------------------------------

# The top's partition paths count from the mean of these registers, and the
# skew across the levels holds the spread of both levels' registers on them.
# Port registers on a leaf of the free clock lie ahead of those behind the
# register-level gates. The early ones of each leaf take one delay buffer
# before their clock pins, the smallest that keeps the slew limit, pass by
# pass, until none lies further than the aim before the mean.
proc pins_centre {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [[database_pin $name] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [to_um [expr {$x / [llength $names]}]] [to_um [expr {$y / [llength $names]}]]]
}

set port_pins   [port_register_clock_pins $site_port_skip]
set port_delays 0
for {set pass 0} {$pass < $site_port_skew_passes} {incr pass} {
  set arrivals [pin_arrivals [get_pins $port_pins] slow]
  set mean     [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set early    {}
  dict for {name arrival} $arrivals {
    if {$mean - $arrival > $site_port_skew_aim} {
      dict lappend early [[[database_pin $name] getNet] getName] $name
    }
  }
  if {![dict size $early]} {
    break
  }
  dict for {net names} $early {
    set before [expr {$mean - [tcl::mathfunc::min {*}[lmap name $names {dict get $arrivals $name}]]}]
    foreach master $site_port_delay_cells {
      set added [insert_buffer -buffer_cell $master -load_pins [get_pins $names] -location [pins_centre $names] \
        -buffer_name clock_group_delay -net_name clock_group_delay]
      estimate_parasitics -placement
      if {[worst_slew [get_pins $names] slow] <= $clock_leaf_slew_limit} {
        puts [format "cts: %d port registers on %s %.3f ns before the mean of %.3f ns, delay %s" \
          [llength $names] $net $before $mean $master]
        incr port_delays
        break
      }
      remove_buffers [list [get_name $added]]
      estimate_parasitics -placement
    }
  }
}
set arrivals [pin_arrivals [get_pins $port_pins] slow]
set mean     [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "cts: %d port registers, %d delay buffers, %.3f to %+.3f ns about their mean of %.3f ns at slow" \
  [llength $port_pins] $port_delays [expr {[tcl::mathfunc::min {*}[dict values $arrivals]] - $mean}] \
  [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $mean}] $mean]
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 3
report_clock_latency -digits 3
report_slacks

repair_timing -setup -setup_margin $site_setup_margin
repair_timing -hold  -hold_margin $site_hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_skew -digits 3
report_clock_latency -digits 3
report_slacks
report_tns -digits 3
foreach corner $site_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 7_cts

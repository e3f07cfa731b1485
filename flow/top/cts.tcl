# ============================================================================
# cts.tcl : clock tree, timing repair and placement of fmb_top
# ============================================================================

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/modes.tcl

load_stage 6_place $top_corners
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The root gates stand beside the clock pin from the floorplan on. Behind
# each, the trunk to a partition's clock pin is balanced against the
# insertion delay that the partition's timing view gives that pin.
clock_tree_synthesis \
  -sink_clustering_size $top_cts_cluster_size \
  {*}[clock_tree_limits $top_cts_max_slew $top_cts_max_skew]

# Sign-off holds the slew at register clock pins at the typical corner. The
# leaves are sharpened first, so that the group below is measured on them.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
sharpen_clock_leaves $clock_leaf_slew_limit

# ----------------------------------------------------------------------------
# Partition path registers as one group
# ----------------------------------------------------------------------------

# The tree builder balances each branch behind the root gates on its own, so
# the top's registers on the partition paths would lie about 0.45 ns apart
# once routed. They are brought into one window as a group, measured on
# global routes. A late cluster gets a larger cell above it and an early one
# a smaller cell or a delay buffer, at the highest cell whose group
# registers all lie on that side of the window.
estimate_on_routes

set block      [ord::get_db_block]
set partitions [lmap pattern $top_site_instances {instance_of $top_site_master $pattern}]
set group {}
foreach inst $partitions {
  foreach pin [port_path_registers $inst [get_clocks $top_site_clock_pin] $top_site_clock_pin] {
    dict set group [get_full_name $pin] $pin
  }
}
set group    [dict values $group]
set arrivals [pin_arrivals $group slow]
puts [format "cts: %d registers on the partition paths spread %.3f ns at slow, %.3f ns at fast" \
  [llength $group] [arrival_spread $arrivals] [arrival_spread [pin_arrivals $group fast]]]

# Window that leaves the least outside it
set values [lsort -real [dict values $arrivals]]
set low    [lindex $values 0]
set least  inf
for {set start [lindex $values 0]} {$start + $top_clock_group_window <= [lindex $values end]} {set start [expr {$start + 0.005}]} {
  set excess [window_excess $arrivals $start [expr {$start + $top_clock_group_window}]]
  if {$excess < $least} {
    set least $excess
    set low   $start
  }
}
set high [expr {$low + $top_clock_group_window}]

# Cells above a partition's clock pin would move the partition as well.
# Those above a port register stay too, because the port budgets and
# sign-off's clocks check count from these registers.
set held  {}
set fixed {}
foreach name [port_register_clock_pins $top_clock_group_port_skip] {
  dict set fixed $name 1
}
foreach name [concat [lmap inst $partitions {expr {"[$inst getName]/$top_site_clock_pin"}}] [dict keys $fixed]] {
  foreach cell [clock_cells_above $name] {
    dict set held [$cell getName] 1
  }
}

set resized 0
set delays  0
global_route -start_incremental
for {set pass 0} {$pass < $top_clock_group_passes} {incr pass} {
  # Group registers below each tree cell, and each leaf cluster's distance
  # outside the window
  set below    {}
  set clusters {}
  dict for {name arrival} $arrivals {
    set cells [clock_cells_above $name]
    foreach cell $cells {
      dict lappend below [$cell getName] $name
    }
    set leaf [[lindex $cells 0] getName]
    foreach side {early late} distance [list [expr {$low - $arrival}] [expr {$arrival - $high}]] {
      if {$distance > 0 && (![dict exists $clusters $leaf $side] || [dict get $clusters $leaf $side] < $distance)} {
        dict set clusters $leaf $side $distance
      }
    }
  }
  set order {}
  dict for {leaf sides} $clusters {
    if {[dict size $sides] == 1} {
      lappend order [list $leaf {*}$sides]
    } else {
      lappend order [list $leaf split [dict get $sides early]]
    }
  }

  set changed 0
  foreach cluster [lsort -real -decreasing -index 2 $order] {
    lassign $cluster leaf side

    # A leaf with group registers on both sides of the window can still take
    # a delay buffer before its early ones alone
    if {$side eq "split"} {
      set own [lmap name [dict get $below $leaf] {
        expr {[dict exists $fixed $name] || [dict get $arrivals $name] >= $low ? [continue] : $name}
      }]
      if {![llength $own]} {
        continue
      }
      set trials [lmap master $top_clock_group_split_delays {list split [$block findInst $leaf] $master [get_pins $own]}]
    } else {
      set outside [lmap name [dict get $below $leaf] {
        set arrival [dict get $arrivals $name]
        expr {$side eq "early" ? $arrival < $low : $arrival > $high}
      }]
      if {1 ni $outside} {
        continue
      }

      # Cells that may change, highest first. A cell whose branch holds few
      # group registers among many others would move those others for little.
      set cells {}
      foreach cell [clock_cells_above [lindex [dict get $below $leaf] 0]] {
        set name [$cell getName]
        if {[dict exists $held $name] || [$cell isDoNotTouch] ||
            [llength [dict get $below $name]] < $top_clock_group_share * [llength [clock_sinks_below $cell]]} {
          break
        }
        set apart 0
        foreach pin [dict get $below $name] {
          set arrival [dict get $arrivals $pin]
          set apart [expr {$apart || ($side eq "early" ? $arrival >= $low : $arrival <= $high)}]
        }
        if {$apart} {
          break
        }
        set cells [linsert $cells 0 $cell]
      }
      set trials {}
      foreach cell $cells {
        set size [tree_cell_size $cell [expr {$side eq "early" ? -1 : 1}] $top_clock_group_sizes]
        if {$size ne ""} {
          lappend trials [list resize $cell $size [cell_loads $cell]]
        }
      }

      # An early cluster may also take a delay buffer before a cell, or before
      # its own group registers alone where its leaf also drives others
      if {$side eq "early"} {
        foreach cell $cells {
          set input [clock_input $cell]
          lappend trials [list delay $cell $top_clock_group_delay [get_pins [$cell getName]/[[$input getMTerm] getName]]]
        }
        set own [lmap name [dict get $below $leaf] {expr {[dict exists $fixed $name] ? [continue] : $name}}]
        foreach master [expr {[llength $own] ? $top_clock_group_split_delays : {}}] {
          lappend trials [list split [$block findInst $leaf] $master [get_pins $own]]
        }
      }
    }

    # The first trial stands that brings the clusters nearer the window,
    # widens the group no further and keeps the edge at the cell's loads
    # within the slew limit of the clock leaves
    set before [window_excess $arrivals $low $high]
    foreach trial $trials {
      lassign $trial kind cell master loads
      set name [$cell getName]
      set slew [worst_slew $loads slow]
      if {$kind eq "resize"} {
        set former [[$cell getMaster] getName]
        replace_cell $name $master
        set changed_cell $cell
      } else {
        set points [lmap pin $loads {lrange [[database_pin [get_full_name $pin]] getAvgXY] 1 2}]
        set location [list [to_um [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]] \
                           [to_um [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]]
        set added [insert_buffer -buffer_cell $master -load_pins $loads -location $location \
          -buffer_name $top_clock_group_delay_name -net_name $top_clock_group_delay_name]
        set changed_cell [$block findInst [get_name $added]]
        global_route -end_incremental
        global_route -start_incremental
      }
      estimate_parasitics -global_routing
      set trial_arrivals [pin_arrivals $group slow]
      set trial_slew [worst_slew [cell_loads $changed_cell] slow]
      # Splitting a leaf's early registers off leaves its late ones on the
      # leaf, which the sum of excess by leaf counts twice, so a split also
      # stands where it narrows the group
      set nearer [expr {[window_excess $trial_arrivals $low $high] < $before - 0.002 ||
        ($kind eq "split" && [arrival_spread $trial_arrivals] < [arrival_spread $arrivals] - 0.002)}]
      if {$nearer &&
          [arrival_spread $trial_arrivals] < [arrival_spread $arrivals] + 0.002 &&
          $trial_slew <= max($clock_leaf_slew_limit, $slew)} {
        puts [format "cts: %s %s %s, %d group registers below, %.3f ns outside the window, was %.3f" \
          $kind $name $master [llength [dict get $below $name]] [window_excess $trial_arrivals $low $high] $before]
        set arrivals $trial_arrivals
        if {$kind eq "resize"} {
          incr resized
        } else {
          incr delays
        }
        incr changed
        break
      }
      if {$kind eq "resize"} {
        replace_cell $name $former
      } else {
        remove_buffers [list [get_name $added]]
        global_route -end_incremental
        global_route -start_incremental
      }
      estimate_parasitics -global_routing
    }
  }
  if {!$changed} {
    break
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "cts: window %.3f to %.3f ns, %d cells resized, %d delay buffers, registers spread %.3f ns at slow, %.3f ns at fast" \
  $low $high $resized $delays [arrival_spread [pin_arrivals $group slow]] [arrival_spread [pin_arrivals $group fast]]]

# ----------------------------------------------------------------------------
# Port registers about their mean
# ----------------------------------------------------------------------------

# Sign-off holds each port register of the core clock within 0.5 ns of their
# mean. One on a short branch of the free clock among the gated ones can lie
# further out, and the group step holds the cells above it. It takes a delay
# buffer before its own clock pin, pass by pass, until it lies within the
# aim, which keeps 0.1 ns for routing.
set core_clock_pins {}
foreach pin [all_registers -clock [get_clocks $top_site_clock_pin] -clock_pins] {
  dict set core_clock_pins [get_full_name $pin] 1
}
set port_registers {}
foreach name [port_register_clock_pins $top_clock_group_port_skip] {
  if {[dict exists $core_clock_pins $name]} {
    lappend port_registers $name
  }
}
set port_delays 0
global_route -start_incremental
for {set pass 0} {$pass < $top_port_skew_passes} {incr pass} {
  set arrivals [pin_arrivals [get_pins $port_registers] slow]
  set mean     [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set early    {}
  dict for {name arrival} $arrivals {
    if {$mean - $arrival > $top_port_skew_aim} {
      lappend early $name
    }
  }
  if {![llength $early]} {
    break
  }
  foreach name $early {
    set point [lrange [[database_pin $name] getAvgXY] 1 2]
    foreach master $top_clock_group_split_delays {
      set added [insert_buffer -buffer_cell $master -load_pins [get_pins $name] \
        -location [list [to_um [lindex $point 0]] [to_um [lindex $point 1]]] \
        -buffer_name clock_port_delay -net_name clock_port_delay]
      global_route -end_incremental
      global_route -start_incremental
      estimate_parasitics -global_routing
      if {[worst_slew [get_pins $name] slow] <= $clock_leaf_slew_limit} {
        puts [format "cts: port register %s %.3f ns before the mean of %.3f ns, delay %s" $name [expr {$mean - [dict get $arrivals $name]}] $mean $master]
        incr port_delays
        break
      }
      remove_buffers [list [get_name $added]]
      global_route -end_incremental
      global_route -start_incremental
      estimate_parasitics -global_routing
    }
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
set arrivals [pin_arrivals [get_pins $port_registers] slow]
set mean     [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "cts: %d port registers of the core clock, %d delay buffers, farthest %.3f ns from their mean at slow" \
  [llength $port_registers] $port_delays \
  [tcl::mathfunc::max {*}[lmap value [dict values $arrivals] {expr {abs($value - $mean)}}]]]

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The tree builder meets a partition's clock pin at the latest insertion delay
# of its view, so the partition's flops run ahead of the top's. Buffers before
# each pin bring the partition's flops, at the mean insertion delay that the
# partition's slow view gives at the pin's slew, to the mean arrival of the
# top's registers on its port paths. They are measured on the same
# estimate as the group, since the estimate from placement alone put the
# partitions 0.1 to 0.15 ns early against the group.
set insertion [dict get [site_insertion_tables slow] slow]
global_route -start_incremental
foreach inst $partitions {
  set target [mean_arrival [port_path_registers $inst [get_clocks $top_site_clock_pin]] slow]
  set pin [get_pins [$inst getName]/$top_site_clock_pin]
  for {set added 0} {$added < $top_site_clock_buffers} {incr added} {
    set latency [expr {[mean_arrival $pin slow] + [insertion_at $insertion [pin_slew $pin slow]]}]
    if {$target - $latency < $top_site_clock_step / 2} {
      break
    }
    set location [lmap value [lrange [[$inst findITerm $top_site_clock_pin] getAvgXY] 1 2] {to_um $value}]
    insert_buffer -buffer_cell $top_site_clock_buffer -load_pins [list $pin] -location $location \
      -buffer_name $top_site_clock_buffer_name -net_name $top_site_clock_buffer_name
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  }
  puts [format "cts: %s at %.3f ns, aim %.3f ns, %d buffers" [get_full_name $pin] \
    [expr {[mean_arrival $pin slow] + [insertion_at $insertion [pin_slew $pin slow]]}] $target $added]
}
global_route -end_incremental
read_constraints
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

report_clock_skew -digits 3
report_clock_latency -digits 3
report_slacks

repair_timing -setup -setup_margin $top_setup_margin
repair_timing -hold  -hold_margin $top_hold_margin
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
foreach corner $top_corners {
  foreach inst [lmap pattern $top_site_instances {instance_of $top_site_master $pattern}] {
    report_checks -path_delay max -scenes $corner -through [get_pins [$inst getName]/$top_site_clock_pin] \
      -format full_clock_expanded -digits 3 -group_path_count 1
  }
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

repair_shift_hold
detailed_placement

save_stage 7_cts

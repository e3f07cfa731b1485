# ============================================================================
# reset_bound_session.tcl : rst_n to each ready at one level and corner
# ============================================================================

set flat_design_only 1
source [file dirname [info script]]/flat_session.tcl

set reset [get_ports rst_n]
set readies [get_ports [expr {$top eq "fmb_top" ? "fail*_ready" : "in_ready"}]]

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# The assertion reaches each ready by two routes: through the synchronizer's
# clear and the ready register's own, and straight through the gate that
# rst_n holds at the pin. The pin falls with the earlier of the two, so each
# is timed alone: the timer leaves the set and clear arcs out unless told,
# which times the straight route, and with them the register route. The
# bound is a delay, so the reset pin loses its constraints here (the release
# bound of one core period and the cut hold relation).
unset_path_exceptions -from $reset

set async {}
foreach pin [all_registers -async_pins] {
  dict set async [get_full_name $pin] 1
}

# Arrival at the ready less that at the reset pin, the number of points and
# the clear arcs passed, on one route's worst path
proc route_bound {reset ready delay} {
  global async
  set end [lindex [find_timing_paths -fall_from $reset -to $ready -path_delay $delay -unconstrained] 0]
  if {$end eq ""} {
    return {}
  }
  set points [get_property $end points]
  set start  [get_property [lindex $points 0] arrival]
  set finish [get_property [lindex $points end] arrival]
  set clears {}
  foreach point [lrange $points 0 end-1] next [lrange $points 1 end] {
    set pin [get_property $point pin]
    set out [get_property $next pin]
    if {[dict exists $async [get_full_name $pin]] && [get_property $pin instance] eq [get_property $out instance]} {
      lappend clears "[get_full_name [$pin instance]] [get_property [get_property $pin liberty_port] name]->[get_property [get_property $out liberty_port] name]"
    }
  }
  return [list [expr {$finish - $start}] [llength $points] $clears]
}

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------

# The assertion falls at the pin. Each bound runs from the arrival at the
# reset pin to the arrival at the ready pin, so neither the input delay of
# the partition's constraints nor the driving cell counts in it. The route
# that gives the bound is the one whose worst path is the shorter.
set result [dict create level $top sites $sites unannotated $unannotated ports {}]
foreach ready $readies {
  set name [get_full_name $ready]
  foreach delay {max min} {
    set routes {}
    set found 0
    foreach {route enabled} {gate 0 register 1} {
      set ::sta_preset_clear_arcs_enabled $enabled
      set bound [route_bound $reset $ready $delay]
      incr found [expr {[llength $bound] > 0}]
      if {[llength $bound] && ($route eq "gate" || [llength [lindex $bound 2]])} {
        lappend routes [concat $bound $route]
      }
    }
    dict set result ports $name $delay [lindex [lsort -real -index 0 $routes] 0]
    dict set result routes $name $delay $routes
    dict set result reported $name $delay $found
  }
}
set ::sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Every path cell by cell, the longest first
set order {}
dict for {name sides} [dict get $result ports] {
  set bound [lindex [dict get $sides max] 0]
  lappend order [list [expr {$bound eq "" ? 0.0 : $bound}] $name]
}
set paths $folder/${top}_$corner.rpt
close [open $paths w]
foreach entry [lsort -real -decreasing -index 0 $order] {
  foreach {route enabled} {gate 0 register 1} {
    set ::sta_preset_clear_arcs_enabled $enabled
    foreach delay {max min} {
      report_checks -fall_from $reset -to [get_ports [lindex $entry 1]] -path_delay $delay -unconstrained \
        -format full -fields {input_pin slew capacitance} -digits 3 >> $paths
    }
  }
}

set file [open $folder/${top}_$corner.result w]
puts $file $result
close $file

# ============================================================================
# reset_bound_session.tcl : rst_n to each ready at one level and corner
# ============================================================================

set flat_design_only 1
source [file dirname [info script]]/flat_session.tcl

set reset [get_ports rst_n]
set readies [get_ports [expr {$top eq "fmb_top" ? "fail*_ready" : "in_ready"}]]

# ----------------------------------------------------------------------------
# Clear arcs
# ----------------------------------------------------------------------------

# The timer leaves the set and clear arcs of the registers out unless told,
# and the reset's assertion reaches each ready only through two of them: the
# synchronizer's clear and the ready register's own. The bound is a delay,
# so the reset pin loses its constraints here (the release bound of one core
# period and the cut hold relation).
set ::sta_preset_clear_arcs_enabled 1
unset_path_exceptions -from $reset

set async {}
foreach pin [all_registers -async_pins] {
  dict set async [get_full_name $pin] 1
}

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------

# The assertion falls at the pin. Each bound runs from the arrival at the
# reset pin to the arrival at the ready pin, so neither the input delay of
# the partition's constraints nor the driving cell counts in it. The clear
# arcs on each path are listed by their register.
set result [dict create level $top sites $sites unannotated $unannotated ports {}]
foreach ready $readies {
  set name [get_full_name $ready]
  foreach delay {max min} {
    set end [lindex [find_timing_paths -fall_from $reset -to $ready -path_delay $delay -unconstrained] 0]
    if {$end eq ""} {
      dict set result ports $name $delay {}
      continue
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
    dict set result ports $name $delay [list [expr {$finish - $start}] [llength $points] $clears]
  }
}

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
  foreach delay {max min} {
    report_checks -fall_from $reset -to [get_ports [lindex $entry 1]] -path_delay $delay -unconstrained \
      -format full -fields {input_pin slew capacitance} -digits 3 >> $paths
  }
}

set file [open $folder/${top}_$corner.result w]
puts $file $result
close $file

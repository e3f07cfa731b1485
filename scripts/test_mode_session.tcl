# ============================================================================
# test_mode_session.tcl : test_mode tree timed flat at one corner
# ============================================================================

# The flat design in shift mode, whose three clocks run in phase at 25 MHz
set flat_design_only 1
source [file dirname [info script]]/flat_session.tcl

set port [get_ports test_mode]

# Role of a timing edge, the last words of its name (FROM -> TO ROLE)
proc edge_role {edge} {
  set name [get_property $edge full_name]
  if {![regexp {^\S+ -> \S+ (.+)$} $name -> role]} {
    error "test_mode_session.tcl: unparsed timing edge '$name'"
  }
  return $role
}

# ----------------------------------------------------------------------------
# Change window
# ----------------------------------------------------------------------------

# test_mode changes inside the window after the common rising edge, counted
# at the port where the tester drives it, so the delay carries no clock
# latency.
lassign $::env(TEST_MODE_WINDOW) early late
unset_case_analysis $port
set_input_delay -clock clk -min $early $port
set_input_delay -clock clk -max $late  $port

# rst_n is held low while test_mode changes. The constant stops at the reset
# synchronizer and at the reset bypass, whose other input is the
# synchronizer's output, so every path from test_mode stays timed: the clock
# gates, the banks, the upload domain and the reset pins themselves. No
# check is waived because a register is in reset.
set_case_analysis 0 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Pins that test_mode reaches
# ----------------------------------------------------------------------------

# The walk follows wires and combinational arcs over both levels, and
# latches' data arcs as the timer does. Set and clear arcs are left out, as
# the timer leaves them out: with rst_n low the bypass passes a low level
# from either input. A register's clock pin that test_mode reaches has no
# check of its own, so it is listed as a fault.
set seen       [dict create [get_full_name $port] 1]
set queue      [list $port]
set reached    [list $port]
set onward     {}
set clock_pins {}
while {[llength $queue]} {
  set queue [lassign $queue pin]
  foreach edge [get_timing_edges -from $pin] {
    set to   [get_property $edge to_pin]
    set name [get_full_name $to]
    set role [edge_role $edge]
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      dict set clock_pins [get_full_name $pin] 1
    }
    if {$role ni {wire combinational "Latch D to Q"}} {
      continue
    }
    dict set onward [get_full_name $pin] 1
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    lappend queue $to
    lappend reached $to
  }
}

# Endpoints: pins with a setup, hold, recovery or removal check, and output
# ports, each sorted into a kind for the table. An input that leads nowhere
# and has no check is unconstrained, but for antenna diodes, which have no
# output, and the banks' A_BIST_EN. The kit's Liberty gives that pin no
# check at all. Its change needs no operation in the cycle before and
# after, and with rst_n low the BIST engines are in reset, so the pin stays
# low whatever test_mode does.
set gate_masters  [list $clock_gate_master sg13g2_lgcp_1]
set unchecked_ok  [list $bank_master/A_BIST_EN]
set endpoints     {}
set unchecked     {}
set dead_ends     {}
foreach pin $reached {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    if {[get_property $pin direction] eq "output"} {
      dict set endpoints $name port
    }
    continue
  }
  set checks {}
  foreach edge [get_timing_edges -to $pin] {
    set role [edge_role $edge]
    if {$role in {setup hold recovery removal}} {
      lappend checks $role
    }
  }
  set master [get_property [$pin instance] ref_name]
  if {![llength $checks]} {
    if {[get_property $pin direction] ne "input" || [dict exists $onward $name] || [dict exists $clock_pins $name]} {
      continue
    }
    if {![llength [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]]} {
      continue
    }
    if {"$master/[get_property [get_property $pin liberty_port] name]" in $unchecked_ok} {
      lappend unchecked $name
    } else {
      lappend dead_ends $name
    }
    continue
  }
  if {$master in $gate_masters} {
    set kind gate
  } elseif {$master eq $bank_master} {
    set kind bank
  } elseif {"recovery" in $checks} {
    set kind reset
  } else {
    set kind data
  }
  dict set endpoints $name $kind
}

# ----------------------------------------------------------------------------
# Paths from test_mode
# ----------------------------------------------------------------------------

# The worst path to each endpoint at setup and at hold, clock gating,
# recovery and removal checks included. An endpoint that the walk found
# without a timed path of either kind, or a path that the timer finds but
# cannot check, is unconstrained.
set result [dict create sites $sites unannotated $unannotated clock_pins [dict keys $clock_pins] \
              unchecked $unchecked failing {}]
set unconstrained {}
foreach name $dead_ends {
  dict set unconstrained $name 1
}
foreach {side delay} {setup max hold min} {
  set timed {}
  set worst {}
  foreach end [find_timing_paths -from $port -path_delay $delay -unconstrained \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set name  [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[$end is_unconstrained] || ![string is double -strict $slack] || abs($slack) > 1e6} {
      dict set unconstrained $name 1
      continue
    }
    dict set timed $name 1
    if {![dict exists $endpoints $name]} {
      dict set endpoints $name other
    }
    set kind  [dict get $endpoints $name]
    # A falling capture edge is marked as the reports mark it (tck')
    set clock -
    if {[get_property $end endpoint_clock] ne ""} {
      set clock [get_name [get_property $end endpoint_clock]]
      if {[[$end target_clk_edge] transition] eq "v"} {
        append clock '
      }
    }
    set entry [list $slack $name $clock]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind $entry
    }
    if {$slack < 0} {
      dict lappend result failing [list $side {*}$entry]
    }
  }
  dict for {name kind} $endpoints {
    if {![dict exists $timed $name]} {
      dict set unconstrained $name 1
    }
  }
  dict set result worst_$side $worst
  dict set result $side [lindex [lsort -real -index 0 [dict values $worst]] 0]
}
dict set result endpoints [dict size $endpoints]
dict set result unconstrained [dict keys $unconstrained]

set counts {}
dict for {name kind} $endpoints {
  dict incr counts $kind
}
dict set result kinds $counts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The worst path of each kind at setup and at hold, clocks expanded
set paths $folder/$corner.rpt
close [open $paths w]
foreach {side delay} {setup max hold min} {
  dict for {kind entry} [dict get $result worst_$side] {
    set name [lindex $entry 1]
    set to [get_pins -quiet $name]
    if {$to eq ""} {
      set to [get_ports $name]
    }
    report_checks -from $port -to $to -path_delay $delay \
      -format full_clock_expanded -fields input_pin -digits 3 >> $paths
  }
}

set file [open $folder/$corner.result w]
puts $file $result
close $file

# ============================================================================
# test_mode_timing.tcl : routed test_mode tree against its change window
# ============================================================================

set_thread_count $::env(FLAT_THREADS)

set folder  $::env(FLAT_DIR)
set corners $::env(FLAT_CORNERS)
set session [file dirname [info script]]/test_mode_session.tcl
source [file dirname [info script]]/report_table.tcl
source [file dirname [info script]]/flat_inputs.tcl
set failures {}

lassign $::env(TEST_MODE_WINDOW) early late
set lines [list "Timing of the test_mode tree, flat over fmb_top with its partitions, slack and times in ns" ""]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

copy_flat_inputs $folder {fmb_site fmb_top} $corners
foreach sdc $::env(FLAT_SDC) {
  if {![file isfile $sdc]} {
    lappend failures "missing $sdc"
  }
}
if {[llength $failures]} {
  finish "test_mode timing" $::env(TEST_MODE_TABLE)
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One session a corner, in shift mode, whose clocks all run at 40 ns in phase
set ::env(FLAT_MODE) shift
foreach corner $corners {
  set start [clock seconds]
  set ::env(FLAT_CORNER) $corner
  if {[catch {exec {*}$::env(FLAT_RUN) $session >& $folder/$corner.log}] || ![file isfile $folder/$corner.result]} {
    lappend failures "$corner: the session did not finish, see $folder/$corner.log"
    continue
  }
  set file [open $folder/$corner.result r]
  set results($corner) [read $file]
  close $file
  puts "$corner: [expr {[clock seconds] - $start}] s"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Worst setup and hold over every endpoint, with the window that would just
# meet both: the input delay moves every arrival alike, so the latest change
# is the window's end plus the setup slack, and the earliest its start less
# the hold slack.
lappend lines [format "test_mode changes %.3f to %.3f ns after the common rising edge of clk, up_clk and tck (40 ns), rst_n low" $early $late]
lappend lines "Worst slack from test_mode, with its endpoint and capture clock (' a falling edge), and the window that every check meets"
lappend lines [format "%-6s %9s %8s  %-42s %8s  %-42s %15s" corner endpoints setup endpoint hold endpoint "window met"]
set open  {}
set close {}
foreach corner $corners {
  if {![info exists results($corner)]} {
    lappend lines [format "%-6s %9s" $corner "no result"]
    continue
  }
  set result $results($corner)
  set row [format "%-6s %9d" $corner [dict get $result endpoints]]
  set met {}
  foreach side {setup hold} {
    set worst [dict get $result $side]
    if {![llength $worst]} {
      append row [format " %8s  %-42s" - -]
      lappend failures "$corner: no $side path from test_mode"
      continue
    }
    lassign $worst slack name clock
    append row [format " %8.3f  %-42s" $slack "$name ($clock)"]
    lappend met $slack
  }
  if {[llength $met] == 2} {
    lassign $met setup hold
    lappend open  [expr {$early - $hold}]
    lappend close [expr {$late + $setup}]
    append row [format " %15s" [format "%.3f-%.3f" [lindex $open end] [lindex $close end]]]
  }
  lappend lines $row
}
if {[llength $open] && [llength $open] == [llength $corners]} {
  set first [tcl::mathfunc::max {*}$open]
  set last  [tcl::mathfunc::min {*}$close]
  if {$first <= $last} {
    lappend lines [format "Window that every check meets at every corner: %.3f to %.3f ns after the rising edge" $first $last]
  } else {
    lappend lines [format "No window meets every check at every corner (%.3f > %.3f)" $first $last]
  }
}

# Endpoints by kind: clock gates' enables, reset pins, banks' pins, other
# register data pins and output ports
lappend lines "" "Endpoints by kind, with the worst setup and hold slack of each"
lappend lines [format "%-6s %-6s %6s %8s %8s" corner kind count setup hold]
foreach corner $corners {
  if {![info exists results($corner)]} {
    continue
  }
  set result $results($corner)
  dict for {kind count} [dict get $result kinds] {
    set row [format "%-6s %-6s %6d" $corner $kind $count]
    foreach side {setup hold} {
      set worst [dict get $result worst_$side]
      set slack {}
      if {[dict exists $worst $kind]} {
        set slack [lindex [dict get $worst $kind] 0]
      }
      append row [format " %8s" [figure $slack]]
    }
    lappend lines $row
  }
}

# Reached pins that the library gives no check, with the reason in the
# session script
foreach corner $corners {
  if {[info exists results($corner)] && [llength [dict get $results($corner) unchecked]]} {
    set unchecked [dict get $results($corner) unchecked]
    lappend lines "$corner: [llength $unchecked] pin(s) without a check in the library, held still by the reset: first [join [lrange $unchecked 0 1] ", "]"
  }
}
lappend lines "" "Paths in full: $folder/CORNER.rpt" ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach corner $corners {
  if {![info exists results($corner)]} {
    continue
  }
  set result $results($corner)
  if {[dict get $result endpoints] == 0} {
    lappend failures "$corner: test_mode reaches no endpoint"
  }
  foreach side {setup hold} {
    set failing [lsearch -all -inline -exact -index 0 [dict get $result failing] $side]
    if {[llength $failing]} {
      lassign [dict get $result $side] slack name clock
      lappend failures [format "%s: %s slack %.3f ns at %s (%s), %d endpoint(s) failing" \
        $corner $side $slack $name $clock [llength $failing]]
    }
  }
  set unconstrained [dict get $result unconstrained]
  if {[llength $unconstrained]} {
    lappend failures "$corner: [llength $unconstrained] endpoint(s) reached from test_mode unconstrained, first [join [lrange $unconstrained 0 4] ", "]"
  }
  set clock_pins [dict get $result clock_pins]
  if {[llength $clock_pins]} {
    lappend failures "$corner: test_mode reaches [llength $clock_pins] register clock pin(s), first [join [lrange $clock_pins 0 4] ", "]"
  }
  set unannotated [dict get $result unannotated]
  if {[llength $unannotated]} {
    lappend failures "$corner: [llength $unannotated] driver(s) without parasitics, first [join [lrange $unannotated 0 4] ", "]"
  }
  if {[llength [dict get $result sites]] != 4} {
    lappend failures "$corner: [llength [dict get $result sites]] partition instance(s) found, not 4"
  }

  # One full path for each kind at setup and at hold
  set expected [expr {[dict size [dict get $result worst_setup]] + [dict size [dict get $result worst_hold]]}]
  set reported 0
  if {[file isfile $folder/$corner.rpt]} {
    set file [open $folder/$corner.rpt r]
    set reported [regexp -all -line {^\s*-?[\d.]+\s+slack \((MET|VIOLATED)\)} [read $file]]
    close $file
  }
  if {$reported != $expected} {
    lappend failures "$corner: $folder/$corner.rpt holds $reported path(s), not $expected"
  }
}

finish "test_mode timing" $::env(TEST_MODE_TABLE)

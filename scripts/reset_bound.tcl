# ============================================================================
# reset_bound.tcl : routed bound from rst_n to each ready
# ============================================================================

set_thread_count $::env(FLAT_THREADS)

set folder  $::env(FLAT_DIR)
set limit   $::env(RESET_BOUND_LIMIT)
set session [file dirname [info script]]/reset_bound_session.tcl
source [file dirname [info script]]/report_table.tcl
source [file dirname [info script]]/flat_inputs.tcl
set failures {}

set lines [list "Bound from the assertion of rst_n to each ready, clear-to-output arcs timed, in ns" ""]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The top with its partitions, and the partition alone, each on its own
# sign-off parasitics and constraints in the functional mode. The longest
# bound is that of the slow corner, the shortest that of the fast one.
set levels  {fmb_top fmb_site}
set corners {slow fast}
set ports   {fmb_top {fail0_ready fail1_ready fail2_ready fail3_ready} fmb_site in_ready}
set sides   {slow max fast min}

copy_flat_inputs $folder {fmb_site fmb_top} $corners
foreach level $levels {
  set sdc($level) [file normalize [file dirname [info script]]/../constraints/$level.sdc]
  if {![file isfile $sdc($level)]} {
    lappend failures "missing $sdc($level)"
  }
}
if {[llength $failures]} {
  finish "reset bound" $::env(RESET_BOUND_TABLE)
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

set ::env(FLAT_MODE) func
foreach level $levels {
  foreach corner $corners {
    set run ${level}_$corner
    set start [clock seconds]
    set ::env(FLAT_LEVEL)  $level
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_SDC)    $sdc($level)
    if {[catch {exec {*}$::env(FLAT_RUN) $session >& $folder/$run.log}] || ![file isfile $folder/$run.result]} {
      lappend failures "$level $corner: the session did not finish, see $folder/$run.log"
      continue
    }
    set file [open $folder/$run.result r]
    set results($run) [read $file]
    close $file
    puts "$level $corner: [expr {[clock seconds] - $start}] s"
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Each bound runs from the falling edge at the rst_n pin to the edge at the
# ready pin, with the sign-off derates, by the route that falls first: the
# gate that rst_n holds at the pin, or the clear arcs of the registers. The
# register route's figure at slow is given beside it.
lappend lines [format "%-9s %-12s %9s %9s  %-9s %9s  %s" level ready "max slow" "min fast" route register "clear arcs on the register route"]
set longest {}
foreach level $levels {
  foreach port [dict get $ports $level] {
    set row [format "%-9s %-12s" $level $port]
    set clears {}
    set route -
    set register -
    foreach {corner delay} $sides {
      set run ${level}_$corner
      if {![info exists results($run)] || ![dict exists $results($run) ports $port $delay]} {
        append row [format " %9s" -]
        lappend failures "$level $corner: no result for $port"
        continue
      }
      set entry [dict get $results($run) ports $port $delay]
      if {![llength $entry]} {
        append row [format " %9s" -]
        lappend failures "$level $corner: no $delay path from the fall of rst_n to $port"
        continue
      }
      lassign $entry bound count arcs kind
      append row [format " %9.3f" $bound]
      if {$delay eq "max"} {
        set route $kind
        foreach other [dict get $results($run) routes $port $delay] {
          if {[lindex $other 3] eq "register"} {
            set register [format %.3f [lindex $other 0]]
            set clears [lindex $other 2]
          }
        }
        if {$level eq "fmb_top" && (![llength $longest] || $bound > [lindex $longest 0])} {
          set longest [list $bound $port]
        }
        if {$level eq "fmb_top" && $limit ne "" && $bound > $limit} {
          lappend failures [format "%s: the bound %.3f ns at slow exceeds the limit of %.3f ns" $port $bound $limit]
        }
      }
    }
    lappend lines [format "%s  %-9s %9s  %s" $row $route $register [join $clears {, }]]
  }
}
lappend lines "" [expr {$limit eq "" ? "No limit set on the ports of fmb_top" : [format "Limit on the ports of fmb_top: %.3f ns at slow" $limit]}]

# ----------------------------------------------------------------------------
# Checks of the sessions
# ----------------------------------------------------------------------------

foreach level $levels {
  foreach corner $corners {
    set run ${level}_$corner
    if {![info exists results($run)]} {
      continue
    }
    set result $results($run)
    set unannotated [dict get $result unannotated]
    if {[llength $unannotated]} {
      lappend failures "$level $corner: [llength $unannotated] driver(s) without parasitics, first [join [lrange $unannotated 0 4] ", "]"
    }
    set expected [expr {$level eq "fmb_top" ? 4 : 0}]
    if {[llength [dict get $result sites]] != $expected} {
      lappend failures "$level $corner: [llength [dict get $result sites]] partition instance(s) found, not $expected"
    }

    # Every route's paths to every ready, each reported in full
    set reported 0
    if {[file isfile $folder/$run.rpt]} {
      set file [open $folder/$run.rpt r]
      set reported [regexp -all -line {^Startpoint:} [read $file]]
      close $file
    }
    set wanted 0
    foreach port [dict get $ports $level] {
      foreach delay {max min} {
        if {[dict exists $result reported $port $delay]} {
          incr wanted [dict get $result reported $port $delay]
        }
      }
    }
    if {$reported != $wanted} {
      lappend failures "$level $corner: $folder/$run.rpt holds $reported path(s), not $wanted"
    }
  }
}

# ----------------------------------------------------------------------------
# Longest path
# ----------------------------------------------------------------------------

# The first path of the slow report is the longest, shown cell by cell
if {[llength $longest] && [file isfile $folder/fmb_top_slow.rpt]} {
  lassign $longest bound port
  lappend lines "" "Longest path, rst_n to $port at slow (all paths in $folder/LEVEL_CORNER.rpt)"
  set file [open $folder/fmb_top_slow.rpt r]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    lappend lines $line
    if {[string match "*data arrival time*" $line]} {
      break
    }
  }
}
lappend lines ""

finish "reset bound" $::env(RESET_BOUND_TABLE)

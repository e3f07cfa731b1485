# ============================================================================
# report_table.tcl : verdict table of the own timing reports
# ============================================================================

# A time in ns to three places, or a dash where there is none
proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

# Writes the table so far (the global lines) to FILE with the verdict of NAME
# last, prints it, and exits 1 on any of the global failures
proc finish {name file} {
  global lines failures
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  if {[llength $failures]} {
    lappend lines "$name: FAIL, [llength $failures] failure(s)"
  } else {
    lappend lines "$name: PASS"
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  exit [expr {[llength $failures] ? 1 : 0}]
}

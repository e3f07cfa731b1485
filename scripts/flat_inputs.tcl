# ============================================================================
# flat_inputs.tcl : netlists and parasitics copied for flat sessions
# ============================================================================

# Copies the netlist of each of LEVELS and its parasitics at CORNERS into
# FOLDER/inputs, where flat_session.tcl reads them, lists each copy in the
# table and returns the capacitance unit of each corner. The layout may
# rewrite its results during a run, so the sessions read copies. Both
# levels of a corner must share the unit, in which sign-off's extraction
# writes the corner's capacitance scale.
proc copy_flat_inputs {folder levels corners} {
  global lines failures

  set netlists [dict create fmb_site $::env(FLAT_SITE_NETLIST) fmb_top $::env(FLAT_TOP_NETLIST)]
  set spefs    [dict create fmb_site $::env(FLAT_SITE_SPEFS)   fmb_top $::env(FLAT_TOP_SPEFS)]
  set inputs {}
  foreach level $levels {
    lappend inputs $level.v [dict get $netlists $level]
  }
  foreach corner $corners {
    foreach level $levels {
      if {![dict exists [dict get $spefs $level] $corner]} {
        lappend failures "no parasitics of $level at the corner $corner"
        continue
      }
      lappend inputs $corner/$level.spef [dict get $spefs $level $corner]
    }
  }

  file delete -force $folder
  file mkdir $folder/inputs
  lappend lines "Inputs as copied"
  foreach {name file} $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
      lappend failures "missing $file"
      continue
    }
    file mkdir [file dirname $folder/inputs/$name]
    file copy $file $folder/inputs/$name
    lappend lines [format "  %-40s %s" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M"]]
  }
  lappend lines ""

  # Capacitance unit of each corner
  set capacitance {}
  foreach corner $corners {
    set units {}
    foreach level $levels {
      set name $folder/inputs/$corner/$level.spef
      if {![file isfile $name]} {
        continue
      }
      set file [open $name r]
      set head [read $file 4096]
      close $file
      if {![regexp -line {^\*C_UNIT (\S+) PF$} $head -> unit]} {
        lappend failures "$level at $corner: no capacitance unit in pF"
        continue
      }
      lappend units $unit
    }
    if {[llength [lsort -unique $units]] > 1} {
      lappend failures "$corner: the levels' capacitance units differ ([join $units {, }])"
      continue
    }
    dict set capacitance $corner [lindex $units 0]
  }
  return $capacitance
}

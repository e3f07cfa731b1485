# ============================================================================
# edit_sources.tcl : RTL file lists of a proof with edited copies
# ============================================================================

proc absolute {path} {
  global root
  return [file normalize [file join $root $path]]
}

# A copy replaces the file of the same name in the list
proc replaced {files copies} {
  set result {}
  foreach file $files {
    foreach copy $copies {
      if {[file tail $copy] eq [file tail $file]} {
        set file $copy
      }
    }
    lappend result [absolute $file]
  }
  return $result
}

# The unedited and the edited file lists, both with the model copies in
# place. An error names a copy that replaces no file of the list.
proc edit_sources {files edits models} {
  set names [lmap file $files {file tail $file}]
  foreach copy [concat $edits $models] {
    if {[lsearch -exact $names [file tail $copy]] < 0} {
      error "$copy replaces no file of the list"
    }
  }
  if {[llength $edits] == 0} {
    error "no edited file"
  }
  set original [replaced $files $models]
  return [list $original [replaced $original $edits]]
}

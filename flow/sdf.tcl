# ============================================================================
# sdf.tcl : delays of a routed level, and its powered netlist
# ============================================================================

set ::clock_tree_built 1
set ::view_constraints 1

source [file dirname [info script]]/common.tcl

set_thread_count 4

proc read_text {name} {
  set file [open $name r]
  set text [read $file]
  close $file
  return $text
}

proc write_text {name text} {
  set file [open $name w]
  puts -nonewline $file $text
  close $file
}

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------

# A session without a corner writes this netlist alone. Fill cells are left
# out as in final.v, so that the two netlists differ only by the supplies.
if {![info exists ::env(FLOW_CORNER)] || $::env(FLOW_CORNER) eq ""} {
  load_stage final
  write_verilog -include_pwr_gnd -remove_cells [set ${level_key}_fill_cells] $level_dir/${level}_power.v
  exit
}

# ----------------------------------------------------------------------------
# Delays of one corner
# ----------------------------------------------------------------------------

# Each corner has a session of its own and reads the parasitics that its
# views were timed on. Arcs of the set and reset pins, which timing leaves
# out, are written with their values.
set corner $::env(FLOW_CORNER)
load_stage final $corner
read_spef $level_dir/${level}_$corner.spef

report_slacks

set sdf $level_dir/${level}_$corner.sdf
write_sdf -no_version -digits 4 -compute_unused_arcs $sdf

# The banks' Liberty times A_DOUT from A_CLK alone, while the kit's model
# also has a path from A_BIST_CLK, which is tied to the same clock. A
# simulator takes the shorter of two paths that fire together, so the
# model's default of 1 ns would stand for every read. The BIST clock gets
# the same rows.
set text [read_text $sdf]
regsub -all -line {^(\s*)\(IOPATH A_CLK (A_DOUT\[\d+\] .*)$} $text "&\n\\1(IOPATH A_BIST_CLK \\2" text
write_text $sdf $text

# ----------------------------------------------------------------------------
# Delays for a simulation with the partitions' own netlists
# ----------------------------------------------------------------------------

# The partitions' cells in the level's file carry the arcs of their timing
# views. A simulation that reads their netlists and their own files takes
# this copy instead, in which each partition keeps only the wires into its
# pins, as port delays.
if {[llength $views] == 0} {
  exit
}

set partitions [lmap {lef lib} $views {file rootname [file tail $lef]}]
set instances  [dict create]
foreach {match type instance} [regexp -all -inline {\(CELLTYPE "([^"]+)"\)\s*\(INSTANCE ([^)\s]+)\)} $text] {
  if {$type in $partitions} {
    dict set instances $instance $type
  }
}

set kept     {}
set ports    [dict create]
set wires    0
set cell     {}
set dropping 0
foreach line [split $text \n] {
  if {$line eq " (CELL"} {
    set cell [list $line]
    continue
  }
  if {[regexp {^\s*\(INTERCONNECT \S+ ([^/\s]+)/(\S+) (.*)\)$} $line -> instance pin delays] &&
      [dict exists $instances $instance]} {
    dict lappend ports $instance "    (PORT $pin $delays)"
    incr wires
    continue
  }
  if {[llength $cell]} {
    lappend cell $line
    if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> type]} {
      set dropping [expr {$type in $partitions}]
    }
    if {$line eq " )"} {
      if {!$dropping} {
        lappend kept {*}$cell
      }
      set cell {}
      set dropping 0
    }
    continue
  }
  if {$line eq ")"} {
    dict for {instance type} $instances {
      lappend kept " (CELL" "  (CELLTYPE \"$type\")" "  (INSTANCE $instance)" \
        "  (DELAY" "   (ABSOLUTE" {*}[dict get $ports $instance] "   )" "  )" " )"
    }
  }
  lappend kept $line
}
write_text $level_dir/${level}_${corner}_flat.sdf [join $kept \n]
puts "[dict size $instances] partitions kept as the port delays of $wires wires"

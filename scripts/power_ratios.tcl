# ============================================================================
# power_ratios.tcl : power of one level in each activity window
# ============================================================================

source [file dirname [info script]]/../flow/settings.tcl

set_thread_count $::env(POWER_THREADS)

foreach library $::env(POWER_LIBRARIES) {
  read_liberty $library
}
read_db $::env(POWER_DATABASE)
read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Cells whose every output is on a clock: the tree's buffers and inverters
# and the clock gates. They are found while the clocks are defined.
set clock_cells {}
foreach cell [get_cells *] {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] == 0} {
    continue
  }
  set on_clock 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set on_clock 0
      break
    }
  }
  if {$on_clock} {
    lappend clock_cells $cell
  }
}
puts "clock network: [llength $clock_cells] cells"

# Clock pins take the clock's own activity while a clock is defined, which
# would count every gated or stopped tree as running. The clocks are removed
# so that each pin keeps the activity of the simulation.
delete_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The extraction rules hold one nominal model, and each corner's parasitics
# carry sign-off's wire capacitance scale in their capacitance unit.
set corner_name $::env(POWER_CORNER)
set scale       [dict get $extracted_capacitance $corner_name]

if {$::env(POWER_PARASITICS) eq "extracted"} {
  # The level's hand-off parasitics of the corner, as its views were timed
  # on them. Their capacitance unit must carry the corner's scale.
  set file [open $::env(POWER_SPEF) r]
  set header [read $file 4096]
  close $file
  if {![regexp {\n\*C_UNIT ([0-9.]+) PF\n} $header -> unit] || $unit != $scale} {
    error "power_ratios: $::env(POWER_SPEF) does not carry the wire capacitance scale $scale of $corner_name"
  }
  read_spef $::env(POWER_SPEF)
} else {
  # Estimates from placement take the platform's wire values unscaled
  source $::env(POWER_RC_SETTINGS)
  estimate_parasitics -placement
  set scale 1.00
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# Newer releases name the analysis corner a scene
if {[llength [info commands sta::cmd_corner]]} {
  set corner [sta::cmd_corner]
} else {
  set corner [sta::cmd_scene]
}

# The first line names the corner and the wire capacitance scale. Then one
# line a window and instance: the annotation counts, then the design's power
# in watts as internal, switching, leakage and total of all cells, then of
# the sequential, combinational, clock, macro and pad groups, then of the
# clock network
set figures [open $::env(POWER_FIGURES) w]
puts $figures "corner $corner_name $::env(POWER_PARASITICS) $scale [llength $clock_cells]"
foreach {window instance activity scope} $::env(POWER_ACTIVITY) {
  read_saif -scope $scope $activity

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated   0
  set unannotated 0
  foreach {line kind count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
    if {$kind eq "saif"} {
      incr annotated $count
    } else {
      incr unannotated $count
    }
  }

  set power [sta::design_power $corner]
  set clock_power {0.0 0.0 0.0 0.0}
  foreach cell $clock_cells {
    set clock_power [lmap sum $clock_power part [sta::instance_power $cell $corner] {expr {$sum + $part}}]
  }
  puts $figures [concat $window $instance $annotated $unannotated $power $clock_power]
  puts [format "power %s %s %s: %.3f mW, clock network %.3f mW, %d pins annotated, %d not" \
    $corner_name $window $instance [expr {[lindex $power 3] * 1e3}] [expr {[lindex $clock_power 3] * 1e3}] \
    $annotated $unannotated]
}
close $figures

# ============================================================================
# views.tcl : timing view and parasitics of a level at one corner
# ============================================================================

# A view with several corners loaded would take the slow corner's
# clock-to-output at each, so each corner has a session of its own. The
# constraints leave out the input drivers, since a model would otherwise count
# the driving cell into every arc from an input.
set ::env(FMB_TIMING_VIEW) 1
set ::clock_tree_built     1
set ::view_constraints     1

source [file dirname [info script]]/common.tcl

set corner $::env(FLOW_CORNER)
load_stage final $corner

# Views of the other modes go to a folder of their own, under the mode's name
set view_dir  $level_dir
set view_name $level
if {[info exists ::env(FLOW_VIEW_MODE)]} {
  set view_dir  $level_dir/models
  set view_name ${level}_$::env(FLOW_VIEW_MODE)
  set ::env(SIGNOFF_MODE) $::env(FLOW_VIEW_MODE)
  file mkdir $view_dir
}

# The parasitics that sign-off times, which are also handed off
set nominal $view_dir/${view_name}_${corner}_nominal.spef
write_extracted $view_dir/${view_name}_${corner}_extracted.def $nominal
scale_spef $nominal $corner $view_dir/${view_name}_$corner.spef
read_spef $view_dir/${view_name}_$corner.spef
read_constraints

report_clock_latency -digits 3
report_slacks

write_timing_model -library_name ${view_name}_$corner $view_dir/${view_name}_$corner.lib

# Mean insertion delay of each clock's flops over a range of slews at its
# port, at which the level above aims this level's clock pins
set insertion [open $view_dir/${view_name}_$corner.insertion w]
foreach clock [all_clocks] {
  set pins [flop_clock_pins $clock]
  if {![llength $pins]} {
    continue
  }
  set port [get_property $clock sources]
  foreach slew $view_insertion_slews {
    set_input_transition $slew $port
    puts $insertion [format "%s %.3f %.4f" [get_name $clock] $slew [mean_arrival $pins]]
  }
}
close $insertion

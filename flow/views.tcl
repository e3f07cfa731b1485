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

# The view is timed on the corner's own parasitics, with the wire
# capacitance scaled as sign-off scales it, and the same file is handed off
set nominal $level_dir/${level}_${corner}_nominal.spef
write_extracted $nominal
scale_spef $nominal $corner $level_dir/${level}_$corner.spef
read_spef $level_dir/${level}_$corner.spef
read_constraints

report_clock_latency -digits 3
report_slacks

write_timing_model -library_name ${level}_$corner $level_dir/${level}_$corner.lib

# Mean insertion delay of the flops of each clock, at which the level above
# aims this level's clock pins
set insertion [open $level_dir/${level}_$corner.insertion w]
foreach clock [all_clocks] {
  set pins [flop_clock_pins $clock]
  if {[llength $pins]} {
    puts $insertion [format "%s %.4f" [get_name $clock] [mean_arrival $pins]]
  }
}
close $insertion

# ============================================================================
# trace.tcl : one bank pin's worst setup path, stage by stage
# ============================================================================

set ::clock_tree_built 1
set ::view_constraints 1

source [file dirname [info script]]/../../flow/common.tcl

set_thread_count 2

set corner $::env(FLOW_CORNER)
set pin    $::env(TRACE_PIN)
load_stage final $corner
read_spef $level_dir/${level}_$corner.spef

# Path with the load, slew and fanout of every stage, clock tree included
report_checks -to [get_pins $pin] -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {capacitance slew input_pins nets fanout} -digits 4

# Parasitics of every net on that path
set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1] 0]
set nets {}
foreach point [get_property $path points] {
  set net [get_nets -quiet -of_objects [get_property $point pin]]
  if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
    lappend nets [get_full_name $net]
  }
}
foreach net $nets {
  report_net -digits 4 $net
}

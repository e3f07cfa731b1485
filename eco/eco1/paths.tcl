# ============================================================================
# paths.tcl : slack at the bank pins that eco1 gates
# ============================================================================

set ::clock_tree_built 1
set ::view_constraints 1

source [file dirname [info script]]/../../flow/common.tcl

set_thread_count 2

set corner $::env(FLOW_CORNER)
set mode   $::env(SIGNOFF_MODE)
load_stage final $corner
read_spef $level_dir/${level}_$corner.spef

# Bank pins, worst setup and hold slack of the paths into each, or no path
# where the mode holds the pin constant
set out [open $::env(PATHS_TABLE) w]
foreach bank {0 1 2 3} {
  foreach pin {A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN} {
    set name u_bank$bank.u_macro/$pin
    set row  [list $mode $corner $name]
    foreach kind {max min} {
      set path [find_timing_paths -to [get_pins $name] -path_delay $kind -group_path_count 1]
      if {[llength $path] == 0} {
        lappend row -
      } else {
        lappend row [format %.3f [get_property [lindex $path 0] slack]]
      }
    }
    puts $out [join $row \t]
  }
}
close $out

# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

# Words come in pairs: top, out, sdc, libs, lefs, files and resets are
# needed, boxes is optional (modules kept as black boxes with their RTL ports).
set options [dict create boxes {} goal balanced]
foreach {key value} $argv {
  dict set options $key $value
}
foreach key {top out sdc libs lefs files resets} {
  if {![dict exists $options $key]} {
    error "synth.tcl: missing argument $key"
  }
}
set top [dict get $options top]
set out [dict get $options out]

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner first, because the first library sets the units
foreach lib [dict get $options libs] {
  read_liberty $lib
}
read_lef [dict get $options lefs]

# Scan flops, latches, three-state drivers, delay cells and the clock gate
# without a test pin are left to the layout or never used.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_ebufn*
  sg13g2_einvn*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_fill*
  sg13g2_decap*
}

# Pads, in case their library is ever read, since a pad can pass for a buffer
set_dont_use -quiet {sg13g2_IOPad*}

# The library bars the only clock gate with a test enable, which scan needs
unset_dont_use sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the netlist pairs with
# the RTL register by register in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get $options resets]

set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set boxes {}
foreach module [dict get $options boxes] {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}[dict get $options files]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# High effort meets the bank read paths by the estimate where the default
# effort missed them by 0.05 ns, for a few seconds more.
file mkdir $out
synthesize -effort high -goal [dict get $options goal] -stages $out/stages
write_hints $out/stages
write_netlist $out/synth.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Buffers and ties counted apart, as the size check of sign-off does
set cells   [llength [get_cells *]]
set buffers [llength [get_cells -filter "is_buffer" *]]
set ties    [llength [get_cells -filter "ref_name =~ sg13g2_tie*" *]]
set counts  "cells $cells buffers $buffers ties $ties logic [expr {$cells - $buffers - $ties}]"

report_results                > $out/synth_results.txt
report_cell_usage -flat       > $out/synth_cells.txt
report_checks -path_count 5   > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
puts $counts
set channel [open $out/synth_counts.txt w]
puts $channel $counts
close $channel

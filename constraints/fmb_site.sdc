# ============================================================================
# fmb_site.sdc : site partition constraints by mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST is timed as the functional mode, since its engines run on the core
# clock while capture is stopped.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist}} {
  error "fmb_site.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set period [dict get {func 8.70 shift 40.0 bist 8.70} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Scan shift holds scan_en and test_mode high, every other mode holds them low
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
# test_mode opens every clock gate, in shift and in the capture cycles alike
set_case_analysis $test_level [get_ports test_mode]

# Capture (test_mode high, scan_en low, 25 MHz) is timed by shift. The scan
# flops check setup and hold on D whatever their scan enable, and scan_en
# reaches nothing else, so shift times every capture path as it runs.

# ----------------------------------------------------------------------------
# Boundary electrical conditions
# ----------------------------------------------------------------------------

# Timing views are written without drivers, because a view would otherwise
# count the driving cell into every arc that starts at an input.
if {![info exists ::env(FMB_TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# The SRAMs have slow, typical and fast views, so they take the cells' derate
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------

# Each data port is registered beside its pin on both sides of the boundary.
# The outside part of a port path takes 60 % of the period, counted from the
# mean clock arrival at the registers: the far register, the channel wire and
# the error of the top's tree against this partition's latency. The inside
# part keeps 40 % for a buffer and the register next to the pin. rst_n is
# released on clk by the top's synchronizer, so it is timed the same way, and
# its 40 % covers the reset tree inside the partition.
source /opt/signoff/sdc.tcl

set outside [expr {0.60 * $period}]
set inputs  [get_ports {rst_n in_data* in_valid dump_ready bist_req}]
set outputs [get_ports {in_ready dump_data* dump_tag* dump_valid busy bist_done bist_pass bist_refused}]

set_input_delay  {*}[at_mean_arrival clk] -max $outside $inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0.0      $inputs
set_output_delay {*}[at_mean_arrival clk] -max $outside $outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0      $outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Budgets by mode. In shift the chains run between the top's chain
# registers beside the partition and its own, so they keep the port rule,
# 24 ns outside. In func and bist they carry no data, since scan_en is low
# and nothing samples scan_out, but their paths stay timed at the port
# rule's 60 % (5.22 ns), the least share that any mode may take.
set scan_outside [expr {0.60 * $period}]

set_input_delay  {*}[at_mean_arrival clk] -max $scan_outside [get_ports scan_in*]
set_input_delay  {*}[at_mean_arrival clk] -min 0.0           [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max $scan_outside [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0.0           [get_ports scan_out*]

# ============================================================================
# fmb_top.sdc : top-level constraints by mode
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
  error "fmb_top.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Scan shift runs every clock from the tester at 25 MHz in one phase, so the
# three clocks are timed together there and need no crossing bounds.
set clk_period    [dict get {func 8.70 shift 40.0 bist 8.70} $mode]
set up_clk_period [dict get {func 10.0 shift 40.0 bist 10.0} $mode]
set tck_period    40.0

create_clock -name clk    -period $clk_period    [get_ports clk]
create_clock -name up_clk -period $up_clk_period [get_ports up_clk]
create_clock -name tck    -period $tck_period    [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Scan shift holds scan_en and test_mode high, every other mode holds them low
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
# test_mode opens the clock gates and takes each reset from its pin, in shift
# and in the capture cycles alike
set_case_analysis $test_level [get_ports test_mode]

# Capture (test_mode high, scan_en low, every clock at 25 MHz) is timed by
# shift. The scan flops check setup and hold on D whatever their scan
# enable, and scan_en reaches nothing else, so shift times every capture
# path as it runs, those between the in-phase clocks included.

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Fail streams (clk)
# ----------------------------------------------------------------------------

set fail_inputs  [get_ports {fail*_data* fail*_valid}]
set fail_outputs [get_ports {fail*_ready}]

set_input_delay  {*}[at_mean_arrival clk] -max 3.5 $fail_inputs
set_input_delay  {*}[at_mean_arrival clk] -min 0.0 $fail_inputs
set_output_delay {*}[at_mean_arrival clk] -max 3.5 $fail_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $fail_outputs

# ----------------------------------------------------------------------------
# Upload stream (up_clk)
# ----------------------------------------------------------------------------

set upload_inputs  [get_ports {up_ready}]
set upload_outputs [get_ports {up_data* up_tag* up_valid}]

set_input_delay  {*}[at_mean_arrival up_clk] -max 4.5 $upload_inputs
set_input_delay  {*}[at_mean_arrival up_clk] -min 0.0 $upload_inputs
set_output_delay {*}[at_mean_arrival up_clk] -max 4.5 $upload_outputs
set_output_delay {*}[at_mean_arrival up_clk] -min 0.0 $upload_outputs

# ----------------------------------------------------------------------------
# TAP (tck)
# ----------------------------------------------------------------------------

set tap_budget [expr {0.40 * $tck_period}]

set_input_delay  {*}[at_mean_arrival tck] -max $tap_budget [get_ports {tms tdi}]
set_input_delay  {*}[at_mean_arrival tck] -min 0.0         [get_ports {tms tdi}]
set_output_delay {*}[at_mean_arrival tck] -max $tap_budget [get_ports tdo]
set_output_delay {*}[at_mean_arrival tck] -min 0.0         [get_ports tdo]

# ----------------------------------------------------------------------------
# Scan chains (clk)
# ----------------------------------------------------------------------------

# In shift the tester drives and strobes the chains at the west end at
# 25 MHz, as it does the TAP, so they take the TAP's 40 %, 16 ns.
if {$mode eq "shift"} {
  set scan_budget [expr {0.40 * $clk_period}]
  set_input_delay  {*}[at_mean_arrival clk] -max $scan_budget [get_ports scan_in*]
  set_input_delay  {*}[at_mean_arrival clk] -min 0.0          [get_ports scan_in*]
  set_output_delay {*}[at_mean_arrival clk] -max $scan_budget [get_ports scan_out*]
  set_output_delay {*}[at_mean_arrival clk] -min 0.0          [get_ports scan_out*]
}

# In func and bist the tester holds scan_in still and reads no scan_out, so
# the ports are static there. They take the form of the reset pins, one core
# period without clock latency and no hold relation, which keeps every chain
# end constrained without a budget that steers the layout.
if {$mode ne "shift"} {
  # scan_in: static outside shift, bounded by one core period
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_in*]
  # scan_in: static outside shift, no hold relation to any clock
  set_false_path -hold -from [get_ports scan_in*]
  # scan_out: static outside shift, bounded by one core period
  set_max_delay $clk_period -ignore_clock_latency -to [get_ports scan_out*]
  # scan_out: static outside shift, no hold relation to any clock
  set_false_path -hold -to [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asserted at any time and released through a synchronizer on
# its own clock, so its pin is bounded by one period of that clock and has no
# hold check. In shift the pins reach every register through the test bypass.

# rst_n: release synchronized on clk, and on the far side of each crossing
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n: asynchronous, no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# up_rst_n: release synchronized on up_clk, and on clk for the upload FIFO
set_max_delay $up_clk_period -ignore_clock_latency -from [get_ports up_rst_n]
# up_rst_n: asynchronous, no hold relation to any clock
set_false_path -hold -from [get_ports up_rst_n]

# trst_n resets the TAP directly, with TMS held high while it rises, as
# IEEE 1149.1 expects, so its release needs no synchronizer.
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
# trst_n: asynchronous, no hold relation to any clock
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Functional and BIST modes run the three clocks apart. Every crossing passes
# a synchronizer or is held by one, and is bounded by one core clock period,
# the shorter of its two clocks, so Gray pointers and held words arrive
# within a cycle of each other. Hold across clocks is not a real check.
if {$mode ne "shift"} {
  # Upload FIFO: Gray write pointer and stored records into up_clk
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks up_clk]
  # Upload FIFO: no hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks clk] -to [get_clocks up_clk]

  # Upload FIFO: Gray read pointer and reset handshake into clk
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks up_clk] -to [get_clocks clk]
  # Upload FIFO: no hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks up_clk] -to [get_clocks clk]

  # BIST handshake: request and held control register into clk
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
  # BIST handshake: no hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

  # BIST handshake: acknowledge and held status into tck
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  # BIST handshake: no hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

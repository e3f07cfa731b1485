# ============================================================================
# prove_open.tcl : open-tool proof of an RTL edit from reset
# ============================================================================

# Claim on exit 0: from any sequence of the free inputs and of each bank's
# read data (one word per bank and cycle, shared by both designs), the
# edited and the unedited TOP agree in every cycle on every output port and
# on the bank pins wherever the macro acts on them (the access, its address
# and direction on an access, the mask and masked data on a write). The
# clock is the one clock and every input changes only at its rising edge.
# The reset is low in the first cycle alone and never again. The held
# inputs stay low. Every register without a reset starts at 0 in both
# designs, and an undefined value in the RTL is 0 in both. The model copies
# replace their files in both designs, and assertions are left out of both.

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

# A stop exits 3, so that it never reads as a proof or a difference
proc stop {message} {
  puts "prove_open.tcl: $message"
  exit 3
}

set options [dict create models {} held {} prove_seconds 300 search_seconds 300 search_frames 5000]
foreach {key value} $argv {
  dict set options $key $value
}
foreach key {top files edits clock reset work} {
  if {![dict exists $options $key]} {
    stop "missing argument $key"
  }
}
dict with options {}
set root    [pwd]
set scripts [file dirname [file normalize [info script]]]

source $scripts/edit_sources.tcl

foreach copy $edits {
  if {[lsearch -exact [lmap model $models {file tail $model}] [file tail $copy]] >= 0} {
    stop "$copy has a model copy as well"
  }
}
if {[catch {edit_sources $files $edits $models} lists]} {
  stop $lists
}
lassign $lists original edited
set cells    $scripts/prove_open.v
file mkdir $work
set work [absolute $work]

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

set gate  sg13g2_slgcp_1
set macro RM_IHPSG13_1P_512x64_c2_bm_bist
set flops {t:$*dff*}

# Each design is flattened with the gate and the macro as boxes. A gated
# clock must come from the kit's gate on the clock, and feed only the clock
# pins of rising-edge registers, before its registers move onto the clock
# with the gate's enable.
set script {}
foreach design {gold gate} sources [list $original $edited] {
  append script [subst -nocommands {
    design -reset
    read_verilog -lib -DBOXES $cells
    read_slang -j 4 --top $top --ignore-assertions $sources
    hierarchy -check -top $top
    proc
    flatten
    memory
    opt_clean

    select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$sr t:\$mem*
    select -assert-none r:CLK_POLARITY=0
    select -assert-none t:$gate t:$macro %u %ci:+[CLK,A_CLK,A_BIST_CLK] c:* %d w:$clock %d
    select -set gclk t:$gate %co:+[GCLK] t:$gate %d
    select -assert-none @gclk %co w:* %i x:* %i
    select -assert-none @gclk %co:-[CLK] c:* %i
    select -assert-none @gclk %co:+[CLK] c:* %i $flops %d
    select -assert-none $flops w:$clock %co:+[CLK] @gclk %co:+[CLK] %u %d

    select -assert-none @gclk %co:+[CLK] c:* %i t:\$dff t:\$adff t:\$aldff %u %u %d
    select -write $work/$design.macros t:$macro
    techmap -map $cells @gclk %co:+[CLK] c:* %i t:$gate t:$macro %u %u
    select -assert-none t:$gate t:$macro %u @gclk %co:+[CLK] c:* %i %u
    async2sync
    expose -input a:proof_read
    rename $top $design
    select $design
    write_rtlil -selected $work/$design.il
  }]
}
set channel [open $work/designs.ys w]
puts $channel $script
close $channel

if {[catch {exec yosys -q -l $work/designs.log $work/designs.ys > $work/yosys.out 2>@1}]} {
  stop "no designs, see $work/designs.log"
}

# Bank macros of each design, by instance
foreach design {gold gate} {
  set channel [open $work/$design.macros]
  set instances($design) [lsort [lmap line [split [string trim [read $channel]] \n] {regsub {^[^/]*/} $line {}}]]
  close $channel
}
if {$instances(gold) ne $instances(gate)} {
  stop "the edit changes the bank macros"
}
if {[llength $instances(gold)] == 0} {
  stop "no bank macro in $top"
}

# Reset in the first cycle only, held inputs low, the rest free. Each bank's
# pins leave the miter uncompared and meet in their own compare.
set ports [list ".in_$clock ($clock)" ".in_$reset (started)" ".trigger (ports_differ)"]
foreach input $held {
  lappend ports ".in_$input (1'b0)"
}
set pins {enable 0 write 0 read 0 address 8 data 63 mask 63}
set banks [llength $instances(gold)]
set channel [open $work/proof.v w]
puts $channel "module proof (input wire $clock, output wire differ);"
puts $channel "  reg started = 1'b0;"
puts $channel "  always @(posedge $clock) started <= 1'b1;"
puts $channel "  wire ports_differ;"
puts $channel "  wire \[[expr {$banks - 1}]:0\] banks_differ;"
foreach instance $instances(gold) bank [lsearch -all $instances(gold) *] {
  set compare {}
  foreach design {gold gate} {
    foreach {pin msb} $pins {
      set net ${design}_${bank}_$pin
      puts $channel "  wire \[$msb:0\] $net;"
      lappend ports ".\\$design.$instance.$pin ($net)"
      lappend compare ".${design}_$pin ($net)"
    }
  }
  lappend compare ".differ (banks_differ\[$bank\])"
  puts $channel "  bank_compare u_bank_$bank ([join $compare {, }]);"
}
puts $channel "  miter u_miter ([join $ports {, }]);"
puts $channel "  assign differ = ports_differ | (|banks_differ);"
puts $channel "endmodule"
close $channel

set script [subst -nocommands {
  read_rtlil $work/gold.il
  read_rtlil $work/gate.il
  miter -equiv -flatten gold gate miter
  expose miter/a:proof_pins
  read_verilog -DBOXES $cells
  read_verilog $work/proof.v
  hierarchy -check -top proof
  proc
  flatten
  opt_clean
  select -assert-none $flops w:$clock %co:+[CLK] %d
  formalff -clk2ff
  setundef -zero -init
  setundef -undriven -anyseq
  opt -fast
  stat
  techmap
  opt -fast
  aigmap
  opt_clean
  stat
  write_aiger -zinit -map $work/miter.map $work/miter.aig
}]
set channel [open $work/miter.ys w]
puts $channel $script
close $channel

if {[catch {exec yosys -q -l $work/miter.log $work/miter.ys >> $work/yosys.out 2>@1}]} {
  stop "no miter, see $work/miter.log"
}

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The status of abc's last command in its log: 1 proved, 0 a failing trace,
# -1 or nothing for no answer
proc answer {log} {
  set status {}
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    regexp {^Status = (-?[01]) } $line -> status
  }
  close $channel
  return $status
}

proc abc {log seconds commands} {
  set started [clock seconds]
  catch {exec timeout [expr {$seconds + 120}] yosys-abc -c $commands > $log 2>@1}
  puts "edit: [file rootname [file tail $log]] [expr {[clock seconds] - $started}] s"
  return [answer $log]
}

# abc hangs on a long TMPDIR
set env(TMPDIR) /tmp

# pdr's search depends on the order of the registers, so it runs on five
# orders side by side, each with a fixed seed so that runs repeat, beside
# dprove, whose induction does not. Every answer either gives is sound, and
# the first order's log stands for the rest.
set orders {{} {permute -S 1; strash;} {permute -S 2; strash;} {permute -S 3; strash;} {permute -S 4; strash;}}
set jobs {}
for {set index 0} {$index < [llength $orders]} {incr index} {
  set commands "read_aiger $work/miter.aig; strash; [lindex $orders $index] dc2; scorr -F 3; write_aiger $work/reduced_$index.aig; print_stats; pdr -T $prove_seconds; print_status"
  lappend jobs "timeout [expr {$prove_seconds + 120}] yosys-abc -c '$commands' > $work/pdr_$index.log 2>&1"
}
set commands "read_aiger $work/miter.aig; strash; dc2; scorr -F 3; dprove -T $prove_seconds; print_status"
lappend jobs "timeout [expr {$prove_seconds + 120}] yosys-abc -c '$commands' > $work/dprove.log 2>&1"
set started [clock seconds]
catch {exec sh -c "[join $jobs { & }] & wait"}
puts "edit: pdr [expr {[clock seconds] - $started}] s on [llength $orders] orders, dprove beside them"
set answers {}
for {set index 0} {$index < [llength $orders]} {incr index} {
  set status [answer $work/pdr_$index.log]
  if {$status in {0 1}} {
    lappend answers $status
    puts "edit: order $index: [expr {$status ? {proved} : {failing trace}}]"
  }
}
set status [answer $work/dprove.log]
if {$status in {0 1}} {
  lappend answers $status
  puts "edit: dprove: [expr {$status ? {proved} : {failing trace}}]"
}
set answers [lsort -unique $answers]
if {[llength $answers] > 1} {
  stop "orders disagree, see $work/pdr_*.log and $work/dprove.log"
}
set status [expr {[llength $answers] ? [lindex $answers 0] : -1}]
if {![file exists $work/reduced_0.aig]} {
  stop "abc wrote no reduced miter, see $work/pdr_0.log"
}
file copy -force $work/pdr_0.log $work/pdr.log
file copy -force $work/reduced_0.aig $work/reduced.aig

# pdr gives no answer on a miter without registers, so that is left to SAT
if {$status eq "-1" && ![catch {exec grep {i/o =} $work/pdr.log} stats] && [regexp {lat = +0 } $stats]} {
  set status [abc $work/sat.log $prove_seconds "read_aiger $work/reduced.aig; strash; iprove; print_status"]
}
if {$status eq "-1"} {
  set status [abc $work/bmc.log $search_seconds "read_aiger $work/miter.aig; strash; bmc3 -F $search_frames -T $search_seconds; print_status"]
}

switch -- $status {
  1       {set verdict equivalent;     set result 0}
  0       {set verdict "not equivalent"; set result 1}
  default {set verdict undecided;      set result 2}
}
puts "edit proof: $top, $verdict from reset, held [expr {[llength $held] ? [join $held {, }] : {none}}] ($work)"
exit $result

# ============================================================================
# edit_equivalence.tcl : eqcheck proof that an RTL edit changes no output
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

# A stop exits 3, so that it never reads as a difference
proc stop {message} {
  puts "edit_equivalence.tcl: $message"
  exit 3
}

# Words come in pairs: top, files, edits, libs, clocks, resets, period and
# work are needed. models (copies that replace files in both designs), held
# (inputs tied low where the top has them), lefs and budget are not.
set options [dict create models {} held {} lefs {} budget 1800]
foreach {key value} $argv {
  dict set options $key $value
}
foreach key {top files edits libs clocks resets period work} {
  if {![dict exists $options $key]} {
    stop "missing argument $key"
  }
}
set top   [dict get $options top]
set root  [pwd]
set tools [file dirname [file normalize [info script]]]

source [file join [file dirname $tools] scripts edit_sources.tcl]

if {[catch {edit_sources [dict get $options files] [dict get $options edits] [dict get $options models]} lists]} {
  stop $lists
}
lassign $lists original edited

# ----------------------------------------------------------------------------
# Working folder
# ----------------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs beside its
# job, so it runs in the physical folder with its inputs one level below.
set work [absolute [dict get $options work]]
file delete -force $work/in $work/out
file mkdir $work/in $work/out
cd $work
set work [pwd]

set libs {}
foreach lib [dict get $options libs] {
  lappend libs --lib [absolute $lib]
}

proc run {log command} {
  if {[catch {exec {*}$command >& $log}]} {
    puts [exec tail -n 20 $log]
    stop "[lindex $command 0] [lindex $command 1] failed, see $log"
  }
}

# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------

run out/original.log [list gatesyn ref --top $top --threads 4 {*}$libs \
  -o in/original.v --findings out/original.findings {*}$original]
run out/edited.log [list gatesyn ref --top $top --threads 4 {*}$libs \
  -o in/edited.v --findings out/edited.findings {*}$edited]

# ----------------------------------------------------------------------------
# Netlist of the edited RTL
# ----------------------------------------------------------------------------

# Registers keep their names and polarity and no clock gate is inferred, so
# that the netlist stays close to both references. The layout's LEF replaces
# the wire load model, which doubles the netlist.
set flags [list --registers keep --same-polarity --period [dict get $options period]]
foreach reset [dict get $options resets] {
  lappend flags --reset $reset
}
foreach lef [dict get $options lefs] {
  lappend flags --lef [absolute $lef]
}
run out/synthesis.log [list gatesyn --top $top {*}$libs --threads 4 {*}$flags \
  --stages in/stages -o in/netlist.v {*}$edited]

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

# Held inputs that this module lacks are left out
set channel [open in/original.v]
set reference [read $channel]
close $channel
set held {}
foreach input [dict get $options held] {
  if {[regexp "\\n\\s*input\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$input\\s*;" $reference]} {
    lappend held $input
  }
}

set constants [join [lmap input $held {string cat "$input: 0"}] ", "]
set reset     [join [lmap input [dict get $options resets] {string cat "$input: 0"}] ", "]
set clocks    [join [lmap clock [dict get $options clocks] {string cat "'$clock'"}] ", "]
set quoted    [join [lmap lib [dict get $options libs] {string cat "'[absolute $lib]'"}] ", "]

set channel [open $tools/edit_equivalence.yaml]
set template [read $channel]
close $channel

# The netlist of the edit is proved against the original RTL from reset,
# and against the edited RTL from every power-up, so that the synthesis of
# the edit is not taken on trust.
set claims [dict create \
  edit      "mode: reset\nreset: {$reset}\nreset_cycles: 1" \
  synthesis "mode: replace"]

foreach {proof golden} {edit original synthesis edited} {
  file mkdir out/$proof
  set job [string map [list @GOLDEN@ in/$golden.v @TOP@ $top @LIBS@ $quoted @CLOCKS@ $clocks \
    @CLAIM@ [dict get $claims $proof] @CONSTANTS@ $constants @OUT@ out/$proof \
    @BUDGET@ [dict get $options budget]] $template]
  set channel [open $proof.yaml w]
  puts -nonewline $channel $job
  close $channel
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Exit 0 is a proof, 1 a difference and 2 no answer within the budget. Any
# other end is no answer either.
set codes [dict create]
foreach proof {edit synthesis} {
  set start  [clock milliseconds]
  set status [catch {exec eqcheck --config $proof.yaml >& out/$proof/eqcheck.txt} result details]
  set code   0
  if {$status} {
    set error_code [dict get $details -errorcode]
    set code [expr {[lindex $error_code 0] eq "CHILDSTATUS" ? [lindex $error_code 2] : 5}]
  }
  dict set codes $proof $code
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

  set channel [open out/$proof/eqcheck.txt]
  set lines   [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[regexp {Verdict:|Found difference|diagnosis:} $line]} {
      puts "$proof: [regsub {^\[[^]]*\] \[[a-z]+\] \[eqcheck\] } $line {}]"
    }
  }
  puts [format "%s: exit %d after %.1f s" $proof $code $seconds]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A difference counts only where the netlist was proved to be the edit
set edit      [dict get $codes edit]
set synthesis [dict get $codes synthesis]
if {$edit == 0 && $synthesis == 0} {
  set verdict equivalent
  set exit 0
} elseif {$edit == 1 && $synthesis == 0} {
  set verdict "not equivalent"
  set exit 1
} else {
  set verdict undecided
  set exit 2
}
puts "edit proof: $top, $verdict from reset, held [expr {[llength $held] ? [join $held {, }] : {none}}] ($work/out)"
exit $exit

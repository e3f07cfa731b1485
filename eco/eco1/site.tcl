# ============================================================================
# site.tcl : eco1 on the routed fmb_site, spare gates only
# ============================================================================

source [file dirname [info script]]/../../flow/common.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
limit_routing_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# Spare gate, bank pins that it drives. Each gate takes the net on its first
# pin as the function input. An and2 holds it low with test_mode inverted,
# a mux2 with test_mode on its select and its A1 input left on the tie low,
# and a nand2 and inverter pair (nand/inverter) as the and2 does. Where a
# gate's output had no access point beside the wires that stay, another
# gate of its group stands in.
# Banks 0 to 2 keep their enables, which lie on the one-cycle update path,
# and lose their strobes. The port select and the BIST enable are shared by
# banks 0 and 1, and by banks 2 and 3.
set eco_gates {
  spare_upper_and_0                    {u_bank0.u_macro/A_WEN}
  spare_upper_and_1                    {u_bank0.u_macro/A_REN}
  spare_upper_and_2                    {u_bank1.u_macro/A_WEN}
  spare_upper_nand_0/spare_upper_inv_1 {u_bank1.u_macro/A_REN}
  spare_upper_mux_1                    {u_bank0.u_macro/A_BIST_EN u_bank1.u_macro/A_BIST_EN}
  spare_upper_mux_2                    {u_bank0.u_macro/A_BIST_MEN u_bank1.u_macro/A_BIST_MEN}
  spare_lower_mux_2                    {u_bank2.u_macro/A_WEN}
  spare_lower_and_1                    {u_bank2.u_macro/A_REN}
  spare_lower_and_2                    {u_bank3.u_macro/A_MEN}
  spare_lower_mux_0                    {u_bank2.u_macro/A_BIST_EN u_bank3.u_macro/A_BIST_EN}
  spare_lower_mux_1                    {u_bank2.u_macro/A_BIST_MEN u_bank3.u_macro/A_BIST_MEN}
}
if {[info exists ::env(ECO_GATES)] && $::env(ECO_GATES) ne ""} {
  set eco_gates $::env(ECO_GATES)
}

# Fanout limit of the cells, which the tapped test_mode nets keep to
set eco_fanout_limit 8

# ----------------------------------------------------------------------------
# test_mode tree
# ----------------------------------------------------------------------------

# Every net of the test_mode buffer tree with its polarity (1 where it
# carries test_mode, 0 where it carries its inverse)
proc test_mode_nets {} {
  set block [ord::get_db_block]
  set root  [[$block findBTerm test_mode] getNet]
  set nets  [list $root 1]
  set queue [list $root 1]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [string match spare_* [$inst getName]] ||
          ![regexp {^sg13g2_(inv|buf)_} $master - kind]} {
        continue
      }
      set next [[$inst getFirstOutput] getNet]
      set next_polarity [expr {$kind eq "inv" ? !$polarity : $polarity}]
      lappend nets  $next $next_polarity
      lappend queue $next $next_polarity
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# The nearest net of the tree with that polarity and room for a load
proc nearest_test_mode {tree polarity inst} {
  global eco_fanout_limit
  lassign [$inst getLocation] x y
  set best     NULL
  set distance 0
  foreach {net net_polarity} $tree {
    if {$net_polarity != $polarity || [load_count $net] >= $eco_fanout_limit} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $length < $distance} {
      set best     $net
      set distance $length
    }
  }
  if {$best eq "NULL"} {
    error "eco: no test_mode net of polarity $polarity with room for [$inst getName]"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

set tree    [test_mode_nets]
set touched {}

# Inputs of a spare cell off their ties, onto the given nets
proc connect_inputs {inst inputs} {
  upvar touched touched
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    lappend touched [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
  }
}

proc spare_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no spare cell $name"
  }
  $inst setDoNotTouch 0
  return $inst
}

foreach {gate pins} $eco_gates {
  set first [$block findITerm [lindex $pins 0]]
  if {$first eq "NULL"} {
    error "eco: no pin [lindex $pins 0]"
  }
  set function [$first getNet]
  lassign [split $gate /] gate_name inverter_name
  set inst   [spare_cell $gate_name]
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sg13g2_and2_* - sg13g2_nand2_* {
      set inputs [list A $function B [nearest_test_mode $tree 0 $inst]]
    }
    sg13g2_mux2_* {
      set inputs [list A0 $function S [nearest_test_mode $tree 1 $inst]]
    }
    default {
      error "eco: $gate_name is a $master, not an and2, nand2 or mux2"
    }
  }
  connect_inputs $inst $inputs

  # The pair's inverter follows the nand2
  set driver $inst
  if {$inverter_name ne ""} {
    if {![string match sg13g2_nand2_* $master]} {
      error "eco: $gate_name heads a pair but is a $master"
    }
    set inverter [spare_cell $inverter_name]
    set middle   [odb::dbNet_create $block eco1_[string map {spare_ ""} $gate_name]]
    [$inst getFirstOutput] connect $middle
    connect_inputs $inverter [list A $middle]
    set driver $inverter
  }

  # Bank pins onto the gate's output
  set output [odb::dbNet_create $block eco1_[string map {spare_ ""} [$driver getName]]]
  [$driver getFirstOutput] connect $output
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {[$iterm getNet] ne $function} {
      error "eco: $name is not on [$function getName] with [lindex $pins 0]"
    }
    $iterm disconnect
    $iterm connect $output
  }
  lappend touched $function $output
  puts [format "eco: %-36s %s <- %s" $gate $pins [join [lmap {pin net} $inputs {string cat $pin "=" [$net getName]}] " "]]
}

# Old wires of every touched net go, so that the router draws them anew
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set names [lsort [lmap net $touched {$net getName}]]
puts "eco: [llength $touched] nets rerouted: $names"
set file [open $level_dir/eco1_touched.txt w]
puts $file [join $names \n]
close $file
write_def $level_dir/eco1_edited.def

# ----------------------------------------------------------------------------
# Routing of the touched nets alone
# ----------------------------------------------------------------------------

# The router's repair would move the wires of neighbouring nets too, so every
# other routed net is held as special wiring, which the router never moves,
# for this session. Only the touched nets' routing leaves it.
set held_nets {}
set shape     [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes  [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "eco: [llength $held_nets] nets held as special wiring"

global_route
route_in_detail eco1_drc.rpt

# The held wiring has served, and the splice takes the touched nets alone
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $level_dir/eco1_routed.def

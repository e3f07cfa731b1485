# ============================================================================
# ir_south_bus.tcl : IR drop at the partitions' stripe ends
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set out_dir $::env(IR_SOUTH_DIR)
file mkdir $out_dir
set table [open $out_dir/table.txt w]

proc report {line} {
  global table
  puts $line
  puts $table $line
  flush $table
}

proc stop {message} {
  report "FAIL $message"
  report "ir south bus: FAIL, not measured"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "no value for $name"
  }
  return [string trim $::env($name)]
}

proc readable {name} {
  set path [input $name]
  if {![file readable $path] || [file size $path] == 0} {
    stop "$name: missing or empty $path"
  }
  return $path
}

set number {^[-+]?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}
proc figure {name} {
  global number
  set value [input $name]
  if {![regexp $number $value]} {
    stop "$name: '$value' is not a number"
  }
  return $value
}

set volts      [figure IR_SOUTH_VOLTAGE]
set limit_pct  [figure IR_SOUTH_LIMIT]
set site_watts [expr {[figure IR_SOUTH_SITE_POWER_MW] / 1000.0}]
set split      [input IR_SOUTH_SPLIT]
if {$split ni {site even}} {
  stop "IR_SOUTH_SPLIT must be site or even, not '$split'"
}

# The layout is read from its DEF, because the layout's own database keeps
# the platform's wire estimates as the routing layers' sheet resistance
set_thread_count [input IR_SOUTH_THREADS]
foreach lef [input IR_SOUTH_LEFS] {
  if {![file readable $lef]} {
    stop "IR_SOUTH_LEFS: missing $lef"
  }
  read_lef $lef
}
read_def [readable IR_SOUTH_DEF]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Stripe ends of each partition
# ----------------------------------------------------------------------------

# Partitions west to east
set stripe_layer [$tech findLayer TopMetal1]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
if {[llength $partitions] == 0} {
  stop "no partition in the database"
}
set site_master [[lindex $partitions 0] getMaster]

# Top of the rail's TopMetal1 wire that crosses the edge over a stripe
proc join_wire {net lx ux edge_y} {
  global stripe_layer
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $stripe_layer} {
        continue
      }
      if {[$sbox xMin] <= $lx && [$sbox xMax] >= $ux && [$sbox yMin] < $edge_y && [$sbox yMax] > $edge_y} {
        return [$sbox yMax]
      }
    }
  }
  return ""
}

# Stripes of the master as {rail lx ux}: TopMetal1 supply pins from its
# south edge
set stripes {}
foreach mterm [$site_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] eq $stripe_layer && [$geometry yMin] == 0 && [$geometry getDY] > [$geometry getDX]} {
        lappend stripes [list [$mterm getName] [$geometry xMin] [$geometry xMax]]
      }
    }
  }
}
set stripes [lsort -integer -index 1 $stripes]
foreach rail {VDD VSS} {
  if {[llength [lsearch -all -index 0 $stripes $rail]] == 0} {
    stop "[$site_master getName] has no $rail stripe of TopMetal1 on its south edge"
  }
}

# Stripe ends as {partition rail lx ly ux uy}, the box being the part of
# the join inside the partition
set ends {}
foreach inst $partitions {
  if {[$inst getMaster] ne $site_master || [$inst getOrient] ne "R0"} {
    stop "[$inst getName] is not an R0 instance of [$site_master getName], and only those are handled"
  }
  set origin_x [[$inst getBBox] xMin]
  set edge_y   [[$inst getBBox] yMin]
  foreach stripe $stripes {
    lassign $stripe rail lx ux
    set lx [expr {$origin_x + $lx}]
    set ux [expr {$origin_x + $ux}]
    set join_y [join_wire [$block findNet $rail] $lx $ux $edge_y]
    if {$join_y eq ""} {
      stop [format "%s %s stripe at %.2f um has no join of the top's grid" [$inst getName] $rail [um $lx]]
    }
    lappend ends [list [$inst getName] $rail $lx $edge_y $ux $join_y]
  }
}

# ----------------------------------------------------------------------------
# Share of the partition's current at each stripe end
# ----------------------------------------------------------------------------

# The site's own sign-off analysis holds every stripe's foot, a square as
# wide as the stripe, at one potential. The current in the wires that leave
# a foot is the share of its stripe.
proc site_shares {file rail stripes} {
  global dbu volts site_watts
  set feet {}
  foreach stripe $stripes {
    lassign $stripe stripe_rail lx ux
    if {$stripe_rail eq $rail} {
      lappend feet [list [expr {$lx / double($dbu)}] [expr {$ux / double($dbu)}] [expr {($ux - $lx) / double($dbu)}]]
    }
  }
  set currents [lrepeat [llength $feet] 0.0]
  set channel [open $file]
  gets $channel header
  set rows 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      close $channel
      stop "$file: unparsed line '$line'"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    set foot0 -1
    set foot1 -1
    set index 0
    foreach foot $feet {
      lassign $foot lx ux height
      if {$layer0 eq "TopMetal1" && $x0 >= $lx - 0.001 && $x0 <= $ux + 0.001 && $y0 <= $height + 0.001} {
        set foot0 $index
      }
      if {$layer1 eq "TopMetal1" && $x1 >= $lx - 0.001 && $x1 <= $ux + 0.001 && $y1 <= $height + 0.001} {
        set foot1 $index
      }
      incr index
    }
    if {$foot0 != $foot1} {
      set foot [expr {$foot0 >= 0 ? $foot0 : $foot1}]
      lset currents $foot [expr {[lindex $currents $foot] + abs($current)}]
    }
    incr rows
  }
  close $channel

  # The sum must be the site's power at its supply, or the file is of
  # another run or grid
  set total [tcl::mathop::+ {*}$currents]
  set expected [expr {$site_watts / $volts}]
  if {$rows == 0 || abs($total - $expected) > 0.01 * $expected} {
    stop [format "%s: stripe feet carry %.3f mA, the site's power %.3f mA" $file [expr {$total * 1e3}] [expr {$expected * 1e3}]]
  }
  return [lmap current $currents {expr {$current / $total}}]
}

foreach rail {VDD VSS} {
  set count [llength [lsearch -all -index 0 $stripes $rail]]
  if {$split eq "site"} {
    set shares($rail) [site_shares [readable IR_SOUTH_SITE_CURRENTS_$rail] $rail $stripes]
  } else {
    set shares($rail) [lrepeat $count [expr {1.0 / $count}]]
  }
  report [format "%s shares of the partition's current, west to east (%s): %s" $rail $split \
    [join [lmap share $shares($rail) {format %.3f $share}] " "]]
}

# ----------------------------------------------------------------------------
# Loads at the stripe ends
# ----------------------------------------------------------------------------

# Each stripe end gets an instance of a block whose only pin is the join's
# part inside the partition, so that its share of the current enters the
# top's grid there. The partitions' own supply pins are disconnected:
# the solver would otherwise join all their pins into one node.
set lef_path $out_dir/south_ends.lef
set lef [open $lef_path w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
set masters {}
foreach end $ends {
  lassign $end name rail lx ly ux uy
  set master [format "south_end_%s_%d_%d" $rail [expr {$ux - $lx}] [expr {$uy - $ly}]]
  if {$master in $masters} {
    continue
  }
  lappend masters $master
  set width  [um [expr {$ux - $lx}]]
  set height [um [expr {$uy - $ly}]]
  puts $lef "MACRO $master\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
  puts $lef "  PIN $rail\n    DIRECTION INOUT ;\n    USE [expr {$rail eq "VDD" ? "POWER" : "GROUND"}] ;"
  puts $lef "    PORT\n      LAYER TopMetal1 ;\n        RECT 0 0 $width $height ;\n    END\n  END $rail\nEND $master"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $lef_path

foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      $iterm disconnect
    }
  }
}

set index(VDD) 0
set index(VSS) 0
set loads {}
set previous ""
foreach end $ends {
  lassign $end name rail lx ly ux uy
  if {$name ne $previous} {
    set index(VDD) 0
    set index(VSS) 0
    set previous $name
  }
  set master [[ord::get_db] findMaster [format "south_end_%s_%d_%d" $rail [expr {$ux - $lx}] [expr {$uy - $ly}]]]
  set load_name ${name}_south_end_${rail}_$index($rail)
  set load [odb::dbInst_create $block $master $load_name]
  $load setLocation $lx $ly
  $load setPlacementStatus FIRM
  [$load findITerm $rail] connect [$block findNet $rail]
  set watts [expr {$site_watts * [lindex $shares($rail) $index($rail)]}]
  set_pdnsim_inst_power -inst $load_name -power $watts
  dict set loads $load_name [list $name $rail]
  incr index($rail)
}
report "[dict size $loads] stripe ends on [llength $partitions] partitions, [format %.3f [expr {$site_watts * 1e3}]] mW a partition"

# ----------------------------------------------------------------------------
# Power of the top's own cells
# ----------------------------------------------------------------------------

# Sign-off's powers of the same layout and workload, total watts last
set powers [dict create]
set file [readable IR_SOUTH_TOP_POWERS]
set channel [open $file]
gets $channel header
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields end]
  if {[llength $fields] < 2 || ![regexp $number $watts]} {
    close $channel
    stop "$file: unparsed line '$line'"
  }
  dict set powers [lindex $fields 0] $watts
}
close $channel

set top_watts 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $powers $name]} {
    continue
  }
  incr matched
  set watts [dict get $powers $name]
  if {$watts != 0.0 && ![[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set top_watts [expr {$top_watts + $watts}]
  }
}
if {$matched != [dict size $powers]} {
  stop "$file: [expr {[dict size $powers] - $matched}] instances not in the database"
}
report [format "top cells: %.3f mW on %d instances" [expr {$top_watts * 1e3}] $matched]

# ----------------------------------------------------------------------------
# Sources at the taps
# ----------------------------------------------------------------------------

# A tap's source is a square as wide as the wire of its rail that holds the
# point, centred on it, as the chip's ring lands on the whole tap
proc tap_size {rail layer x y} {
  global block dbu
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach swire [[$block findNet $rail] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer
          && $x >= [$sbox xMin] && $x <= [$sbox xMax] && $y >= [$sbox yMin] && $y <= [$sbox yMax]} {
        return [expr {min([$sbox getDX], [$sbox getDY]) / double($dbu)}]
      }
    }
  }
  return ""
}

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach rail {VDD VSS} {
  set taps [input IR_SOUTH_TAPS_$rail]
  if {[llength $taps] % 3 != 0} {
    stop "IR_SOUTH_TAPS_$rail: '$taps' is not a list of layer, x and y"
  }
  set sources($rail) $out_dir/$rail.sources.csv
  set channel [open $sources($rail) w]
  foreach {layer x y} $taps {
    set size [tap_size $rail $layer $x $y]
    if {$size eq ""} {
      close $channel
      stop "$rail tap at $x $y is on no $rail wire of $layer"
    }
    puts $channel [format "%.3f,%.3f,%.3f,%s" $x $y $size [expr {$rail eq "VDD" ? $volts : 0.0}]]
  }
  close $channel
  report "$rail taps: [expr {[llength $taps] / 3}] at [join [lmap {layer x y} $taps {format %.1f $x}] {, }] um"
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

proc drop_of {rail voltage} {
  global volts
  return [expr {$rail eq "VDD" ? $volts - $voltage : $voltage}]
}

report [format "%-4s %-10s %4s %9s %9s %9s %9s %9s %9s %9s  %s" \
  rail partition ends least_mv most_mv spread_mv most_pct site_pct sum_pct limit_pct verdict]
set worst_sum -1.0
set worst_spread -1.0
set failures 0
foreach rail {VDD VSS} {
  set voltage_file $out_dir/$rail.voltage.csv
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $rail -vsrc $sources($rail) -voltage_file $voltage_file} message]} {
    stop "analysis of $rail: $message"
  }

  # Stripe ends and the top's worst cell pin
  set end_drops [dict create]
  set cell_drop -1.0
  set cell_name ""
  set channel [open $voltage_file]
  gets $channel header
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {![regexp $number $voltage]} {
      close $channel
      stop "$voltage_file: unparsed line '$line'"
    }
    set drop [drop_of $rail $voltage]
    if {[dict exists $loads $name]} {
      dict set end_drops $name $drop
    } elseif {$drop > $cell_drop} {
      set cell_drop $drop
      set cell_name $name
    }
  }
  close $channel

  set site_pct [figure IR_SOUTH_SITE_DROP_$rail]
  foreach inst $partitions {
    set partition [$inst getName]
    set drops {}
    dict for {name load} $loads {
      lassign $load load_partition load_rail
      if {$load_partition ne $partition || $load_rail ne $rail} {
        continue
      }
      if {![dict exists $end_drops $name]} {
        stop "$voltage_file: no voltage at the stripe end $name"
      }
      lappend drops [dict get $end_drops $name]
    }
    set least  [tcl::mathfunc::min {*}$drops]
    set most   [tcl::mathfunc::max {*}$drops]
    set most_pct [expr {100.0 * $most / $volts}]
    set sum_pct  [expr {$most_pct + $site_pct}]
    set passed [expr {$sum_pct <= $limit_pct}]
    if {!$passed} {
      incr failures
    }
    report [format "%-4s %-10s %4d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f  %s" \
      $rail $partition [llength $drops] [expr {$least * 1e3}] [expr {$most * 1e3}] [expr {($most - $least) * 1e3}] \
      $most_pct $site_pct $sum_pct $limit_pct [expr {$passed ? "PASS" : "FAIL"}]]
    if {$sum_pct > $worst_sum} {
      set worst_sum $sum_pct
      set worst_sum_at "$rail $partition"
    }
    if {$most - $least > $worst_spread} {
      set worst_spread [expr {$most - $least}]
      set worst_spread_at "$rail $partition"
    }
  }
  report [format "%s top cells: worst %.3f mV (%.3f %%) at %s" $rail [expr {$cell_drop * 1e3}] [expr {100.0 * $cell_drop / $volts}] $cell_name]
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
report [format "ir south bus: %s, largest sum %.3f %% (%s) against %.3f %%, largest spread %.3f mV (%s)" \
  $verdict $worst_sum $worst_sum_at $limit_pct [expr {$worst_spread * 1e3}] $worst_spread_at]
close $table
exit [expr {$failures ? 1 : 0}]

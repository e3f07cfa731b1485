# ============================================================================
# check_spare_access.tcl : free via positions on every spare cell pin
# ============================================================================

# A fix in metal alone holds every other net's routing and reaches a spare
# pin through a Via1 on the pin's Metal1 shape. A pin passes when some such
# via, and a way on from it (Via2 up, or Metal2 one track north or south),
# stands clear of every other net's wiring by the layer's spacing. A pin's
# own net does not count, because a fix that moves the pin reroutes it.

set script_dir [file normalize [file dirname [info script]]]
set flow_dir   [file normalize $script_dir/../flow]
source $flow_dir/settings.tcl

set level $::env(CHECK_LEVEL)

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $::env(FLOW_HOME)/$tech_lef_path
read_lef $tech_lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$bank_master.lef
foreach file [split [expr {[info exists ::env(CHECK_VIEW_LEFS)] ? $::env(CHECK_VIEW_LEFS) : ""}] " "] {
  if {$file ne ""} {
    read_lef $file
  }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Via1 and Via2 as the technology draws them, both ways round, and the
# spacing of each layer, wide metal (0.39 um and more) taking the larger
proc via_boxes {name} {
  global tech
  set via [$tech findVia $name]
  if {$via eq "NULL"} {
    error "check_spare_access: no via $name in the technology"
  }
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}
set via1_kinds [list [via_boxes Via1_XX] [via_boxes Via1_YY] [via_boxes Via1_XY] [via_boxes Via1_YX]]
set via2_kinds [list [via_boxes Via2_XX] [via_boxes Via2_YY]]

set spacing [dict create \
  Metal1 [list [dbu 0.18] [dbu 0.22]] \
  Via1   [list [dbu 0.22] [dbu 0.22]] \
  Metal2 [list [dbu 0.21] [dbu 0.24]] \
  Via2   [list [dbu 0.22] [dbu 0.22]] \
  Metal3 [list [dbu 0.21] [dbu 0.24]]]
set wide [dbu 0.39]
set checked_layers [dict keys $spacing]

# Tracks of the layers that a via's position follows, from the DEF
proc def_tracks {path} {
  set tracks [dict create]
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[regexp {^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)} $line - axis start count step layer]} {
      dict set tracks $layer,$axis [list $start $count $step]
    } elseif {[string match "COMPONENTS *" $line]} {
      break
    }
  }
  close $file
  return $tracks
}
set tracks [def_tracks $::env(CHECK_DEF)]
foreach key {Metal2,X Metal1,Y} {
  if {![dict exists $tracks $key]} {
    error "check_spare_access: the DEF has no tracks $key"
  }
}

# Track positions of a layer's axis between two values
proc track_values {key low high} {
  global tracks
  lassign [dict get $tracks $key] start count step
  set first [expr {max(0, int(ceil(double($low - $start) / $step)))}]
  set values {}
  for {set index $first} {$index < $count} {incr index} {
    set value [expr {$start + $index * $step}]
    if {$value > $high} {
      break
    }
    lappend values $value
  }
  return $values
}

# ----------------------------------------------------------------------------
# Spare pins
# ----------------------------------------------------------------------------

set tie_masters [list $tie_low_master $tie_high_master]
set spare_pins  {}
set region      {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z0-9]+_[a-z]+_[0-9]+$} [$inst getName]] ||
      [[$inst getMaster] getName] in $tie_masters} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal1"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    lappend spare_pins [list $iterm $shapes]
    foreach shape $shapes {
      lassign $shape lx ly ux uy
      if {![llength $region]} {
        set region $shape
      }
      lassign $region rlx rly rux ruy
      set region [list [expr {min($rlx, $lx)}] [expr {min($rly, $ly)}] [expr {max($rux, $ux)}] [expr {max($ruy, $uy)}]]
    }
  }
}
if {![llength $spare_pins]} {
  puts "FAIL spare pins found: no spare cell in [file tail $::env(CHECK_DEF)]"
  puts "check_spare_access: $level, 0 pins, failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Wiring near the spares
# ----------------------------------------------------------------------------

# Shapes of every net on the checked layers within a few microns of the
# spare cells, in buckets of 10 um by layer: {net lx ly ux uy}
set reach  [dbu 2.0]
lassign $region rlx rly rux ruy
set region [list [expr {$rlx - $reach}] [expr {$rly - $reach}] [expr {$rux + $reach}] [expr {$ruy + $reach}]]
set bucket [dbu 10.0]
set found  [dict create]

proc keep_shape {layer net lx ly ux uy} {
  global region bucket found checked_layers
  if {$layer ni $checked_layers} {
    return
  }
  lassign $region rlx rly rux ruy
  if {$ux < $rlx || $lx > $rux || $uy < $rly || $ly > $ruy} {
    return
  }
  for {set bx [expr {$lx / $bucket}]} {$bx <= $ux / $bucket} {incr bx} {
    for {set by [expr {$ly / $bucket}]} {$by <= $uy / $bucket} {incr by} {
      dict lappend found $layer,$bx,$by [list $net $lx $ly $ux $uy]
    }
  }
}

# The boxes of a via placed at its point
proc keep_via {shape net} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    if {[catch {$shape getBlockVia} via]} {
      set via [$shape getVia]
    }
  }
  lassign [$shape getViaXY] x y
  foreach box [$via getBoxes] {
    keep_shape [[$box getTechLayer] getName] $net \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set items [odb::dbWireShapeItr]
    $items begin $wire
    while {[$items next $shape]} {
      if {[$shape isVia]} {
        keep_via $shape $name
      } else {
        keep_shape [[$shape getTechLayer] getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        keep_via $box $name
      } else {
        keep_shape [[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Nets whose wiring on a layer comes within spacing of a box, the pin's own
# net aside
proc blockers {layer own lx ly ux uy} {
  global found bucket spacing wide
  lassign [dict get $spacing $layer] near far
  set names {}
  for {set bx [expr {($lx - $far) / $bucket}]} {$bx <= ($ux + $far) / $bucket} {incr bx} {
    for {set by [expr {($ly - $far) / $bucket}]} {$by <= ($uy + $far) / $bucket} {incr by} {
      if {![dict exists $found $layer,$bx,$by]} {
        continue
      }
      foreach item [dict get $found $layer,$bx,$by] {
        lassign $item net olx oly oux ouy
        if {$net eq $own} {
          continue
        }
        set gap [expr {min($ux - $lx, $uy - $ly, $oux - $olx, $ouy - $oly) >= $wide ? $far : $near}]
        if {$olx < $ux + $gap && $oux > $lx - $gap && $oly < $uy + $gap && $ouy > $ly - $gap} {
          lappend names $net
        }
      }
    }
  }
  return [lsort -unique $names]
}

# Nets in the way of a via's boxes placed at x y, on the layers listed
proc via_blockers {kind x y own layers} {
  set names {}
  foreach box $kind {
    lassign $box layer lx ly ux uy
    if {$layer in $layers} {
      lappend names {*}[blockers $layer $own [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]]
    }
  }
  return [lsort -unique $names]
}

proc inside {box shapes} {
  lassign $box lx ly ux uy
  foreach shape $shapes {
    lassign $shape slx sly sux suy
    if {$lx >= $slx && $ux <= $sux && $ly >= $sly && $uy <= $suy} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Access points
# ----------------------------------------------------------------------------

set step_y    [lindex [dict get $tracks Metal1,Y] 2]
set m2_width  [dbu 0.20]
set failures  0
set pins      0
set clear_total 0
foreach entry $spare_pins {
  lassign $entry iterm shapes
  incr pins
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set own  [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]

  # Positions: Metal2 tracks across, Metal1 tracks up, and each shape's centre
  set points {}
  foreach shape $shapes {
    lassign $shape lx ly ux uy
    set xs [concat [track_values Metal2,X $lx $ux] [expr {($lx + $ux) / 2}]]
    set ys [concat [track_values Metal1,Y $ly $uy] [expr {($ly + $uy) / 2}]]
    foreach x $xs {
      foreach y $ys {
        lappend points [list $x $y]
      }
    }
  }

  set clear    0
  set on_pin   0
  set in_way   {}
  foreach point [lsort -unique $points] {
    lassign $point x y
    foreach kind $via1_kinds {
      set bottom [lsearch -inline -index 0 $kind Metal1]
      lassign $bottom - lx ly ux uy
      if {![inside [list [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]] $shapes]} {
        continue
      }
      incr on_pin
      set names [via_blockers $kind $x $y $own {Metal1 Via1 Metal2}]
      if {[llength $names]} {
        lappend in_way {*}$names
        continue
      }

      # A way on: Via2 above, or Metal2 one track north or south
      set ways {}
      foreach up $via2_kinds {
        lappend ways [via_blockers $up $x $y $own {Via2 Metal3}]
      }
      set half [expr {$m2_width / 2}]
      foreach direction {1 -1} {
        set far [expr {$y + $direction * $step_y}]
        lappend ways [blockers Metal2 $own [expr {$x - $half}] [expr {min($y, $far) - $half}] \
          [expr {$x + $half}] [expr {max($y, $far) + $half}]]
      }
      if {[lsearch -exact $ways {}] >= 0} {
        incr clear
        break
      }
      lappend in_way {*}[concat {*}$ways]
    }
  }

  incr clear_total [expr {$clear > 0}]
  if {$clear} {
    puts "PASS access $name: $clear of [llength [lsort -unique $points]] position(s) clear"
  } elseif {!$on_pin} {
    puts "FAIL access $name: no Via1 fits on the pin's Metal1"
    incr failures
  } else {
    puts "FAIL access $name: $on_pin via position(s), none clear of [join [lsort -unique $in_way] {, }]"
    incr failures
  }
}

puts "check_spare_access: $level, $pins spare pins, $clear_total with a clear access point, $failures failed"
exit [expr {$failures ? 1 : 0}]

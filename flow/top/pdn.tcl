# ============================================================================
# pdn.tcl : power grid of fmb_top, south buses and partition joins
# ============================================================================

source [file dirname [info script]]/../common.tcl

load_stage 2_scan_swap

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rails
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $top_rail_width -followpins

pdngen

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc supply_box {net layer lx ly ux uy} {
  global tech
  set wires [$net getSWires]
  if {[llength $wires]} {
    set wire [lindex $wires 0]
  } else {
    set wire [odb::dbSWire_create $net ROUTED]
  }
  odb::dbSBox_create $wire [$tech findLayer $layer] [to_dbu $lx] [to_dbu $ly] [to_dbu $ux] [to_dbu $uy] STRIPE
}

proc supply_pin {net layer lx ly ux uy} {
  global block tech
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] [to_dbu $lx] [to_dbu $ly] [to_dbu $ux] [to_dbu $uy]
  $pin setPlacementStatus FIRM
}

# Whether the span lx..ux keeps the clearance from every span in a list
proc clear_of {lx ux spans clearance} {
  foreach span $spans {
    if {$lx < [lindex $span 1] + $clearance && $ux > [lindex $span 0] - $clearance} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set vdd         [$block findNet VDD]
set vss         [$block findNet VSS]
set partitions  [lmap pattern $top_site_instances {instance_of $top_site_master $pattern}]
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set die_ux      [lindex [box_um [$block getDieArea]] 2]
set die_uy      [lindex [box_um [$block getDieArea]] 3]
set bus_ux      [expr {$die_ux - $core_lx}]
set part_ly     [lindex [box_um [[lindex $partitions 0] getBBox]] 1]
set part_uy     [lindex [box_um [[lindex $partitions 0] getBBox]] 3]

set vss_bus     [list $top_vss_bus_y [expr {$top_vss_bus_y + $top_bus_width}]]
set vdd_bus     [list $top_vdd_bus_y [expr {$top_vdd_bus_y + $top_bus_width}]]
set stub_ly     [expr {[lindex $vdd_bus 1] + $top_bus_gap}]
set join_uy     [expr {$part_ly + $top_join_overlap}]

# Pad rows, where Metal4 meets TopMetal1 through a Metal5 pad. Metal5 stays
# free for horizontal signals everywhere else in the south band.
set vss_pad_row [list [expr {[lindex $vss_bus 0] + 1.0}] [expr {[lindex $vss_bus 0] + 1.0 + $top_pad_height}]]
set vdd_pad_row [list [expr {[lindex $vdd_bus 0] + 1.0}] [expr {[lindex $vdd_bus 0] + 1.0 + $top_pad_height}]]
set stub_pad_row [list [expr {$stub_ly + 2.0}] [expr {$stub_ly + 2.0 + $top_pad_height}]]

# North band bars, VDD nearest the partitions, each over a Metal5 strap
set band_y      [expr {($part_uy + $die_uy) / 2}]
set north_vdd   [list [expr {$band_y - $top_bus_gap / 2 - $top_band_bar_width}] [expr {$band_y - $top_bus_gap / 2}]]
set north_vss   [list [expr {$band_y + $top_bus_gap / 2}] [expr {$band_y + $top_bus_gap / 2 + $top_band_bar_width}]]
set strap_vdd   [list [expr {[lindex $north_vdd 1] - $top_band_strap_width}] [lindex $north_vdd 1]]
set strap_vss   [list [lindex $north_vss 0] [expr {[lindex $north_vss 0] + $top_band_strap_width}]]

# ----------------------------------------------------------------------------
# Partition stripes and feeders
# ----------------------------------------------------------------------------

# Each TopMetal1 stripe of a partition, as {net lx ux}, from its LEF pins
set stripes {}
foreach inst $partitions {
  set origin_x [to_um [lindex [$inst getLocation] 0]]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {$name ni {VDD VSS}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq $top_bus_layer && [$geometry yMin] == 0 && [$geometry getDY] > [$geometry getDX]} {
          lappend stripes [list $name [expr {$origin_x + [to_um [$geometry xMin]]}] [expr {$origin_x + [to_um [$geometry xMax]]}]]
        }
      }
    }
  }
}
set stripes [lsort -unique $stripes]

# TopMetal1 feeders of the north band, a pair at the west end, in every
# channel and at the east end, each as wide as its gap allows
set gaps [list [list $core_lx [lindex [box_um [[lindex $partitions 0] getBBox]] 0]]]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend gaps [list [lindex [box_um [$west getBBox]] 2] [lindex [box_um [$east getBBox]] 0]]
}
lappend gaps [list [lindex [box_um [[lindex $partitions end] getBBox]] 2] $core_ux]

set feeders {}
foreach gap $gaps {
  set middle [snap_down [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}] $row_site_width]
  set room   [expr {min($middle - [lindex $gap 0], [lindex $gap 1] - $middle) - $top_feeder_clearance - $top_feeder_spacing / 2}]
  set width  [expr {min($top_feeder_width, $room)}]
  set inner  [expr {$top_feeder_spacing / 2}]
  lappend feeders [list VDD [expr {$middle - $inner - $width}] [expr {$middle - $inner}]]
  lappend feeders [list VSS [expr {$middle + $inner}] [expr {$middle + $inner + $width}]]
}

# ----------------------------------------------------------------------------
# Metal4 straps
# ----------------------------------------------------------------------------

# One strap under each stripe and each feeder, so that every Metal4 wire of
# the south band, the jumpers included, lies under a supply wire of its own
# net and no strap of the other net can cross a jumper.
set straps {}
foreach stripe $stripes {
  lassign $stripe name lx ux
  set middle [expr {($lx + $ux) / 2}]
  set strap_lx [expr {$middle - $top_strap_width / 2}]
  set strap_ux [expr {$middle + $top_strap_width / 2}]
  set net [expr {$name eq "VDD" ? $vdd : $vss}]
  supply_box $net Metal4 $strap_lx $core_ly $strap_ux [expr {$part_ly - $top_strap_gap}]
  supply_box $net Metal4 $strap_lx [expr {$part_uy + $top_strap_gap}] $strap_ux $core_uy
  lappend straps [list $name $strap_lx $strap_ux]
}
foreach feeder $feeders {
  lassign $feeder name lx ux
  set middle [expr {($lx + $ux) / 2}]
  set strap_lx [expr {$middle - $top_strap_width / 2}]
  set strap_ux [expr {$middle + $top_strap_width / 2}]
  supply_box [expr {$name eq "VDD" ? $vdd : $vss}] Metal4 $strap_lx $core_ly $strap_ux $core_uy
  lappend straps [list $name $strap_lx $strap_ux]
}

# ----------------------------------------------------------------------------
# Taps and south buses
# ----------------------------------------------------------------------------

# VSS jumpers run under the VDD bus at each VSS stripe and feeder
set jumpers {}
foreach element [concat $stripes $feeders] {
  lassign $element name lx ux
  if {$name eq "VSS"} {
    lappend jumpers [list $lx $ux]
  }
}

# Taps stand evenly spaced, each a VDD tap between two halves of a VSS tap.
# The VDD tap rises straight through a gap in the VSS bus, so neither rail's
# tap current passes a lower metal. A tap moves east by whole microns until
# its gap clears the VSS jumpers, which must meet their bus beside it.
set vss_gaps {}
set tap_sites {}
for {set tap 0} {$tap < $top_taps} {incr tap} {
  set tap_x [expr {round($die_ux * (2 * $tap + 1) / (2.0 * $top_taps))}]
  while {1} {
    set gap_lx [expr {$tap_x - $top_tap_width / 2 - $top_bus_gap}]
    set gap_ux [expr {$tap_x + $top_tap_width / 2 + $top_bus_gap}]
    if {[clear_of $gap_lx $gap_ux $jumpers $top_bus_gap]} {
      break
    }
    incr tap_x
  }
  lappend vss_gaps [list $gap_lx $gap_ux]
  lappend tap_sites $tap_x

  set vdd_lx [expr {$tap_x - $top_tap_width / 2}]
  set vdd_ux [expr {$tap_x + $top_tap_width / 2}]
  supply_box $vdd $top_bus_layer $vdd_lx 0 $vdd_ux [expr {[lindex $vdd_bus 0] + $top_bus_width / 2}]
  supply_pin $vdd $top_bus_layer $vdd_lx 0 $vdd_ux [lindex $vss_bus 0]

  foreach {half_lx half_ux} [list [expr {$gap_lx - $top_tap_width / 2}] $gap_lx $gap_ux [expr {$gap_ux + $top_tap_width / 2}]] {
    supply_box $vss $top_bus_layer $half_lx 0 $half_ux [expr {[lindex $vss_bus 0] + $top_bus_width / 2}]
    supply_pin $vss $top_bus_layer $half_lx 0 $half_ux [lindex $vss_bus 0]
  }
}
puts "pdn: taps at [join $tap_sites {, }] um"

# VSS bus in pieces between the VDD taps, VDD bus whole
set piece_lx $core_lx
foreach gap $vss_gaps {
  supply_box $vss $top_bus_layer $piece_lx [lindex $vss_bus 0] [lindex $gap 0] [lindex $vss_bus 1]
  set piece_lx [lindex $gap 1]
}
supply_box $vss $top_bus_layer $piece_lx [lindex $vss_bus 0] $bus_ux [lindex $vss_bus 1]
supply_box $vdd $top_bus_layer $core_lx [lindex $vdd_bus 0] $bus_ux [lindex $vdd_bus 1]

# ----------------------------------------------------------------------------
# Joins to the partitions and feeders
# ----------------------------------------------------------------------------

# A VDD stripe drops onto its bus. A VSS stripe stops short of the VDD bus
# and reaches its own bus on a Metal4 jumper under it, which crosses no
# horizontal layer, with pads only in the two pad rows.
set joins 0
foreach element [concat $stripes $feeders] {
  lassign $element name lx ux
  set top_y $join_uy
  if {$element in $feeders} {
    set top_y [lindex [expr {$name eq "VDD" ? $north_vdd : $north_vss}] 1]
  }
  if {$name eq "VDD"} {
    supply_box $vdd $top_bus_layer $lx [lindex $vdd_bus 1] $ux $top_y
  } else {
    supply_box $vss $top_bus_layer $lx $stub_ly $ux $top_y
    supply_box $vss Metal4 $lx [lindex $vss_pad_row 0] $ux [lindex $stub_pad_row 1]
    supply_box $vss Metal5 $lx [lindex $vss_pad_row 0] $ux [lindex $vss_pad_row 1]
    supply_box $vss Metal5 $lx [lindex $stub_pad_row 0] $ux [lindex $stub_pad_row 1]
  }
  incr joins
}

# No cell stands under a jumper. Its Metal4 is wider than a routing cell
# and its vias to the rails take Metal2 and Metal3 there, so a pin under it
# has no vertical track left and global routing overflows at that spot.
# The blockage starts on a row edge, above the root clock gates' row.
set jumper_ly [snap_up [lindex $vss_pad_row 0] $row_height]
set jumper_blockages 0
foreach jumper $jumpers {
  lassign $jumper lx ux
  odb::dbBlockage_create $block [to_dbu $lx] [to_dbu $jumper_ly] [to_dbu $ux] [to_dbu [lindex $stub_pad_row 1]]
  incr jumper_blockages
}
puts "pdn: $jumper_blockages placement blockages under the VSS jumpers"

# Pads of the Metal4 straps in their own bus
set pads 0
foreach strap $straps {
  lassign $strap name lx ux
  if {$name eq "VDD"} {
    supply_box $vdd Metal5 $lx [lindex $vdd_pad_row 0] $ux [lindex $vdd_pad_row 1]
    incr pads
  } elseif {[clear_of $lx $ux $vss_gaps 0.0] && [clear_of $lx $ux $jumpers 0.0]} {
    supply_box $vss Metal5 $lx [lindex $vss_pad_row 0] $ux [lindex $vss_pad_row 1]
    incr pads
  }
}
puts "pdn: $top_taps taps a rail, [llength $stripes] stripes and [llength $feeders] feeders joined, $pads strap pads"

# Feeder pads along the channels and ends, so that the cells there draw on
# the feeder over their Metal4 strap instead of along the strap to a band
set feeder_pads 0
for {set pad_ly [expr {$part_ly + $top_feeder_pad_pitch / 2}]} {$pad_ly + $top_pad_height < $part_uy} {set pad_ly [expr {$pad_ly + $top_feeder_pad_pitch}]} {
  foreach feeder $feeders {
    lassign $feeder name lx ux
    set middle [expr {($lx + $ux) / 2}]
    supply_box [expr {$name eq "VDD" ? $vdd : $vss}] Metal5 [expr {$middle - $top_strap_width / 2}] $pad_ly [expr {$middle + $top_strap_width / 2}] [expr {$pad_ly + $top_pad_height}]
    incr feeder_pads
  }
}
puts "pdn: feeders [join [lmap feeder $feeders {format %.2f [expr {[lindex $feeder 2] - [lindex $feeder 1]}]}] {, }] um wide, $feeder_pads feeder pads"

# North band straps across the Metal4 straps and the feeders
supply_box $vdd Metal5 $core_lx [lindex $strap_vdd 0] $bus_ux [lindex $strap_vdd 1]
supply_box $vss Metal5 $core_lx [lindex $strap_vss 0] $bus_ux [lindex $strap_vss 1]

# The VSS feeders rise through gaps in the VDD bar, whose pieces the VDD
# strap under it joins. A piece shorter than the bar is wide is left out.
set pieces [list $core_lx]
foreach feeder $feeders {
  lassign $feeder name lx ux
  if {$name eq "VSS"} {
    lappend pieces [expr {$lx - $top_bus_gap}] [expr {$ux + $top_bus_gap}]
  }
}
lappend pieces $bus_ux
foreach {piece_lx piece_ux} $pieces {
  if {$piece_ux - $piece_lx >= $top_band_bar_width} {
    supply_box $vdd $top_bus_layer $piece_lx [lindex $north_vdd 0] $piece_ux [lindex $north_vdd 1]
  }
}
supply_box $vss $top_bus_layer $core_lx [lindex $north_vss 0] $bus_ux [lindex $north_vss 1]

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

# Metal4 reaches TopMetal1 only through the drawn Metal5 pads, so no via
# stack lands anywhere else in the south band.
pdngen -reset
define_pdn_grid -existing
add_pdn_connect -layers {Metal1 Metal4}
add_pdn_connect -layers {Metal4 Metal5}
add_pdn_connect -layers [list Metal5 $top_bus_layer]
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn

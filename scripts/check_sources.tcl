# ============================================================================
# check_sources.tcl : supply sources of a sign-off configuration on the grid
# ============================================================================

# Sourced by check_placed.tcl, with the placed level loaded and its verdict
# procedure defined

# The points where the chip's ring feeds each rail come from the sign-off
# configuration as a list of rail, layer, x and y, one point a line
set list_file [expr {[info exists ::env(CHECK_SOURCES)] ? $::env(CHECK_SOURCES) : ""}]
set number    {[-+]?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
set line_form [string map [list NUMBER $number] {^(VDD|VSS) (\S+) (NUMBER) (NUMBER)$}]
set sources   [dict create VDD {} VSS {}]
set unread    {}

if {$list_file eq "" || ![file readable $list_file]} {
  lappend unread "no readable list of supply sources at '$list_file' (CHECK_SOURCES)"
} else {
  set channel [open $list_file]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp $line_form $line -> rail layer x y]} {
      dict lappend sources $rail [list $layer $x $y $line_number]
    } else {
      lappend unread "$list_file line $line_number: $line"
    }
  }
  close $channel
}
verdict [expr {[llength $unread] == 0}] "supply sources read" \
  [expr {[llength $unread] ? [join $unread { | }] :
         "$list_file, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS"}]

# Wires of each rail as {layer lx ly ux uy}, vias left out
set wires [dict create]
foreach rail {VDD VSS} {
  dict set wires $rail {}
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict lappend wires $rail [concat [[$sbox getTechLayer] getName] [box $sbox]]
      }
    }
  }
}

proc wire_at {rail layer x y} {
  global wires
  foreach wire [dict get $wires $rail] {
    lassign $wire wire_layer lx ly ux uy
    if {$wire_layer eq $layer && $x >= $lx - 1e-3 && $x <= $ux + 1e-3 && $y >= $ly - 1e-3 && $y <= $uy + 1e-3} {
      return $wire
    }
  }
  return ""
}

# Each source on a wire of its own rail and layer
foreach rail {VDD VSS} {
  set points [dict get $sources $rail]
  verdict [expr {[llength $points] > 0}] "supply sources of $rail listed" "[llength $points] point(s)"
  set other [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
  foreach point $points {
    lassign $point layer x y line_number
    set wire [wire_at $rail $layer $x $y]
    if {$wire ne ""} {
      set detail [format "line %d, wire %.3f %.3f %.3f %.3f" $line_number {*}[lrange $wire 1 end]]
    } elseif {[wire_at $other $layer $x $y] ne ""} {
      set detail "line $line_number, on a $other wire of $layer"
    } else {
      set detail "line $line_number, on no $rail wire of $layer"
    }
    verdict [expr {$wire ne ""}] [format "source %s %s %.3f %.3f on a %s wire" $rail $layer $x $y $rail] $detail
  }
}

# The ring joins the grid where wires of the top layer meet the south edge
# of the die: the taps at the top, the stripe ends in a partition. Each such
# end needs a source of its rail within one wire width of the edge.
set die_ly [lindex [box [$block getDieArea]] 1]
foreach rail {VDD VSS} {
  set points [dict get $sources $rail]
  set ends 0
  foreach wire [dict get $wires $rail] {
    lassign $wire layer lx ly ux uy
    if {$layer ne $routing_layer_max || abs($ly - $die_ly) > 1e-3} {
      continue
    }
    incr ends
    set depth [expr {min($ux - $lx, $uy - $ly)}]
    set fed {}
    foreach point $points {
      lassign $point point_layer x y
      if {$point_layer eq $layer && $x >= $lx - 1e-3 && $x <= $ux + 1e-3 && $y >= $ly - 1e-3 && $y <= $ly + $depth + 1e-3} {
        lappend fed [format "%.3f %.3f" $x $y]
      }
    }
    verdict [expr {[llength $fed] > 0}] [format "south end of %s at %.3f to %.3f fed" $rail $lx $ux] \
      [expr {[llength $fed] ? "source at [join $fed {, }]" : [format "no %s source within %.3f um of the south edge" $rail $depth]}]
  }
  verdict [expr {$ends > 0}] "south ends of $rail found" "$ends wire(s) of $routing_layer_max meet the south edge"
}

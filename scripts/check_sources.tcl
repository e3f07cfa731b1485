# ============================================================================
# check_sources.tcl : supply sources of a sign-off configuration on the grid
# ============================================================================

# Sourced by check_placed.tcl, with the placed level loaded and its verdict
# procedure defined

# The sign-off configuration lists the points where the chip's ring feeds
# each rail, as [power] sources.VDD and sources.VSS. Only these two keys are
# read, and any other line of their lists fails.
set config     [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : ""}]
set number     {[-+]?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
set entry_form [string map [list NUMBER $number] {^\[\s*"([^"]+)"\s*,\s*(NUMBER)\s*,\s*(NUMBER)\s*\]\s*,?\s*}]
set sources    [dict create]
set unparsed   {}

if {$config eq "" || ![file readable $config]} {
  lappend unparsed "no readable sign-off configuration (CHECK_CONFIG '$config')"
} else {
  set channel [open $config]
  set table   ""
  set rail    ""
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set text [string trim [regsub {#.*$} $line ""]]

    if {$rail eq ""} {
      if {[regexp {^\[\[?\s*([A-Za-z0-9_.-]+)\s*\]\]?$} $text -> name]} {
        set table $name
        continue
      }
      if {$table ne "power" || ![regexp {^sources\M} $text]} {
        continue
      }
      if {![regexp {^sources\.(VDD|VSS)\s*=\s*\[(.*)$} $text -> rail text] || [dict exists $sources $rail]} {
        lappend unparsed "line $line_number: [string trim $line]"
        set rail ""
        continue
      }
      dict set sources $rail {}
    }

    # Entries of the open list, several to a line
    while {$text ne ""} {
      if {[regexp $entry_form $text whole layer x y]} {
        dict lappend sources $rail [list $layer $x $y $line_number]
        set text [string range $text [string length $whole] end]
      } elseif {$text eq "\]"} {
        set rail ""
        set text ""
      } else {
        lappend unparsed "line $line_number: [string trim $line]"
        set text ""
      }
    }
  }
  close $channel
  if {$rail ne ""} {
    lappend unparsed "sources.$rail not closed at the end of the file"
  }
}
foreach rail {VDD VSS} {
  if {![dict exists $sources $rail]} {
    dict set sources $rail {}
  }
}
verdict [expr {[llength $unparsed] == 0}] "supply sources parsed" \
  [expr {[llength $unparsed] ? "$config [join $unparsed { | }]" :
         "$config, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS"}]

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

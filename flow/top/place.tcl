# ============================================================================
# place.tcl : repair and detailed placement of fmb_top
# ============================================================================

source [file dirname [info script]]/../common.tcl

load_stage 5_scan_stitch

# A buffer at each port that switches, so that the chip sees one cell's load
# and drive whatever logic stands behind the pin
buffer_ports

# A SPEF names nets and instances in one map, and a net that bears the name
# of an instance, as the output of a lockup latch does, is read back with part
# of its parasitics missing. A net that bears the name of a port it no longer
# reaches, as a chain's end does behind its port buffer, is written under
# another name in the netlist. Such nets take a suffix.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "place: $renamed nets renamed apart from instances and ports"

# Slew, load and fanout along the strip, scan enable included
estimate_parasitics -placement
repair_design

# Setup ahead of the tree, since wires along the strip make most of the delay
repair_timing -setup -setup_margin $top_place_setup_margin

# Spare gates along the ingress lanes, beside the root gates, at the merge
# and its crossing, the configuration registers and the TAP, after the
# chains are stitched so that no spare flop joins one
insert_spares $top_spare_groups $top_spare_mix clk $top_halo

detailed_placement
hold_spares
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Figures of the placed top
estimate_parasitics -placement
report_design_area
report_slacks
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_place
write_verilog $level_dir/6_place.v

# Routing estimate only, not saved. Clock nets wait for their trees. The
# router writes its report only where it finds congestion.
file delete $level_dir/6_place_congestion.rpt
global_route -verbose -allow_congestion -skip_large_fanout_nets 500 -congestion_report_file $level_dir/6_place_congestion.rpt

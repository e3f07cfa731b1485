# ============================================================================
# place.tcl : repair and detailed placement of fmb_site
# ============================================================================

source [file dirname [info script]]/../common.tcl

load_stage 5_scan_stitch

# A buffer at each port that switches, so that the top sees one cell's load
# and drive whatever logic stands behind the pin
buffer_ports

# Slew, load and fanout, scan enable included
estimate_parasitics -placement
repair_design

# Spare gates beside the banks' control pins in both channels, east of the
# column and at the input FIFO, after the chains are stitched so that no
# spare flop joins one
insert_spares $site_spare_groups $site_spare_mix clk $site_halo_x

detailed_placement
hold_spares
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Figures of the placed partition
estimate_parasitics -placement
report_design_area
report_slacks
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_place
write_verilog $level_dir/6_place.v

# Routing estimate only, not saved. Clock nets wait for their trees.
global_route -allow_congestion -skip_large_fanout_nets 500 -congestion_report_file $level_dir/6_place_congestion.rpt

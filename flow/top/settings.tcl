# ============================================================================
# settings.tcl : floorplan, grid, placement and scan settings of fmb_top
# ============================================================================

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------

set_thread_count 6

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline fixed at RTL freeze from the partitions' 52 % utilization
set top_die_width           6118.08
set top_die_height          1243.62

# Partitions west to east, in one row between the bands
set top_site_master         fmb_site
set top_site_instances      {u_site0 u_site1 u_site2 u_site3}
set top_site_orient         R0
set top_channel             40.0
set top_west_end            100.0
set top_east_end            40.0
set top_north_band          40.0
set top_south_band          100.0
set top_margin_x            3.84
set top_margin_y            3.78
set top_halo                3.84

# Root clock gates in a row beside the clock pin: row counted from the south
# edge, pitch between gates in um
set top_site_clock_pin      clk
set top_gate_row            1
set top_gate_pitch          12.0
# Root gates of the top's own units, by the instance that holds them
set top_unit_gates          u_unit_wake.*

# Cells of the top over the core area that the partitions leave
set top_band_utilization    0.55

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pin table under flow/, written from the release 2.1 layouts by
# scripts/pin_table.py
set top_pin_table           top/pins.txt

# Edge and stretch of that edge (over a partition, middle, all) that the floorplan
# check expects of each port
set top_pin_sides {
  {top     over:u_site0  fail0_*}
  {top     over:u_site1  fail1_*}
  {top     over:u_site2  fail2_*}
  {top     over:u_site3  fail3_*}
  {bottom  middle        clk rst_n up_*}
  {left    all           tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out*}
}
set top_pin_middle          300.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Cell rails, a Metal4 strap under every stripe and feeder, Metal5 straps
# along the north band under its TopMetal1 bars
set top_rail_width          0.44
set top_strap_width         2.0
set top_strap_gap           1.0
set top_band_strap_width    4.0
set top_band_bar_width      12.0

# TopMetal1 buses in the south band, VSS nearest the edge, and the supply
# taps on the south edge
set top_bus_layer           TopMetal1
set top_bus_width           30.0
set top_vss_bus_y           10.0
set top_vdd_bus_y           46.0
set top_bus_gap             4.0
set top_taps                5
set top_tap_width           20.0

# Joins: stripe overlap into a partition, Metal5 pad rows, north band
# feeders at most this wide and this far from a partition, with a Metal5
# pad to their strap at every pitch
set top_join_overlap        1.0
set top_pad_height          6.0
set top_feeder_width        30.0
set top_feeder_spacing      4.0
set top_feeder_clearance    2.0
set top_feeder_pad_pitch    75.6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set top_place_density       0.60
set top_place_setup_margin  0.10

# Units held in regions: region, place (the west end, or the band beside the
# pins of a partition that match a pattern) and the unit's registers
set top_unit_regions {
  tap_bist    west_end        {u_tap.* u_bist.*}
  bist_port0  u_site0:bist_*  {u_bist_port0.*}
  bist_port1  u_site1:bist_*  {u_bist_port1.*}
  bist_port2  u_site2:bist_*  {u_bist_port2.*}
  bist_port3  u_site3:bist_*  {u_bist_port3.*}
}

# The BIST port stages may be missing from the netlist, all four together
set top_optional_regions    {bist_port0 bist_port1 bist_port2 bist_port3}

# Cells over region area, and rows along the west edge kept out of the west
# end's region for the port buffers and the buffers of repair and the tree
set top_region_utilization  0.50
set top_region_edge_strip   12.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# About 1 % of the placed cells, ties included, for fixes in metal alone.
# Group, the placed cells whose centre it stands beside, and the clock of
# its flops where that is not the free core clock. The root group stands
# beside the sites' root gates, the west end of the gate row, since at the
# row's centre it sat on the supply tap under the clock pin, and the long
# chain end of scan_out[7] then missed setup by 4.2 ns.
# The lanes' pin registers, the wake logic and the synchronizers stay on the
# free clock, and a flop behind a root gate would miss the edge on which a
# word arrives after idle. Their groups' flops therefore take the free clock,
# the merge, crossing and configuration groups hold gates alone, and the
# TAP group's flops run on tck with the TAP.
set top_spare_groups {
  lane0     {cells {lane?0?.u_ingress.*}}
  lane1     {cells {lane?1?.u_ingress.*}}
  lane2     {cells {lane?2?.u_ingress.*}}
  lane3     {cells {lane?3?.u_ingress.*}}
  root      {cells {lane?*?.u_wake.u_gate.*}}
  merge     {cells {u_merge.*}  clock none}
  crossing  {cells {u_cdc.*}    clock none}
  config    {cells {u_cfg.*}    clock none}
  tap       {cells {u_tap.*}    clock tck}
}

# Kind, cell and count in each group
set top_spare_mix {
  inv       sg13g2_inv_2       2
  buf       sg13g2_buf_2       2
  nand      sg13g2_nand2_2     2
  nor       sg13g2_nor2_2      2
  and       sg13g2_and2_2      2
  or        sg13g2_or2_2       2
  mux       sg13g2_mux2_2      2
  flop      sg13g2_sdfrbp_1    2
}

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# Corners of repair: setup at slow, hold at slow and fast
set top_corners             {slow fast}

# Leaf clusters within the cells' fanout limit of 8, which binds clocks too
set top_cts_cluster_size    8

# Slew aimed at the register clock pins, and the limit of skew, in ns, as in
# the partition. The tree of clk falls from 983 buffers to 766, and the top's
# clock network from 5.87 to 4.30 mW at full load and from 1.54 to 1.04 mW in
# idle, where the free clock to the root gates runs on.
set top_cts_max_slew        0.30
set top_cts_max_skew        0.34

# The top's registers on the partition paths, every partition pin but the
# clock counted, are brought into one window of arrival after the tree, on
# the estimate of global routes. Window in ns, passes over the clusters, the
# least share of the group among the clock pins below a cell that changes,
# the sizes that a tree cell may take and the delay buffer that may stand
# before one. The passes stop where one changes nothing.
set top_clock_group_window  0.20
set top_clock_group_passes  16
set top_clock_group_share   0.10
set top_clock_group_sizes {
  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}
set top_clock_group_delay   sg13g2_buf_1

# A delay buffer before a leaf's own group registers may serve registers far
# apart, so it is tried in three sizes, the smallest first, to keep their slew
set top_clock_group_split_delays {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# Port registers of the core clock are brought within this distance of their
# mean (ns), sign-off's 0.5 ns less 0.1 ns for routing, in at most so many
# passes of one delay buffer each
set top_port_skew_aim    0.40
set top_port_skew_passes 4
set top_clock_group_delay_name clock_group_delay

# Ports left out when the group step holds the port registers where the
# tree put them: the resets and the scan and test ports
set top_clock_group_port_skip {rst_n up_rst_n trst_n scan_en test_mode scan_in* scan_out*}

# Buffers that may delay a partition's clock pin, and the window about the
# top's registers on its port paths within which the pin is left as it is.
# The window leaves 0.01 ns of the specification's 0.05 ns for the flat
# check on sign-off's parasitics, which judges the pin again. Whole buffers
# and sizes move a pin in steps of 0.03 to 0.1 ns, so a narrower window
# cannot always be met.
set top_site_clock_buffer   sg13g2_buf_8
set top_site_clock_buffer_name site_clock_delay
set top_site_clock_step     0.10
set top_site_clock_buffers  6
set top_site_clock_window   0.04

# Passes of the step on the routed top, each measured on the wires of the
# one before, since a new chain's slew moves the partition's insertion delay
# by more than the estimate foretells
set top_site_clock_passes   4

# Partition pins whose paths do not count for its clock pin: the clock, and
# the reset, test and scan pins, which are static in function
set top_site_port_skip      {clk rst_n test_mode scan_en scan_in* scan_out*}

# Sizes that the step on the routed top may give those buffers
set top_site_clock_sizes    {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set top_setup_margin        0.05
set top_route_setup_margin  0.15
set top_hold_margin         0.05

# Setup slack that the repair on extracted wires keeps in hand, in ns: the
# floor of +0.15 ns at sign-off, the difference between this timing and
# sign-off's (0.002 ns on the routed top), the loss from repair to the
# rerouted layout (0.145 ns in a trial on release 2.1) and the flat check's
# gap on the merge paths of the south band (0.17 ns)
set top_extracted_setup_margin 0.47

# The ECO on the routed top resizes cells only, on wires scaled by corner as
# sign-off scales them, until each path keeps this much in hand for flat
# timing of the hierarchy, which read up to 0.17 ns below sign-off on the
# merge paths of the south band
set top_eco_setup_margin    0.30

# Repairs on routed wires keep this much of Liberty's slew and load limits
# in hand, in percent, for the parasitics that sign-off extracts afresh
set top_slew_margin         20
set top_cap_margin          20

# The long nets along the strip are buffered, and their slew and load
# repaired, on the global routes, before detailed routing. They keep more in
# hand there than the repair on extracted wires, and no wire between two
# cells may be longer than 1000 um, about a partition's width, so that the
# detours of detailed routing leave that repair little to do. Each net it
# buffers loses its wires.
set top_strip_slew_margin   30
set top_strip_cap_margin    30
set top_max_wire_length     1000

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Diodes beside the partitions' pins, this far outside the partition edge,
# and the margin of antenna repair below the allowed ratios, in percent
set top_antenna_diode       sg13g2_antennanp
set top_diode_offset        5.0
set top_antenna_margin      30

# Plain fill cells only, since decap cells break Metal1 spacing beside wires
set top_fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Two chains through each partition, each led by the top registers nearest
# to it. The TAP's own registers stay off the chains.
set top_scan_chains         8
set top_scan_exclude        {}
set top_scan_free_clocks    {tck}
set top_reset_synchronizers  2
set top_scan_blocks         $top_site_instances
set top_scan_block_chains   2

# ============================================================================
# settings.tcl : floorplan, grid, placement and scan settings of fmb_site
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline fixed at RTL freeze, from the cell area (flops as scan flops) plus
# the banks at 52 % utilization. Placement and repair may add up to the upper
# margin.
set site_die_width          1464.48
set site_die_height         1099.98
set site_utilization        0.52
set site_utilization_below  0.02
set site_utilization_above  0.08

# Bank column, north to south. Banks 0 and 1 face each other across the
# level 0-1 channel, banks 2 and 3 across the level 2-3 channel.
set site_bank_instances     {u_bank0.* u_bank1.* u_bank2.* u_bank3.*}
set site_bank_orients       {R0 MX R0 MX}
set site_bank_channel       110.0
set site_bank_gap           20.0
set site_end_band           37.8
set site_margin_x           7.68
set site_margin_y           7.56

# Keep-outs round each bank: x on the short edges, y on the long edges
set site_halo_x             10.08
set site_halo_y             3.78

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pin table under flow/, written from the release 2.1 layouts by
# scripts/pin_table.py
set site_pin_table          site/pins.txt

# Edge and stretch of that edge (west or east of the bank column, middle) that the floorplan
# check expects of each port
set site_pin_sides {
  {top     west    in_* busy bist_*}
  {bottom  east    dump_*}
  {bottom  middle  clk rst_n}
  {bottom  west    scan_en test_mode scan_in?0? scan_out?0?}
  {bottom  east    scan_in?1? scan_out?1?}
}

# Half width of the middle stretch of an edge
set site_pin_middle         60.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set site_rail_width         0.44
set site_strap_layer        Metal5
set site_strap_width        2.0
set site_strap_pitch        30.24
# Each rail has a stripe every 151.2 um, about 90 um of TopMetal1 where the
# climb along the stripes needs 58 um. A stripe every 75.6 um took so many
# tracks that nets between the two channels went round the bank column.
set site_stripe_layer       TopMetal1
set site_stripe_width       10.0
set site_stripe_pitch       151.2
set site_stripe_offset      20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set site_place_density      0.60

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# About 1 % of the placed cells, ties included, for fixes in metal alone.
# Group, and what it stands beside: the centre of macro pins (pins), or of
# placed cells (cells), with side east keeping only those east of the bank
# column. The channel groups sit at the centre of the two facing banks'
# control pins, where gates on the one-cycle update path must stand. The BIST
# engine has its cells in the channels, so the east group follows the dump
# walker's part over the dump pins.
set site_spare_groups {
  upper    {pins  {u_bank0.*/A_*EN u_bank1.*/A_*EN}}
  lower    {pins  {u_bank2.*/A_*EN u_bank3.*/A_*EN}}
  east     {cells {u_mbist.* u_walker.*} side east}
  input    {cells {u_input.*}}
}

# Kind, cell and count in each group
set site_spare_mix {
  inv      sg13g2_inv_2       6
  buf      sg13g2_buf_2       4
  nand     sg13g2_nand2_2     4
  nor      sg13g2_nor2_2      4
  and      sg13g2_and2_2      3
  or       sg13g2_or2_2       3
  mux      sg13g2_mux2_2      3
  flop     sg13g2_sdfrbp_1    3
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set site_scan_chains        2
set site_scan_exclude       {}
set site_scan_free_clocks   {}
set site_reset_synchronizers 0
set site_scan_blocks        {}
set site_scan_block_chains  0

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# Corners of repair: setup at slow, hold at slow and fast
set site_corners            {slow fast}

# Leaf clusters within the cells' fanout limit of 8, which binds clocks too
set site_cts_cluster_size   8

# Slew aimed at the register clock pins, and the limit of skew, in ns. At the
# tree builder's own aim of 0.09 ns the tree took 539 buffers, 135 of them
# above the register-level gates, which pass every cycle of a busy site. At
# 0.3 ns it takes 185, and the site's clock network falls from 2.75 to 2.11 mW
# at full load. The limit of skew is the reserve that the builder keeps at
# that slew for what routing adds.
set site_cts_max_slew       0.30
set site_cts_max_skew       0.34

# Port registers about their mean: the pins that do not count (the clock,
# reset, test and scan pins), the furthest that one may lie before the mean
# of the others, in ns, the passes and the delay cells, smallest first. The
# top's skew across the levels holds the spread of these registers with that
# of its own, within 0.41 ns after its tree.
set site_port_skip          {clk rst_n test_mode scan_en scan_in* scan_out*}
set site_port_skew_aim      0.06
set site_port_skew_passes   2
set site_port_delay_cells   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# Setup margins behind the tree and on extracted wires, and a larger one on
# global routes, whose estimates missed the detours round the bank column
set site_setup_margin       0.05
set site_route_setup_margin 0.15
set site_hold_margin        0.05

# Setup slack that the repair on extracted wires keeps in hand, in ns: the
# floor of +0.15 ns at sign-off and the loss from repair to the rerouted
# layout. This timing reads the partition within 0.005 ns of sign-off, and
# the flat check within 0.001 ns.
set site_extracted_setup_margin 0.30

# Slew and load margins in percent, kept in hand on the extracted wires
set site_slew_margin        20
set site_cap_margin         20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back on each layer in global routing. Metal2 carries the
# cells' pin access and the banks' pins, so it keeps the most in reserve.
# TopMetal1 keeps all its tracks: its stripes already take a sixth of them,
# and the nets between the two channels can cross the column on it alone.
set site_layer_adjustments {
  Metal2            0.65
  Metal3            0.50
  Metal4-Metal5     0.15
  TopMetal1         0.0
}

set site_antenna_diode      sg13g2_antennanp
set site_antenna_margin     30
set site_fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

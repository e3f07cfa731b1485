# ============================================================================
# fmb_site.common.toml : corners, modes and checks of the site partition
# ============================================================================

# Read by the configuration of each release of the site

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The kit's standard-cell Liberty, which the flow, the hand-off views and the
# project's own timing checks read too
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fmb_site.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fmb_site.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/fmb_site.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every data port is registered beside its pin on both sides of the boundary,
# and the outside part of each port path takes 60 % of the period.
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name      = ["rst_n", "in_data", "in_valid", "dump_ready", "bist_req", "scan_in"]
input_pct = [0.0, 60.0]

[[timing.port]]
name       = ["in_ready", "dump_data", "dump_tag", "dump_valid", "busy", "bist_done", "bist_pass", "bist_refused", "scan_out"]
output_pct = [0.0, 60.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["dump_tag[0]", "dump_tag[1]", "dump_tag[2]"]
reason = "bits 2:0 of a record's tag are zero by the interface datasheet, section 4.3"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the test enables of inferred clock gates are joined to test_mode then"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# The top joins the TopMetal1 stripes at their south ends only and feeds its
# north band over feeders of its own, so a stripe carries the site's current
# alone and the drop is taken from the south ends. The stripes follow the
# outline: 10 um wide, VSS from 20 um inside the core and VDD 75.6 um east
# of it, each rail every 151.2 um. A change of the outline moves them, and
# this list must follow.
sources.VDD = [
  ["TopMetal1",  103.28, 1.0], ["TopMetal1",  254.48, 1.0], ["TopMetal1",  405.68, 1.0],
  ["TopMetal1",  556.88, 1.0], ["TopMetal1",  708.08, 1.0], ["TopMetal1",  859.28, 1.0],
  ["TopMetal1", 1010.48, 1.0], ["TopMetal1", 1161.68, 1.0], ["TopMetal1", 1312.88, 1.0]
]
sources.VSS = [
  ["TopMetal1",   27.68, 1.0], ["TopMetal1",  178.88, 1.0], ["TopMetal1",  330.08, 1.0],
  ["TopMetal1",  481.28, 1.0], ["TopMetal1",  632.48, 1.0], ["TopMetal1",  783.68, 1.0],
  ["TopMetal1",  934.88, 1.0], ["TopMetal1", 1086.08, 1.0], ["TopMetal1", 1237.28, 1.0],
  ["TopMetal1", 1388.48, 1.0]
]

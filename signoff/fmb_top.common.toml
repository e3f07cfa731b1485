# ============================================================================
# fmb_top.common.toml : corners, modes and checks of the top level
# ============================================================================

# Read by the configuration of each release of the top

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
sdc  = ["constraints/fmb_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fmb_top.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/fmb_top.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beside the specification's
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20.0

# Handshake returns mirror the budgets of their streams
[[timing.port]]
name      = "fail*_ready"
output_ns = [0.0, 3.5]

[[timing.port]]
name     = "up_ready"
input_ns = [0.0, 4.5]

# Scan chains take 40 % of the shift period, as the TAP at the same end
# does. Outside shift the ports are static and bounded as the reset pins are.
[[timing.port]]
name      = "scan_in"
modes     = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = "scan_out"
modes      = ["shift"]
output_pct = [0.0, 40.0]

# Scan shift keeps the functional budgets of the streams
[[timing.port]]
name     = ["fail*_data", "fail*_valid"]
modes    = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name      = ["up_data", "up_tag", "up_valid"]
modes     = ["shift"]
output_ns = [0.0, 4.5]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "up_rst_n"]
modes  = ["shift"]
reason = "test_mode takes each reset straight from its pin while the tester holds it"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "up_rst_n"]
reason = "asserted asynchronously, released through a synchronizer on each clock that the reset reaches"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "resets the TAP directly with TMS held high while it rises, as IEEE 1149.1 expects"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.write_gray", "u_cdc.read_gray", "u_tap.bist_request", "u_bist.acknowledge"]
reason = "Gray pointers of the upload FIFO, and the request and acknowledge of the BIST handshake"

[[crossing]]
scheme = "reset"
from   = ["u_upload_reset.stage[1]"]
reason = "the upload reset clears the write side of the upload FIFO through a synchronizer on clk; the core reset reaches the read side from its pin, through the rst_n entry above"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.record_memory"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.bist_select"]
reason = "loaded only at a start and held by the TAP while its request stands, and taken when the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.done", "u_bist.running"]
reason = "BIST status flags read by the TAP through two-stage synchronizers on TCK"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.pass", "u_bist.refused", "u_bist.selected"]
to     = ["u_tap.status_hold"]
reason = "the run's result, settled before done and the acknowledge rise, is loaded on the TCK side where the synchronized acknowledge of the TAP's request or a rise of the synchronized done flag is seen"

[[crossing]]
scheme = "static"
from   = ["u_site*.dump_tag[0]", "u_site*.dump_tag[1]", "u_site*.dump_tag[2]"]
to     = ["lane[*].u_dump.port_tag"]
reason = "bits 2:0 of a record's tag are tied to zero inside the partition, whose timing view gives them no clock"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from up_clk to clk, open while the launching clock is low"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_site*/scan_in*" = 0 }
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

# The chip's ring feeds the five taps of each rail on the south edge, where
# the grid script puts them (3_pdn.log): evenly along the strip, each moved
# east until clear of the VSS jumpers. A VSS tap stands in two halves on
# either side of its VDD tap, and the ring joins them.
sources.VDD = [
  ["TopMetal1",   612.0, 5.0], ["TopMetal1",  1835.0, 5.0], ["TopMetal1",  3059.0, 5.0],
  ["TopMetal1",  4283.0, 5.0], ["TopMetal1",  5506.0, 5.0]
]
sources.VSS = [
  ["TopMetal1",   593.0, 5.0], ["TopMetal1",   631.0, 5.0],
  ["TopMetal1",  1816.0, 5.0], ["TopMetal1",  1854.0, 5.0],
  ["TopMetal1",  3040.0, 5.0], ["TopMetal1",  3078.0, 5.0],
  ["TopMetal1",  4264.0, 5.0], ["TopMetal1",  4302.0, 5.0],
  ["TopMetal1",  5487.0, 5.0], ["TopMetal1",  5525.0, 5.0]
]

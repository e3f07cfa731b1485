# ============================================================================
# fmb_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/fmb_top.limits.toml", "signoff/fmb_top.common.toml"]
design  = "design.json"

# The top's DRC, in tiles over 7.6 mm2, runs for hours
patience = 3

[files]
synth = "build/fmb_top/synth.v"
def   = "build/fmb_top/final.def"
gds   = "build/fmb_top/final.gds"

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

[[macro]]
name = "fmb_site"
lef  = "build/fmb_site/fmb_site.lef"
gds  = "build/fmb_site/final.gds"
lib  = { slow = "build/fmb_site/fmb_site_slow.lib", typical = "build/fmb_site/fmb_site_typ.lib", fast = "build/fmb_site/fmb_site_fast.lib" }

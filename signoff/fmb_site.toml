# ============================================================================
# fmb_site.toml : sign-off configuration of the site partition
# ============================================================================

include = ["signoff/fmb_site.limits.toml", "signoff/fmb_site.common.toml"]
design  = "designs/fmb_site.json"

[files]
synth = "build/fmb_site/synth.v"
def   = "build/fmb_site/final.def"
gds   = "build/fmb_site/final.gds"


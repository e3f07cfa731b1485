# ============================================================================
# fmb_site_eco1.toml : sign-off configuration of the site after eco1
# ============================================================================

include = ["signoff/fmb_site.limits.toml", "signoff/fmb_site.common.toml"]
design  = "designs/fmb_site_eco1.json"

# The change acts only while test_mode is high, which both equivalence
# checks hold low, so the frozen design's netlist stands as the synthesized
# one. Test mode is judged by the pin and scan shift checks of the project.
[files]
synth = "build/fmb_site/synth.v"
def   = "build/eco1/fmb_site/final.def"
gds   = "build/eco1/fmb_site/final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# Spare gates reconnected in the metal and via layers of the routed 1.1 site
[frozen]
start  = "build/fmb_site/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = []
reason = "eco1 is made in the metal and via layers on the spare gates of release 1.1"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The 11 nets that the gates now hold, their 11 outputs and the pair's middle
# net, the 5 tapped test_mode nets and the 7 ties that their inputs left
[[goal]]
figure = "nets_rerouted"
max    = 35

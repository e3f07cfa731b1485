# ============================================================================
# fmb_top_eco1.toml : sign-off configuration of the top after eco1
# ============================================================================

include = ["signoff/fmb_top.limits.toml", "signoff/fmb_top.common.toml"]
design  = "designs/fmb_top_eco1.json"

# The top's DRC, in tiles over 7.6 mm2, runs for hours
patience = 3

# The top's database of 1.1 stands, copied into eco1's folder. Its GDS is
# merged again with eco1's site.
[files]
synth = "build/fmb_top/synth.v"
def   = "build/eco1/fmb_top/final.def"
gds   = "build/eco1/fmb_top/final.gds"

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

[[macro]]
name   = "fmb_site"
lef    = "build/eco1/fmb_site/fmb_site.lef"
gds    = "build/eco1/fmb_site/final.gds"
lib    = { slow = "build/eco1/fmb_site/fmb_site_slow.lib", typical = "build/eco1/fmb_site/fmb_site_typ.lib", fast = "build/eco1/fmb_site/fmb_site_fast.lib" }
report = "build/signoff/fmb_site_eco1/report.json"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# The command refuses a start layout equal to the final one ("frozen.start is
# the final layout itself"), and the top's layout is that of 1.1 unchanged.
# It judges ports, netlist, logic and clock tree from the 1.1 netlist here,
# and make check-top-unchanged holds the DEF, netlist and parasitics equal to
# those of 1.1 byte for byte, which covers placement, base layers, pins, pin
# order and outline.
[frozen]
start  = "build/fmb_top/final.v"
keep   = ["ports", "netlist", "logic", "clock_tree"]
layers = []
reason = "eco1 leaves the top's layout of release 1.1 as it is"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

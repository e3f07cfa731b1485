# ============================================================================
# fmb_top.toml.sed : west tap of each rail lost
# ============================================================================

# The VDD tap at 612 um left out
s/\["TopMetal1",   612\.0, 5\.0\], //

# Both halves of the VSS tap beside it left out
/\["TopMetal1",   593\.0, 5\.0\], \["TopMetal1",   631\.0, 5\.0\],$/d

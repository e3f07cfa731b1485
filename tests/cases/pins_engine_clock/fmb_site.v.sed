# ============================================================================
# fmb_site.v.sed : the BIST engine's gate fed with the inverted clock
# ============================================================================

/u_mbist_gate (/,/);/s/(clk)/(~clk)/
/engine_clock_phase :/d

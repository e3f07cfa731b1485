# ============================================================================
# unit_wake.v.sed : the BIST gate's test enable inverted, so it never closes
# ============================================================================

/fmb_clock_gate u_bist_gate (/,/);/s/\.test_enable (test_mode)/.test_enable (~test_mode)/

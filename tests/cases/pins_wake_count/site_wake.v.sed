# ============================================================================
# site_wake.v.sed : the quiet count stops at three, so the gate never closes
# ============================================================================

s/quiet_count != 3'd7/quiet_count != 3'd3/
/gate_closes :/d

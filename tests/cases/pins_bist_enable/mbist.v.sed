# ============================================================================
# mbist.v.sed : the BIST enable raised before the first access
# ============================================================================

s/assign bist_access  = (state == MARCH);/assign bist_access  = (state == MARCH) | (state == ENTER);/

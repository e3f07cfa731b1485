# ============================================================================
# mbist.v.sed : the last two March C- writes swapped
# ============================================================================

s/assign bist_data    = (element == 3'd1) | (element == 3'd3);/assign bist_data    = (element == 3'd1) | (element == 3'd4);/

# ============================================================================
# site_wake.v.sed : the gate closes after six quiet cycles
# ============================================================================

s/end else if (quiet_count == 3'd7) begin/end else if (quiet_count == 3'd5) begin/

# ============================================================================
# fmb_site.v.sed : A_BIST_EN raised only for the cycles of BIST accesses
# ============================================================================

s/\.bist_en   (bist_enable)/.bist_en   (bist_access)/

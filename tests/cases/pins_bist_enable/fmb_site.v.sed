# ============================================================================
# fmb_site.v.sed : the assertions on A_BIST_EN left out, as in mutant runs
# ============================================================================

/bist_enable_entry :/d
/bist_enable_after :/d

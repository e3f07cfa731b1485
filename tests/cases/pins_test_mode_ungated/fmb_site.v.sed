# ============================================================================
# fmb_site.v.sed : the site without its bank gates, test_mode held low inside
# ============================================================================

/^);$/,$s/\([^.]\)\btest_mode\b/\1test_mode_off/g
/^);$/a\
\
  wire test_mode_off = 1'b0;

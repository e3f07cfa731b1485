# ============================================================================
# fmb_site.v.sed : BIST write strobes pulse at each test_mode change
# ============================================================================

# The pulse runs from the change to the next clock edge, where a registered
# copy of test_mode catches up. A_BIST_MEN stays low, so no access is made.
/^);$/a\
\
  reg  mode_copy = 1'b0;\
  wire mode_pulse = test_mode ^ mode_copy;\
\
  always @(posedge clk) mode_copy <= test_mode;
s/\.bist_wen  (bist_write),/.bist_wen  (bist_write | mode_pulse),/

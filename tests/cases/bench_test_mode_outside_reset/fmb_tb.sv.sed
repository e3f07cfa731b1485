# ============================================================================
# fmb_tb.sv.sed : test_mode changed on both edges with rst_n high
# ============================================================================

# Entry: test_mode rises before the core reset
/^    \/\/ Entry$/,/^    test_mode_inputs(1'b1);$/{
  /^    test_mode = 1'b1;$/d
  /^    rst_n = 1'b0;$/i\
    test_mode = 1'b1;\
    #60;
}

# Exit: test_mode falls after the release
/^    \/\/ Exit under rst_n alone$/,/^    @(negedge tck);$/{
  /^    test_mode = 1'b0;$/d
  /^    rst_n = 1'b1;$/a\
    #60;\
    test_mode = 1'b0;
}

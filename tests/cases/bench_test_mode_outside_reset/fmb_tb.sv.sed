# ============================================================================
# fmb_tb.sv.sed : test_mode changed on both edges with rst_n high
# ============================================================================

# Entry: test_mode rises before the core reset, at the usual phase
/^    \/\/ Entry$/,/^    test_mode_inputs(1'b1);$/{
  /^    test_mode = 1'b1;$/d
  /^    rst_n = 1'b0;$/i\
    test_step(TEST_STEP_CYCLES);\
    test_mode = 1'b1;\
    test_step(TEST_STEP_CYCLES);
}

# Exit: test_mode falls after the release, at the usual phase
/^    \/\/ Exit under rst_n alone$/,/^    leave_test_clocking();$/{
  /^    test_mode = 1'b0;$/d
  /^    rst_n = 1'b1;$/a\
    test_step(TEST_STEP_CYCLES);\
    test_mode = 1'b0;
}

# ============================================================================
# fmb_tb.sv.sed : test_mode changed with the clocks apart, then off phase
# ============================================================================

# Entry: test_mode rises with every clock at its functional period
/^    \/\/ Entry$/,/^    test_mode_inputs(1'b1);$/{
  /^    enter_test_clocking();$/d
  /^    test_mode = 1'b1;$/a\
    enter_test_clocking();
}

# Exit: test_mode falls 18 ns after the common rising edge
/^    \/\/ Exit under rst_n alone$/,/^    leave_test_clocking();$/{
  /^    test_mode = 1'b0;$/i\
    #10;
}

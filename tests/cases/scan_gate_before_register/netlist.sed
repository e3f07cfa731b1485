# ============================================================================
# netlist.sed : the BIST enable's gate moved in front of its register
# ============================================================================

# The banks' A_BIST_EN taken from the engine's register itself: the gate
# that holds it low in test mode passes the register alone
/^ sg13g2_and2_1 _07464_ (\.A(\\u_mbist\.bist_enable ),$/,/\.X(_01567_));/s/\.B(_01172_),/.B(\\u_mbist.bist_enable ),/

# The register's next state through a copy of the gate, held low in test mode
/^ sg13g2_sdfrbpq_1 \\u_mbist\.bist_enable\$_DFFE_PN0P_ /,/\.SCE(/s/\.D(_04866_)/.D(moved_gate_d)/
/^ wire _01567_;$/a\
 wire moved_gate_n;\
 wire moved_gate_d;
/^endmodule$/i\
 sg13g2_inv_1 moved_gate_inv (.A(_04866_),\
    .Y(moved_gate_n));\
 sg13g2_nor2_1 moved_gate (.A(net725),\
    .B(moved_gate_n),\
    .Y(moved_gate_d));

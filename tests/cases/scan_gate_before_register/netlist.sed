# ============================================================================
# netlist.sed : the BIST enable's gate moved in front of its register
# ============================================================================

# The banks' A_BIST_EN taken from the engine's register itself
s/^\( sg13g2_buf_2 rebuffer2599 (\.A(\)_01663_),/\1\\u_mbist.bist_enable ),/

# The register's next state through a copy of the gate, held low in test mode
/^ sg13g2_sdfrbpq_1 \\u_mbist\.bist_enable\$_DFFE_PN0P_ /,/\.SCE(/s/\.D(_04815_)/.D(moved_gate_d)/
/^ wire _01663_;$/a\
 wire moved_gate_n;\
 wire moved_gate_d;
/^endmodule$/i\
 sg13g2_inv_1 moved_gate_inv (.A(_04815_),\
    .Y(moved_gate_n));\
 sg13g2_nor2_1 moved_gate (.A(net778),\
    .B(moved_gate_n),\
    .Y(moved_gate_d));

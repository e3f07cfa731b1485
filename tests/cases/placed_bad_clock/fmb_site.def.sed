# ============================================================================
# fmb_site.def.sed : spare flops off the core clock
# ============================================================================

# The upper group's first flop without a clock
s/ ( spare_upper_flop_0 CLK )//

# The east group's second flop clocked from the lower group's tie
s/ ( spare_east_flop_1 CLK )//
s/^\(    - spare_lower_low_0 ( spare_lower_tielo_0 L_LO )\)/\1 ( spare_east_flop_1 CLK )/

# ============================================================================
# fmb_site.def.sed : the placed site with spares missing or open
# ============================================================================

# The lower group's cells taken out, with their pins on the nets
/^COMPONENTS/,/^END COMPONENTS/{/^    - spare_lower_/d}
s/ ( spare_lower_[a-z]*_[0-9]* [A-Z_0-9]* )//g

# One multiplexer of the upper group taken out
/^COMPONENTS/,/^END COMPONENTS/{/^    - spare_upper_mux_2 /d}
s/ ( spare_upper_mux_2 [A-Z_0-9]* )//g

# One input of the input group's first NAND left open
s/ ( spare_input_nand_0 B )//

# ============================================================================
# fmb_site.def.sed : the routed site with a used spare group and faults
# ============================================================================

# The lower group's cells taken out, as a fix in metal might use them all,
# which the final database's check must not count
/^COMPONENTS/,/^END COMPONENTS/{/^    - spare_lower_/d}
s/ ( spare_lower_[a-z]*_[0-9]* [A-Z_0-9]* )//g

# The first cell one nanometre off its site
0,/^\(    - [^ ]* sg13g2_[^ ]* + PLACED ( [0-9]*\)0 /s//\11 /

# Bank 3 off the grid, and the banks' VSS! pins off VSS
/^    - u_bank3\.u_macro /s/FIXED ( \([0-9]*\)0 /FIXED ( \15 /
s/^\(    - VSS ( PIN VSS ) ( \* VSS )\) ( \* VSS! )/\1/

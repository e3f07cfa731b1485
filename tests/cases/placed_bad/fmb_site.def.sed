# ============================================================================
# fmb_site.def.sed : the placed site with illegal macros and open supplies
# ============================================================================

# The first cell one nanometre off its site
0,/^\(    - [^ ]* sg13g2_[^ ]* + PLACED ( [0-9]*\)0 /s//\11 /

# Bank 0 west of the core, bank 1 onto bank 2, bank 3 off the grid
/^    - u_bank0\.u_macro /s/FIXED ( [0-9]* /FIXED ( 0 /
/^    - u_bank1\.u_macro /s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 400000 )/
/^    - u_bank3\.u_macro /s/FIXED ( \([0-9]*\)0 /FIXED ( \15 /

# A fifth bank left unplaced
/^    - u_bank3\.u_macro /a\    - u_bank4.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + UNPLACED ;

# The supply ports moved off the grid, and the banks' VSS! pins off VSS
/^PINS /,/^END PINS/s/+ FIXED ( [0-9]* [0-9]* ) N ;/+ FIXED ( 0 0 ) N ;/
s/^\(    - VSS ( PIN VSS ) ( \* VSS )\) ( \* VSS! )/\1/

# The valid output renamed, so the constraints name a port that is gone
s/^    - dump_valid + NET dump_valid /    - dump_valid_renamed + NET dump_valid_renamed /
s/^    - dump_valid ( PIN dump_valid )/    - dump_valid_renamed ( PIN dump_valid_renamed )/

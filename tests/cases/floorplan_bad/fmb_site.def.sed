# ============================================================================
# fmb_site.def.sed : the placed site edited to miss its floorplan targets
# ============================================================================

# Rows above 600 um taken out, so the core shrinks and utilization rises
/^ROW [^ ]* CoreSite [0-9]* \([6-9][0-9]\{5\}\|[0-9]\{7\}\) /d

# Bank 1 not mirrored
/^    - u_bank1\.u_macro /s/ FS ;$/ N ;/

# Banks 2 and 3 moved west, into the logic beside the column
/^    - u_bank[23]\.u_macro /s/FIXED ( [0-9]* /FIXED ( 300000 /

# No placement blockage between the backs of banks 1 and 2
/^BLOCKAGES /,/^END BLOCKAGES/d

# An input pin moved to the south edge
/^    - in_data\[0\] + NET/,/PLACED/s/PLACED ( \([0-9]*\) [0-9]* ) N ;/PLACED ( \1 360 ) N ;/

# The second chain cut from its scan input
s/^    - scan_in\[1\] ( PIN scan_in\[1\] ) ( [^ ]* [^ ]* )/    - scan_in[1] ( PIN scan_in[1] )/

# A supply pin on TopMetal2
0,/LAYER TopMetal1 (/s//LAYER TopMetal2 (/

# The outline widened by 20 um on the east
s/^DIEAREA ( 0 0 ) ( 1464480 /DIEAREA ( 0 0 ) ( 1484480 /

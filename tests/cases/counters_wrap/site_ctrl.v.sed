# ============================================================================
# site_ctrl.v.sed : low nibble of solid_fails counts past all ones
# ============================================================================

# Site mutant 16 of the partition's sign-off draw: '~&solid_fails' stuck at 1
# in the enable of the low nibble
/if (exit_solid & ~&solid_fails) begin/s/~&solid_fails/1'b1/

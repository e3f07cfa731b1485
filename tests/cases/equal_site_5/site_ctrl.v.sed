# ============================================================================
# site_ctrl.v.sed : site mutant 5, reset and CLEAR terms of site_idle at 1
# ============================================================================

# Mutant 5 of the partition's sign-off draw: 'init_done & ~clear_active'
# stuck at 1 in the logic of u_ctrl.site_idle
/wire site_idle /s/= init_done & ~clear_active & ~walker_busy/= 1'b1 \& ~walker_busy/

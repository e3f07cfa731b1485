# ============================================================================
# site_ctrl.v.sed : site mutant 5 at 0, which refuses every BIST request
# ============================================================================

# The term of site mutant 5 ('init_done & ~clear_active' in the logic of
# u_ctrl.site_idle) stuck at 0 instead of 1
/wire site_idle /s/= init_done & ~clear_active & ~walker_busy/= 1'b0 \& ~walker_busy/

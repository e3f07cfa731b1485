# ============================================================================
# unit_wake.v.sed : lane 3's ingress gate held open
# ============================================================================

s/\.enable      (ingress_active\[site\] | reset_hold),/.enable      (ingress_active[site] | (site == 3 ? 1'b1 : reset_hold)),/

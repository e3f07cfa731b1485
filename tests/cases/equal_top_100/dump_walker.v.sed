# ============================================================================
# dump_walker.v.sed : top mutant 100, node 1 word captured every cycle
# ============================================================================

# Mutant 100 of the top's sign-off draw: u_site2.u_walker.node1_arrive stuck
# at 1. Every partition carries the same walker, so the proof takes fmb_site.
s/if (node1_arrive) begin/if (1'b1) begin/
s/| node1_arrive |/| 1'b1 |/

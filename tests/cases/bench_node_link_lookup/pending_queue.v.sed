# ============================================================================
# pending_queue.v.sed : level-1 queue misses its waiting link writes
# ============================================================================

# Only bank 1's queue has three entries. A link inserted in the same cycle
# is still found.
s/lookup_link_hit = 1'b1;/lookup_link_hit = (DEPTH != 3);/

# ============================================================================
# pending_queue.v.sed : level-1 queue misses a waiting link write
# ============================================================================

# Only bank 1's queue has three entries. Its second entry no longer gives
# its link to a pop's read, while a link inserted in the same cycle is
# still found.
s/lookup_link_hit = 1'b1;/lookup_link_hit = (DEPTH != 3) | (index != 1);/

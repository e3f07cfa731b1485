# ============================================================================
# pending_queue.v.sed : bit 6 set in the leaf queue's fourth entry
# ============================================================================

# Only the leaf bank's queue has five entries. The value is forced where
# the fourth entry is stored, so the lookup of a link inserted in the same
# cycle still sees the true one.
s/value\[index\]   <= insert_value;/value[index]   <= (DEPTH == 5 \&\& index == 3) ? (insert_value | 9'h040) : insert_value;/

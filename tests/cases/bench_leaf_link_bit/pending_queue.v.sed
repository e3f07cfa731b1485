# ============================================================================
# pending_queue.v.sed : leaf queue stores links with bit 6 set
# ============================================================================

# Only the leaf bank's queue has five entries. The lookup of an entry
# inserted in the same cycle still sees the true link.
s/value\[index\]   <= insert_value;/value[index]   <= (DEPTH == 5) ? (insert_value | 9'h040) : insert_value;/

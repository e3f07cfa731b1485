# ============================================================================
# pending_queue.v.sed : the overflow assertion removed, as in mutant runs
# ============================================================================

/queue_overflow :/d

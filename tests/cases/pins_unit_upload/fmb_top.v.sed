# ============================================================================
# fmb_top.v.sed : the merge gate deaf to an upload reset
# ============================================================================

s/\.merge_active   (records_waiting | write_active),/.merge_active   (records_waiting),/

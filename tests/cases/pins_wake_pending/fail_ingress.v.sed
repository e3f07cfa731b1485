# ============================================================================
# fail_ingress.v.sed : a word seen pending while the ingress is empty
# ============================================================================

s/pin_to_site | ~queue_empty | commands_waiting |/~(pin_to_site | ~queue_empty | commands_waiting) |/

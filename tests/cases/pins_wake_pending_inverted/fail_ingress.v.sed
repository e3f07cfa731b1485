# ============================================================================
# fail_ingress.v.sed : the pending terms of the wake request inverted
# ============================================================================

# Top mutant 105: the site's gate then stays open while nothing is pending
s/assign word_pending      = pin_to_site | ~queue_empty | commands_waiting |/assign word_pending      = ~(pin_to_site | ~queue_empty | commands_waiting) |/

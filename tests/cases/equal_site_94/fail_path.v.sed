# ============================================================================
# fail_path.v.sed : site mutant 94, push number loaded off the collapse
# ============================================================================

# Mutant 94 of the partition's sign-off draw: the fail's exit inverted as the
# condition of the push number's load, so it loads in every cycle but the
# one in which a fail leaves. A fail stays two cycles in the collapse record,
# and the push number is read only in the cycle after its collapse.
s/^    if (l4_leave) begin$/    if (~l4_leave) begin/

# ============================================================================
# fmb_site.toml.sed : supply sources off their stripes, one lost
# ============================================================================

# The first VDD source 10 um east, beside its stripe
s/\["TopMetal1",  103\.28, 1\.0\]/["TopMetal1",  113.28, 1.0]/

# The VSS source of the stripe at 632.48 um left out
s/ \["TopMetal1",  632\.48, 1\.0\],//

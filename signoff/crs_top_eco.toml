include = ["signoff/crs_top.limits.toml", "signoff/crs_top_eco.common.toml"]
name = "crs_top"

# The extra rules of the kit's deck run on one core over the whole 8.2 mm2 die; they are left to a
# decks run of their own, as at a release of over 10,000 cells.
[decks]
extra_rules = false

# The changed top with the kit's extra DRC rules, for a drc run of its own
# It takes the whole run's configuration without leaving the extra rules out; run it with --only drc.
include = ["signoff/crs_top.limits.toml", "signoff/crs_top_eco.common.toml"]
name = "crs_top"

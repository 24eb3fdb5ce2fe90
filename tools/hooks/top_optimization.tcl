# Top optimization settings

# Price speed above area
# The top's strips are a fifth full, so area costs little there. At the default price setup repair
# strung the smallest buffers along the far registers' 3 mm inputs, at 0.9 ns a stage.
set_opt_config -area_per_period 20

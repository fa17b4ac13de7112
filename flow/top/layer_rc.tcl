# M8 and M9 resistance for the flow's own drop analysis
# The platform leaves both at zero, which stops analyze_power_grid (PSM-0021). These are
# the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Final report settings

# Give M8 and M9 a resistance, as sign-off does
# The platform leaves both at zero, which stops the report's drop analysis.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# M8 and M9 resistance
# The platform leaves both layers without resistance, which stops the drop analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# M8 AND M9
# The platform gives the mesh layers no resistance, and the drop analysis of the final report stops on that.
# They take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Resistance of the supply layers M8 and M9
# The platform gives them none, which stops the drop analysis (PSM-0021), so
# they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

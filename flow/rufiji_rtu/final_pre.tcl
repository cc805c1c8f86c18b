# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
# These are the per-micron values of the extraction rules for the two layers, in the units of
# the platform's own layer settings. The capacitance is M7's: the layers carry only supply.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47E-01

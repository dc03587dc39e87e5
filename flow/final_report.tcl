# The kit gives M8 and M9 no resistance, which stops the IR analysis of the final report,
# so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.45e-3
set_layer_rc -layer M9 -resistance 8.89e-3

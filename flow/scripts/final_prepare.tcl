# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, and the final report's drop analysis then stops
# (PSM-0021). The top's mesh runs on them, so they take the values of the platform's extraction
# rules, in ohms a square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

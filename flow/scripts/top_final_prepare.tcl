# ============================================================================
# top_final_prepare.tcl : resistance of the power layers
# ============================================================================

# The platform gives M8 and M9 no resistance, and the power grid analysis of
# the final report stops on the straps there. The values are those of the
# kit's extraction rules, in the units of setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# GRID RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# VIA RESISTANCE
# The final report extracts with OpenRCX, whose rules have no via
# resistance; the cut layers take the platform's values.
source [file join [file dirname [info script]] via_resistance.tcl]
chest_set_via_resistance

# The platform has one dont-use list for every stage. Synthesis gets the
# SLVT cells added to it here, so that ABC maps to LVT and RVT only and SLVT
# is left to the resizer for the paths that repair cannot close otherwise.
set ::env(DONT_USE_CELLS) [concat $::env(DONT_USE_CELLS) $::env(CHEST_SYNTH_DONT_USE)]
source $::env(SCRIPTS_DIR)/synth.tcl

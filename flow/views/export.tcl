source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHEST_LAYOUT)
set views $::env(CHEST_VIEWS_DIR)

# NETLISTS
set physical_only [find_physical_only_masters]
write_verilog -remove_cells $physical_only $views/chest.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views/chest_pg.v

# ABSTRACT
# Every occupied layer is blocked over the whole block. On M9 that would
# cover the supply pins, and M9 holds nothing but those straps, so its
# obstruction is taken out again.
write_abstract_lef -bloat_occupied_layers $views/chest.lef
set file [open $views/chest.lef]
set abstract [read $file]
close $file
if {![regsub {\n    LAYER M9 ;\n +RECT [^;\n]+;} $abstract "" abstract]} {
    utl::error FLW 970 "chest.lef has no M9 obstruction to take out"
}
set file [open $views/chest.lef w]
puts -nonewline $file $abstract
close $file

# PARASITICS
source [file join [file dirname [info script]] .. via_resistance.tcl]
chest_set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/chest.spef
read_spef $views/chest.spef

# CONSTRAINTS
# The functional SDC is handed over as written by the timer, with scan_en
# held low and the clocks propagated. The source needs the sign-off
# helpers, an environment variable and a global set before it is read, and
# it picks the port budgets' reference register from this layout's clock
# arrival at both corners. The written copy names that register and needs
# nothing but the netlist.
unset -nocomplain ::env(CHEST_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(CHEST_SDC)
write_sdc -no_timestamp $views/chest.sdc

puts "views export: done"

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHEST_LAYOUT)
set views $::env(CHEST_VIEWS_DIR)
read_spef $views/chest.spef

# CONSTRAINTS
# The shift SDC is written by the timer in a session of its own, so that
# nothing of the functional mode's constraints is carried into it. As in
# the functional copy, the port budgets' reference register is picked from
# this layout's clock arrival, and the written copy names it.
set ::clock_tree_built 1
read_sdc $::env(CHEST_SHIFT_SDC)
write_sdc -no_timestamp $views/chest_shift.sdc

puts "views shift export: done"

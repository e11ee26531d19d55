# Applies the threshold swaps that flow/eco.tcl chose to the router's
# database, in a session without extraction, and writes 5_2_route.odb.
# Each line of 5_2_eco_swaps.txt is: instance, master before, master after,
# reason. A line whose instance or master does not match stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt]
set count 0
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line name from to why
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 966 "ECO swap: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $from} {
        utl::error FLW 967 "ECO swap: $name is [[$inst getMaster] getName], not $from"
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} {
        utl::error FLW 968 "ECO swap: no master $to"
    }
    $inst swapMaster $master
    incr count
}
close $file
utl::info FLW 969 "ECO: $count threshold swaps applied"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
utl::info FLW 949 "eco_apply: done"

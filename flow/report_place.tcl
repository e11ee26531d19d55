source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
# The slow corner only, so that the summary below is the SS figure.
if {[info exists ::env(CORNERS)]} {
    set ::env(CORNERS) slow
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(CHEST_CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING
# Slow corner, functional mode with scan_en held low, placement parasitics.
unset -nocomplain ::env(CHEST_SCAN_FREE)
read_sdc $::env(CHEST_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "\nWORST ENDPOINTS"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
puts "\nWORST PATHS"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
puts "\nHOLD"
report_checks -path_delay min -group_path_count 10 -format end
puts "\nSUMMARY"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
set violators [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts "setup violating endpoints: $violators"

# CELLS PER UNIT
# Standard cells by instance path, at the top level and one level down,
# without taps and fillers.
set units {}
set unit_area {}
set total_cells 0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set path [split [string map {. /} [$inst getName]] /]
    set top [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    set sub [expr {[llength $path] > 2 ? "$top/[lindex $path 1]" : $top}]
    foreach key [lsort -unique [list $top $sub]] {
        dict incr units $key
        dict set unit_area $key [expr {[dict exists $unit_area $key] ? [dict get $unit_area $key] + $area : $area}]
    }
    incr total_cells
    set total_area [expr {$total_area + $area}]
}
puts "\nCELLS PER UNIT"
puts [format "%-40s %8s %10s" unit cells area_um2]
foreach key [lsort [dict keys $units]] {
    puts [format "%-40s %8d %10.1f" $key [dict get $units $key] [dict get $unit_area $key]]
}
puts [format "%-40s %8d %10.1f" total $total_cells $total_area]

# THRESHOLD FLAVOURS
# The specification limits the SLVT share of the standard cells.
set flavours {SL 0 L 0 R 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
puts "\nTHRESHOLD FLAVOURS"
dict for {flavour count} $flavours {
    puts [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total_cells}]]
}

# AREA
set core [$block getCoreArea]
set die [$block getDieArea]
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE"} {
        set tap_area [expr {$tap_area + $area}]
    }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts "\nAREA"
puts [format "die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2)" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "standard cells %.0f um2, taps %.0f um2, macros %.0f um2, utilization %.1f%%" $total_area $tap_area \
    $macro_area [expr {100.0 * ($total_area + $tap_area + $macro_area) / $core_area}]]

# POWER
# Default switching activity, slow corner: a rough figure for the grid only.
puts "\nPOWER"
report_power

puts "report_place: done"

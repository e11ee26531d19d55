source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(RESULTS_DIR)/$::env(CHEST_CHECK_STAGE).odb
read_db $database
set block [ord::get_db_block]
set failures {}

proc fail {message} {
    upvar #0 failures failures
    lappend failures $message
    puts "FAIL: $message"
}

# CONSTRAINTS
# The functional SDC is read as sign-off reads it (scan_en held low). A
# warning while it is read means a name that matches nothing.
unset -nocomplain ::env(CHEST_SCAN_FREE)
tee -variable sdc_log -quiet [list read_sdc $::env(CHEST_SDC)]
foreach line [split $sdc_log "\n"] {
    if {[regexp {(WARNING|ERROR) (STA|ORD)-\d+} $line]} {
        fail "SDC: $line"
    }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

tee -variable setup_log -quiet [list check_setup -verbose]
if {[string trim $setup_log] ne ""} {
    fail "check_setup:\n$setup_log"
}

# PLACEMENT
if {[catch { check_placement -verbose } message]} {
    fail "check_placement: $message"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro [$inst getName] has orientation [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "$unconnected supply pins are unconnected"
}

# M8 and M9 carry no resistance in the platform, which stops the grid check.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} {
        fail "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "check_place: FAIL ([llength $failures] problems)"
    exit 1
}
puts "check_place: PASS"

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# One corner a session, as sign-off times them.
set report_corner $::env(CHEST_REPORT_CORNER)
set ::env(CORNERS) $report_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(CHEST_CHECK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# CONSTRAINTS
# Functional mode with scan_en held low, clocks propagated from the tree on.
unset -nocomplain ::env(CHEST_SCAN_FREE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {![string match 3_* $stage]}]

# PARASITICS
# Placement estimate up to the tree (clock wires as M5), extraction once the
# nets are routed. The global routes are not kept in the database, so the
# global-route figures are in that stage's log (post_global_route.tcl).
if {[string match {[34]_*} $stage]} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
    utl::error FLW 951 "no parasitics for $stage here: its figures are in the stage log"
} else {
    source [file join [file dirname [info script]] via_resistance.tcl]
    chest_set_via_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}
# The SDC comes after the parasitics, because its port budgets measure the
# clock arrival on the wires.
read_sdc $::env(CHEST_SDC)

puts "\nWORST SETUP ENDPOINTS ($report_corner)"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
puts "\nWORST HOLD ENDPOINTS ($report_corner)"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
puts "\nWORST SETUP PATH ($report_corner)"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
puts "\nCLOCK"
report_clock_skew -setup
report_clock_skew -hold

# The SRAMs hang on the register tree, so their clock arrives with the
# registers' mean.
puts "\nSRAM CLOCK ARRIVAL ($report_corner)"
puts [format "registers' mean %.1f" [mean_clock_arrival clk_bb]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival clk_bb]} {
            set time [sta::time_sta_ui [lindex [dict get $arrival clk_bb] 1]]
            puts [format "%-45s %.1f" [get_full_name $pin] $time]
        }
    }
}

# SLACK BY PATH GROUP
# Hold at the SRAM inputs, across the correlator delay lines (register to
# register with no logic between) and on the advance paths, each read apart.
# Names are looked up exactly, since their brackets would be read as
# patterns by get_pins.
proc group_pins {block pattern terms} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set term [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $term in $terms} {
                lappend pins [sta::find_pin "[$inst getName]/$term"]
            }
        }
    }
    return $pins
}
proc group_slack {label side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        utl::error FLW 952 "$label: no timed path"
    }
    set worst [get_property [lindex $paths 0] slack]
    set path_end [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts [format "%-34s %-5s %7.1f ps over %6d endpoints, worst at %s" $label $side $worst [llength $paths] $path_end]
}
set sram_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set term [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $term ni {clk wclk rclk}} {
            lappend sram_inputs [sta::find_pin "[$inst getName]/$term"]
        }
    }
}
puts "\nSLACK BY PATH GROUP ($report_corner)"
group_slack "SRAM inputs" min -to $sram_inputs
group_slack "SRAM inputs" max -to $sram_inputs
set delay_lines [group_pins $block {u_front/g_pol*.u_corr/*u_delay*} {D}]
group_slack "correlator delay lines" min -to $delay_lines
group_slack "correlator delay lines" max -to $delay_lines
set advance {}
foreach inst [$block getInsts] {
    if {[string match u_advance/* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend advance [sta::find_instance [$inst getName]]
    }
}
group_slack "advance sources" min -from $advance
group_slack "advance sources" max -from $advance

puts "\nSUMMARY ($report_corner)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach side {max min} {
    set count [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts "$side violating endpoints: $count"
}
report_check_types -max_slew -max_capacitance -max_fanout

# CELLS
set flavours {SL 0 L 0 R 0}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}
puts "\nTHRESHOLD FLAVOURS"
dict for {flavour count} $flavours {
    puts [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts "cells $cells"
puts "report_stage: done"

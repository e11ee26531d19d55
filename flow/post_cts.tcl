set block [ord::get_db_block]

# CLOCK TREE NETS
# The nets of the clk_bb tree ahead of the clock gates, found from the port
# through the tree's buffers and inverters. Each is listed with its driver
# and the locations of its pins.
set tree_nets {}
set queue [list [list [[$block findBTerm clk_bb] getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set driver ""
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName] -> kind]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set flip [expr {$kind in {INV CKINV} ? !$inverted : $inverted}]
                lappend queue [list [$output getNet] $flip]
            }
        }
    }
    if {!$inverted && $driver ne ""} {
        lappend tree_nets [list $net $driver $points]
    }
}

# SRAM CLOCK BUFFERS
# The tree builder puts macro clock pins on a tree of their own, ahead of
# the registers, so pre_cts.tcl took them off. Each SRAM now gets a clock
# buffer beside its clock pins, fed from the tree net that brings the pins
# closest to the registers' mean arrival at the slow corner. Hung straight
# on a leaf net of the register tree, the farther SRAMs were clocked 100 ps
# late with a 240 ps slew. The feeds are ranked by an estimate of 0.4 ps per
# um of added wire and 30 ps for the buffer, with another 0.3 ps per um so
# that a near feed wins over a slightly better far one.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_clock_arrival clk_bb slow]
set dbu [$block getDbUnitsPerMicron]

proc slow_arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $pin_name]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get [dict get $arrival clk_bb] slow]]
}

set feeds {}
foreach entry $tree_nets {
    lassign $entry net driver points
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lappend feeds [list $net [slow_arrival $name] $points]
}

set sram_pins {}
foreach iterm $::chest_sram_clock_pins {
    dict lappend sram_pins [$iterm getInst] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set index 0
dict for {macro pins} $sram_pins {
    set x 0
    set y 0
    foreach iterm $pins {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }
    set ranked {}
    foreach feed $feeds {
        lassign $feed net arrival points
        set distance ""
        foreach point $points {
            lassign $point px py
            set d [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
            if {$distance eq "" || $d < $distance} { set distance $d }
        }
        if {$distance > 100.0} continue
        set estimate [expr {$arrival + 0.4 * $distance + 30.0}]
        lappend ranked [list [expr {abs($estimate - $target) + 0.3 * $distance}] $net $distance]
    }
    if {![llength $ranked]} {
        utl::error FLW 942 "[$macro getName]: no clock tree net within 100 um of its clock pins"
    }

    set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
    set clock_net [odb::dbNet_create $block "sram_clk_$index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $pins {
        $iterm connect $clock_net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED

    # The three best feeds by the estimate are tried in turn, and the one
    # whose measured arrival comes nearest the mean is kept.
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 2] {
        lassign $candidate cost net distance
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        estimate_parasitics -placement
        set error 0.0
        foreach iterm $pins {
            set arrival [slow_arrival "[$macro getName]/[[$iterm getMTerm] getName]"]
            set error [expr {max($error, abs($arrival - $target))}]
        }
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
            set best_distance $distance
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    utl::info FLW 943 [format "%s: clock buffer fed from %s, %.1f um away, %.1f ps from the mean of %.1f" \
        [$macro getName] [$best getName] $best_distance $best_error $target]
    incr index
}
detailed_placement

source [file join [file dirname [info script]] clock_far_sinks.tcl]
chest_buffer_far_sinks $chest_far_sink_um
detailed_placement

# Arrivals as built
estimate_parasitics -placement
foreach iterm $::chest_sram_clock_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    utl::info FLW 944 [format "%s: clock arrival %.1f ps at the slow corner" $name [slow_arrival $name]]
}

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(CHEST_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
source [file join [file dirname [info script]] timing_summary.tcl]
chest_timing_summary clock_tree

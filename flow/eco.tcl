# ECO ON THE ROUTED BLOCK
# Reads the router's database (5_2_drt.odb), extracts it as the final
# report and sign-off do, narrows clk_bb skew and mends setup at the slow
# corner and hold at the fast corner by threshold swaps, and writes the
# swaps to 5_2_eco_swaps.txt, which flow/eco_apply.tcl applies to give
# 5_2_route.odb, from which the flow fills and finishes. What needs new wires is reported, not mended:
# scan ports that meet logic with no buffer between, and clock pins over
# the slew bound. Every finding comes from the extracted design, not from
# a list of names. With CHEST_ECO_DRY=1 it reports the findings and stops.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] timing_summary.tcl]
load_design 5_2_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dry [expr {[info exists ::env(CHEST_ECO_DRY)] && $::env(CHEST_ECO_DRY)}]

# PARASITICS
# OpenRCX with the platform's rules and via resistances, as the final
# report extracts.
source [file join [file dirname [info script]] via_resistance.tcl]
proc extract {spef} {
    chest_set_via_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again on the extracted clock.
proc constrain {} {
    set ::clock_tree_built 1
    read_sdc $::env(CHEST_SDC)
    set_propagated_clock [all_clocks]
}

extract $::env(RESULTS_DIR)/5_2_eco_before.spef
constrain
chest_timing_summary eco_before

# The specification's clock-pin slew limit is 60 ps at the typical corner,
# which the flow does not load. On the long leaf wires that break it the
# slew is set by the wire and reads the same at the slow corner (110 ps at
# both on route-03), so the slow corner is held to 55 ps here.
set clock_slew_bound 55.0
# Margins of the repair, for the difference between this extraction and
# sign-off's (2.6 ps of hold on route-03).
set setup_margin 10.0
set hold_margin 5.0
# The Liberty's slew limit at the slow corner is 320 ps; sign-off's
# extraction read up to 3.3 ps more than the flow's on the scan enable
# nets of route-05, so the bound here is 3% under the limit.
set slew_bound [expr {0.97 * 320.0}]

# FINDINGS
# Scan ports without a buffer of their own
proc unbuffered_scan_ports {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
        set net [$bterm getNet]
        set iterms [$net getITerms]
        set buffered [expr {[llength $iterms] == 1}]
        foreach iterm $iterms {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
        }
        if {!$buffered} { lappend found $bterm }
    }
    return $found
}

proc clock_driver {net} {
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { return $candidate }
    }
    utl::error FLW 956 "clock net [$net getName] has no driving cell"
}

# Register and SRAM clock pins over the slew bound at the slow corner
proc slow_clock_pins {block bound} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} continue
            set vertex [lindex [$pin vertices] 0]
            set slew 0.0
            foreach rf {rise fall} {
                set s [sta::time_sta_ui [$vertex slew $rf max]]
                if {$s > $slew} { set slew $s }
            }
            if {$slew > $bound} { lappend found [list $iterm $slew] }
        }
    }
    return $found
}

# Input pins whose slew at the slow corner exceeds the bound, with their
# slew
proc slow_input_pins {block bound} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} continue
            set vertex [lindex [$pin vertices] 0]
            set slew 0.0
            foreach rf {rise fall} {
                set value [sta::time_sta_ui [$vertex slew $rf max]]
                if {$value > $slew} { set slew $value }
            }
            if {$slew > $bound} { lappend found [list $iterm $slew] }
        }
    }
    return $found
}

set ports [unbuffered_scan_ports $block]
utl::info FLW 953 "[llength $ports] scan ports without a buffer: [lmap b $ports {$b getName}]"
set slew_pins [slow_input_pins $block $slew_bound]
utl::info FLW 924 [format "%d input pins over %.1f ps of slew at the slow corner" [llength $slew_pins] $slew_bound]
set slow_pins [slow_clock_pins $block $clock_slew_bound]
utl::info FLW 954 "[llength $slow_pins] clock pins over $clock_slew_bound ps of slew at the slow corner"
foreach entry $slow_pins {
    lassign $entry iterm slew
    set net [$iterm getNet]
    set driver [clock_driver $net]
    lassign [$iterm getAvgXY] - px py
    lassign [$driver getAvgXY] - dx dy
    utl::info FLW 955 [format "%s/%s %.1f ps, net %s, %d pins, driver %s (%s) %.1f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew [$net getName] \
        [llength [$net getITerms]] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
        [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]]
}
puts "\nWORST SETUP PATH (slow)"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
puts "\nWORST HOLD PATH (fast)"
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1

foreach {label side corner margin} [list setup max slow $setup_margin hold min fast $hold_margin] {
    # -slack_max is in the SDC's time unit, as the margins are.
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin]
    utl::info FLW 957 "[llength $paths] endpoints within $margin ps of $label at the $corner corner"
}

if {$dry} {
    utl::info FLW 958 "dry run: no edits"
    exit
}

# EDITS
# Only threshold swaps: a cell takes the same cell of another threshold
# flavour (R, L, SL), whose layout differs in the implant layers alone, so
# no cell moves and no wire changes. A router ECO on this block was tried
# and dropped: the detailed router's first pass, with the kept wires of
# every other net, reported 967,758 violations a third of the way through
# on route-03 (both with and without the kept nets' guides). The scan-port
# buffers and the far clock pins need new wires and stay open.
set flavours {R L SL}
proc flavour_master {master step} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base flavour]} { return "" }
    set index [expr {[lsearch $::flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} { return "" }
    set next [[ord::get_db] findMaster "$base[lindex $::flavours $index]"]
    return [expr {$next eq "NULL" ? "" : $next}]
}

proc worst_end {side corner} {
    return [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack] 0]
}
proc end_slack {end} { return [sta::time_sta_ui [$end slack]] }

# The cells that drive the data pins of a path, as database instances;
# the launch clock's tree is left alone.
proc path_cells {path} {
    set cells {}
    foreach pin [$path pins] {
        if {![$pin is_driver] || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set net [[$inst findITerm [$pin port_name]] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
        if {$inst ni $cells} { lappend cells $inst }
    }
    return $cells
}

set swaps {}
proc swap {inst master why} {
    set from [[$inst getMaster] getName]
    $inst swapMaster $master
    lappend ::swaps [list [$inst getName] $from [$master getName] $why]
    utl::info FLW 959 "[$inst getName]: $from to [$master getName] ($why)"
}

# Slew: the driver of each net with a pin over the bound goes one flavour
# faster, for up to three rounds. Those drivers are then left out of the
# hold swaps, which would slow them again.
set slew_drivers {}
for {set round 0} {$round < 3 && [llength $slew_pins]} {incr round} {
    set drivers {}
    foreach entry $slew_pins {
        foreach iterm [[[lindex $entry 0] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getInst] ni $drivers} { lappend drivers [$iterm getInst] }
        }
    }
    foreach inst $drivers {
        set faster [flavour_master [$inst getMaster] 1]
        if {$faster eq ""} {
            utl::warn FLW 925 "slew: [$inst getName] has no faster flavour"
            continue
        }
        swap $inst $faster "slew"
        if {$inst ni $slew_drivers} { lappend slew_drivers $inst }
    }
    set slew_pins [slow_input_pins $block $slew_bound]
}

# Skew: the specification allows 80 ps of clk_bb skew over the register
# and SRAM clock pins. The far-pin buffers that the tree hook adds after
# the tree are not balanced by the tree builder, and on route-08 two pins
# behind them set 91.8 ps at the slow corner. The clock cells ahead of the latest pin go
# one flavour faster, or those ahead of the earliest pin one flavour
# slower, whichever narrows the spread most, until it is within
# skew_target. A swap is kept only if setup at the slow corner stays at
# its margin and the clock pins it drives stay under the clock slew bound.
set skew_target 76.0

proc clock_sinks {} {
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        if {![dict exists [::clock_arrival::at_vertex $vertex $edge] clk_bb]} continue
        lappend sinks [list $vertex $edge [get_full_name $pin]]
    }
    return $sinks
}

proc slow_spread {} {
    sta::worst_slack_cmd max
    set earliest ""
    set latest ""
    foreach sink $::skew_sinks {
        lassign $sink vertex edge name
        set time [sta::time_sta_ui [dict get [dict get [::clock_arrival::at_vertex $vertex $edge] clk_bb] slow]]
        if {$earliest eq "" || $time < [lindex $earliest 0]} { set earliest [list $time $name] }
        if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time $name] }
    }
    return [list $earliest $latest]
}

# The clock cells from a clock pin back to the port, nearest first
proc clock_cells {name} {
    set cells {}
    set pin [get_pins $name]
    for {set level 0} {$level < 24} {incr level} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {![llength $driver]} break
        set inst [sta::sta_to_db_inst [[lindex $driver 0] instance]]
        lappend cells $inst
        set pin [get_pins -quiet -of_objects [get_cells -of_objects [lindex $driver 0]] \
            -filter "direction==input && (lib_pin_name==A || lib_pin_name==CLK)"]
        if {![llength $pin]} break
    }
    return $cells
}

proc driven_clock_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {![$sink isInputSignal]} continue
            set pin [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} continue
            set vertex [lindex [$pin vertices] 0]
            foreach rf {rise fall} {
                set value [sta::time_sta_ui [$vertex slew $rf max]]
                if {$value > $worst} { set worst $value }
            }
        }
    }
    return $worst
}

set skew_sinks [clock_sinks]
lassign [slow_spread] earliest latest
utl::info FLW 984 [format "skew before: %.1f ps at the slow corner, %.1f ps at %s to %.1f ps at %s, %d clock pins" \
    [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 0] [lindex $earliest 1] \
    [lindex $latest 0] [lindex $latest 1] [llength $skew_sinks]]
for {set round 0} {$round < 60} {incr round} {
    lassign [slow_spread] earliest latest
    set before [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    if {$before <= $skew_target} break
    set setup_floor [expr {min([end_slack [worst_end max slow]], $setup_margin)}]
    set candidates {}
    foreach inst [clock_cells [lindex $latest 1]] { lappend candidates [list $inst 1] }
    foreach inst [clock_cells [lindex $earliest 1]] { lappend candidates [list $inst -1] }
    set best ""
    foreach candidate $candidates {
        lassign $candidate inst step
        set next [flavour_master [$inst getMaster] $step]
        if {$next eq ""} continue
        set old [$inst getMaster]
        $inst swapMaster $next
        lassign [slow_spread] low high
        set gain [expr {$before - ([lindex $high 0] - [lindex $low 0])}]
        set ok [expr {$gain > 0.0 && ($best eq "" || $gain > [lindex $best 2])}]
        if {$ok} {
            set ok [expr {[end_slack [worst_end max slow]] >= $setup_floor
                && [driven_clock_slew $inst] <= $clock_slew_bound}]
        }
        $inst swapMaster $old
        if {$ok} { set best [list $inst $next $gain] }
    }
    if {$best eq ""} {
        utl::warn FLW 985 [format "skew: no threshold swap narrows %.1f ps" $before]
        break
    }
    swap [lindex $best 0] [lindex $best 1] [format "skew %.1f ps" $before]
}
lassign [slow_spread] earliest latest
utl::info FLW 986 [format "skew after: %.1f ps at the slow corner" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]

# Port registers: the specification holds every clk_bb register on a path
# from or to a data port within 5% of the period of the clock's mean
# arrival at its registers, at every corner, since the port budgets count
# from that mean. A port register is one whose worst setup or hold path
# starts at a port, or which starts the worst path to an output port; the
# scan ports are left out, being held or unread in the functional mode.
# While a port register lies more than port_skew_target from the mean at
# the slow or the fast corner, the nearest clock cell ahead of the one
# furthest out whose swap one flavour faster (it is late) or slower (it is
# early) narrows the furthest deviation at both corners is swapped, so
# that as few other registers move as can be. A swap is kept only if
# setup at the slow corner and hold at the fast corner stay at their
# floors, the register skew stays within skew_target or its present
# value, and the clock pins it drives stay under the clock slew bound.
# The step runs before the setup and hold steps, which then repair what
# the moved clock leaves under their margins and the hold target. The
# target leaves 4.45 ps of the 44.45 ps limit for the difference between
# this extraction and sign-off's.
set port_skew_target 40.0

proc port_register_pins {} {
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![string match scan_* $name]} { dict set ports $name 1 }
    }
    set clock_pins {}
    foreach sink $::skew_sinks {
        lassign $sink vertex edge name
        dict set clock_pins [file dirname $name] $name
    }
    set found {}
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -scenes slow -group_path_count 10000000] {
            set end_name [get_full_name [$end pin]]
            set start_name [get_full_name [get_property $end startpoint]]
            set from_port [dict exists $ports $start_name]
            set to_port [dict exists $ports $end_name]
            if {$from_port == $to_port} continue
            set inst [file dirname [expr {$from_port ? $end_name : $start_name}]]
            if {[dict exists $clock_pins $inst]} { dict set found [dict get $clock_pins $inst] 1 }
        }
    }
    return [dict keys $found]
}

# The furthest deviation from the mean over the port registers at either
# corner, as {deviation signed_deviation corner pin}
proc port_deviation {} {
    sta::worst_slack_cmd max
    set worst {0.0 0.0 "" ""}
    foreach corner {slow fast} {
        set mean [mean_clock_arrival clk_bb $corner]
        foreach name $::port_pins {
            set vertex [lindex [[sta::find_pin $name] vertices] 0]
            set edge [::clock_arrival::active_edge $vertex]
            set time [sta::time_sta_ui [dict get [dict get [::clock_arrival::at_vertex $vertex $edge] clk_bb] $corner]]
            set off [expr {$time - $mean}]
            if {abs($off) > [lindex $worst 0]} { set worst [list [expr {abs($off)}] $off $corner $name] }
        }
    }
    return $worst
}

set port_pins [port_register_pins]
set port_before [port_deviation]
utl::info FLW 988 [format "port registers: %d on clk_bb, furthest %.1f ps from the mean at the %s corner (%s)" \
    [llength $port_pins] [lindex $port_before 1] [lindex $port_before 2] [lindex $port_before 3]]
set port_swaps 0
for {set round 0} {$round < 40} {incr round} {
    lassign [port_deviation] before signed corner name
    if {$before <= $port_skew_target} break
    set step [expr {$signed > 0 ? 1 : -1}]
    set setup_floor [expr {min([end_slack [worst_end max slow]], $setup_margin)}]
    set hold_floor [expr {min([end_slack [worst_end min fast]], $hold_margin)}]
    lassign [slow_spread] low high
    set spread_bound [expr {max($skew_target, [lindex $high 0] - [lindex $low 0])}]
    set best ""
    foreach inst [clock_cells $name] {
        set next [flavour_master [$inst getMaster] $step]
        if {$next eq ""} continue
        set old [$inst getMaster]
        $inst swapMaster $next
        set gain [expr {$before - [lindex [port_deviation] 0]}]
        set ok [expr {$gain > 0.0}]
        if {$ok} {
            lassign [slow_spread] low high
            set ok [expr {[end_slack [worst_end max slow]] >= $setup_floor
                && [end_slack [worst_end min fast]] >= $hold_floor
                && [lindex $high 0] - [lindex $low 0] <= $spread_bound
                && [driven_clock_slew $inst] <= $clock_slew_bound}]
        }
        $inst swapMaster $old
        if {$ok} {
            set best [list $inst $next $gain]
            break
        }
    }
    if {$best eq ""} {
        utl::warn FLW 926 [format "port registers: no threshold swap narrows %.1f ps at %s (%s corner)" $before $name $corner]
        break
    }
    swap [lindex $best 0] [lindex $best 1] [format "port register %.1f ps at %s" $signed $name]
    incr port_swaps
}
set port_after [port_deviation]
utl::info FLW 989 [format "port registers: %d swaps, furthest %.1f ps from the mean at the %s corner (%s)" \
    $port_swaps [lindex $port_after 1] [lindex $port_after 2] [lindex $port_after 3]]

# Setup: on the worst path at the slow corner, the data cell whose swap to
# the next faster flavour gains most is swapped, until the margin is met.
for {set round 0} {$round < 200} {incr round} {
    set end [worst_end max slow]
    if {$end eq "" || [end_slack $end] >= $setup_margin} break
    set before [end_slack $end]
    set best ""
    foreach inst [path_cells [$end path]] {
        set faster [flavour_master [$inst getMaster] 1]
        if {$faster eq ""} continue
        set old [$inst getMaster]
        $inst swapMaster $faster
        set gain [expr {[end_slack [worst_end max slow]] - $before}]
        $inst swapMaster $old
        if {$best eq "" || $gain > [lindex $best 2]} { set best [list $inst $faster $gain] }
    }
    if {$best eq "" || [lindex $best 2] <= 0.0} {
        utl::warn FLW 960 [format "setup: no threshold swap helps at %.1f ps" $before]
        break
    }
    swap [lindex $best 0] [lindex $best 1] [format "setup %.1f ps" $before]
}

# Hold: on the worst path at the fast corner, the swap with the largest
# gain among these is taken: a data cell one flavour slower, a cell of the
# capture clock path from the register's clock gate down one flavour
# faster, or the capturing register one flavour either way; a swap that
# takes setup at the slow corner below its margin, or a clock swap that
# widens the register skew or the port registers' deviation past its
# target or present value, is not taken.
proc capture_cells {end} {
    set cells {}
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL" || $clock_path eq ""} { return {} }
    # The path's pins run from the register back to the clock port. The
    # cells up to the register's clock gate, or else its leaf buffer alone,
    # clock only that gate's group.
    foreach pin [$clock_path pins] {
        if {![$pin is_driver] || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ni $cells} { lappend cells $inst }
        if {[string match ICG* [[$inst getMaster] getName]]} { return $cells }
    }
    return [lrange $cells 0 0]
}
for {set round 0} {$round < 200} {incr round} {
    set end [worst_end min fast]
    if {$end eq "" || [end_slack $end] >= $hold_margin} break
    set before [end_slack $end]
    set candidates {}
    foreach inst [path_cells [$end path]] {
        lappend candidates [list $inst -1]
    }
    foreach inst [capture_cells $end] {
        lappend candidates [list $inst 1 clock]
    }
    # The capturing register's own hold time changes with its flavour.
    set register [sta::sta_to_db_inst [[$end pin] instance]]
    lappend candidates [list $register 1] [list $register -1]
    set best ""
    lassign [slow_spread] low high
    set spread_bound [expr {max($skew_target, [lindex $high 0] - [lindex $low 0])}]
    set port_bound [expr {max($port_skew_target, [lindex [port_deviation] 0])}]
    foreach candidate $candidates {
        lassign $candidate inst step kind
        if {$step < 0 && $inst in $slew_drivers} continue
        set next [flavour_master [$inst getMaster] $step]
        if {$next eq ""} continue
        set old [$inst getMaster]
        $inst swapMaster $next
        set gain [expr {[end_slack [worst_end min fast]] - $before}]
        set setup [end_slack [worst_end max slow]]
        set spread 0.0
        set port 0.0
        if {$kind eq "clock"} {
            lassign [slow_spread] low high
            set spread [expr {[lindex $high 0] - [lindex $low 0]}]
            set port [lindex [port_deviation] 0]
        }
        $inst swapMaster $old
        if {$setup < $setup_margin || $spread > $spread_bound || $port > $port_bound} continue
        if {$best eq "" || $gain > [lindex $best 2]} { set best [list $inst $next $gain] }
    }
    if {$best eq "" || [lindex $best 2] <= 0.0} {
        utl::warn FLW 961 [format "hold: no threshold swap helps at %.1f ps" $before]
        break
    }
    swap [lindex $best 0] [lindex $best 1] [format "hold %.1f ps" $before]
}

# Hold margin for the chip: flat timing at the top reads hold between a
# block's own registers a few picoseconds worse than the block alone, so
# every register and macro endpoint is taken on to hold_target. Only
# swaps to a slower flavour are made here, on the data cells of the path
# (the launching register among them) and on the capturing register, so
# that data paths only grow longer; the clock tree's cells are left alone.
# A register's slower flavour has a slightly lighter clock pin (SDFHx1 at
# FF: 0.520 fF in R, 0.540 fF in L), which moves its leaf's arrivals by a
# fraction of a picosecond. A swap is kept only if setup at the slow
# corner stays at its margin and no pin that the cell drives goes over
# the slew bound. An endpoint that no swap helps is left and counted.
set hold_target 10.0
utl::info FLW 981 [format "hold target %.1f ps at the fast corner for register and macro endpoints" $hold_target]

proc endpoint_slack {name} {
    set path [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $name]] 0]
    return [end_slack $path]
}

# Worst slew at the slow corner over the input pins that inst drives
proc driven_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {![$sink isInputSignal]} continue
            set pin [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} continue
            set vertex [lindex [$pin vertices] 0]
            foreach rf {rise fall} {
                set value [sta::time_sta_ui [$vertex slew $rf max]]
                if {$value > $worst} { set worst $value }
            }
        }
    }
    return $worst
}

set left {}
set target_swaps 0
for {set round 0} {$round < 3000} {incr round} {
    set end ""
    foreach candidate [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack] {
        set pin [$candidate pin]
        if {[$pin is_top_level_port]} continue
        if {[get_full_name $pin] in $left} continue
        set end $candidate
        break
    }
    if {$end eq ""} break
    # A path end lives only until the next search, so everything needed
    # from it is taken first.
    set name [get_full_name [$end pin]]
    set before [end_slack $end]
    set candidates [path_cells [$end path]]
    set register [sta::sta_to_db_inst [[$end pin] instance]]
    if {$register ni $candidates} { lappend candidates $register }
    set floor [expr {min([end_slack [worst_end min fast]], $hold_margin)}]
    set best ""
    foreach inst $candidates {
        if {$inst in $slew_drivers} continue
        set next [flavour_master [$inst getMaster] -1]
        if {$next eq ""} continue
        set old [$inst getMaster]
        $inst swapMaster $next
        set gain [expr {[endpoint_slack $name] - $before}]
        set ok [expr {$gain > 0.0 && ($best eq "" || $gain > [lindex $best 2])}]
        if {$ok} {
            set ok [expr {[end_slack [worst_end max slow]] >= $setup_margin
                && [end_slack [worst_end min fast]] >= $floor
                && [driven_slew $inst] <= $slew_bound}]
        }
        $inst swapMaster $old
        if {$ok} { set best [list $inst $next $gain] }
    }
    if {$best eq ""} {
        lappend left $name
        continue
    }
    swap [lindex $best 0] [lindex $best 1] [format "hold target %.1f ps at %s" $before $name]
    incr target_swaps
}
utl::info FLW 982 [format "hold target: %d swaps, %d endpoints under %.1f ps that no swap helps" \
    $target_swaps [llength $left] $hold_target]
foreach name $left {
    utl::info FLW 983 [format "hold target not reached: %s %.1f ps" $name [endpoint_slack $name]]
}

# The swaps are written out and applied to the router's database in a
# session of its own (flow/eco_apply.tcl): the extraction here orders the
# wires and stores its segments in this session's database, which then
# streamed with fewer, joined paths.
utl::info FLW 962 "[llength $swaps] threshold swaps"
set file [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt w]
foreach entry $swaps {
    lassign $entry inst from to why
    puts $file [list $inst $from $to $why]
}
close $file

# AFTER
chest_timing_summary eco_after
lassign [slow_spread] earliest latest
utl::info FLW 987 [format "skew at the end: %.1f ps at the slow corner, %.1f ps at %s to %.1f ps at %s" \
    [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 0] [lindex $earliest 1] \
    [lindex $latest 0] [lindex $latest 1]]
set slow_pins [slow_clock_pins $block $clock_slew_bound]
set slew_pins [slow_input_pins $block $slew_bound]
set port_after [port_deviation]
utl::info FLW 927 [format "port registers at the end: furthest %.1f ps from the mean at the %s corner (%s)" \
    [lindex $port_after 1] [lindex $port_after 2] [lindex $port_after 3]]
utl::info FLW 963 "after: [llength [unbuffered_scan_ports $block]] scan ports without a buffer, [llength $slow_pins] clock pins over $clock_slew_bound ps at the slow corner, [llength $slew_pins] input pins over $slew_bound ps"
utl::info FLW 964 "eco: done"

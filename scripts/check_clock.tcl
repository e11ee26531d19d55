set root [file normalize [file join [file dirname [info script]] ..]]
set failures {}

proc fail {message} {
    upvar #0 failures failures
    lappend failures $message
    puts "FAIL: $message"
}

proc finish {} {
    upvar #0 failures failures
    if {[llength $failures]} {
        puts "check_clock: FAIL ([join $failures {; }])"
        exit 1
    }
    puts "check_clock: PASS"
    exit 0
}

# LIMITS
set skew_limit_ps 80.0
set gated_share_least 85.0
set slvt_share_most 25.0

# INPUTS
set database [expr {[info exists ::env(CHEST_LAYOUT)] ? $::env(CHEST_LAYOUT) : ""}]
set corner [expr {[info exists ::env(CHEST_CORNER)] ? $::env(CHEST_CORNER) : ""}]
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
    fail "CHEST_CORNER must be slow or fast, not '$corner'"
}
if {$database eq "" || ![file isfile $database]} {
    fail "no database at '$database' (CHEST_LAYOUT)"
}
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
if {[llength $failures]} finish
set platform [file join $::env(FLOW_HOME) platforms asap7]

# LIBERTY
# One view of each cell family and threshold flavour at the corner. The
# SIMPLE family comes in two identical dated copies at FF, so only the
# earliest is read. The *_FAKE views are not part of the platform's set.
set tag [dict get $corner_tags $corner]
set views {}
foreach file [lsort [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_*_nldm_*]]] {
    if {![regexp "^asap7sc7p5t_(\\w+?)_(LVT|RVT|SLVT)_${tag}_nldm_\\d+\\.lib(\\.gz)?\$" [file tail $file] -> family flavour]} {
        continue
    }
    if {![dict exists $views $family,$flavour]} {
        dict set views $family,$flavour $file
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    dict set views $macro [file join $platform lib NLDM $macro.lib]
}
dict for {view file} $views {
    read_liberty $file
}

# LAYOUT
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
    finish
}
set block [ord::get_db_block]
puts "check_clock: $database at the $corner corner ($tag standard cells, typical SRAM views, [dict size $views] Liberty files)"

# PARASITICS
# Extracted once the clock is routed in detail. Before that the clock is
# routed on M5 and above, so a placement estimate takes its wires as M5
# rather than the platform's default clock wire.
source [file join $platform setRC.tcl]
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set wired 1
        break
    }
}
if {$wired} {
    source [file join $root flow via_resistance.tcl]
    chest_set_via_resistance $platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
    # The extraction stays in the database until it is written out and
    # read back, and without it the timer sees no wire at all.
    set spef [file join [file dirname [file normalize $database]] check_clock_[string tolower $tag].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    puts "parasitics: extracted from the routed wires and read back"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "parasitics: estimated from the global routes in the database"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: estimated from placement (no routing guides in the database), clock wires as M5"
}

# CONSTRAINTS
# Functional mode with scan_en held low, clocks propagated.
unset -nocomplain ::env(CHEST_SCAN_FREE)
set ::clock_tree_built 1
if {[catch {read_sdc [file join $root constraints chest_func.sdc]} message]} {
    fail "cannot read the constraints: $message"
    finish
}

# MASTERS
# Each master in use is sorted once by its Liberty view: buffer or
# inverter, clock gate, register (with its register clock pins), SRAM
# (with its clock pins) or other.
set master_kinds {}
set clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $master_kinds $name]} continue
    set cell [get_lib_cells -quiet */$name]
    set kind other
    set pins {}
    if {[llength $cell]} {
        set cell [lindex $cell 0]
        foreach pin [get_lib_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "input"} continue
            if {[$master isBlock] && [get_property $pin is_clock]} {
                lappend pins [get_property $pin name]
            } elseif {[get_property $pin is_register_clock]} {
                lappend pins [get_property $pin name]
            }
        }
        if {[$master isBlock]} {
            set kind [expr {[llength $pins] ? "sram" : "other"}]
        } elseif {[string match ICG* $name] && [$master findMTerm GCLK] ne "NULL"} {
            set kind gate
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind buffer
        } elseif {[llength $pins]} {
            set kind register
        }
    }
    dict set master_kinds $name $kind
    dict set clock_pins $name $pins
}

# CLOCK NETWORK
# Traced from the clk_bb port through buffers and inverters. A clock gate's
# GCLK starts a gated branch, and a register reached from one counts as
# gated.
set port [$block findBTerm clk_bb]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clk_bb port with a net in the database"
    finish
}
if {![llength [get_clocks -quiet clk_bb]]} {
    fail "the constraints define no clock clk_bb"
    finish
}
# The timer's pin names drop the escapes of the database's names.
set timer_pins {}
proc timer_pin {inst pin} {
    upvar #0 timer_pins timer_pins
    set object [sta::find_pin "[$inst getName]/$pin"]
    set name [get_full_name $object]
    dict set timer_pins $name $object
    return $name
}

set registers {}
set gates {}
set srams {}
set other_loads 0
set dummy_loads 0
set tree_cells 0
set tree_depth 0
set direct_sinks 0
set visited {}
set queue [list [list [$port getNet] 0 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated depth
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set kind [dict get $master_kinds $name]
        set sink [expr {$kind in {gate register sram} && $pin in [concat CLK [dict get $clock_pins $name]]}]
        if {$sink && $depth == 0 && !$gated} {
            incr direct_sinks
        }
        if {$kind eq "buffer"} {
            set outputs {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend outputs [$output getNet]
                }
            }
            # The tree builder balances branches with buffers that drive nothing.
            if {![llength $outputs]} {
                incr dummy_loads
                continue
            }
            incr tree_cells
            set tree_depth [expr {max($tree_depth, $depth + 1)}]
            foreach output $outputs {
                lappend queue [list $output $gated [expr {$depth + 1}]]
            }
        } elseif {$kind eq "gate" && $pin eq "CLK"} {
            dict set gates [$inst getName] $name
            set output [$inst findITerm GCLK]
            if {[$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] 1 0]
            }
        } elseif {$kind eq "register" && $pin in [dict get $clock_pins $name]} {
            dict set registers [timer_pin $inst $pin] $gated
        } elseif {$kind eq "sram" && $pin in [dict get $clock_pins $name]} {
            dict set srams [timer_pin $inst $pin] 1
        } else {
            incr other_loads
        }
    }
}
puts [format "clock network: %d buffers and inverters, up to %d deep ahead of a gate or sink, %d dummy loads, %d clock gates, %d registers, %d SRAM clock pins, %d other loads" \
    $tree_cells $tree_depth $dummy_loads [dict size $gates] [dict size $registers] [dict size $srams] $other_loads]

# SRAM clock pins by query, whether or not the trace reached them
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict get $master_kinds $master_name] ne "sram"} continue
    foreach pin [dict get $clock_pins $master_name] {
        set name [timer_pin $inst $pin]
        if {![dict exists $srams $name]} {
            dict set srams $name 0
            puts "SRAM clock pin off the traced clock network: $name"
        }
    }
}

# Registers that the timer clocks by clk_bb but the trace did not reach
# sit behind other logic and count as ungated.
sta::worst_slack_cmd max
set timed 0
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set name [get_full_name $pin]
    if {[dict exists $srams $name]} continue
    if {![dict exists [::clock_arrival::at_vertex $vertex $edge] clk_bb]} continue
    incr timed
    dict set timer_pins $name $pin
    if {![dict exists $registers $name]} {
        dict set registers $name 0
        puts "register off the traced clock network: $name"
    }
}

# SKEW
# Arrival at the active edge, midway between early and late as the port
# budgets take it. The SRAM views clock on the rising edge.
if {$direct_sinks || !$tree_cells} {
    fail "no clock tree is built: the clk_bb port drives $direct_sinks clock pins directly"
} elseif {![dict size $registers]} {
    fail "no clk_bb register to measure skew on"
} else {
    set arrivals {}
    set missing {}
    foreach name [concat [dict keys $registers] [dict keys $srams]] {
        set vertex [lindex [[dict get $timer_pins $name] vertices] 0]
        set edge [expr {[dict exists $srams $name] ? "rise" : [::clock_arrival::active_edge $vertex]}]
        set found [expr {$edge eq "" ? {} : [::clock_arrival::at_vertex $vertex $edge]}]
        if {![dict exists $found clk_bb]} {
            lappend missing $name
            continue
        }
        lappend arrivals [list [sta::time_sta_ui [lindex [dict get $found clk_bb] 1]] $name]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    if {[llength $missing]} {
        fail "[llength $missing] clock pins get no clk_bb arrival, first [lindex $missing 0]"
    }
    if {[llength $arrivals]} {
        lassign [lindex $arrivals 0] earliest earliest_pin
        lassign [lindex $arrivals end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        puts [format "latency: %.1f ps at %s to %.1f ps at %s, over %d pins (%d registers, %d SRAM clock pins)" \
            $earliest $earliest_pin $latest $latest_pin [llength $arrivals] [dict size $registers] [dict size $srams]]
        set groups {registers {} "SRAM clock pins" {}}
        foreach entry $arrivals {
            lassign $entry time name
            dict lappend groups [expr {[dict exists $srams $name] ? "SRAM clock pins" : "registers"}] $time
        }
        dict for {label times} $groups {
            if {[llength $times]} {
                puts [format "latency of the %s alone: %.1f to %.1f ps" $label \
                    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            }
        }
        puts [format "skew: %.1f ps (limit %.0f ps)" $skew $skew_limit_ps]
        if {$skew > $skew_limit_ps} {
            fail [format "clk_bb skew %.1f ps over %.0f ps" $skew $skew_limit_ps]
        }
    }
}

# ARRIVAL LIST
# With CHEST_CLOCK_DUMP set, every measured pin is written with its
# arrival and the clock cells ahead of it, each with its own arrival.
if {[info exists ::env(CHEST_CLOCK_DUMP)] && [info exists arrivals]} {
    set dump [open $::env(CHEST_CLOCK_DUMP) w]
    foreach entry $arrivals {
        lassign $entry time name
        set pin [dict get $timer_pins $name]
        set chain {}
        for {set level 0} {$level < 20} {incr level} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            if {![llength $driver]} break
            set inst [get_cells -of_objects [lindex $driver 0]]
            set found [::clock_arrival::at_vertex [lindex [[lindex $driver 0] vertices] 0] rise]
            set at [expr {[dict exists $found clk_bb] ? [sta::time_sta_ui [lindex [dict get $found clk_bb] 1]] : -1}]
            lappend chain [format "%s:%s:%.1f" [get_full_name $inst] [get_property $inst ref_name] $at]
            set pin [get_pins -quiet -of_objects $inst -filter "direction==input && (lib_pin_name==A || lib_pin_name==CLK)"]
            if {![llength $pin]} break
        }
        puts $dump [format "%.2f %s %s" $time $name [join $chain " "]]
    }
    close $dump
    puts "arrival list: [llength $arrivals] pins in $::env(CHEST_CLOCK_DUMP)"
}

# GATED SHARE
set gate_masters {}
dict for {inst name} $gates {
    dict incr gate_masters $name
}
set gated 0
dict for {name behind} $registers {
    incr gated $behind
}
set total [dict size $registers]
if {![dict size $gates]} {
    fail "no clock gate found on the clk_bb network"
} elseif {!$total} {
    fail "no register is clocked by clk_bb"
} else {
    set share [expr {100.0 * $gated / $total}]
    puts [format "gated: %d of %d clk_bb registers behind %d clock gates (%s), %.1f%% (least %.0f%%); %d have a clk_bb arrival in the timer" \
        $gated $total [dict size $gates] [join [lmap {name count} $gate_masters {list $count $name}] ", "] \
        $share $gated_share_least $timed]
    if {$share < $gated_share_least} {
        fail [format "gated share %.1f%% under %.0f%%" $share $gated_share_least]
    }
}

# SLVT SHARE
# Standard cells without fill, decap and tap cells, by threshold flavour.
set flavours {SL 0 L 0 R 0 other 0}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {![regexp {_(SL|L|R)$} $name -> flavour]} {
        set flavour other
    }
    dict incr flavours $flavour
    incr cells
}
if {!$cells} {
    fail "no standard cell in the database"
} else {
    set counts {}
    dict for {flavour count} $flavours {
        if {$flavour eq "other" && !$count} continue
        lappend counts [format "%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
    }
    set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
    puts [format "flavours: %s of %d cells; SLVT %.1f%% (most %.0f%%)" [join $counts ", "] $cells $slvt_share $slvt_share_most]
    if {$slvt_share > $slvt_share_most} {
        fail [format "SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_share_most]
    }
}

finish

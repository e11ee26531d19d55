set root [file normalize [file join [file dirname [info script]] ..]]
set database $::env(CHEST_LAYOUT)
set config_file [file join $root flow config.mk]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set failures {}

proc fail {message} {
    upvar #0 failures failures
    lappend failures $message
    puts "FAIL: $message"
}

# SETTINGS
# Plain assignments of flow/config.mk, as the flow reads them.
set settings {}
set channel [open $config_file]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel

foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
        fail "$name must be $expected in flow/config.mk"
    }
}
lassign [dict get $settings CHEST_UTIL_BAND] util_low util_high

# LAYOUT
if {[file extension $database] eq ".def"} {
    read_lef [file join $platform lef asap7_tech_1x_201209.lef]
    foreach flavour {L R SL} {
        read_lef [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
        read_lef [file join $platform lef $macro.lef]
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
# Standard cells, taps and macros over the core.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% (band %s to %s%%), die %.2f x %.2f um, core %.2f x %.2f um" $utilization \
    $util_low $util_high [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
if {$utilization < $util_low || $utilization > $util_high} {
    fail [format "utilization %.1f%% is outside %s to %s%%" $utilization $util_low $util_high]
}

# MACROS
# Intended orientation and edge for every macro. Flush means within one M4
# track of the core edge, the rest left by placing the pins on track.
set flush [expr {round(0.048 * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]
set macro_rules {
    {cap_ram_p0_r0 MY {south west}}
    {cap_ram_p0_r1 R0 {south}}
    {cap_ram_p1_r0 MY {north west}}
    {cap_ram_p1_r1 R0 {north}}
    {tap_ram_p0 MY {north}}
    {tap_ram_p1 R0 {north}}
    {wt_ram_even MY {}}
    {wt_ram_odd R0 {east}}
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set rule ""
    foreach candidate $macro_rules {
        if {[string match "*[lindex $candidate 0]/*" [$inst getName]]} {
            set rule $candidate
        }
    }
    if {$rule eq ""} {
        fail "macro [$inst getName] has no floorplan rule"
        continue
    }
    lassign $rule slot orientation edges
    dict set macros $slot $inst
    if {[$inst getOrient] ne $orientation} {
        fail "macro [$inst getName] is [$inst getOrient], expected $orientation"
    }
    set box [$inst getBBox]
    foreach edge $edges {
        switch $edge {
            south { set gap [expr {[$box yMin] - [$core yMin]}] }
            north { set gap [expr {[$core yMax] - [$box yMax]}] }
            west { set gap [expr {[$box xMin] - [$core xMin]}] }
            east { set gap [expr {[$core xMax] - [$box xMax]}] }
        }
        if {$gap < 0 || $gap > $flush} {
            fail "macro [$inst getName] is [expr {$gap / double($dbu)}] um from the $edge core edge"
        }
    }
}
if {[dict size $macros] != [llength $macro_rules]} {
    fail "found [dict size $macros] of [llength $macro_rules] macros"
}

# KEEP-OUTS
# A hard blockage over each macro and its halo, a soft one over each channel,
# and no standard cell inside a halo.
proc covers {blockage llx lly urx ury} {
    set box [$blockage getBBox]
    return [expr {[$box xMin] <= $llx && [$box yMin] <= $lly && [$box xMax] >= $urx && [$box yMax] >= $ury}]
}
dict for {slot inst} $macros {
    set box [$inst getBBox]
    set found 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers $blockage [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]} {
            set found 1
        }
    }
    if {!$found} {
        fail "macro [$inst getName] has no halo blockage"
    }
}
foreach {west east} {cap_ram_p0_r0 cap_ram_p0_r1 cap_ram_p1_r0 cap_ram_p1_r1 tap_ram_p0 tap_ram_p1 wt_ram_even wt_ram_odd} {
    if {![dict exists $macros $west] || ![dict exists $macros $east]} continue
    set west_box [[dict get $macros $west] getBBox]
    set east_box [[dict get $macros $east] getBBox]
    set width [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
    if {$width < 15.0 || $width > 17.0} {
        fail "channel between $west and $east is $width um wide"
    }
    set found 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] && [covers $blockage [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]} {
            set found 1
        }
    }
    if {!$found} {
        fail "channel between $west and $east has no soft blockage"
    }
}
# Before global placement the standard cells have no position yet.
set placed [expr {![string match 2_* [file tail $database]]}]
set intruders 0
foreach inst [$block getInsts] {
    if {!$placed || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict for {slot macro} $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies inside the halo of [$macro getName]"
            }
        }
    }
}

# PINS
set pin_rules {
    {cap_* west M4}
    {eq_* east M4}
    {fft_* north M5}
    {thru_out_* north M5}
    {thru_in_* south M5}
    {cfg_* south M5}
    {clk_* south M5}
    {rst_* south M5}
    {scan_* south M5}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $pins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set rule ""
    foreach candidate $pin_rules {
        if {$rule eq "" && [string match [lindex $candidate 0] $name]} {
            set rule $candidate
        }
    }
    if {$rule eq ""} {
        fail "pin $name has no side rule"
        continue
    }
    lassign $rule pattern side layer
    if {![llength $pins]} {
        fail "pin $name is not placed"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set found_layer [[$box getTechLayer] getName]
            if {$found_layer ne $layer} {
                fail "pin $name is on $found_layer, expected $layer"
            }
            set on_side [switch $side {
                north { expr {[$box yMax] == [$die yMax]} }
                south { expr {[$box yMin] == [$die yMin]} }
                east { expr {[$box xMax] == [$die xMax]} }
                west { expr {[$box xMin] == [$die xMin]} }
            }]
            if {!$on_side} {
                fail "pin $name is not on the $side edge"
            }
        }
    }
}

# SUPPLY LAYERS
# M8 and M9 carry VDD and VSS only, and no signal pin lies above M7.
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL"} continue
            if {!$supply && [[$layer getName] in {M8 M9}]} {
                fail "signal net [$net getName] has a special wire on [$layer getName]"
            }
        }
    }
    if {$supply} {
        set top {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne "NULL"} {
                    lappend top [[$wire getTechLayer] getName]
                }
            }
        }
        foreach layer {M8 M9} {
            if {$layer ni $top} {
                fail "supply net [$net getName] has no straps on $layer"
            }
        }
    }
}

# SCAN
# Every flop is a scan flop except the asynchronous reset synchronizers and
# the first stage of each two-flop synchronizer. After global placement each
# scan_in[i] reaches scan_out[i] through a chain of them, possibly through
# buffers, on one clock, and together the chains hold every scan flop.
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASR* $master]
              && ![string match *stage1_reg* [$inst getName]]} {
        fail "flop [$inst getName] ($master) is not a scan flop"
    }
}
puts "scan flops: [dict size $scan_flops]"
if {![dict size $scan_flops]} {
    fail "no scan flops"
}

# The next scan input, or the scan_out port, reached from a net through
# buffers only: {SI iterm} or {port name}.
proc scan_successor {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    if {$depth > 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
        if {[regexp {^(BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [scan_successor [$output getNet] [expr {$depth + 1}]]
                    if {[llength $found]} {
                        return $found
                    }
                }
            }
        }
    }
    return {}
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            foreach name {CLK A} {
                set input [[$candidate getInst] findITerm $name]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

if {$placed} {
    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < [dict get $settings CHEST_SCAN_CHAINS]} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set end ""
        set clocks {}
        while {$net ne "NULL" && $end eq ""} {
            lassign [scan_successor $net 0] kind object
            if {$kind eq "port"} {
                set end $object
            } elseif {$kind eq "flop"} {
                if {[dict exists $on_chain [$object getName]]} {
                    fail "scan flop [$object getName] is on two chains"
                    break
                }
                dict set on_chain [$object getName] $chain
                dict set clocks [clock_port [$object findITerm CLK]] 1
                incr length
                set net [[$object findITerm QN] getNet]
            } else {
                break
            }
        }
        if {$end ne "scan_out\[$chain\]"} {
            fail "scan chain $chain ends at '$end' after $length flops, not at scan_out\[$chain\]"
        }
        if {[dict size $clocks] != 1} {
            fail "scan chain $chain runs on clocks [dict keys $clocks]"
        }
        lappend lengths $length
    }
    puts "scan chain lengths: $lengths"
    set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
    if {$missing} {
        fail "$missing scan flops are on no chain"
    }
} else {
    puts "scan chains: not stitched before global placement"
}

if {[llength $failures]} {
    puts "check_floorplan: FAIL ([llength $failures] problems)"
    exit 1
}
puts "check_floorplan: PASS"

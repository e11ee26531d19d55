set block [ord::get_db_block]
set chain_count $::env(CHEST_SCAN_CHAINS)

# CLOCK DOMAINS
# A scan flop's clock is traced back through clock gates and buffers to its
# clock port, because no chain may change clock.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set next "NULL"
        foreach name {CLK A} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        utl::error FLW 920 "scan flop [$inst getName]: clock port not found"
    }
    dict lappend domains $port $inst
}

# CHAIN PARTITION
# clk_cfg has a few hundred flops and gets the last chain. The clk_bb flops
# are cut into vertical strips of equal count, one chain each. A chain runs
# north through the west half of its strip and back south through the east
# half, so that both of its ends lie near the scan pins on the south edge.
proc by_x {a b} {
    set ax [lindex [$a getLocation] 0]
    set bx [lindex [$b getLocation] 0]
    if {$ax != $bx} { return [expr {$ax < $bx ? -1 : 1}] }
    return [string compare [$a getName] [$b getName]]
}
proc by_y {a b} {
    set ay [lindex [$a getLocation] 1]
    set by [lindex [$b getLocation] 1]
    if {$ay != $by} { return [expr {$ay < $by ? -1 : 1}] }
    return [by_x $a $b]
}

proc u_order {flops} {
    set flops [lsort -command by_x $flops]
    set half [expr {[llength $flops] / 2}]
    set up [lsort -command by_y [lrange $flops 0 [expr {$half - 1}]]]
    set down [lreverse [lsort -command by_y [lrange $flops $half end]]]
    return [concat $up $down]
}

foreach port [dict keys $domains] {
    if {$port ni {clk_bb clk_cfg}} {
        utl::error FLW 921 "scan flops clocked from $port, which has no chain"
    }
}
set chains {}
set bb_flops [lsort -command by_x [dict get $domains clk_bb]]
set bb_chains [expr {$chain_count - 1}]
set total [llength $bb_flops]
for {set chain 0} {$chain < $bb_chains} {incr chain} {
    set first [expr {$chain * $total / $bb_chains}]
    set last [expr {($chain + 1) * $total / $bb_chains - 1}]
    lappend chains [u_order [lrange $bb_flops $first $last]]
}
lappend chains [u_order [dict get $domains clk_cfg]]

# STITCHING
# scan_in[i] feeds the first flop's SI, each QN feeds the next SI, and the
# last QN replaces the constant on scan_out[i].
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

# The constant that drives scan_out[i] comes from a tie cell, with or without
# a port buffer in between. The buffer input is moved to the chain's last
# QN; where the flow put no buffer (its port buffering leaves ports that a
# constant drives alone), the port gets a buffer of its own beside its pin,
# fed from the last QN. The tie cell goes.
proc drive_scan_out {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set driver ""
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
    }
    set tie ""
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $port_net
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        set buffer [odb::dbInst_create $block $master "scan_out_buffer_[string map {[ _ ] {}} $name]"]
        set buffered [odb::dbNet_create $block "scan_out_port_[string map {[ _ ] {}} $name]"]
        $bterm disconnect
        $bterm connect $buffered
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        utl::info FLW 923 "$name: port buffer [$buffer getName] added"
    }
    if {$tie_net ne "NULL"} {
        set loads 0
        set ties {}
        foreach iterm [$tie_net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
            foreach inst $ties { odb::dbInst_destroy $inst }
            odb::dbNet_destroy $tie_net
        }
    }
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst [lindex $chains $chain] {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [output_net $inst]
    }
    drive_scan_out "scan_out\[$chain\]" $previous
    lappend lengths [llength [lindex $chains $chain]]
}

utl::info FLW 922 "scan chains stitched, lengths: [join $lengths { }]"

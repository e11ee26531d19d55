# FAR CLOCK SINKS
# The tree builder clusters a gate's registers by location, but a gate
# whose registers sit on both sides of their logic can leave a leaf net
# with registers up to 46 um from its driver. On route-03 two such pins
# had 110 ps of slew at TT after routing (limit 60 ps). Here each register
# or gate clock pin farther than chest_far_sink_um from its net's driver
# is grouped with the other far pins near it, and each group gets a clock
# buffer of its own at its centre, fed from the same net. The legalizer
# then settles the buffers, and the repair that follows times them.
set chest_far_sink_um 30.0
proc chest_buffer_far_sinks {limit_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] - dx dy
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![[[$iterm getInst] getMaster] isSequential]} continue
            lassign [$iterm getAvgXY] - px py
            set distance [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
            if {$distance > $limit_um} { lappend far [list $iterm $px $py $distance] }
        }
        while {[llength $far]} {
            set seed [lindex [lsort -real -decreasing -index 3 $far] 0]
            set group {}
            set rest {}
            foreach pin $far {
                set d [expr {(abs([lindex $pin 1] - [lindex $seed 1]) + abs([lindex $pin 2] - [lindex $seed 2])) / double($dbu)}]
                if {$d <= $limit_um} { lappend group $pin } else { lappend rest $pin }
            }
            set far $rest
            set x 0
            set y 0
            foreach pin $group {
                set x [expr {$x + [lindex $pin 1] / double([llength $group])}]
                set y [expr {$y + [lindex $pin 2] / double([llength $group])}]
            }
            set buffer [odb::dbInst_create $block $master "clkfar_buf_$count"]
            set branch [odb::dbNet_create $block "clkfar_net_$count"]
            $branch setSigType CLOCK
            foreach pin $group {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            $buffer setLocation [expr {round($x)}] [expr {round($y)}]
            $buffer setPlacementStatus PLACED
            utl::info FLW 945 [format "%s: %d clock pins farther than %.0f um get %s at (%.1f, %.1f)" \
                [$net getName] [llength $group] $limit_um [$buffer getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
            incr count
        }
    }
    utl::info FLW 946 "$count clock buffers for far sinks"
    return $count
}

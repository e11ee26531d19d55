read_db $::env(CHEST_LAYOUT)
set block [ord::get_db_block]
set channel [open $::env(CHEST_BOXES) w]

# One box a line for flow/layout_image.py: KIND x1 y1 x2 y2 in database units
proc put_box {channel kind box} {
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $channel "dbu [$block getDbUnitsPerMicron] 0 0 0"
put_box $channel die [$block getDieArea]
put_box $channel core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    put_box $channel [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        put_box $channel region $box
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        put_box $channel macro [$inst getBBox]
    } elseif {[$master getType] eq "CORE" && [$inst isPlaced]} {
        set path [split [string map {. /} [$inst getName]] /]
        set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
        regsub {\\?\[.*} $unit {} unit
        put_box $channel "cell:$unit" [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "strap" : "pin"}]
            put_box $channel $kind $box
        }
    }
}
close $channel

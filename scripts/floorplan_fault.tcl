# Writes a copy of a placed database with two planted faults for the floorplan check.
set source_db $::env(CHEST_LAYOUT)
set fault_db $::env(CHEST_FAULT_LAYOUT)
read_db $source_db
set block [ord::get_db_block]

# MIRRORED CAPTURE SRAM
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend macros $inst
    }
}
set macro [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] 0]
$macro setPlacementStatus PLACED
if {[$macro getOrient] eq "MY"} {
    $macro setOrient R0
} else {
    $macro setOrient MY
}
puts "fault: [$macro getName] turned to [$macro getOrient]"

# CAPTURE PIN ON THE WRONG EDGE
set bterm [$block findBTerm cap_valid]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {[$die xMax] - $width}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
    $moved setPlacementStatus PLACED
}
puts "fault: cap_valid moved to the east edge"

write_db $fault_db

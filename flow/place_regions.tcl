set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_cy [expr {([$core yMin] + [$core yMax]) / 2}]

# The global placer miscounts fixed area inside a region on this layout
# (GPL-0302, then GPL-0304), so the regions are made after global placement.
# Their members are moved into them here, and the detailed placer keeps
# them inside.

# Box of a group of pins along x, from their placed shapes
proc pins_span {pattern} {
    set low ""
    set high ""
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
            if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
        }
    }
    if {$low eq ""} {
        utl::error FLW 930 "no placed pin matches $pattern"
    }
    return [list $low $high]
}

proc make_region {name pattern llx lly urx ury} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $llx $lly $urx $ury
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {![regexp -- $pattern [$inst getName]]} continue
        $group addInst $inst
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, $llx), $urx - [$master getWidth])}]
        set y [expr {min(max($y, $lly), $ury - [$master getHeight])}]
        $inst setLocation $x $y
        incr members
    }
    if {$members == 0} {
        utl::error FLW 931 "region $name: no instance matches $pattern"
    }
    utl::info FLW 932 "region $name: $members instances"
}

# REGIONS
# The through-bus bank sits at mid-height in the column between its pins,
# so each half of the bus has the same length. The advance source registers
# sit beside it, at the centre of the block.
set margin [expr {round(1.0 * $dbu)}]
lassign [pins_span thru_in_*] column_llx column_urx
make_region thru_bank {^u_thru[./]} [expr {$column_llx - $margin}] [expr {$core_cy - 5 * $dbu}] \
    [expr {$column_urx + $margin}] [expr {$core_cy + 5 * $dbu}]
make_region advance_source {^u_advance[./]} [expr {$column_urx + 2 * $margin}] [expr {$core_cy - 3 * $dbu}] \
    [expr {$column_urx + 8 * $margin}] [expr {$core_cy + 3 * $dbu}]

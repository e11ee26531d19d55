set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_cx [expr {($core_llx + $core_urx) / 2.0}]
set core_cy [expr {($core_lly + $core_ury) / 2.0}]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]

proc microns_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of one master whose name matches a pattern, with the pattern's
# captured fields appended: {inst field ...}
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set fields [regexp -inline -- $pattern [$inst getName]]
        if {![llength $fields]} {
            utl::error FLW 901 "macro [$inst getName] ($master) matches no floorplan slot"
        }
        lappend found [list $inst {*}[lrange $fields 1 end]]
    }
    if {[llength $found] != $count} {
        utl::error FLW 902 "expected $count instances of $master, found [llength $found]"
    }
    return $found
}

# MACROS
# Every macro has its pins on the west long edge on M4. Pairs face their pins
# into a channel between the two macros, so the west macro of each pair is
# mirrored (MY). A y origin on a multiple of 0.048 um puts the M4 pins on
# the M4 tracks in both orientations.
set channel 16.0
set halo 2.0
set y_step 0.048

proc place_on_track {inst x y orientation} {
    set step 0.048
    set y [expr {floor($y / $step + 1e-6) * $step}]
    set x [expr {round($x * 1000) / 1000.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Capture pairs: polarization 0 south-west, 1 north-west, repetition 0 west
foreach entry [find_macros fakeram_256x64 {cap_ram_p([01])_r([01])} 4] {
    lassign $entry inst polarization repetition
    lassign [macro_size $inst] width height
    if {$polarization == 0} {
        set y $core_lly
    } else {
        set y [expr {$core_ury - $height}]
    }
    if {$repetition == 0} {
        place_on_track $inst $core_llx $y MY
    } else {
        place_on_track $inst [expr {$core_llx + $width + $channel}] $y R0
    }
    set capture_width [expr {2 * $width + $channel}]
    set capture_height $height
}

# Through-bus column at mid-width, one M5 pin pitch of 0.096 um per bit
set column_bits 257
set column_pitch 0.096
set column_llx [expr {$core_cx - $column_bits * $column_pitch / 2.0}]
set column_urx [expr {$core_cx + $column_bits * $column_pitch / 2.0}]

# Tap pair at the north edge, just west of the through-bus column
foreach entry [find_macros fakeregfile_128x64 {tap_ram_p([01])} 2] {
    lassign $entry inst polarization
    lassign [macro_size $inst] width height
    set east_x [expr {$column_llx - 8.0 - $width}]
    if {$polarization == 0} {
        place_on_track $inst [expr {$east_x - $channel - $width}] [expr {$core_ury - $height}] MY
    } else {
        place_on_track $inst $east_x [expr {$core_ury - $height}] R0
    }
    set tap_llx [expr {$east_x - $channel - $width}]
    set tap_urx [expr {$east_x + $width}]
}

# Weight pair on the east edge, centred on the height
foreach entry [find_macros fakeram_256x128 {wt_ram_(even|odd)} 2] {
    lassign $entry inst parity
    lassign [macro_size $inst] width height
    set y [expr {$core_cy - $height / 2.0}]
    if {$parity eq "even"} {
        place_on_track $inst [expr {$core_urx - 2 * $width - $channel}] $y MY
    } else {
        place_on_track $inst [expr {$core_urx - $width}] $y R0
    }
    set weight_lly [expr {floor($y / $y_step + 1e-6) * $y_step}]
    set weight_ury [expr {$weight_lly + $height}]
}

# KEEP-OUTS
# A hard blockage over each halo, and a soft one over each channel: the
# placer then leaves the channels to the routes while repair buffers may
# still land there.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [microns_to_dbu $halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

proc soft_blockage {llx lly urx ury} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [microns_to_dbu $llx] [microns_to_dbu $lly] \
        [microns_to_dbu $urx] [microns_to_dbu $ury]]
    $blockage setSoft
}

foreach pair [list capture_p0 capture_p1 tap weight] {
    set members {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        switch -regexp -- $name {
            {cap_ram_p0_} { if {$pair eq "capture_p0"} { lappend members $inst } }
            {cap_ram_p1_} { if {$pair eq "capture_p1"} { lappend members $inst } }
            {tap_ram_p} { if {$pair eq "tap"} { lappend members $inst } }
            {wt_ram_} { if {$pair eq "weight"} { lappend members $inst } }
        }
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members] west east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    soft_blockage [expr {[$west_box xMax] / double($dbu)}] [expr {[$west_box yMin] / double($dbu)}] \
        [expr {[$east_box xMin] / double($dbu)}] [expr {[$east_box yMax] / double($dbu)}]
}

# PINS
# Pins are spread evenly over a stretch of one edge, each on a track of its
# layer: M5 on the north and south edges, M4 on the east and west edges.
# They are fixed, so that the flow's pin placer leaves them where they are.
proc place_edge_pins {names side from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    if {$side in {north south}} {
        set layer M5
        set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        set layer M4
        set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
        lassign [$grid getGridPatternY 0] origin count step
    }
    set pins [llength $names]
    set pitch [expr {($to - $from) * $dbu / double($pins)}]
    set index 0
    foreach name $names {
        set along [expr {round($from * $dbu + ($index + 0.5) * $pitch)}]
        set along [expr {$origin + round(($along - $origin) / double($step)) * $step}]
        set along [expr {$along / double($dbu)}]
        switch $side {
            north { set location [list $along [expr {[$die yMax] / double($dbu) - 0.096}]] }
            south { set location [list $along [expr {[$die yMin] / double($dbu) + 0.096}]] }
            east { set location [list [expr {[$die xMax] / double($dbu) - 0.096}] $along] }
            west { set location [list [expr {[$die xMin] / double($dbu) + 0.096}] $along] }
        }
        if {$side in {north south}} {
            set size {0.024 0.192}
        } else {
            set size {0.192 0.024}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        foreach bpin [[$block findBTerm $name] getBPins] {
            $bpin setPlacementStatus FIRM
        }
        incr index
    }
}

proc bus {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Through-bus: bit i in and out at the same x
set thru_in [concat [bus thru_in_data 0 255] thru_in_valid]
set thru_out [concat [bus thru_out_data 0 255] thru_out_valid]
place_edge_pins $thru_in south $column_llx $column_urx
place_edge_pins $thru_out north $column_llx $column_urx

# FFT link: transmit above the tap pair, return east of the column
set fft_tx [concat fft_tx_valid fft_tx_first [bus fft_tx_data 0 127] fft_tx_ready]
set fft_rx [concat fft_rx_valid fft_rx_first [bus fft_rx_data 0 127] fft_rx_ready fft_flush]
set tap_cx [expr {($tap_llx + $tap_urx) / 2.0}]
place_edge_pins $fft_tx north [expr {$tap_cx - 13.0}] [expr {$tap_cx + 13.0}]
place_edge_pins $fft_rx north [expr {$column_urx + 4.0}] [expr {$column_urx + 30.0}]

# Capture: polarization 0 bits toward the south pair, 1 toward the north pair
set cap_low [expr {$core_lly + $capture_height + $halo + 1.0}]
set cap_high [expr {$core_ury - $capture_height - $halo - 1.0}]
set cap_pins [concat [bus cap_data 0 31] cap_valid cap_first cap_ready [bus cap_data 32 63]]
place_edge_pins $cap_pins west $cap_low $cap_high

# Equalizer: request, address and the low data half below the weight pair,
# the high data half above it
set eq_south [concat eq_rd_req [bus eq_rd_addr 0 8] eq_rd_valid eq_wt_valid [bus eq_rd_data 0 63]]
set eq_north [bus eq_rd_data 64 127]
place_edge_pins $eq_south east [expr {$core_lly + 1.0}] [expr {$weight_lly - $halo - 1.0}]
place_edge_pins $eq_north east [expr {$weight_ury + $halo + 1.0}] [expr {$core_ury - 1.0}]

# Clocks, resets, register port and scan on the south edge. clk_bb enters
# next to the column, so its tree starts at mid-width.
place_edge_pins clk_bb south [expr {$column_llx - 3.0}] [expr {$column_llx - 2.0}]
set cfg_pins [concat clk_cfg rst_cfg_n cfg_req cfg_we [bus cfg_addr 0 7] [bus cfg_wdata 0 31] cfg_ack [bus cfg_rdata 0 31]]
place_edge_pins $cfg_pins south [expr {$core_llx + $capture_width + $halo + 4.0}] [expr {$column_llx - 6.0}]
set scan_pins [concat rst_bb_n scan_en [bus scan_in 0 15] [bus scan_out 0 15]]
place_edge_pins $scan_pins south [expr {$column_urx + 4.0}] [expr {$column_urx + 20.0}]

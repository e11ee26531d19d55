# CLOCK WIRES
# The tree is routed on M5 and above (MIN_CLK_ROUTING_LAYER), so it is
# estimated with M5's resistance, not the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which clocks
# the SRAMs well ahead of the registers. Their pins leave the clock net here
# and get a clock buffer of their own once the tree is built (post_cts.tcl).
set ::chest_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk_bb"} {
            utl::error FLW 940 "[$inst getName]/[[$iterm getMTerm] getName] is not on clk_bb"
        }
        $iterm disconnect
        lappend ::chest_sram_clock_pins $iterm
    }
}
utl::info FLW 941 "[llength $::chest_sram_clock_pins] SRAM clock pins taken off clk_bb for the tree"

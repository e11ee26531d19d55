# VIA RESISTANCE FOR EXTRACTION
# OpenRCX takes the platform's rules, which carry no via resistance, and the
# technology LEF gives none. Each cut layer takes the resistance that the
# platform's RC settings give its vias (kilohms there, ohms here). Without
# it the clock's insertion delay at SS read 80 ps short of the sign-off
# extraction on route-03 (249 ps against 328 ps).
proc chest_set_via_resistance {{platform ""}} {
    if {$platform eq ""} { set platform $::env(PLATFORM_DIR) }
    set rc [open $platform/setRC.tcl]
    set cuts 0
    foreach line [split [read $rc] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
            set layer [[ord::get_db_tech] findLayer $via]
            if {$layer eq "NULL"} {
                utl::error FLW 947 "via layer $via of setRC.tcl is not in the technology"
            }
            $layer setResistance [expr {$kohm * 1000.0}]
            incr cuts
        }
    }
    close $rc
    if {$cuts == 0} {
        utl::error FLW 948 "no via resistance found in $platform/setRC.tcl"
    }
    return $cuts
}

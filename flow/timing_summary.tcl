# Setup and hold at each corner of the session, on its current parasitics,
# in the SDC's time unit
proc chest_timing_summary {label} {
    foreach scene $::env(CORNERS) {
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $paths {
                set total [expr {$total + [get_property $path slack]}]
            }
            set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
            utl::info FLW 950 [format "%s %s %s: worst %.1f ps, total %.1f ps, %d endpoints failing" \
                $label $scene $check $worst $total [llength $paths]]
        }
    }
}

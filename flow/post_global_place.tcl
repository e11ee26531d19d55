source [file join [file dirname [info script]] place_regions.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

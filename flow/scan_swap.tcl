set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    utl::error FLW 910 "scan_en drives nothing, so the scan flops cannot be enabled"
}

# FLOP SWAP
# The platform's scan replacement is unusable on ASAP7, so every DFFHQNx1..3
# is rebuilt as the SDFH of the same size and threshold. SDFH has QN only,
# like DFFHQN, so functional nets stay as they are and the chains invert.
# The reset synchronizers (the asynchronous flops) and the first stage of
# each synchronizer stay plain flops, off the chains.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} continue
    set name [$inst getName]
    if {[string match *stage1_reg* $name]} {
        incr kept
        continue
    }

    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]

    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $term] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orientation
    $scan_inst setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

# LEFTOVERS
# Any other flop would break a chain, so it stops the flow here.
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![regexp {^DFFASR} $master_name]
        && ![string match *stage1_reg* [$inst getName]]} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain]} {
    utl::error FLW 911 "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

utl::info FLW 912 "scan swap: $swapped flops replaced, $kept synchronizer first stages kept"

# CONSTRAINTS
# An exception that named a replaced flop lost it together with the old
# instance, so the constraints are cleared and read again on the new netlist.
sta::clear_sta
read_sdc $::env(CHEST_SDC)

# REGIONS
# The placement improver that follows legalization ignores regions, so the
# region members are legalized first and held in place while it runs.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
        $inst setPlacementStatus FIRM
    }
}

# REGIONS
# The region members move again in later stages, inside their regions.
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
        $inst setPlacementStatus PLACED
    }
}

# SUPPLIES
# Buffers and tie cells added since the power grid join the supply nets here.
global_connect

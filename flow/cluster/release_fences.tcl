# Fences off before legalization

# The scheduler and pass-through fences shape global placement only. Legalization treats a fence as closed
# to every other cell, and 432 crossbar, fabric and repair cells that global placement had left inside the
# scheduler's fence could not be moved out. Released here, each cell moves only to its nearest free site.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    puts "fences: [$region getName] released"
    odb::dbRegion_destroy $region
}

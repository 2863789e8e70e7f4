# Fences off before legalization

# The fences of the register file and the FMA shape global placement only. Legalizing inside them left
# buffers from repair without a site, so they are removed here and each cell moves only to its nearest site.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    puts "fences: [$region getName] released"
    odb::dbRegion_destroy $region
}

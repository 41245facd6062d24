# REGIONS OFF
# The units are legalized in their regions. Later steps place only clock and repair
# buffers, and the detailed placer would keep those out of the regions, so the regions go.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "regions: released after detailed placement"

# SCAN CHAINS
# Stitched by location once the units stand in their regions. Stitched at global
# placement, the chains kept the order of places that legalization then changed.
source [file dirname [info script]]/scan_stitch_top.tcl

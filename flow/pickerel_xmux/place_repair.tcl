# The regions guide the first placement only. The legalizer keeps every
# other cell out of a region, so buffers on nets through a channel would have
# to go round it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

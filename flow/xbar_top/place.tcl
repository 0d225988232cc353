# The route table's region guides global placement only. Repair buffers join
# no group, and the legalizer cannot move cells out of a region once they
# land in it, so the region and its group go before repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source flow/xbar_top/setup.tcl

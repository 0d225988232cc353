# the top routes on met1 to met5, clocks on met3 to met5
set_routing_layers -signal met1-met5
set_routing_layers -clock met3-met5

# a tie cell beside some cells breaks npc.2, so it keeps a site clear each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# fences
source flow/xbar_top/fences.tcl
# floorplan.tcl fences a unit in with a region named after its instance,
# and keeps global placement out of the narrow channels with regions that
# hold no group. Ahead of global placement the unit's cells join their
# fence, since scan replacement renews the flops. Once global placement has
# run (the flow's script then holds global_placement_args), every region is
# removed: repair and clock buffers join no group, and the legalizer would
# push each one of them out of a fence.
foreach region [[ord::get_db_block] getRegions] {
    if {[info exists ::global_placement_args]} {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        continue
    }
    foreach group [$region getGroups] {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[fence_member [$region getName] [$inst getName]] && [$inst getGroup] eq "NULL"} {
                $group addInst $inst
            }
        }
        utl::info FLW 927 "fence [$region getName] holds [llength [$group getInsts]] cells"
    }
}

# cells that the previous step added join the supplies
global_connect

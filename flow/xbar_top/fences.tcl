# Fenced units and their cells, by instance name. The route table's fence
# also holds the stations' lookup registers: they drive the table's select
# trees, and standing at the slice pins they added up to 600 um of wire to
# the table's lookup, the slowest path at a trial global route (-4.68 ns).
# In the fence that wire moves to the path from the slice's own request
# register, which has no logic. floorplan.tcl and setup.tcl read it.
set ::fence_cells [dict create u_route_table {u_route_table/* u_station.lookup_*}]

proc fence_member {region name} {
    if {![dict exists $::fence_cells $region]} {
        return [string match $region/* $name]
    }
    foreach pattern [dict get $::fence_cells $region] {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

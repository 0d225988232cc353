source flow/xbar_slice/setup.tcl

# The slice is six times wider than tall, and its buses run east to west,
# so the horizontal layers carry most of the wiring. At 40% starting
# utilization a trial global route with these reserves used 69% of met1 and
# 64% of met3 (met4 15%). met1 also carries the cells' pin access; it kept
# 0.3 until the 1601.2 x 257.5 um outline, whose flow global route ended
# with 52 horizontal overflow in one band across the crosspoints' storage,
# and now keeps the kit's 0.2.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.2

# The tree's non-default rule (double spacing) on the crosspoints' gated
# clock nets took tracks in the one band that overflowed (9 after the
# router had relaxed the rule net by net, 52 at a met1 reserve of 0.3), and
# each relaxation round cost 30 more rounds of global routing. The clock
# nets route at the default width and spacing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

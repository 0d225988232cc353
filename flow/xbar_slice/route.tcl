source flow/xbar_slice/setup.tcl

# Lower layers keep more room for pin access, which shortens detailed routing.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

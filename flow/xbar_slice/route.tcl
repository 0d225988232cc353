source flow/xbar_slice/setup.tcl

# The slice is six times wider than tall, and its buses run east to west,
# so the horizontal layers carry most of the wiring. At 40% starting
# utilization a trial global route with these reserves used 69% of met1 and
# 64% of met3 (met4 15%); met1 also carries the cells' pin access, so it
# keeps the most.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.2

source flow/xbar_slice/setup.tcl

# The slice is seven times wider than tall, and its buses run east to west,
# so the horizontal layers carry most of the wiring: a trial global route
# with the kit's 0.2 everywhere overflowed on met1 and met3 alone (89% and
# 84% used, met4 24%), and with 0.1 and 0.05 it still oscillated between
# 570 and 1,400 without settling. The horizontal layers keep no reserve.
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.2

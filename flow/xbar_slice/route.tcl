source flow/xbar_slice/setup.tcl

# The slice is seven times wider than tall, and its buses run east to west,
# so the horizontal layers carry most of the wiring: a trial global route
# with the kit's 0.2 everywhere overflowed on met1 and met3 alone (89% and
# 84% used). They keep less in reserve than the vertical layers.
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.2

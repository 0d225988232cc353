source flow/xbar_top/setup.tcl

# layer adjustments
# The kit's 0.2 on every layer. The top's overflow in trial global routes
# stood over the macros and slices, where only met5 is free and no
# adjustment adds a track, and where the middle channel's wires leave the
# route table. Those are floorplan faults, so no layer is opened further.
set_global_routing_layer_adjustment met1-met5 0.2

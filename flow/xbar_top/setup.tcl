# the top routes on met1 to met5, clocks on met3 to met5
set_routing_layers -signal met1-met5
set_routing_layers -clock met3-met5

# a tie cell beside some cells breaks npc.2, so it keeps a site clear each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# cells that the previous step added join the supplies
global_connect

# the slice's root clock gate with its enable tied high
/sky130_fd_sc_hd__sdlclkp_[0-9]* \\u_gate\.u_gate /,/;$/s/\.GATE([^()]*)/.GATE(1'b1)/

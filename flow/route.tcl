# tie cell padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# routing resources
# The lower layers keep room for pin access between the dense rows of the band; met5 carries power only.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

# repair margins
# The antenna diodes come after this stage's repair and load the long nets, so its repair keeps 30% of the slew
# and capacitance limits in hand.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30

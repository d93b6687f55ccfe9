# macro keep-outs and well taps
# Rows within the halo of a macro are cut, so no cell sits against its pins. The outer channels keep 50 um of
# rows, far above the 14 um under which a row beside a macro gets no tap.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y

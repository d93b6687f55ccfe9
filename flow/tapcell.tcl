# macro keep-outs and well taps
# Rows within the halo of a macro are cut, so no cell sits against its pins. The outer channels keep 50 um of
# rows, far above the 14 um under which a row beside a macro gets no tap.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

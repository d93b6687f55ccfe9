# tie cell padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# slew and capacitance again, with the antenna diodes
# Long nets into the SRAMs' far pins take a dozen diodes each, which breaks their slew limit. The repair runs here,
# in a fresh session on the saved global routes, because in the global route session after repair_antennas the
# parasitics estimate stops with EST-0104.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30 -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose
check_antennas

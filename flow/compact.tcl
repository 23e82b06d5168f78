# floorplan
# the channel is trimmed to 21.62 um by the pin edge offset
dict set layout_settings sites 3217
dict set layout_settings rows 400
dict set layout_settings channel 21.6
dict set layout_settings east_band 24.3
dict set layout_settings pair_gap 0.0
dict set layout_settings pin_edge_offset 0.010

# placement
dict set layout_settings place_density 0.70
dict set layout_settings spare_columns 9
dict set layout_settings spare_rows 6

# repair after the tree and on global routes
dict set layout_settings tree_setup_margin 60
dict set layout_settings route_setup_margin 50
dict set layout_settings tree_hold_margin 0
dict set layout_settings route_hold_margin 14
# the SDC's 8 ps and the 5 ps that the SRAM's typical-only view needs
dict set layout_settings sram_hold_uncertainty 13

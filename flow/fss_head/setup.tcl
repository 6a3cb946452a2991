set srams {RM_IHPSG13_1P_256x64_c2_bm_bist}
set hard_blocks {}
set main_mode func_hi

# floorplan targets held by the floorplan check
set utilisation_band {0.30 0.65}
set signal_layers Metal2-Metal5
set place_density 0.60
set place_routability 1

# legalisation reach in microns, x and y
set legal_displacement {200 100}

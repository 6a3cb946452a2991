# rails on Metal1, Metal4 straps up to Metal5 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.8 -pitch 50.0 -offset 10.0
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 20.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# the replay buffer's Metal4 supply pins join the Metal5 straps that cross it
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

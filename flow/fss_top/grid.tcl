# rails on Metal1 and TopMetal1 straps north and south, joined by via stacks; the straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps east and west over the memories only, down to their Metal4 pins and up to TopMetal1
define_pdn_grid -name srams -macro -cells $srams -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# each head's Metal5 supply pins, under the TopMetal1 straps that cross it
define_pdn_grid -name heads -macro -cells $hard_blocks -grid_over_boundary
add_pdn_connect -grid heads -layers {Metal5 TopMetal1}

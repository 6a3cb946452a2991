set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set hard_blocks {fss_head}
set main_mode func_hi

# floorplan targets held by the floorplan check
set utilisation_band {0.45 0.65}
set outline_die {5400 1350}
set outline_area_max 7300000
set outline_aspect_band {3.95 4.05}
set signal_layers Metal2-Metal5

# clock nets that clock no register themselves (the global router's clock nets: the trunks, the H
# to the heads, the core H-trees and the levels down to the leaf buffers' inputs) run on Metal4 and
# Metal5; leaf nets take the signal layers. The clock_double rule alone held no layer: with Metal2
# to Metal5 here its nets ran 47,003 um on Metal3 and 927 um on Metal4 and Metal5
# (fss_top_route_9). Routed globally from fss_top_route_10's tree stage in func_lo, Metal4 and
# Metal5 gave no overflow either, the ruled nets' guides 48,708 um on Metal5 and 9,173 um on
# Metal4, setup +0.16 ns and hold -0.18 ns before repair against +0.11 and -0.21 ns with Metal2 to
# Metal5. Release 1.0's tree, whose leaf and H-tree nets crossed SRAM row B, had needed Metal2
# (held to Metal3 to Metal5, detours of up to 6 mm); the row B crossing is now the H-trees' own,
# in the gap at the middle
set clock_layers Metal4-Metal5
# the cells spread along the whole strip: at 0.55 they filled the west 70% of the channels, whose
# horizontal layers global routing then used up, and long clock nets went round by 4 to 6 mm
set place_density 0.42

# the estimate counts every net across a head against the head's blocked layers, and inflated the
# cells until the coder channel could not be legalised
set place_routability 0

# long nets buffered at placement: the ring buses run up to 2.6 mm across the strip, and
# unbuffered from their registers they reached 477 fF and 3.3 ns of slew at slow
set max_wire_length 800

# clock tree: repeaters on the core H-trees' branches every 400 um or less, and the tree builder's
# trees below the sequencer and mclk roots buffered every 400 um
set tree_repeater_step 400
# SRAM inputs' hold delay at the launching side before the tree stage's hold repair: a delay cell a
# round, at most four rounds
set sram_hold_plan {sg13g2_dlygate4sd3_1 4}
# trunks and the H to the heads: paired sg13g2_inv_16, one every 350 um or less
set trunk_step 350
set tree_buffer_distance 400

# legalisation reach in microns, x and y
set legal_displacement {1200 400}

# scan chains: each head's own, each with a top segment in front, and the top's own
set head_chain_count 2
set top_chain_count 4

# global route: the strip's east-west buses run on Metal3 and Metal5 in the channels and cross
# the SRAM rows on Metal5 only. With 0.5, 0.3 and 0.15 the router ran out of horizontal tracks
# along the channels and sent long clock nets round by up to 4 mm (fss_top_route_4); at half
# those adjustments the worst hold in func_lo went from -1.25 to -0.43 ns
set route_adjustments {Metal2 0.25 Metal3 0.15 Metal4 0.05 Metal5 0.05}
set route_setup_margin 0.3
# electrical repair again on the routed wires in the main mode's global-route session
# (global_route.tcl)
set route_redesign 1
# post-route repair (eco.tcl): in its first session (func_lo), buffers and inverters whose
# extracted slew at slow is over 0.9 ns and other cells over 1.5 ns are made stronger
# (strengthen.tcl; well-driven nets stay under 0.5 ns), and so are clock leaf buffers whose
# registers see over 0.2 ns at slow (sign-off allows 150 ps at typical, about 0.23 ns at slow);
# hold is repaired with 0.15 ns of margin: with 0.08 ns, sign-off read +0.008 ns on a path that the
# stage's own extraction held to 0.08 ns or more (fss_top_route_8), a difference of at least
# 0.072 ns, which the margin now keeps at sign-off as well
set eco_strengthen {func_lo 0.9 1.5 0.2}
set eco_hold_margin 0.15

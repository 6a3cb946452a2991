Run records
===========

Runs that decided something, newest last. Setup slack is at the slow corner and
hold slack at the worst corner, both with ideal clocks and wires estimated from
placement. Overflow is global placement's routing estimate, which the top runs
without. From fss_head_cts_1 on, clocks are propagated, and the routed rows give
sign-off's figures (setup at the slow corner, hold at the worst corner and
mode) and the router's markers. Area is the
standard-cell area.

================================ ===================================== ============== ========= ========== ========== ========================== ====== ============
run                              state                                 stage reached  WNS ns    TNS ns     hold ns    overflow                   DRC    area um2
================================ ===================================== ============== ========= ========== ========== ========================== ====== ============
fss_head_place_1                 first flow, head at 2,555 registers   detailed       +0.10     0          -0.68      0.87% of tiles             none   250,374
fss_top_place_1, routability on  first flow, top at 7,023 registers    global         -2.91     -266.5     -0.55      67% of tiles               none   783,855
fss_top_place_1, fixed           same RTL, routability off, wider      detailed       -2.64     -206.1     -0.57      not estimated              none   775,854
                                 legalisation
fss_top_place_1, later RTL       top at 6,913 registers, same flow     detailed       -1.87     -130.7     -0.72      not estimated              none   746,470
fss_top_synth_1, flat            top at 7,032 registers, flat mapping  global         -0.44     -5.3       -0.72      not estimated              none   737,543
fss_top_synth_1, kept            same RTL, dct and rl_coder kept       global         +0.06     0          -0.71      not estimated              none   740,691
fss_head, flow as it stands      head at 2,557 registers               detailed       +0.10     0          -0.67      0.87% of tiles             none   250,540
fss_top, flow as it stands       top at 7,207 registers                detailed       -0.11     -0.40      -0.46      not estimated              none   746,720
fss_top, coder paths shortened   commit a81f822, 8 threads             detailed       -0.07     -0.21      -0.67      not estimated              none   746,856
fss_head_scan_1                  chains stitched, 6 threads            stitch         +0.055    0          -0.63      not estimated              none   251,117
fss_head_cts_1                   tree built in func_hi                 tree           -2.96     -3.16      +0.053     not estimated              none   282,593
fss_head_route_1, pass 1         tree built in func_hi                 GDS            -2.87     -2.87      -3.11      0                          0      282,531
fss_head_route_1, pass 2         tree built in func_lo                 GDS            -3.41     -3.41      -0.47      0                          0      283,656
fss_head_route_2                 every mode repaired after the tree,   GDS            -0.075    -0.075     -0.059     0                          0      289,502
                                 hsel budget 2.4 ns, 8 threads
fss_top_cts_1                    top stitched into 12 chains, trees    tree           -4.21     -12.87     +0.100     not estimated              none   848,167
                                 and trunks, 8 threads
fss_top_route_1                  channels widened, tree buffers 300    GDS            -1.19     -23.1      -0.352     0                          0      878,941
                                 um apart, 8 threads
fss_head_route_3                 every mode repaired after global      GDS            -0.481    -22.0      +0.119     0                          0      303,696
                                 route, means trimmed, 8 threads
fss_top_route_2                  every mode repaired after global      GDS            -1.21     -11.4      +0.026     0                          0      917,860
                                 route, antenna round, 8 threads
fss_head_route_4                 views on extracted wires, per-corner  GDS            -0.015    -0.028     +0.058     0                          0      288,787
                                 estimates, finer hold repair
fss_top_route_3, before repair   balanced core tree, trunk on true     GDS            -0.560    -3.99      -0.026     0                          0      946,803
                                 head latency, 8 threads
fss_top_route_3                  post-route repair on extracted wires  GDS            -0.183    -0.43      -0.022     0                          0      948,193
fss_head_route_5a                1,300 x 630 um, H-tree, ring inputs   GDS            -0.273    -14.5      +0.072     0                          0      284,984
                                 at 5.7 ns (repair's own figures)
fss_head_route_5b                ring inputs at 5.4 ns, SRAM balanced  GDS            +0.115    0          +0.088     0                          0      283,980
fss_head_route_5c                clock pin buffers, fanout split       GDS            +0.125    0          +0.088     0                          0      282,694
fss_top_cts_2                    5,400 x 1,350 um, H-tree and spines,  global route   -8.48      not read  -7.66      0                          none   879,661
                                 stopped at global route               (stopped)
fss_top_route_4                  4:1 top, taps within 0.11 ns, clock   global route   -2.386    -636.7     -2.907     0                          none   1,025,513
                                 nets detoured, stopped (stage's own)
fss_top_route_5                  route adjustments halved, global      global route   -3.94      not read  +0.01      0                          none   not read
                                 route of func_hi before repair        (stopped)
fss_top_route_6, pass a          4:1 top routed to GDS, global route   GDS            -0.305    -1.18      -0.015     0                          0      961,247
                                 repair on routed wires, 8 threads
fss_top_route_6, pass c          stronger drivers of long nets and     GDS            +0.076    0          +0.010     0                          0      966,119
                                 clock leaves, hold margin 0.08 ns
fss_top_route_7, global route    clock leaves bounded at the tree      global route   +0.125    0          +0.117     0                          none   991,698
                                 stage (stage's own figures)
fss_top_route_7                  post-route repair strengthens the     GDS            +0.278    0          +0.008     0                          0      996,165
                                 drivers on failing paths, signed off
fss_top_route_8                  make signoff from a clean checkout    GDS            +0.278    0          +0.008     0                          0      996,182
                                 of 9979f66, the layout of record
fss_head_route_6                 leaves lifted to the latest register  GDS            +0.067    0          +0.076     0                          0      296,310
                                 within 0.1 ns, signed off
fss_top_route_9, global route    clock structure by design (trunks,    global route   +0.148    0          +0.131     0                          none   937,063
                                 H to the heads, H-trees, gate
                                 clones), stage's own figures
fss_top_route_9, detailed route  routed clean, before post-route       detailed       -0.799    -23.0      +0.107     0                          0      937,847
                                 repair (stage's own figures)
fss_head_route_7                 leaves within 0.05 ns, in the clone   GDS            -0.040    -0.057     +0.085     0                          not    301,678
                                 of fss_top_route_10 (stage's own                                                                                read
                                 figures after post-route repair)
fss_top_route_9                  repaired and streamed; sign-off's     GDS            +0.149    0          +0.156     0                          not    945,787
                                 parasitics, slack, electrical,                                                                                  run
                                 equiv pass, clocks fails on 3 pins
fss_top_route_10                 second change, clean clone of         tree stage     -0.823    -2.68      +0.098     not routed                 none   not read
                                 7537d34, tree stage only
fss_head_route_8                 hold cells sized down on setup paths  GDS            +0.120    0          +0.087     0                          0      301,630
                                 in the post-route repair, signed off
                                 (make signoff from 36bca3e)
fss_top_route_11, tree stage     make signoff from a clean checkout    tree stage     -1.181    -4.134     +0.100     not routed                 none   891,104
                                 of 36bca3e, clock nets on Metal4 and
                                 Metal5 (stage's own figures)
fss_top_route_11, global route   no overflow, stage's own figures      global route   -0.071    -0.071     +0.147     0                          none   934,438
fss_top_route_11, detailed route ruled nets 47,622 um on Metal5,       detailed       -0.661    -1.587     +0.092     0                          0      935,532
                                 4,131 um on Metal4; post-route
                                 repair stopped twice (record)
fss_head_route_9                 head of make signoff from a clean     GDS            +0.120    0          +0.087     0                          0      301,630
                                 checkout of 43ee389, signed off
fss_top_route_12, global route   no non-default rule on the clock      global route   +0.166    0          +0.148     0                          none   935,145
                                 nets (stage's own figures)
fss_top_route_12, detailed route trunk and H nets 47,519 um on         detailed       -0.583    -2.974     +0.080     0                          0      936,158
                                 Metal5, 4,143 um on Metal4
fss_top_route_12                 make signoff from a clean checkout    GDS            +0.200    0          +0.155     0                          0      947,050
                                 of 43ee389; SIGNOFF PASS, 31
                                 checks with --release; release 1.1
fss_top_route_13, global route   drive buffer at the mclk root's       global route   +0.054    0          +0.147     0                          none   934,723
                                 scan mux; built on release 1.1's
                                 build (stage's own figures)
fss_top_route_13, detailed route no violation                          detailed       -0.180    -0.568     +0.093     0                          0      935,730
fss_top_route_13                 scan_clk skew 0.688 ns (0.967 in      GDS            +0.136    0          +0.157     0                          0      946,550
                                 route_12); not a release
fss_top_route_14, global route   lockup latches beside launching       global route   -0.871    -1.100     +0.144     0                          none   934,409
                                 flops, rising-edge balance; built on
                                 route_13's build (stage's figures)
fss_top_route_14, detailed route no violation                          detailed       -1.586    -4.855     +0.084     0                          0      935,274
fss_top_route_14                 all 24 clock items met, scan_clk      GDS            +0.086    0          +0.085     0                          0      946,017
                                 skew 0.559 ns; not a release (repair
                                 and flat timing figures)
fss_head_route_10                RTL mends of 9bbe9d0, route_14's      GDS            +0.118    0          +0.082     0                          0      303,337
                                 flow, empty build folder, 8 threads;
                                 SIGNOFF PASS
fss_top_route_15, global route   same build, top                       global route   -0.425    -0.425     +0.145     0                          none   937,936
fss_top_route_15, detailed route no violation                          detailed       -0.927    -4.174     +0.090     0                          0      938,878
fss_top_route_15                 one func_hi repair session; the       GDS            +0.062    0          +0.140     0                          0      950,158
                                 repair's figures (sign-off's had not
                                 ended); electrical fails on one net
fss_top_route_16                 route_15 with the electrical repair   GDS            +0.125    0          +0.133     0                          0      950,160
                                 stage (27a3ffd); SIGNOFF PASS, 30
                                 checks, make signoff; not a release
fss_top_route_17, global route   tile input reset mend (fae440c),      global route   +0.097    0          +0.145     0                          none   938,627
                                 route_16's build, top stages rerun
fss_top_route_17, detailed route no violation                          detailed       -0.647    -3.679     +0.083     0                          0      939,988
fss_top_route_17                 post-route repair in one session,     GDS            +0.194    0          +0.148     0                          0      950,691
                                 a buffer after an SRAM pin over its
                                 limit (c9eef1c); SIGNOFF PASS, 30
                                 checks, make signoff at b06c5b2; not
                                 a release
fss_top_route_18                 diodes at every macro edge and        GDS            +0.113    0          +0.128     0                          0      977,080
                                 antenna rounds in the electrical
                                 stage (89745c6, f2e12fa); SIGNOFF
                                 PASS, 30 checks; strict antenna
                                 check: one net
fss_top_route_19, global route   hash clear mend (de02f49), antenna    global route   +0.055    0          +0.121     0                          none   989,479
                                 rounds at 95% of the limits
fss_top_route_19, detailed route no violation                          detailed       -0.672    -6.560     +0.105     0                          0      990,356
fss_top_route_19                 post-route repair and electrical      GDS            +0.141    0          +0.154     0                          0      1,001,400
                                 stage; make signoff at b7c37da:
                                 SIGNOFF PASS, 30 checks; strict
                                 antenna check: no marker; not a
                                 release
fss_top_route_20, global route   sequencer register on a leaf of its   global route   +0.111    0          +0.121     0                          none   989,064
                                 own (236ca0c); top from the tree
                                 stage
fss_top_route_20, detailed route no violation                          detailed       -0.661    -5.097     +0.105     0                          0      989,973
fss_top_route_20                 post-route repair and electrical      GDS            +0.141    0          +0.148     0                          0      1,000,520
                                 stage; make signoff at 236ca0c:
                                 SIGNOFF PASS, 30 checks; clock report
                                 24 of 24; not a release
================================ ===================================== ============== ========= ========== ========== ========================== ====== ============

The top's RTL changed between fss_top_synth_1 and the last top row.

The pictures of the last placement of each level, written by the flow, are
fss_head_placed.png (run fss_head_route_5c) and fss_top_placed.png (run
fss_top_route_4, after global route), and of the routed levels
fss_head_routed.png (run fss_head_route_5c) and fss_top_routed.png (run
fss_top_route_12, after detailed routing, before the post-route repair; the
same file in both builds of its commit). fss_top_route_9_routed.png is run
fss_top_route_9 after detailed routing, fss_top_route_17_routed.png,
fss_top_route_18_routed.png, fss_top_route_19_routed.png and
fss_top_route_20_routed.png those runs
after detailed routing, and fss_top_route_9_tree.png the clock structure of fss_top_route_9
at the tree stage (make tree-image: H-tree buffers red, level
buffers orange, clock gate clones and free pairs blue, leaves green, trunk,
H and stub inverters purple). fss_top_tree.png is the tree stage of run
fss_top_route_4, fss_top_route_11_tree.png that of run fss_top_route_11, and
fss_top_cts_2.png that of the first trial of run
fss_top_cts_2. The
fss_top_cts_1 row is at estimated wires with propagated clocks; its setup
figure there is set by scan port paths (see the record). The routed rows'
TNS is sign-off's sum over the endpoints that miss in func_hi at slow.

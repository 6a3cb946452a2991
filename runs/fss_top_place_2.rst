fss_top, placement after the coder's long paths
===============================================

The coder's long paths (the run-level grouping, the transform's column
select, the palette read decision, quantisation and the YCoCg-R adder chain)
were cut in the RTL after the first placements. The top was then placed
again from synthesis, at commit a81f822 with 8 threads, on head views of the
same commit.

The worst setup path is no longer in the coder. It is the recovery check of
the core reset, from the reset synchroniser's last register to the registers
that it clears::

   Startpoint: u_core_rst.released$_DFF_PN0_
   Endpoint: desc_tag[0]$_DFF_PN0_
             (recovery check against rising-edge clock clk_hi)
   Path Group: asynchronous

This net is buffered by repair_design only, as an ordinary net. It gets its
own tree at the clock tree stage, which is not built yet.

============================== ============ ============
figure                         before       after
============================== ============ ============
setup WNS, detailed placement  -0.11 ns     -0.07 ns
setup TNS                      -0.40 ns     -0.21 ns
worst path                     SRAM read    reset
                               into its     recovery
                               register
hold WNS, no repair yet        -0.46 ns     -0.67 ns
cell area                      746,720 um2  746,856 um2
============================== ============ ============

Slack is at ideal clocks with wires estimated from placement, at the slow
corner. Hold is not repaired before the clock tree, so the hold figures are
not judged here. Both levels are now within the 0.36 ns (5% of the clk_hi
period) that the trial netlist allows.

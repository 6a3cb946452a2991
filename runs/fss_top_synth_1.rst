fss_top, hierarchy kept in synthesis
====================================

The top was synthesised flat, and its worst paths stayed in two units of the
coder, u_coder.u_dct and u_coder.u_rl_coder. With the same RTL the two units
were then kept as modules through ABC's mapping (``keep_hierarchy`` on dct and
rl_coder) and flattened only afterwards, and the top was run again to global
placement. Nothing else changed.

Flat, the worst paths were::

   u_coder.u_rl_coder.src_pal$_DFFE_PN0P_ -> u_coder.u_tile_buf.g_bank[3].u_sram.u_macro   -0.439 (VIOLATED)
   u_coder.u_dct.col_index[1]$_DFFE_PN0P_ -> u_coder.u_dct.v_sample[90]$_DFF_P_           -0.265 (VIOLATED)

With the two units kept, every clk_hi path met, and the worst one became an
SRAM read into its register at the pins::

   u_ring_arb.g_bank[0].u_sram.u_macro -> u_ring_arb.bank_rdata[17]$_DFF_P_   0.060 (MET)

The cost is about 2.5% more cells. Why the separate mapping gives the faster
netlist was not examined.

================================== ============ ============
figure, global placement           flat         kept
================================== ============ ============
cells at synthesis                 27,912       28,681
cell area at synthesis, um2        539,480      546,851
setup WNS, slow, ns                -0.439       +0.060
setup TNS, ns                      -5.3         0
hold WNS, ns                       -0.72        -0.71
================================== ============ ============

The flow now keeps both units (``keep_fss_top`` in the Makefile). The RTL of
this comparison is later than that of runs/fss_top_place_1.rst, whose flat
synthesis reached -1.84 ns at global placement. On the RTL in the tree
afterwards, whose fss_top.sv differed again, the kept mapping reached -0.52 ns
at global placement and -0.53 ns at detailed placement, with its worst paths
from ``u_coder.u_dct.coef_step[1]`` to ``u_coder.u_rl_coder.level[*][8]``. On the
RTL after that (7,207 registers) it reached -0.11 ns at detailed placement, the
worst path now the read of payload bank 0 into its register at the pins
(``u_ring_arb.g_bank[0].u_sram.u_macro`` to ``u_ring_arb.bank_rdata[20]``).

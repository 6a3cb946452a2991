fss_top, first placement
========================

The top's first run through detailed placement, on the RTL of its first
synthesis (30,079 cells) and the head views of the same day.

Detailed placement found no site
--------------------------------

With global placement routability driven and detailed placement at its
default reach, legalisation stopped::

   [INFO GPL-0042] Number of overflowed tiles: 94515 (67.39%)
   [INFO DPL-0035]  u_coder.u_dct.g_lane\[0\].mul3\[54\]$_DFF_P_
   [INFO DPL-0035]  u_coder.u_dct.pair_lo\[0\]\[60\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Two thirds of the tiles were reported overflowed. The likely cause is the four
heads, whose abstracts block Metal1 to Metal5 over 57% of the core, so that
every net drawn across them counts against no capacity. The placer inflates
cells from that estimate, and the coder channel, which holds most of the top's
logic, was left without room. The top now runs global placement timing driven
only.

Without the inflation the cells packed more tightly toward the west, and with a
reach of 400 by 60 um, 18 registers beside the memories found no site
(``u_hash_ctl.bank_rdata\[61\]$_DFF_P_`` among them). The default reach had been
240 um across and 378 um up and down. With 1,200 by 400 um every cell was
placed, in a minute.

====================================== ================ ================= =================
figure                                 routability on,  routability off,  routability off,
                                       default reach    400 by 60 um      1,200 by 400 um
====================================== ================ ================= =================
cells without a site                   2                18                0
setup WNS, slow, global placement      -2.91 ns         -2.57 ns          -2.57 ns
setup TNS, global placement            -266.5 ns        -167.2 ns         -167.2 ns
setup WNS, slow, detailed placement    (failed)         (failed)          -2.64 ns
====================================== ================ ================= =================

Long paths
----------

The slack is at ideal clocks and estimated wires, with repair_design but no
timing repair. Two units hold every path of the clk_hi group under -2 ns:

* u_coder.u_rl_coder: from ``grp_level[2][2]`` to ``grp_level[1][7]`` (-2.57 ns),
  about 40 gates of the zigzag and run-level grouping in one cycle.
* u_coder.u_dct: from ``col_block[0]`` to ``p1_sum`` and ``p1_diff`` (-2.32 ns),
  where the one select register of the column pass drives the whole transpose
  buffer and its buffer tree alone takes 5.5 ns.

The mclk group has +1.4 ns and the lclk group +6.3 ns. Static drop, the clock
tree and routing were not run.

On the RTL that followed (27,968 cells, 6,913 registers) and the same flow, the
detailed placement reached -1.87 ns of WNS and -130.7 ns of TNS. Its worst path
runs from ``u_coder.u_pal_coder.state[1]`` to ``u_coder.u_rl_coder.grp_level[0][1]``
(-1.87 ns), and the next from ``u_coder.u_dct.col_index[1]`` to
``u_coder.u_dct.a_diff[1][12]`` (-1.82 ns).

scan_en reaches some of its loads through a chain of 86 sg13g2_buf_1 that
repair made along the strip. It carries no functional timing, but the chain is
to be replaced by a tree when the clock tree is built.

fss_head, first placement
=========================

The head's first run through detailed placement, on the RTL as it stood at its
first synthesis (9,704 cells). Two faults stopped or spoiled it.

Grid reported open
------------------

The grid stage stopped in check_power_grid::

   [WARNING PSM-0038] Unconnected shape on net VDD at (5.280um, 132.080um) - (1294.560um, 132.520um), layer: Metal1.
   [WARNING PSM-0039] Unconnected instance u_link_tx.u_replay.u_macro/VSS! at location (397.520um, 66.950um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The replay buffer's macro grid had Metal5 straps of its own, and pdngen then
kept the core grid's Metal5 straps off the memory. The memory's straps joined
its Metal4 pins and nothing else, and the check, which walks from a node on the
highest layer, started on that island and reported the rest of the grid open.
The core grid's Metal5 straps now run over the whole block at a pitch of 20 um,
and the macro grid holds only the connection from Metal4 to Metal5. Both nets
then passed (``PSM-0040 All shapes on net VDD are connected``).

scan_en without a tree
----------------------

Global routing warned ``GRT-0281 Net scan_en has a large fanout of 2307
terminals`` and the electrical report listed 2,306 slew violations on SCE pins
(``u_link_tx.ram_rdata[1]$_DFF_P_/SCE 2.51 33.69 -31.19 (VIOLATED)``). scan_en
is held at 0 by case analysis in func_hi, and neither buffer_ports nor
repair_design touches a constant net. The placement stages now release that
case analysis while they buffer, and repair_design put 410 buffers on the net.

============================== =========== ==========
figure                         before      after
============================== =========== ==========
grid check                     failed      passed
buffers on scan_en             0           410
slew violations after repair   2,306       0
============================== =========== ==========

On the RTL of the later run (2,555 registers) the detailed placement reached
+0.10 ns of setup WNS and -0.68 ns of hold WNS, at ideal clocks and estimated
wires. The worst clk_hi path (+0.73 ns) runs from the link_restart
register to its pin. The worst path overall (+0.10 ns) is the
bound from hsel, whose 6.4 ns of input delay counts into the 7.0 ns bound to the
core mux's synchroniser. The hold misses are the replay buffer's data inputs at
the slow corner (``u_link_tx.u_replay.wdata[25]$_DFF_P_`` to the macro, -0.68
ns), which hold repair after the tree is to mend. Static drop was not analysed.

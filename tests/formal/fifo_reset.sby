[tasks]
prove
fault
cover

[options]
prove: mode prove
prove: depth 16
fault: mode prove
cover: mode cover
cover: depth 48
multiclock on

[engines]
prove: smtbmc yices
fault: abc pdr
cover: smtbmc yices

[script]
read_slang -j 1 --ignore-timing fss_pkg.sv pkt_build.sv
read_verilog -sv rst_sync.sv rst_sync_mutant.sv rst_edge_sync.sv sync_2ff.sv link_fifo.sv
prove: read_verilog -sv -formal fifo_reset_miter.sv
cover: read_verilog -sv -formal fifo_reset_miter.sv
fault: read_verilog -sv -formal -DFAULT fifo_reset_miter.sv
prep -top fifo_reset_miter
flatten
connect -set wr_bin u_link_fifo.wr_bin
connect -set wr_bin_mutant u_link_fifo_mutant.wr_bin
connect -set wr_gray u_link_fifo.wr_gray
connect -set rd_gray_at_wr u_link_fifo.rd_gray_at_wr
connect -set rd_bin u_link_fifo.rd_bin
connect -set rd_gray u_link_fifo.rd_gray
connect -set wr_gray_at_rd u_link_fifo.wr_gray_at_rd
connect -set wr_open u_link_fifo.wr_open
connect -set rd_gray_meta[0] u_link_fifo.g_sync[0].u_rd_gray.meta
connect -set wr_gray_meta[0] u_link_fifo.g_sync[0].u_wr_gray.meta
connect -set rd_gray_meta[1] u_link_fifo.g_sync[1].u_rd_gray.meta
connect -set wr_gray_meta[1] u_link_fifo.g_sync[1].u_wr_gray.meta
connect -set rd_gray_meta[2] u_link_fifo.g_sync[2].u_rd_gray.meta
connect -set wr_gray_meta[2] u_link_fifo.g_sync[2].u_wr_gray.meta
connect -set rd_gray_meta[3] u_link_fifo.g_sync[3].u_rd_gray.meta
connect -set wr_gray_meta[3] u_link_fifo.g_sync[3].u_wr_gray.meta
connect -set wr_gray_mutant u_link_fifo_mutant.wr_gray
connect -set rd_gray_at_wr_mutant u_link_fifo_mutant.rd_gray_at_wr
connect -set rd_bin_mutant u_link_fifo_mutant.rd_bin
connect -set rd_gray_mutant u_link_fifo_mutant.rd_gray
connect -set wr_gray_at_rd_mutant u_link_fifo_mutant.wr_gray_at_rd
connect -set wr_open_mutant u_link_fifo_mutant.wr_open
connect -set rd_gray_meta_mutant[0] u_link_fifo_mutant.g_sync[0].u_rd_gray.meta
connect -set wr_gray_meta_mutant[0] u_link_fifo_mutant.g_sync[0].u_wr_gray.meta
connect -set rd_gray_meta_mutant[1] u_link_fifo_mutant.g_sync[1].u_rd_gray.meta
connect -set wr_gray_meta_mutant[1] u_link_fifo_mutant.g_sync[1].u_wr_gray.meta
connect -set rd_gray_meta_mutant[2] u_link_fifo_mutant.g_sync[2].u_rd_gray.meta
connect -set wr_gray_meta_mutant[2] u_link_fifo_mutant.g_sync[2].u_wr_gray.meta
connect -set rd_gray_meta_mutant[3] u_link_fifo_mutant.g_sync[3].u_rd_gray.meta
connect -set wr_gray_meta_mutant[3] u_link_fifo_mutant.g_sync[3].u_wr_gray.meta
connect -set drop u_pkt_build.drop
connect -set in_tile u_pkt_build.in_tile
connect -set open u_pkt_build.open
connect -set closing u_pkt_build.closing
connect -set end_last u_pkt_build.end_last
connect -set count u_pkt_build.count
connect -set index u_pkt_build.index
connect -set drop_mutant u_pkt_build_mutant.drop
connect -set in_tile_mutant u_pkt_build_mutant.in_tile
connect -set open_mutant u_pkt_build_mutant.open
connect -set closing_mutant u_pkt_build_mutant.closing
connect -set end_last_mutant u_pkt_build_mutant.end_last
connect -set count_mutant u_pkt_build_mutant.count
connect -set index_mutant u_pkt_build_mutant.index
connect -set sync_meta[0] u_rst_on.meta
connect -set sync_released[0] u_rst_on.released
connect -set sync_meta[1] u_rst_core_pin.meta
connect -set sync_released[1] u_rst_core_pin.released
connect -set sync_meta[2] u_rst_core.meta
connect -set sync_released[2] u_rst_core.released
connect -set sync_meta[3] u_rst_core_fifo.meta
connect -set sync_released[3] u_rst_core_fifo.released
connect -set sync_meta[4] u_rst_link.meta
connect -set sync_released[4] u_rst_link.released
connect -set sync_meta[5] u_rst_link_fifo.meta
connect -set sync_released[5] u_rst_link_fifo.released
connect -set sync_meta[6] u_rst_core_fifo_mutant.meta
connect -set sync_released[6] u_rst_core_fifo_mutant.released
opt_clean

[files]
fss_pkg.sv
rst_sync.sv
rst_sync_mutant.sv
rst_edge_sync.sv
sync_2ff.sv
pkt_build.sv
link_fifo.sv
fifo_reset_miter.sv

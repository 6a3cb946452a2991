{
 "top": "fss_head",
 "files": [
  "rtl/fss_pkg.sv",
  "rtl/lib/sync_2ff.sv",
  "rtl/lib/rst_sync.sv",
  "rtl/lib/rst_edge_sync.sv",
  "rtl/lib/clk_gate.sv",
  "rtl/lib/clk_scan_mux.sv",
  "rtl/lib/clk_gf_mux.sv",
  "rtl/lib/clk_root.sv",
  "rtl/lib/sram_256x64.sv",
  "rtl/lib/sram_256x48.sv",
  "rtl/lib/sram_256x32.sv",
  "rtl/head/dsc_walk.sv",
  "rtl/head/pay_fetch.sv",
  "rtl/head/requant.sv",
  "rtl/head/pkt_build.sv",
  "rtl/head/link_fifo.sv",
  "rtl/head/link_tx.sv",
  "rtl/head/fss_head.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_hi",
   "period_ns": 7.142,
   "target_ns": 7.142
  },
  {
   "port": "lclk",
   "period_ns": 16.0,
   "target_ns": 16.0
  },
  {
   "port": "scan_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lrst_n",
   "active": "low"
  }
 ],
 "bench": {
  "top": "fss_tb",
  "files": [
   "rtl/top/tin_fifo.sv",
   "rtl/top/cfg_parse.sv",
   "rtl/top/tile_writer.sv",
   "rtl/top/hash_ctl.sv",
   "rtl/top/tile_buf.sv",
   "rtl/top/ycocg.sv",
   "rtl/top/pal_coder.sv",
   "rtl/top/dct.sv",
   "rtl/top/quant.sv",
   "rtl/top/rl_coder.sv",
   "rtl/top/tile_coder.sv",
   "rtl/top/ring_writer.sv",
   "rtl/top/ring_queue.sv",
   "rtl/top/ring_bank_arb.sv",
   "rtl/top/ring_reclaim.sv",
   "rtl/top/ring_arb.sv",
   "rtl/top/mode_seq.sv",
   "rtl/top/fss_top.sv",
   "tb/fss_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_head0",
  "plusargs": [
   "+test=workload",
   "+test=mode_switch",
   "+test=reset_alone",
   "+test=reset_sweep",
   "+test=contention",
   "+test=ring_full",
   "+test=steps",
   "+test=head_switch",
   "+test=retransmit",
   "+test=order",
   "+test=refresh",
   "+test=noise"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/fss_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/fss_head.func_hi.sdc",
   "constraints/fss_head.func_lo.sdc",
   "constraints/fss_head.scan_shift.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

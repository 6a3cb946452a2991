module fss_top
  import fss_pkg::*;
(
  // west edge
  input  logic                   clk_hi,
  input  logic                   scan_clk,
  input  logic                   rst_n,
  input  logic                   rate_lo,
  input  logic [3:0]             head_en,
  input  logic                   test_mode,
  input  logic                   scan_en,
  // chains 8 to 11 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // north edge, tile input on mclk
  input  logic                   mclk,
  input  logic                   mrst_n,
  input  logic [47:0]            tin_data,
  input  logic                   tin_valid,
  input  logic                   tin_first,
  input  logic                   tin_last,
  input  logic                   tin_cfg,
  output logic                   tin_ready,

  // south edge, console links on lclk
  input  logic                   lclk,
  input  logic                   lrst_n,
  output logic [15:0]            lnk0_data,
  output logic                   lnk0_valid,
  input  logic                   lnk0_ready,
  input  logic                   lnk0_ack_valid,
  input  logic                   lnk0_ack_nak,
  input  logic [7:0]             lnk0_ack_seq,
  output logic [15:0]            lnk1_data,
  output logic                   lnk1_valid,
  input  logic                   lnk1_ready,
  input  logic                   lnk1_ack_valid,
  input  logic                   lnk1_ack_nak,
  input  logic [7:0]             lnk1_ack_seq,
  output logic [15:0]            lnk2_data,
  output logic                   lnk2_valid,
  input  logic                   lnk2_ready,
  input  logic                   lnk2_ack_valid,
  input  logic                   lnk2_ack_nak,
  input  logic [7:0]             lnk2_ack_seq,
  output logic [15:0]            lnk3_data,
  output logic                   lnk3_valid,
  input  logic                   lnk3_ready,
  input  logic                   lnk3_ack_valid,
  input  logic                   lnk3_ack_nak,
  input  logic [7:0]             lnk3_ack_seq
);

  // clocks
  logic         core_mux_clk;
  logic         core_clk;
  logic         seq_root_clk;
  logic         seq_clk;
  logic         mclk_root;

  // resets
  logic         core_rst_n;
  logic         seq_rst_n;
  logic         tin_core_rst_n;
  logic         tin_mclk_rst_n;
  logic         tin_ptr_rst_n;
  logic         tin_clear_req;
  logic         tin_clear_at_core;
  logic         tin_clear_ack;

  // mode sequencer
  logic         quiesce;
  logic         top_req_hi;
  logic         top_req_lo;
  logic [7:0]   hsel;
  logic [3:0]   seq_head_on;
  logic         top_idle;
  logic         core_quiesce;
  logic [3:0]   core_head_on;

  // tile input
  logic         beat_valid;
  logic [47:0]  beat_data;
  logic         beat_first;
  logic         beat_last;
  logic         beat_cfg;
  logic         beat_ready;

  // settings and configuration events
  logic [5:0]   tiles_x;
  logic [5:0]   tiles_y;
  logic [3:0]   base_step;
  logic [95:0]  windows;
  logic [15:0]  rate_steps;
  logic         cfg_valid;
  logic         cfg_desc;
  logic         cfg_rect;
  logic         cfg_all;
  logic [31:0]  cfg_data;
  logic         cfg_done;

  // tile writer to hash controller and coder
  logic         tb_wr_en;
  logic         tb_wr_half;
  logic [8:0]   tb_wr_beat;
  logic [47:0]  tb_wr_data;
  logic         half_free;
  logic         half_free_index;
  logic         tile_valid;
  logic [10:0]  tile_index;
  logic [5:0]   tile_x;
  logic [5:0]   tile_y;
  logic [30:0]  tile_hash;
  logic         tile_palette;
  logic [95:0]  tile_colours;
  logic [1:0]   tile_colour_count;
  logic [3:0]   tile_step;
  logic         tile_half;
  logic         tile_done;
  logic         tile_skip;
  logic         job_valid;
  logic         job_ready;

  // coder output and ring writer
  logic         out_valid;
  logic         out_ready;
  logic [63:0]  out_data;
  logic         out_last;
  logic         coded_kind;
  logic [5:0]   coded_x;
  logic [5:0]   coded_y;
  logic [3:0]   coded_step;
  logic         coded_commit;
  logic         desc_push;
  logic [2:0]   desc_tag;
  logic         desc_room;
  logic [3:0]   join_head;
  logic [3:0]   clear_head;
  logic         pay_room;
  logic         dsc_room;
  logic         wr_pay_valid;
  logic [9:0]   wr_pay_addr;
  logic [63:0]  wr_pay_data;
  logic         wr_pay_grant;
  logic         wr_dsc_valid;
  logic [7:0]   wr_dsc_addr;
  logic [31:0]  wr_dsc_data;
  logic         wr_dsc_grant;
  logic [10:0]  write_pay;
  logic [10:0]  commit_pay;
  logic [8:0]   commit_dsc;

  // ring channel
  logic [3:0]   head_pay_req;
  logic [39:0]  head_pay_addr;
  logic [3:0]   head_pay_rvalid;
  logic [255:0] head_pay_rdata;
  logic [3:0]   head_dsc_req;
  logic [31:0]  head_dsc_addr;
  logic [3:0]   head_dsc_rvalid;
  logic [127:0] head_dsc_rdata;
  logic [10:0]  head_commit_pay;
  logic [8:0]   head_commit_dsc;
  logic [43:0]  head_passed_pay;
  logic [35:0]  head_passed_dsc;
  logic [3:0]   head_idle;
  logic [3:0]   head_link_restart;
  logic [43:0]  passed_pay;
  logic [35:0]  passed_dsc;
  logic [3:0]   link_restart;

  // clock roots
  clk_gf_mux u_core_mux (
    .clk_hi (clk_hi),
    .clk_lo (lclk),
    .rst_n  (rst_n),
    .req_hi (top_req_hi),
    .req_lo (top_req_lo),
    .clk_out(core_mux_clk)
  );

  clk_scan_mux u_core_scan_mux (
    .clk_func (core_mux_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clk)
  );

  clk_root u_seq_root (
    .clk    (lclk),
    .clk_out(seq_root_clk)
  );

  clk_scan_mux u_seq_scan_mux (
    .clk_func (seq_root_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (seq_clk)
  );

  clk_scan_mux u_mclk_scan_mux (
    .clk_func (mclk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (mclk_root)
  );

  // reset synchronisers
  rst_sync u_core_rst (
    .clk      (core_clk),
    .arst_n   (rst_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_n)
  );

  rst_sync u_seq_rst (
    .clk      (seq_clk),
    .arst_n   (rst_n),
    .test_mode(test_mode),
    .rst_n    (seq_rst_n)
  );

  // tile input FIFO resets
  // The write side closes as soon as rst_n or mrst_n falls. Its pointer takes only
  // rst_n directly. After mrst_n alone the FIFO is emptied by a request and
  // acknowledge through u_tin_clear_sync and u_tin_ack_sync, so that the read side
  // is cleared at a core clock edge, because cfg_parse and tile_writer keep running.
  rst_sync u_tin_mclk_rst (
    .clk      (mclk_root),
    .arst_n   (rst_n & mrst_n),
    .test_mode(test_mode),
    .rst_n    (tin_mclk_rst_n)
  );

  rst_sync u_tin_ptr_rst (
    .clk      (mclk_root),
    .arst_n   (rst_n),
    .test_mode(test_mode),
    .rst_n    (tin_ptr_rst_n)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_tin_clear_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (tin_clear_req),
    .q    (tin_clear_at_core)
  );

  assign tin_core_rst_n = core_rst_n & (~tin_clear_at_core | test_mode);

  sync_2ff #(.RESET_VALUE(1'b1)) u_tin_ack_sync (
    .clk  (mclk_root),
    .rst_n(tin_ptr_rst_n),
    .d    (tin_clear_at_core),
    .q    (tin_clear_ack)
  );

  // mode sequencer and its view in the top core
  mode_seq u_mode_seq (
    .clk       (seq_clk),
    .rst_n     (seq_rst_n),
    .rate_lo   (rate_lo),
    .head_en   (head_en),
    .top_idle  (top_idle),
    .quiesce   (quiesce),
    .top_req_hi(top_req_hi),
    .top_req_lo(top_req_lo),
    .hsel      (hsel),
    .head_on   (seq_head_on)
  );

  sync_2ff u_quiesce_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (quiesce),
    .q    (core_quiesce)
  );

  for (genvar head = 0; head < 4; head++) begin : g_head_on_sync
    sync_2ff u_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (seq_head_on[head]),
      .q    (core_head_on[head])
    );
  end

  // tile input
  tin_fifo u_tin_fifo (
    .wclk      (mclk_root),
    .wrst_n    (tin_ptr_rst_n),
    .wclose_n  (tin_mclk_rst_n),
    .tin_data  (tin_data),
    .tin_valid (tin_valid),
    .tin_first (tin_first),
    .tin_last  (tin_last),
    .tin_cfg   (tin_cfg),
    .tin_ready (tin_ready),
    .clear_req (tin_clear_req),
    .clear_ack (tin_clear_ack),
    .rclk      (core_clk),
    .rrst_n    (tin_core_rst_n),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_first(beat_first),
    .beat_last (beat_last),
    .beat_cfg  (beat_cfg),
    .beat_ready(beat_ready)
  );

  cfg_parse u_cfg_parse (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data (beat_data),
    .beat_first(beat_first),
    .beat_cfg  (beat_cfg),
    .tiles_x   (tiles_x),
    .tiles_y   (tiles_y),
    .base_step (base_step),
    .windows   (windows),
    .rate_steps(rate_steps),
    .cfg_valid (cfg_valid),
    .cfg_desc  (cfg_desc),
    .cfg_rect  (cfg_rect),
    .cfg_all   (cfg_all),
    .cfg_data  (cfg_data),
    .cfg_done  (cfg_done)
  );

  tile_writer u_tile_writer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_cfg         (beat_cfg),
    .beat_ready       (beat_ready),
    .cfg_busy         (cfg_valid),
    .tiles_x          (tiles_x),
    .tiles_y          (tiles_y),
    .base_step        (base_step),
    .tb_wr_en         (tb_wr_en),
    .tb_wr_half       (tb_wr_half),
    .tb_wr_beat       (tb_wr_beat),
    .tb_wr_data       (tb_wr_data),
    .half_free        (half_free),
    .half_free_index  (half_free_index),
    .tile_valid       (tile_valid),
    .tile_index       (tile_index),
    .tile_x           (tile_x),
    .tile_y           (tile_y),
    .tile_hash        (tile_hash),
    .tile_palette     (tile_palette),
    .tile_colours     (tile_colours),
    .tile_colour_count(tile_colour_count),
    .tile_step        (tile_step),
    .tile_half        (tile_half),
    .tile_done        (tile_done),
    .tile_skip        (tile_skip)
  );

  // hashes of joining and restarted heads' windows are cleared beside the lookups
  assign clear_head = join_head | link_restart;

  hash_ctl u_hash_ctl (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .tiles_x     (tiles_x),
    .tiles_y     (tiles_y),
    .windows     (windows),
    .head_on     (core_head_on),
    .clear_head  (clear_head),
    .tile_valid  (tile_valid),
    .tile_index  (tile_index),
    .tile_x      (tile_x),
    .tile_y      (tile_y),
    .tile_hash   (tile_hash),
    .tile_palette(tile_palette),
    .tile_step   (tile_step),
    .tile_done   (tile_done),
    .tile_skip   (tile_skip),
    .cfg_valid   (cfg_valid),
    .cfg_desc    (cfg_desc),
    .cfg_rect    (cfg_rect),
    .cfg_all     (cfg_all),
    .cfg_area    (cfg_data[27:4]),
    .cfg_done    (cfg_done),
    .desc_push   (desc_push),
    .desc_tag    (desc_tag),
    .desc_room   (desc_room),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .coded_kind  (coded_kind),
    .coded_x     (coded_x),
    .coded_y     (coded_y),
    .coded_step  (coded_step),
    .coded_commit(coded_commit)
  );

  tile_coder u_coder (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .tb_wr_en        (tb_wr_en),
    .tb_wr_half      (tb_wr_half),
    .tb_wr_beat      (tb_wr_beat),
    .tb_wr_data      (tb_wr_data),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_half        (tile_half),
    .job_palette     (tile_palette),
    .job_colours     (tile_colours),
    .job_colour_count(tile_colour_count),
    .job_step        (tile_step),
    .half_free       (half_free),
    .half_free_index (half_free_index),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last)
  );

  // rings
  ring_writer u_ring_writer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .quiesce     (core_quiesce),
    .head_on     (core_head_on),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_last    (out_last),
    .out_ready   (out_ready),
    .coded_kind  (coded_kind),
    .coded_x     (coded_x),
    .coded_y     (coded_y),
    .coded_step  (coded_step),
    .coded_commit(coded_commit),
    .desc_push   (desc_push),
    .desc_data   (cfg_data),
    .desc_tag    (desc_tag),
    .desc_room   (desc_room),
    .windows     (windows),
    .rate_steps  (rate_steps),
    .join_head   (join_head),
    .pay_room    (pay_room),
    .dsc_room    (dsc_room),
    .wr_pay_valid(wr_pay_valid),
    .wr_pay_addr (wr_pay_addr),
    .wr_pay_data (wr_pay_data),
    .wr_pay_grant(wr_pay_grant),
    .wr_dsc_valid(wr_dsc_valid),
    .wr_dsc_addr (wr_dsc_addr),
    .wr_dsc_data (wr_dsc_data),
    .wr_dsc_grant(wr_dsc_grant),
    .write_pay   (write_pay),
    .commit_pay  (commit_pay),
    .commit_dsc  (commit_dsc)
  );

  ring_reclaim u_ring_reclaim (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .quiesce   (core_quiesce),
    .head_on   (core_head_on),
    .passed_pay(passed_pay),
    .passed_dsc(passed_dsc),
    .write_pay (write_pay),
    .write_dsc (commit_dsc),
    .pay_grant (wr_pay_grant),
    .dsc_grant (wr_dsc_grant),
    .pay_room  (pay_room),
    .dsc_room  (dsc_room)
  );

  ring_arb u_ring_arb (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .head_on          (core_head_on),
    .quiesce          (core_quiesce),
    .head_pay_req     (head_pay_req),
    .head_pay_addr    (head_pay_addr),
    .head_pay_rvalid  (head_pay_rvalid),
    .head_pay_rdata   (head_pay_rdata),
    .head_dsc_req     (head_dsc_req),
    .head_dsc_addr    (head_dsc_addr),
    .head_dsc_rvalid  (head_dsc_rvalid),
    .head_dsc_rdata   (head_dsc_rdata),
    .head_commit_pay  (head_commit_pay),
    .head_commit_dsc  (head_commit_dsc),
    .head_passed_pay  (head_passed_pay),
    .head_passed_dsc  (head_passed_dsc),
    .head_idle        (head_idle),
    .head_link_restart(head_link_restart),
    .passed_pay       (passed_pay),
    .passed_dsc       (passed_dsc),
    .link_restart     (link_restart),
    .top_idle         (top_idle),
    .wr_pay_valid     (wr_pay_valid),
    .wr_pay_addr      (wr_pay_addr),
    .wr_pay_data      (wr_pay_data),
    .wr_pay_grant     (wr_pay_grant),
    .wr_dsc_valid     (wr_dsc_valid),
    .wr_dsc_addr      (wr_dsc_addr),
    .wr_dsc_data      (wr_dsc_data),
    .wr_dsc_grant     (wr_dsc_grant),
    .wr_commit_pay    (commit_pay),
    .wr_commit_dsc    (commit_dsc)
  );

  // heads, west to east
  fss_head u_head0 (
    .clk_hi       (clk_hi),
    .lclk         (lclk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .lrst_n       (lrst_n),
    .hsel         (hsel[1:0]),
    .head_id      (2'd0),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .pay_req      (head_pay_req[0]),
    .pay_addr     (head_pay_addr[9:0]),
    .pay_rvalid   (head_pay_rvalid[0]),
    .pay_rdata    (head_pay_rdata[63:0]),
    .dsc_req      (head_dsc_req[0]),
    .dsc_addr     (head_dsc_addr[7:0]),
    .dsc_rvalid   (head_dsc_rvalid[0]),
    .dsc_rdata    (head_dsc_rdata[31:0]),
    .commit_dsc   (head_commit_dsc),
    .commit_pay   (head_commit_pay),
    .quiesce      (quiesce),
    .passed_dsc   (head_passed_dsc[8:0]),
    .passed_pay   (head_passed_pay[10:0]),
    .idle         (head_idle[0]),
    .link_restart (head_link_restart[0]),
    .lnk_data     (lnk0_data),
    .lnk_valid    (lnk0_valid),
    .lnk_ready    (lnk0_ready),
    .lnk_ack_valid(lnk0_ack_valid),
    .lnk_ack_nak  (lnk0_ack_nak),
    .lnk_ack_seq  (lnk0_ack_seq)
  );

  fss_head u_head1 (
    .clk_hi       (clk_hi),
    .lclk         (lclk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .lrst_n       (lrst_n),
    .hsel         (hsel[3:2]),
    .head_id      (2'd1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .pay_req      (head_pay_req[1]),
    .pay_addr     (head_pay_addr[19:10]),
    .pay_rvalid   (head_pay_rvalid[1]),
    .pay_rdata    (head_pay_rdata[127:64]),
    .dsc_req      (head_dsc_req[1]),
    .dsc_addr     (head_dsc_addr[15:8]),
    .dsc_rvalid   (head_dsc_rvalid[1]),
    .dsc_rdata    (head_dsc_rdata[63:32]),
    .commit_dsc   (head_commit_dsc),
    .commit_pay   (head_commit_pay),
    .quiesce      (quiesce),
    .passed_dsc   (head_passed_dsc[17:9]),
    .passed_pay   (head_passed_pay[21:11]),
    .idle         (head_idle[1]),
    .link_restart (head_link_restart[1]),
    .lnk_data     (lnk1_data),
    .lnk_valid    (lnk1_valid),
    .lnk_ready    (lnk1_ready),
    .lnk_ack_valid(lnk1_ack_valid),
    .lnk_ack_nak  (lnk1_ack_nak),
    .lnk_ack_seq  (lnk1_ack_seq)
  );

  fss_head u_head2 (
    .clk_hi       (clk_hi),
    .lclk         (lclk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .lrst_n       (lrst_n),
    .hsel         (hsel[5:4]),
    .head_id      (2'd2),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .pay_req      (head_pay_req[2]),
    .pay_addr     (head_pay_addr[29:20]),
    .pay_rvalid   (head_pay_rvalid[2]),
    .pay_rdata    (head_pay_rdata[191:128]),
    .dsc_req      (head_dsc_req[2]),
    .dsc_addr     (head_dsc_addr[23:16]),
    .dsc_rvalid   (head_dsc_rvalid[2]),
    .dsc_rdata    (head_dsc_rdata[95:64]),
    .commit_dsc   (head_commit_dsc),
    .commit_pay   (head_commit_pay),
    .quiesce      (quiesce),
    .passed_dsc   (head_passed_dsc[26:18]),
    .passed_pay   (head_passed_pay[32:22]),
    .idle         (head_idle[2]),
    .link_restart (head_link_restart[2]),
    .lnk_data     (lnk2_data),
    .lnk_valid    (lnk2_valid),
    .lnk_ready    (lnk2_ready),
    .lnk_ack_valid(lnk2_ack_valid),
    .lnk_ack_nak  (lnk2_ack_nak),
    .lnk_ack_seq  (lnk2_ack_seq)
  );

  fss_head u_head3 (
    .clk_hi       (clk_hi),
    .lclk         (lclk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .lrst_n       (lrst_n),
    .hsel         (hsel[7:6]),
    .head_id      (2'd3),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .pay_req      (head_pay_req[3]),
    .pay_addr     (head_pay_addr[39:30]),
    .pay_rvalid   (head_pay_rvalid[3]),
    .pay_rdata    (head_pay_rdata[255:192]),
    .dsc_req      (head_dsc_req[3]),
    .dsc_addr     (head_dsc_addr[31:24]),
    .dsc_rvalid   (head_dsc_rvalid[3]),
    .dsc_rdata    (head_dsc_rdata[127:96]),
    .commit_dsc   (head_commit_dsc),
    .commit_pay   (head_commit_pay),
    .quiesce      (quiesce),
    .passed_dsc   (head_passed_dsc[35:27]),
    .passed_pay   (head_passed_pay[43:33]),
    .idle         (head_idle[3]),
    .link_restart (head_link_restart[3]),
    .lnk_data     (lnk3_data),
    .lnk_valid    (lnk3_valid),
    .lnk_ready    (lnk3_ready),
    .lnk_ack_valid(lnk3_ack_valid),
    .lnk_ack_nak  (lnk3_ack_nak),
    .lnk_ack_seq  (lnk3_ack_seq)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[11:8] = '0;

endmodule

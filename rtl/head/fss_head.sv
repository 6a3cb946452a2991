module fss_head
  import fss_pkg::*;
(
  // clocks and control
  input  logic                   clk_hi,
  input  logic                   lclk,
  input  logic                   scan_clk,
  input  logic                   rst_n,
  input  logic                   lrst_n,
  input  logic [1:0]             hsel,
  input  logic [1:0]             head_id,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [HEAD_CHAINS-1:0] scan_in,
  output logic [HEAD_CHAINS-1:0] scan_out,

  // ring, north edge
  output logic                   pay_req,
  output logic [9:0]             pay_addr,
  input  logic                   pay_rvalid,
  input  logic [63:0]            pay_rdata,
  output logic                   dsc_req,
  output logic [7:0]             dsc_addr,
  input  logic                   dsc_rvalid,
  input  logic [31:0]            dsc_rdata,
  input  logic [8:0]             commit_dsc,
  input  logic [10:0]            commit_pay,
  input  logic                   quiesce,
  output logic [8:0]             passed_dsc,
  output logic [10:0]            passed_pay,
  output logic                   idle,
  output logic                   link_restart,

  // console link, south edge
  output logic [15:0]            lnk_data,
  output logic                   lnk_valid,
  input  logic                   lnk_ready,
  input  logic                   lnk_ack_valid,
  input  logic                   lnk_ack_nak,
  input  logic [7:0]             lnk_ack_seq
);

  logic        core_mux_clk;
  logic        core_clk;
  logic        link_root_clk;
  logic        link_clk;

  logic        on_rst_n;
  logic        head_on;
  logic        core_pin_rst_n;
  logic        core_on_rst_n;
  logic        core_rst_n;
  logic        pins_rst_n;
  logic        fifo_on;
  logic        lrst_at_core_n;
  logic        link_rst_n;
  logic        fifo_rst_n;
  logic        core_fifo_rst_n;
  logic        link_fifo_rst_n;

  logic        quiesce_sync;
  logic        link_up;
  logic        link_up_q;
  logic        link_alive;

  logic        dsc_busy;
  logic        pay_busy;
  logic [10:0] commit_pay_q;

  logic        tile_valid;
  logic        tile_ready;
  logic [10:0] tile_start;
  logic [9:0]  tile_words;
  logic        tile_dct;
  logic [5:0]  tile_x;
  logic [5:0]  tile_y;
  logic [3:0]  tile_rate;
  logic [3:0]  tile_base;
  logic        tile_done;

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        word_pop;
  logic        word_dct;
  logic [5:0]  word_x;
  logic [5:0]  word_y;
  logic [3:0]  word_rate;
  logic [3:0]  word_base;

  logic        sym_valid;
  logic [15:0] sym_data;
  logic        sym_last;
  logic        sym_dct;
  logic [15:0] sym_head;
  logic        sym_pop;

  logic        entry_valid;
  logic        entry_ready;
  logic [18:0] entry_data;
  logic        link_entry_valid;
  logic        link_entry_pop;
  logic [18:0] link_entry_data;

  // scan chains are stitched by the flow, which connects these ports
  logic        scan_unused;

  assign scan_out    = '0;
  assign scan_unused = scan_en ^ (^scan_in);

  // core clock
  clk_gf_mux u_core_mux (
    .clk_hi (clk_hi),
    .clk_lo (lclk),
    .rst_n  (rst_n),
    .req_hi (hsel == 2'd1),
    .req_lo (hsel == 2'd2),
    .clk_out(core_mux_clk)
  );

  clk_scan_mux u_core_scan (
    .clk_func (core_mux_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clk)
  );

  // link clock
  clk_root u_link_root (
    .clk    (lclk),
    .clk_out(link_root_clk)
  );

  clk_scan_mux u_link_scan (
    .clk_func (link_root_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (link_clk)
  );

  // head switched on, registered on lclk so that a change of hsel from 1 to 2
  // cannot pulse the core reset through a decode of 0
  rst_sync u_rst_on (
    .clk      (link_clk),
    .arst_n   (rst_n),
    .test_mode(test_mode),
    .rst_n    (on_rst_n)
  );

  always_ff @(posedge link_clk or negedge on_rst_n) begin
    if (!on_rst_n) begin
      head_on <= 1'b0;
    end else begin
      head_on <= hsel != 2'd0;
    end
  end

  // The link FIFO is cleared on both sides at once when either pin falls, and at an
  // edge of the side that keeps running: an lclk edge for rst_n alone or the head
  // switched off, a core clock edge for lrst_n alone. Both synchronisers' outputs are
  // cleared directly only while both pins are low, so that neither pin alone reaches
  // the FIFO between edges.
  assign pins_rst_n = rst_n | lrst_n | test_mode;

  sync_2ff u_on_sync (
    .clk  (link_clk),
    .rst_n(pins_rst_n),
    .d    (head_on),
    .q    (fifo_on)
  );

  rst_edge_sync u_lrst_sync (
    .clk      (core_clk),
    .pin_n    (lrst_n),
    .arst_n   (pins_rst_n),
    .hold     (~core_rst_n),
    .test_mode(test_mode),
    .taken_n  (lrst_at_core_n)
  );

  assign fifo_rst_n = fifo_on & lrst_at_core_n;

  // The core clock is stopped during rst_n and can start after head_on has risen.
  // A head_on that starts low then gives u_rst_core neither an edge nor a clock, so
  // the core reset also takes rst_n itself.
  rst_sync u_rst_core_pin (
    .clk      (core_clk),
    .arst_n   (rst_n),
    .test_mode(test_mode),
    .rst_n    (core_pin_rst_n)
  );

  rst_sync u_rst_core (
    .clk      (core_clk),
    .arst_n   (head_on),
    .test_mode(test_mode),
    .rst_n    (core_on_rst_n)
  );

  assign core_rst_n = core_pin_rst_n & core_on_rst_n;

  // The FIFO's core side waits for fifo_rst_n under rst_n alone, frozen with the core
  // clock, so that its pointer never moves ahead of the link side's reset.
  rst_sync u_rst_core_fifo (
    .clk      (core_clk),
    .arst_n   (fifo_rst_n),
    .test_mode(test_mode),
    .rst_n    (core_fifo_rst_n)
  );

  rst_sync u_rst_link (
    .clk      (link_clk),
    .arst_n   (lrst_n),
    .test_mode(test_mode),
    .rst_n    (link_rst_n)
  );

  rst_sync u_rst_link_fifo (
    .clk      (link_clk),
    .arst_n   (fifo_rst_n & lrst_n),
    .test_mode(test_mode),
    .rst_n    (link_fifo_rst_n)
  );

  // quiesce and link state in the core clock. The link state is taken from a
  // register behind the link reset, so that the synchroniser samples no reset net.
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_alive <= 1'b0;
    end else begin
      link_alive <= 1'b1;
    end
  end

  sync_2ff #(.RESET_VALUE(1'b1)) u_quiesce (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (quiesce),
    .q    (quiesce_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_link_up (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (link_alive),
    .q    (link_up)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_up_q <= 1'b1;
      idle      <= 1'b0;
    end else begin
      link_up_q <= link_up;
      idle      <= quiesce_sync & ~dsc_busy & ~pay_busy;
    end
  end

  // Each restart of the link toggles link_restart. A level stays until the top's next
  // edge, which in a change of mode can come several lclk cycles after this head's
  // last clk_hi edge. Only rst_n resets it, as it does the top's copy, so that
  // switching the head off reports no restart.
  always_ff @(posedge core_clk or negedge core_pin_rst_n) begin
    if (!core_pin_rst_n) begin
      link_restart <= 1'b0;
    end else if (link_up && !link_up_q) begin
      link_restart <= ~link_restart;
    end
  end

  // core side
  dsc_walk u_dsc_walk (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .head_id     (head_id),
    .quiesce     (quiesce_sync),
    .dsc_req     (dsc_req),
    .dsc_addr    (dsc_addr),
    .dsc_rvalid  (dsc_rvalid),
    .dsc_rdata   (dsc_rdata),
    .commit_dsc  (commit_dsc),
    .commit_pay  (commit_pay),
    .passed_dsc  (passed_dsc),
    .passed_pay  (passed_pay),
    .busy        (dsc_busy),
    .commit_pay_q(commit_pay_q),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .tile_start  (tile_start),
    .tile_words  (tile_words),
    .tile_dct    (tile_dct),
    .tile_x      (tile_x),
    .tile_y      (tile_y),
    .tile_rate   (tile_rate),
    .tile_base   (tile_base),
    .tile_done   (tile_done)
  );

  pay_fetch u_pay_fetch (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .quiesce   (quiesce_sync),
    .commit_pay(commit_pay_q),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_start(tile_start),
    .tile_words(tile_words),
    .tile_dct  (tile_dct),
    .tile_x    (tile_x),
    .tile_y    (tile_y),
    .tile_rate (tile_rate),
    .tile_base (tile_base),
    .tile_done (tile_done),
    .pay_req   (pay_req),
    .pay_addr  (pay_addr),
    .pay_rvalid(pay_rvalid),
    .pay_rdata (pay_rdata),
    .busy      (pay_busy),
    .word_valid(word_valid),
    .word_data (word_data),
    .word_last (word_last),
    .word_pop  (word_pop),
    .word_dct  (word_dct),
    .word_x    (word_x),
    .word_y    (word_y),
    .word_rate (word_rate),
    .word_base (word_base)
  );

  requant u_requant (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .word_valid(word_valid),
    .word_data (word_data),
    .word_last (word_last),
    .word_pop  (word_pop),
    .word_dct  (word_dct),
    .word_x    (word_x),
    .word_y    (word_y),
    .word_rate (word_rate),
    .word_base (word_base),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .sym_last  (sym_last),
    .sym_dct   (sym_dct),
    .sym_head  (sym_head),
    .sym_pop   (sym_pop)
  );

  pkt_build u_pkt_build (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .link_up   (link_up),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .sym_last  (sym_last),
    .sym_dct   (sym_dct),
    .sym_head  (sym_head),
    .sym_pop   (sym_pop),
    .fifo_valid(entry_valid),
    .fifo_data (entry_data),
    .fifo_ready(entry_ready)
  );

  // core to link
  link_fifo u_link_fifo (
    .wr_clk  (core_clk),
    .wr_rst_n(core_fifo_rst_n),
    .wr_valid(entry_valid),
    .wr_ready(entry_ready),
    .wr_data (entry_data),
    .rd_clk  (link_clk),
    .rd_rst_n(link_fifo_rst_n),
    .rd_valid(link_entry_valid),
    .rd_pop  (link_entry_pop),
    .rd_data (link_entry_data)
  );

  // link side
  link_tx u_link_tx (
    .clk          (link_clk),
    .rst_n        (link_rst_n),
    .fifo_rst_n   (link_fifo_rst_n),
    .fifo_valid   (link_entry_valid),
    .fifo_data    (link_entry_data),
    .fifo_pop     (link_entry_pop),
    .lnk_data     (lnk_data),
    .lnk_valid    (lnk_valid),
    .lnk_ready    (lnk_ready),
    .lnk_ack_valid(lnk_ack_valid),
    .lnk_ack_nak  (lnk_ack_nak),
    .lnk_ack_seq  (lnk_ack_seq)
  );

endmodule

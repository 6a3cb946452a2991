module fifo_reset_miter (
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        rst_n,
  input  logic        lrst_n,
  input  logic        selected,
  input  logic        sym_valid,
  input  logic [15:0] sym_data,
  input  logic        sym_last,
  input  logic        sym_dct,
  input  logic [15:0] sym_head,
  input  logic        rd_pop
);

  // reset wiring of fss_head, with the FIFO's core-side synchroniser in both forms
  logic        on_rst_n;
  logic        head_on;
  logic        pins_rst_n;
  logic        fifo_on;
  logic        lrst_at_core_n;
  logic        fifo_rst_n;
  logic        core_pin_rst_n;
  logic        core_on_rst_n;
  logic        core_rst_n;
  logic        core_fifo_rst_n;
  logic        core_fifo_on_rst_n_mutant;
  logic        core_fifo_rst_n_mutant;
  logic        link_rst_n;
  logic        link_fifo_rst_n;
  logic        link_alive;
  logic        link_up;

  rst_sync u_rst_on (.clk(link_clk), .arst_n(rst_n), .test_mode(1'b0), .rst_n(on_rst_n));

  always_ff @(posedge link_clk or negedge on_rst_n)
    if (!on_rst_n)
      head_on <= 1'b0;
    else
      head_on <= selected;

  assign pins_rst_n = rst_n | lrst_n;

  sync_2ff u_on_sync (.clk(link_clk), .rst_n(pins_rst_n), .d(head_on), .q(fifo_on));
  rst_edge_sync u_lrst_sync (.clk(core_clk), .pin_n(lrst_n), .arst_n(pins_rst_n), .hold(~core_rst_n),
                             .test_mode(1'b0), .taken_n(lrst_at_core_n));

  assign fifo_rst_n = fifo_on & lrst_at_core_n;

  rst_sync u_rst_core_pin (.clk(core_clk), .arst_n(rst_n), .test_mode(1'b0), .rst_n(core_pin_rst_n));
  rst_sync u_rst_core (.clk(core_clk), .arst_n(head_on), .test_mode(1'b0), .rst_n(core_on_rst_n));

  assign core_rst_n = core_pin_rst_n & core_on_rst_n;

  rst_sync u_rst_core_fifo (.clk(core_clk), .arst_n(fifo_rst_n), .test_mode(1'b0), .rst_n(core_fifo_rst_n));
  rst_sync_mutant u_rst_core_fifo_mutant (.clk(core_clk), .arst_n(fifo_rst_n), .test_mode(1'b0),
                                          .rst_n(core_fifo_on_rst_n_mutant));

  // the planted fault leaves the copy's FIFO core side out of every link reset
`ifdef FAULT
  (* keep *) wire fault_unused = core_fifo_on_rst_n_mutant;

  assign core_fifo_rst_n_mutant = core_rst_n;
`else
  assign core_fifo_rst_n_mutant = core_fifo_on_rst_n_mutant;
`endif

  rst_sync u_rst_link (.clk(link_clk), .arst_n(lrst_n), .test_mode(1'b0), .rst_n(link_rst_n));
  rst_sync u_rst_link_fifo (.clk(link_clk), .arst_n(fifo_rst_n & lrst_n), .test_mode(1'b0), .rst_n(link_fifo_rst_n));

  always_ff @(posedge link_clk or negedge link_rst_n)
    if (!link_rst_n)
      link_alive <= 1'b0;
    else
      link_alive <= 1'b1;

  sync_2ff #(.RESET_VALUE(1'b1)) u_link_up (.clk(core_clk), .rst_n(core_rst_n), .d(link_alive), .q(link_up));

  // packet builder and link FIFO, once behind each synchroniser
  logic        sym_pop;
  logic        sym_pop_mutant;
  logic        entry_valid;
  logic        entry_valid_mutant;
  logic [18:0] entry_data;
  logic [18:0] entry_data_mutant;
  logic        entry_ready;
  logic        entry_ready_mutant;
  logic        rd_valid;
  logic        rd_valid_mutant;
  logic [18:0] rd_data;
  logic [18:0] rd_data_mutant;

  pkt_build u_pkt_build (
    .clk(core_clk), .rst_n(core_rst_n), .link_up(link_up),
    .sym_valid(sym_valid), .sym_data(sym_data), .sym_last(sym_last), .sym_dct(sym_dct), .sym_head(sym_head),
    .sym_pop(sym_pop), .fifo_valid(entry_valid), .fifo_data(entry_data), .fifo_ready(entry_ready));

  pkt_build u_pkt_build_mutant (
    .clk(core_clk), .rst_n(core_rst_n), .link_up(link_up),
    .sym_valid(sym_valid), .sym_data(sym_data), .sym_last(sym_last), .sym_dct(sym_dct), .sym_head(sym_head),
    .sym_pop(sym_pop_mutant), .fifo_valid(entry_valid_mutant), .fifo_data(entry_data_mutant),
    .fifo_ready(entry_ready_mutant));

  link_fifo u_link_fifo (
    .wr_clk(core_clk), .wr_rst_n(core_fifo_rst_n), .wr_valid(entry_valid), .wr_ready(entry_ready),
    .wr_data(entry_data), .rd_clk(link_clk), .rd_rst_n(link_fifo_rst_n), .rd_valid(rd_valid),
    .rd_pop(rd_pop), .rd_data(rd_data));

  link_fifo u_link_fifo_mutant (
    .wr_clk(core_clk), .wr_rst_n(core_fifo_rst_n_mutant), .wr_valid(entry_valid_mutant),
    .wr_ready(entry_ready_mutant), .wr_data(entry_data_mutant), .rd_clk(link_clk),
    .rd_rst_n(link_fifo_rst_n), .rd_valid(rd_valid_mutant), .rd_pop(rd_pop), .rd_data(rd_data_mutant));

  // clock edges and reset lengths on the global clock of the proof
  logic core_q = 1'b0;
  logic link_q = 1'b0;
  logic rst_q = 1'b0;
  logic lrst_q = 1'b0;
  logic link_alone = 1'b0;
  logic [1:0] rst_edges = 2'd0;
  logic [1:0] lrst_edges = 2'd0;
  logic [2:0] core_edges = 3'd0;
  logic started = 1'b0;
  logic core_rise;
  logic link_rise;

  assign core_rise = core_clk & ~core_q;
  assign link_rise = link_clk & ~link_q;

  always @($global_clock) begin
    core_q     <= core_clk;
    link_q     <= link_clk;
    rst_q      <= rst_n;
    lrst_q     <= lrst_n;
    started    <= 1'b1;
    link_alone <= core_rise ? 1'b0 : (link_alone | link_rise);
    rst_edges  <= rst_n ? 2'd0 : rst_edges + 2'(link_rise && rst_edges != 2'd3);
    lrst_edges <= lrst_n ? 2'd0 : lrst_edges + 2'(link_rise && lrst_edges != 2'd3);
    core_edges <= !core_rst_n ? 3'd0 : core_edges + 3'(core_rise && core_edges != 3'd4);
  end

  // interface rules
  // Every step of the proof moves a clock, which loses no order of events because each reset
  // lasts three lclk edges. requant has no word in the first four core cycles after the core
  // reset, because its first word needs a descriptor read and a payload read of 6 cycles each.
  always_comb begin
    assume (core_clk != core_q || link_clk != link_q);
    if (core_edges != 3'd4)
      assume (!sym_valid);
    if (!started)
      assume (!rst_n && !lrst_n);
    if (link_alone && link_rise)
      assume (core_rise);
    if (!rst_q && rst_n)
      assume (rst_edges == 2'd3);
    if (!lrst_q && lrst_n)
      assume (lrst_edges == 2'd3);
  end

  // The same symbols are taken and the same entries are written at the same places, so both
  // stores hold the same words wherever the link side can read. Internal state is connected
  // after flattening and compared as the induction's lemmas.
  (* keep *) wire [3:0] wr_bin;
  (* keep *) wire [3:0] wr_bin_mutant;
  (* keep *) wire       drop, in_tile, open, closing, end_last;
  (* keep *) wire       drop_mutant, in_tile_mutant, open_mutant, closing_mutant, end_last_mutant;
  (* keep *) wire [7:0] count, count_mutant;
  (* keep *) wire [3:0] index, index_mutant;
  (* keep *) wire [3:0] wr_gray, wr_gray_mutant, rd_gray_at_wr, rd_gray_at_wr_mutant;
  (* keep *) wire [3:0] rd_gray_meta, rd_gray_meta_mutant;
  (* keep *) wire [3:0] rd_bin, rd_bin_mutant, rd_gray, rd_gray_mutant, wr_gray_at_rd, wr_gray_at_rd_mutant;
  (* keep *) wire [3:0] wr_gray_meta, wr_gray_meta_mutant;
  (* keep *) wire       wr_open, wr_open_mutant;
  (* keep *) wire [6:0] sync_meta, sync_released;

  always_comb
    if (started) begin
      assert (sym_pop == sym_pop_mutant);
      assert ((entry_valid && entry_ready) == (entry_valid_mutant && entry_ready_mutant));
      if (entry_valid && entry_ready)
        assert (entry_data == entry_data_mutant && wr_bin == wr_bin_mutant);
      assert (rd_valid == rd_valid_mutant);
      assert ((sync_released & ~sync_meta) == 7'd0);
      if (!core_fifo_rst_n || wr_open != wr_open_mutant)
        assert (rd_bin == 4'd0 && rd_gray == 4'd0 && wr_gray_at_rd == 4'd0 && wr_gray_meta == 4'd0
                && wr_bin_mutant == 4'd0 && rd_gray_at_wr_mutant == 4'd0 && rd_gray_meta_mutant == 4'd0);
      assert ({drop, in_tile, open, closing, end_last, count, index}
              == {drop_mutant, in_tile_mutant, open_mutant, closing_mutant, end_last_mutant, count_mutant, index_mutant});
      assert (wr_bin == wr_bin_mutant && wr_gray == wr_gray_mutant);
      assert (rd_gray_at_wr == rd_gray_at_wr_mutant && rd_gray_meta == rd_gray_meta_mutant);
      assert (rd_bin == rd_bin_mutant && rd_gray == rd_gray_mutant);
      assert (wr_gray_at_rd == wr_gray_at_rd_mutant && wr_gray_meta == wr_gray_meta_mutant);
      cover (wr_open_mutant && !wr_open && lrst_n && rst_n);
      cover (rd_valid && rd_pop && lrst_edges == 2'd0 && rst_edges == 2'd0);
      cover ((entry_valid_mutant && entry_ready_mutant) && !(entry_valid && entry_ready));
    end

endmodule

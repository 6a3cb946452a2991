module tin_clear_miter (
  input  logic mclk,
  input  logic core_clk,
  input  logic rst_n,
  input  logic mrst_n,
  input  logic tin_valid,
  input  logic beat_ready
);

  // reset wiring of fss_top around the tile input FIFO
  logic        core_rst_n;
  logic        tin_mclk_rst_n;
  logic        tin_ptr_rst_n;
  logic        tin_clear_req;
  logic        tin_clear_at_core;
  logic        tin_core_rst_n;
  logic        tin_clear_ack;
  logic        own_req_meta;
  logic        own_req;

  rst_sync u_core_rst (.clk(core_clk), .arst_n(rst_n), .test_mode(1'b0), .rst_n(core_rst_n));
  rst_sync u_tin_mclk_rst (.clk(mclk), .arst_n(rst_n & mrst_n), .test_mode(1'b0), .rst_n(tin_mclk_rst_n));
  rst_sync u_tin_ptr_rst (.clk(mclk), .arst_n(rst_n), .test_mode(1'b0), .rst_n(tin_ptr_rst_n));

  sync_2ff #(.RESET_VALUE(1'b1)) u_tin_clear_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (tin_clear_req),
    .q    (tin_clear_at_core)
  );

  assign tin_core_rst_n = core_rst_n & ~tin_clear_at_core;

  sync_2ff #(.RESET_VALUE(1'b1)) u_tin_ack_sync (
    .clk  (mclk),
    .rst_n(tin_ptr_rst_n),
    .d    (tin_clear_at_core),
    .q    (tin_clear_ack)
  );

  // the planted fault answers the request from its own copy on mclk, without the core
  always_ff @(posedge mclk or negedge tin_ptr_rst_n)
    if (!tin_ptr_rst_n) begin
      own_req_meta <= 1'b1;
      own_req      <= 1'b1;
    end else begin
      own_req_meta <= tin_clear_req;
      own_req      <= own_req_meta;
    end

  // every beat is a configuration beat, numbered in its low bits
  logic [3:0]  sent;
  logic        tin_ready;
  logic        beat_valid;
  logic [47:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic        beat_cfg;

  tin_fifo u_tin_fifo (
    .wclk      (mclk),
    .wrst_n    (tin_ptr_rst_n),
    .wclose_n  (tin_mclk_rst_n),
    .tin_data  ({44'd0, sent}),
    .tin_valid (tin_valid),
    .tin_first (1'b0),
    .tin_last  (1'b0),
    .tin_cfg   (1'b1),
    .tin_ready (tin_ready),
    .clear_req (tin_clear_req),
`ifdef FAULT
    .clear_ack (own_req),
`else
    .clear_ack (tin_clear_ack),
`endif
    .rclk      (core_clk),
    .rrst_n    (tin_core_rst_n),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_first(beat_first),
    .beat_last (beat_last),
    .beat_cfg  (beat_cfg),
    .beat_ready(beat_ready)
  );

  // scoreboard: after each reset the first beat taken opens an epoch, and the core must then
  // read exactly that beat and its successors, whatever the read side's own resets. An epoch
  // toggle that differs from the read toggle marks an epoch that the core has not read yet.
  logic       pins_n;
  logic       closed;
  logic       epoch_toggle;
  logic       read_toggle;
  logic [3:0] first_of_epoch;
  logic [3:0] last_read;

  initial begin
    assume (!rst_n);
    closed       = 1'b1;
    epoch_toggle = 1'b0;
    read_toggle  = 1'b0;
  end

  assign pins_n = rst_n & mrst_n;

  always_ff @(posedge mclk) begin
    if (tin_valid & tin_ready) begin
      sent <= sent + 4'd1;
    end
  end

  always_ff @(posedge mclk or negedge pins_n) begin
    if (!pins_n) begin
      closed <= 1'b1;
    end else if (tin_valid & tin_ready & closed) begin
      closed         <= 1'b0;
      first_of_epoch <= sent;
      if (epoch_toggle == read_toggle) begin
        epoch_toggle <= ~epoch_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid & beat_ready & tin_core_rst_n) begin
      if (epoch_toggle != read_toggle) begin
        assert (beat_data[3:0] == first_of_epoch);
      end else begin
        assert (beat_data[3:0] == last_read + 4'd1);
      end
      read_toggle <= epoch_toggle;
      last_read   <= beat_data[3:0];
    end
  end

  // no beat is taken while a reset pin is low
  always_comb begin
    if (!(rst_n & mrst_n)) begin
      assert (!tin_ready);
    end
  end

  // three beats read in an epoch opened after mrst_n alone
  logic mrst_alone;
  logic epoch_after_mrst;

  initial begin
    mrst_alone       = 1'b0;
    epoch_after_mrst = 1'b0;
  end

  always_ff @(posedge mclk) begin
    if (rst_n & !mrst_n) begin
      mrst_alone <= 1'b1;
    end
    if (tin_valid & tin_ready & closed) begin
      epoch_after_mrst <= mrst_alone;
    end
  end

  always_comb begin
    cover (epoch_after_mrst && epoch_toggle == read_toggle && last_read == first_of_epoch + 4'd2);
  end

endmodule

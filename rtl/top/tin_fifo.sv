module tin_fifo (
  // write side, mclk
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        wclose_n,
  input  logic [47:0] tin_data,
  input  logic        tin_valid,
  input  logic        tin_first,
  input  logic        tin_last,
  input  logic        tin_cfg,
  output logic        tin_ready,
  output logic        clear_req,
  input  logic        clear_ack,

  // read side, core clock
  input  logic        rclk,
  input  logic        rrst_n,
  output logic        beat_valid,
  output logic [47:0] beat_data,
  output logic        beat_first,
  output logic        beat_last,
  output logic        beat_cfg,
  input  logic        beat_ready
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0][50:0] mem;

  logic [3:0]  wbin;
  logic [3:0]  wbin_next;
  logic [3:0]  wgray;
  logic [3:0]  wgray_next;
  logic [3:0]  rgray_at_w;
  logic        framed;
  logic        accept;
  logic        write;
  logic        clear;
  logic        req_next;

  logic [3:0]  rbin;
  logic [3:0]  rgray;
  logic [3:0]  wgray_at_r;
  logic        empty;
  logic        load;

  // write side
  assign accept = tin_valid & tin_ready;

  // pixel beats are dropped until the first tin_first after a reset
  assign write = accept & (tin_cfg | tin_first | framed);

  // Either reset closes the write side at once and raises clear_req. The write
  // pointer returns to 0 at the release, once clear_ack shows the read side in
  // reset, so that it never moves under a running read side. A clear that the core
  // has not yet taken, in a pause of its clock, keeps tin_ready low until it has.
  always_ff @(posedge wclk or negedge wclose_n) begin
    if (!wclose_n) begin
      clear_req <= 1'b1;
    end else begin
      clear_req <= req_next;
    end
  end

  assign req_next = clear_req & ~clear_ack;
  assign clear    = clear_req & clear_ack & wclose_n;

  assign wbin_next  = clear ? 4'd0 : wbin + 4'(write);
  assign wgray_next = wbin_next ^ (wbin_next >> 1);

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wbin  <= '0;
      wgray <= '0;
    end else begin
      wbin  <= wbin_next;
      wgray <= wgray_next;
    end
  end

  always_ff @(posedge wclk or negedge wclose_n) begin
    if (!wclose_n) begin
      framed    <= 1'b0;
      tin_ready <= 1'b0;
    end else begin
      framed    <= framed | (accept & ~tin_cfg & tin_first);
      tin_ready <= ~req_next & (wgray_next != {~rgray_at_w[3:2], rgray_at_w[1:0]});
    end
  end

  always_ff @(posedge wclk) begin
    if (write) begin
      mem[wbin[2:0]] <= {tin_cfg, tin_last, tin_first, tin_data};
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_rgray_sync
    sync_2ff u_sync (
      .clk  (wclk),
      .rst_n(wclose_n),
      .d    (rgray[index]),
      .q    (rgray_at_w[index])
    );
  end

  // read side
  for (genvar index = 0; index < 4; index++) begin : g_wgray_sync
    sync_2ff u_sync (
      .clk  (rclk),
      .rst_n(rrst_n),
      .d    (wgray[index]),
      .q    (wgray_at_r[index])
    );
  end

  assign empty = (rgray == wgray_at_r);
  assign load  = ~empty & (~beat_valid | beat_ready);

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rbin       <= '0;
      rgray      <= '0;
      beat_valid <= 1'b0;
    end else begin
      if (load) begin
        rbin  <= rbin + 4'd1;
        rgray <= (rbin + 4'd1) ^ ((rbin + 4'd1) >> 1);
      end
      if (load) begin
        beat_valid <= 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // output register, read across the clock boundary once the pointer has passed
  always_ff @(posedge rclk) begin
    if (load) begin
      {beat_cfg, beat_last, beat_first, beat_data} <= mem[rbin[2:0]];
    end
  end

endmodule

module dsc_walk
  import fss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  head_id,
  input  logic        quiesce,

  // descriptor ring
  output logic        dsc_req,
  output logic [7:0]  dsc_addr,
  input  logic        dsc_rvalid,
  input  logic [31:0] dsc_rdata,
  input  logic [8:0]  commit_dsc,
  input  logic [10:0] commit_pay,
  output logic [8:0]  passed_dsc,
  output logic [10:0] passed_pay,
  output logic        busy,
  output logic [10:0] commit_pay_q,

  // tiles to fetch
  output logic        tile_valid,
  input  logic        tile_ready,
  output logic [10:0] tile_start,
  output logic [9:0]  tile_words,
  output logic        tile_dct,
  output logic [5:0]  tile_x,
  output logic [5:0]  tile_y,
  output logic [3:0]  tile_rate,
  output logic [3:0]  tile_base,
  input  logic        tile_done
);

  logic [1:0]  boot;
  logic        load;
  logic        running;
  logic [8:0]  commit_dsc_q;

  logic [8:0]  read_ptr;
  logic [1:0]  credits;
  logic [1:0]  pending;
  logic        issue;

  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] held [DSC_CREDITS];
  logic [1:0]  held_wr;
  logic [1:0]  held_rd;

  logic [31:0] head;
  logic        have;
  logic        is_config;
  logic [5:0]  x;
  logic [5:0]  y;
  logic [6:0]  dx;
  logic [6:0]  dy;
  logic        in_window;
  logic        fetch;
  logic        pop;
  logic        add;

  logic [5:0]  win_x0;
  logic [5:0]  win_y0;
  logic [5:0]  win_x1;
  logic [5:0]  win_y1;
  logic [3:0]  win_rate;

  logic [8:0]  walk_dsc;
  logic [10:0] walk_pay;
  logic [1:0]  in_flight;
  logic [8:0]  mark_dsc;
  logic [10:0] mark_pay;

  // after reset the pointers start at the commit pointers, once those are registered
  assign load    = boot == 2'b01;
  assign running = boot[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boot         <= 2'b00;
      commit_dsc_q <= 9'd0;
      commit_pay_q <= 11'd0;
    end else begin
      boot         <= {boot[0], 1'b1};
      commit_dsc_q <= commit_dsc;
      commit_pay_q <= commit_pay;
    end
  end

  // read requests
  assign issue = running & ~quiesce & (read_ptr != commit_dsc_q) & (credits < 2'(DSC_CREDITS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= 9'd0;
      credits  <= 2'd0;
      pending  <= 2'd0;
      dsc_req  <= 1'b0;
      dsc_addr <= 8'd0;
      rvalid_q <= 1'b0;
    end else begin
      if (load) begin
        read_ptr <= commit_dsc_q;
      end else if (issue) begin
        read_ptr <= read_ptr + 9'd1;
      end
      credits  <= credits + 2'(issue) - 2'(pop);
      pending  <= pending + 2'(issue) - 2'(rvalid_q);
      dsc_req  <= issue;
      if (issue) begin
        dsc_addr <= read_ptr[7:0];
      end
      rvalid_q <= dsc_rvalid;
    end
  end

  // busy until started, so that idle cannot pulse while quiesce is still synchronising
  assign busy = ~running | (pending != 2'd0);

  // returned descriptors
  always_ff @(posedge clk) begin
    rdata_q <= dsc_rdata;
    if (rvalid_q) begin
      held[held_wr[0]] <= rdata_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_wr <= 2'd0;
      held_rd <= 2'd0;
    end else begin
      held_wr <= held_wr + 2'(rvalid_q);
      held_rd <= held_rd + 2'(pop);
    end
  end

  // decode and window test
  assign head      = held[held_rd[0]];
  assign have      = held_wr != held_rd;
  assign is_config = head[31];
  assign x         = head[29:24];
  assign y         = head[23:18];
  assign dx        = {1'b0, x} - {1'b0, win_x0};
  assign dy        = {1'b0, y} - {1'b0, win_y0};
  assign in_window = ~dx[6] & ~dy[6] & (x <= win_x1) & (y <= win_y1);
  assign fetch     = have & ~is_config & in_window;
  assign pop       = have & (~fetch | tile_ready);
  assign add       = fetch & tile_ready;

  assign tile_valid = fetch;
  assign tile_start = walk_pay;
  assign tile_words = head[9:0];
  assign tile_dct   = head[30];
  assign tile_x     = dx[5:0];
  assign tile_y     = dy[5:0];
  assign tile_rate  = win_rate;
  assign tile_base  = head[17:14];

  // configuration for this head, applied in descriptor order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_x0   <= 6'd0;
      win_y0   <= 6'd0;
      win_x1   <= 6'd63;
      win_y1   <= 6'd63;
      win_rate <= 4'd0;
    end else if (have && is_config && head[29:28] == head_id) begin
      win_x0   <= head[27:22];
      win_y0   <= head[21:16];
      win_x1   <= head[15:10];
      win_y1   <= head[9:4];
      win_rate <= head[3:0];
    end
  end

  // walk and passed pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_dsc   <= 9'd0;
      walk_pay   <= 11'd0;
      in_flight  <= 2'd0;
      passed_dsc <= 9'd0;
      passed_pay <= 11'd0;
    end else begin
      if (load) begin
        walk_dsc <= commit_dsc_q;
        walk_pay <= commit_pay_q;
      end else if (pop) begin
        walk_dsc <= walk_dsc + 9'd1;
        if (!is_config) begin
          walk_pay <= walk_pay + 11'(head[9:0]);
        end
      end

      in_flight <= in_flight + 2'(add) - 2'(tile_done);

      // everything walked passes when no fetched tile is still waiting for data
      if (tile_done && in_flight == 2'd2) begin
        passed_dsc <= mark_dsc;
        passed_pay <= mark_pay;
      end else if (tile_done || in_flight == 2'd0) begin
        passed_dsc <= walk_dsc;
        passed_pay <= walk_pay;
      end
    end
  end

  // position just ahead of the younger of two fetched tiles
  always_ff @(posedge clk) begin
    if (add && in_flight == 2'd1 && !tile_done) begin
      mark_dsc <= walk_dsc;
      mark_pay <= walk_pay;
    end
  end

endmodule

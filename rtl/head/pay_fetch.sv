module pay_fetch
  import fss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic [10:0] commit_pay,

  // tiles from dsc_walk
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [10:0] tile_start,
  input  logic [9:0]  tile_words,
  input  logic        tile_dct,
  input  logic [5:0]  tile_x,
  input  logic [5:0]  tile_y,
  input  logic [3:0]  tile_rate,
  input  logic [3:0]  tile_base,
  output logic        tile_done,

  // payload ring
  output logic        pay_req,
  output logic [9:0]  pay_addr,
  input  logic        pay_rvalid,
  input  logic [63:0] pay_rdata,
  output logic        busy,

  // words to requant, with the attributes of their tile
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  input  logic        word_pop,
  output logic        word_dct,
  output logic [5:0]  word_x,
  output logic [5:0]  word_y,
  output logic [3:0]  word_rate,
  output logic [3:0]  word_base
);

  localparam int TILES = 2;

  // A return cannot be held off, so its slot is claimed when the read is issued.
  // Twice the credits keeps four reads in flight while requant drains the rest.
  localparam int SLOTS = 2 * PAY_CREDITS;

  // tile queue
  logic [10:0] tile_start_q [TILES];
  logic [9:0]  tile_words_q [TILES];
  logic [20:0] tile_attr_q  [TILES];
  logic [1:0]  tile_wr;
  logic [1:0]  tile_issue;
  logic [1:0]  tile_rd;
  logic        tile_push;
  logic        tile_next;

  // reads of the tile being fetched
  logic        fetching;
  logic [10:0] fetch_addr;
  logic [9:0]  fetch_left;
  logic        issue;

  // return slots
  logic [63:0] slot_data [SLOTS];
  logic        slot_last [SLOTS];
  logic [3:0]  slot_issue;
  logic [3:0]  slot_ret;
  logic [3:0]  slot_rd;
  logic [3:0]  slot_used;
  logic [2:0]  in_flight;

  logic        rvalid_q;
  logic [63:0] rdata_q;

  // tile queue
  assign tile_ready = ~(tile_wr[0] == tile_rd[0] && tile_wr[1] != tile_rd[1]);
  assign tile_push  = tile_valid & tile_ready;
  assign tile_next  = ~fetching & (tile_issue != tile_wr);

  always_ff @(posedge clk) begin
    if (tile_push) begin
      tile_start_q[tile_wr[0]] <= tile_start;
      tile_words_q[tile_wr[0]] <= tile_words;
      tile_attr_q[tile_wr[0]]  <= {tile_dct, tile_x, tile_y, tile_rate, tile_base};
    end
  end

  // read requests
  assign issue = fetching & ~quiesce & (in_flight < 3'(PAY_CREDITS)) & (slot_used < 4'(SLOTS))
               & (fetch_addr != commit_pay);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_wr    <= 2'd0;
      tile_issue <= 2'd0;
      fetching   <= 1'b0;
      fetch_addr <= 11'd0;
      fetch_left <= 10'd0;
      slot_issue <= 4'd0;
      in_flight  <= 3'd0;
      slot_used  <= 4'd0;
      pay_req    <= 1'b0;
      pay_addr   <= 10'd0;
    end else begin
      tile_wr <= tile_wr + 2'(tile_push);

      if (tile_next) begin
        fetching   <= 1'b1;
        fetch_addr <= tile_start_q[tile_issue[0]];
        fetch_left <= tile_words_q[tile_issue[0]];
        tile_issue <= tile_issue + 2'd1;
      end else if (issue) begin
        fetching   <= fetch_left != 10'd1;
        fetch_addr <= fetch_addr + 11'd1;
        fetch_left <= fetch_left - 10'd1;
      end

      // occupancy kept in counters so that the issue decision starts at a register
      in_flight <= in_flight + 3'(issue) - 3'(rvalid_q);
      slot_used <= slot_used + 4'(issue) - 4'(word_pop);

      pay_req <= issue;
      if (issue) begin
        pay_addr   <= fetch_addr[9:0];
        slot_issue <= slot_issue + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_last[slot_issue[2:0]] <= fetch_left == 10'd1;
    end
  end

  // returned words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      slot_ret <= 4'd0;
      slot_rd  <= 4'd0;
      tile_rd  <= 2'd0;
    end else begin
      rvalid_q <= pay_rvalid;
      slot_ret <= slot_ret + 4'(rvalid_q);
      if (word_pop) begin
        slot_rd <= slot_rd + 4'd1;
        tile_rd <= tile_rd + 2'(word_last);
      end
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= pay_rdata;
    if (rvalid_q) begin
      slot_data[slot_ret[2:0]] <= rdata_q;
    end
  end

  assign tile_done = rvalid_q & slot_last[slot_ret[2:0]];
  assign busy      = in_flight != 3'd0;

  // oldest word and its tile
  assign word_valid = slot_ret != slot_rd;
  assign word_data  = slot_data[slot_rd[2:0]];
  assign word_last  = slot_last[slot_rd[2:0]];
  assign {word_dct, word_x, word_y, word_rate, word_base} = tile_attr_q[tile_rd[0]];

endmodule

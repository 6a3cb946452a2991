module requant
  import fss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ring words and their tile
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  output logic        word_pop,
  input  logic        word_dct,
  input  logic [5:0]  word_x,
  input  logic [5:0]  word_y,
  input  logic [3:0]  word_rate,
  input  logic [3:0]  word_base,

  // link payload words, each with its packet header word 1
  output logic        sym_valid,
  output logic [15:0] sym_data,
  output logic        sym_last,
  output logic        sym_dct,
  output logic [15:0] sym_head,
  input  logic        sym_pop
);

  // every block and channel ends with one end-of-block symbol
  localparam logic [5:0] TILE_EOBS = 6'd48;

  localparam int OUT_DEPTH = 2;

  logic        run;

  // tile attributes
  logic        rate_above;
  logic [3:0]  shift;
  logic [3:0]  step;

  // word register, refilled as its last lane is taken
  logic        w_valid;
  logic [63:0] w_data;
  logic        w_last;
  logic        w_dct;
  logic [3:0]  w_shift;
  logic [15:0] w_head;
  logic [1:0]  lane;
  logic        w_take;

  // stage 0, one symbol a cycle
  logic        s0_valid;
  logic [15:0] s0_sym;
  logic        s0_end;
  logic        s0_dct;
  logic [3:0]  s0_shift;
  logic [15:0] s0_head;

  // stage 1, magnitude shifted to the console's step
  logic        s0_eob;
  logic        eobs_done;
  logic [5:0]  eobs;
  logic [9:0]  magnitude;
  logic        s1_valid;
  logic [15:0] s1_sym;
  logic [9:0]  s1_mag;
  logic        s1_eob;
  logic        s1_dct;
  logic        s1_last;
  logic [15:0] s1_head;

  // stage 2, zero levels merged into the next run
  logic [5:0]  zeros;
  logic        s1_drop;
  logic [5:0]  merged_run;
  logic [9:0]  level;
  logic        push;
  logic [15:0] out_sym;

  logic [33:0] out_q [OUT_DEPTH];
  logic [1:0]  out_wr;
  logic [1:0]  out_rd;

  // the whole pipeline holds while the output queue is full
  assign run = ~(out_wr[0] == out_rd[0] && out_wr[1] != out_rd[1]);

  // rate step against base step
  assign rate_above = word_rate > word_base;
  assign shift      = (word_dct && rate_above) ? word_rate - word_base : 4'd0;
  assign step       = ~word_dct ? 4'd0 : rate_above ? word_rate : word_base;

  // word register
  assign w_take   = w_valid & (lane == 2'd3);
  assign word_pop = run & word_valid & (~w_valid | w_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      lane    <= 2'd0;
    end else if (run) begin
      if (word_pop) begin
        w_valid <= 1'b1;
      end else if (w_take) begin
        w_valid <= 1'b0;
      end
      if (w_valid) begin
        lane <= lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop) begin
      w_data  <= word_data;
      w_last  <= word_last;
      w_dct   <= word_dct;
      w_shift <= shift;
      w_head  <= {word_x, word_y, step};
    end
  end

  // stage 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else if (run) begin
      s0_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run && w_valid) begin
      s0_sym   <= w_data[16*lane +: 16];
      s0_end   <= w_last & (lane == 2'd3);
      s0_dct   <= w_dct;
      s0_shift <= w_shift;
      s0_head  <= w_head;
    end
  end

  // stage 1, where the symbols after the last end-of-block are padding and are not sent
  assign s0_eob    = s0_sym == 16'd0;
  assign eobs_done = eobs == TILE_EOBS;
  assign magnitude = s0_sym[9] ? 10'd0 - s0_sym[9:0] : s0_sym[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eobs     <= 6'd0;
      s1_valid <= 1'b0;
    end else if (run) begin
      s1_valid <= s0_valid & (~s0_dct | ~eobs_done);
      if (s0_valid && s0_end) begin
        eobs <= 6'd0;
      end else if (s0_valid && s0_dct && s0_eob && !eobs_done) begin
        eobs <= eobs + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      s1_sym  <= s0_sym;
      s1_mag  <= magnitude >> s0_shift;
      s1_eob  <= s0_eob;
      s1_dct  <= s0_dct;
      s1_last <= s0_dct ? s0_eob & (eobs == TILE_EOBS - 6'd1) : s0_end;
      s1_head <= s0_head;
    end
  end

  // stage 2
  assign s1_drop    = s1_dct & ~s1_eob & (s1_mag == 10'd0);
  assign merged_run = zeros + s1_sym[15:10];
  assign level      = s1_sym[9] ? 10'd0 - s1_mag : s1_mag;
  assign out_sym    = (s1_dct && !s1_eob) ? {merged_run, level} : s1_sym;
  assign push       = run & s1_valid & ~s1_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zeros <= 6'd0;
    end else if (run && s1_valid && s1_dct) begin
      zeros <= s1_drop ? merged_run + 6'd1 : 6'd0;
    end
  end

  // output queue
  always_ff @(posedge clk) begin
    if (push) begin
      out_q[out_wr[0]] <= {s1_last, s1_dct, s1_head, out_sym};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr <= 2'd0;
      out_rd <= 2'd0;
    end else begin
      out_wr <= out_wr + 2'(push);
      out_rd <= out_rd + 2'(sym_pop);
    end
  end

  assign sym_valid = out_wr != out_rd;
  assign {sym_last, sym_dct, sym_head, sym_data} = out_q[out_rd[0]];

endmodule

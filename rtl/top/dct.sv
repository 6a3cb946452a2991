module dct (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         row_push,
  input  logic [71:0]  row_data,
  input  logic [3:0]   row_step,
  input  logic         row_last,
  output logic         row_take,

  output logic         coef_valid,
  output logic [79:0]  coef_level,
  output logic [2:0]   coef_col,
  output logic         coef_last,
  input  logic         coef_take,

  output logic         idle
);

  typedef struct packed {
    logic       col;
    logic [2:0] index;
    logic       bank;
    logic [3:0] step;
    logic       last;
  } tag_t;

  logic advance;

  // transpose banks, one block each
  logic signed [12:0] bank [2][8][8];
  logic [1:0]         full;
  logic [3:0]         bank_step [2];
  logic               bank_last [2];

  // vector issue, with the rows waiting in the row buffer
  logic [1:0]  row_block;
  logic [2:0]  row_index;
  logic [1:0]  col_block;
  logic [2:0]  col_index;
  logic [15:0] col_pick;
  logic        last_col;
  logic [2:0]  rows;
  logic        take_col;
  logic        can_issue;
  logic        issue;

  logic [1:0]  row_block_next;
  logic [2:0]  row_index_next;
  logic [1:0]  col_block_next;
  logic [2:0]  col_index_next;
  logic        last_col_next;
  logic [1:0]  full_next;
  logic [2:0]  rows_next;
  logic [1:0]  ahead_next;
  logic        col_ok_next;
  logic        row_ok_next;

  logic signed [12:0] x [8];
  tag_t               issue_tag;

  // butterfly stages, after the selected vector
  logic               v_valid;
  tag_t               v_tag;
  logic signed [12:0] v_sample [8];
  logic               a_valid;
  tag_t               a_tag;
  logic signed [13:0] a_sum [4];
  logic signed [13:0] a_diff [4];

  logic signed [15:0] triple [4];
  logic signed [14:0] pair [4];
  logic               b_valid;
  tag_t               b_tag;
  logic signed [14:0] b_even [4];
  logic signed [16:0] b_odd [4];

  logic               c_valid;
  tag_t               c_tag;
  logic [3:0]         c_shift;
  logic [9:0]         c_below;
  logic signed [14:0] result [8];
  logic [79:0]        level;
  logic [7:0]         round_up;
  logic               row_done;
  logic [79:0]        coef_floor;
  logic [7:0]         coef_round;

  // issue: columns of a complete block alternate with rows of later blocks.
  // the choice selects all 104 bits of the vector, so it is made a cycle
  // ahead from the next state and registered
  assign issue    = advance && can_issue;
  assign row_take = issue && !take_col;

  // a row of the block two ahead goes into the bank still being read, so it is
  // issued only when the last column of that bank is next; its write comes
  // three edges after that column's read
  always_comb begin
    row_block_next = row_block;
    row_index_next = row_index;
    col_block_next = col_block;
    col_index_next = col_index;
    last_col_next  = last_col;
    if (issue) begin
      last_col_next = take_col;
      if (take_col) begin
        col_index_next = col_index + 3'd1;
        if (col_index == 3'd7) begin
          col_block_next = col_block + 2'd1;
        end
      end else begin
        row_index_next = row_index + 3'd1;
        if (row_index == 3'd7) begin
          row_block_next = row_block + 2'd1;
        end
      end
    end

    full_next = full;
    if (issue && take_col && col_index == 3'd7) begin
      full_next[col_block[0]] = 1'b0;
    end
    if (row_done && c_tag.index == 3'd7) begin
      full_next[c_tag.bank] = 1'b1;
    end
    rows_next = rows + 3'(row_push) - 3'(row_take);

    ahead_next  = row_block_next - col_block_next;
    col_ok_next = full_next[col_block_next[0]];
    row_ok_next = rows_next != 3'd0 &&
                  (ahead_next != 2'd2 || (col_index_next == 3'd7 && row_index_next == 3'd0));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_block <= '0;
      row_index <= '0;
      col_block <= '0;
      col_index <= '0;
      col_pick  <= 16'd1;
      last_col  <= 1'b0;
      full      <= '0;
      rows      <= '0;
      take_col  <= 1'b0;
      can_issue <= 1'b0;
    end else begin
      row_block <= row_block_next;
      row_index <= row_index_next;
      col_block <= col_block_next;
      col_index <= col_index_next;
      last_col  <= last_col_next;
      full      <= full_next;
      rows      <= rows_next;
      take_col  <= col_ok_next && (!row_ok_next || !last_col_next);
      can_issue <= col_ok_next || row_ok_next;
      if (issue && take_col) begin
        col_pick <= {col_pick[14:0], col_pick[15]};
      end
    end
  end

  // the column read is selected by a one-hot copy of {col_block[0], col_index},
  // so that no decoder sits in front of the 104-bit multiplexer
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      x[j] = '0;
      for (int p = 0; p < 16; p++) begin
        x[j] = x[j] | (col_pick[p] ? bank[p / 8][j][p % 8] : 13'd0);
      end
      if (!take_col) begin
        x[j] = 13'(signed'(row_data[9*j +: 9]));
      end
    end
    if (take_col) begin
      issue_tag = '{col: 1'b1, index: col_index, bank: col_block[0],
                    step: bank_step[col_block[0]], last: bank_last[col_block[0]]};
    end else begin
      issue_tag = '{col: 1'b0, index: row_index, bank: row_block[0],
                    step: row_step, last: row_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else if (advance) begin
      v_valid <= issue;
      a_valid <= v_valid;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      v_tag    <= issue_tag;
      v_sample <= x;
    end
  end

  // sums and differences of mirrored samples
  always_ff @(posedge clk) begin
    if (advance && v_valid) begin
      a_tag <= v_tag;
      for (int k = 0; k < 4; k++) begin
        a_sum[k]  <= 14'(v_sample[k]) + 14'(v_sample[7-k]);
        a_diff[k] <= 14'(v_sample[k]) - 14'(v_sample[7-k]);
      end
    end
  end

  // triples of the differences and their pair sums
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      triple[k] = 16'(a_diff[k]) + (16'(a_diff[k]) <<< 1);
    end
    pair[0] = 15'(a_diff[1]) + 15'(a_diff[2]);
    pair[1] = 15'(a_diff[0]) - 15'(a_diff[3]);
    pair[2] = 15'(a_diff[0]) + 15'(a_diff[3]);
    pair[3] = 15'(a_diff[1]) - 15'(a_diff[2]);
  end

  // even butterfly and odd partial sums
  // 12 d0 + 10 d1 + 6 d2 + 3 d3 = 4 (2 (d1 + d2) + 3 d0) + 2 (d1 - d2) + 3 d3, and
  // likewise for the other odd rows
  always_ff @(posedge clk) begin
    if (advance && a_valid) begin
      b_tag     <= a_tag;
      b_even[0] <= 15'(a_sum[0]) + 15'(a_sum[3]);
      b_even[1] <= 15'(a_sum[1]) + 15'(a_sum[2]);
      b_even[2] <= 15'(a_sum[0]) - 15'(a_sum[3]);
      b_even[3] <= 15'(a_sum[1]) - 15'(a_sum[2]);
      b_odd[0]  <= (17'(pair[0]) <<< 1) + 17'(triple[0]);
      b_odd[1]  <= (17'(pair[1]) <<< 1) - 17'(triple[2]);
      b_odd[2]  <= (17'(pair[2]) <<< 1) - 17'(triple[1]);
      b_odd[3]  <= (17'(pair[3]) <<< 1) + 17'(triple[3]);
    end
  end

  // outputs with their rounding, registered so that the transpose writes and
  // the quantiser start from flops; the step is decoded for the quantiser here
  always_ff @(posedge clk) begin
    if (advance && b_valid) begin
      c_tag     <= b_tag;
      c_shift   <= b_tag.step - 4'd5;
      c_below   <= 10'(((16'd1 << b_tag.step) - 16'd1) >> 5);
      result[0] <= b_even[0] + b_even[1];
      result[2] <= 15'((17'(b_even[2]) + 17'(b_even[2]) + 17'(b_even[3]) + 17'd1) >>> 1);
      result[4] <= b_even[0] - b_even[1];
      result[6] <= 15'((17'(b_even[2]) - 17'(b_even[3]) - 17'(b_even[3]) + 17'd1) >>> 1);
      result[1] <= 15'(((19'(b_odd[0]) <<< 2) + 19'(b_odd[3]) + 19'd4) >>> 3);
      result[3] <= 15'(((19'(b_odd[1]) <<< 2) + 19'(b_odd[2]) + 19'd4) >>> 3);
      result[5] <= 15'(((19'(b_odd[2]) <<< 2) - 19'(b_odd[1]) + 19'd4) >>> 3);
      result[7] <= 15'((19'(b_odd[0]) - (19'(b_odd[3]) <<< 2) + 19'd4) >>> 3);
    end
  end

  for (genvar v = 0; v < 8; v++) begin : g_quant
    quant u_quant (
      .coef    (result[v]),
      .shift   (c_shift),
      .below   (c_below),
      .level   (level[10*v +: 10]),
      .round_up(round_up[v])
    );

    // the round-up is added after the register, in the level buffer's write
    // cycle, which has time for it
    assign coef_level[10*v +: 10] = coef_floor[10*v +: 10] + 10'(coef_round[v]);
  end

  // row results into the transpose banks
  assign row_done = advance && c_valid && !c_tag.col;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 8; r++) begin
        if (row_done && c_tag.bank == 1'(b) && c_tag.index == 3'(r)) begin
          for (int u = 0; u < 8; u++) begin
            bank[b][r][u] <= result[u][12:0];
          end
        end
      end
    end
    if (row_done && c_tag.index == 3'd7) begin
      bank_step[c_tag.bank] <= c_tag.step;
      bank_last[c_tag.bank] <= c_tag.last;
    end
  end

  // a column result waits for the level buffer; the pipeline stops only when
  // the next column result would overwrite it
  assign advance = !(c_valid && c_tag.col && coef_valid && !coef_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else if (advance && c_valid && c_tag.col) begin
      coef_valid <= 1'b1;
    end else if (coef_take) begin
      coef_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && c_valid && c_tag.col) begin
      coef_floor <= level;
      coef_round <= round_up;
      coef_col   <= c_tag.index;
      coef_last  <= c_tag.last;
    end
  end

  assign idle = !v_valid && !a_valid && !b_valid && !c_valid && full == 2'b00 && !coef_valid &&
                row_index == 3'd0;

endmodule

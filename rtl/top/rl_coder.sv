module rl_coder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lvl_valid,
  input  logic [79:0] lvl,
  input  logic [2:0]  lvl_col,
  input  logic        lvl_last,
  output logic        lvl_take,

  input  logic        pal_start,
  input  logic        pal_valid,
  input  logic [63:0] pal_sym,
  input  logic [3:0]  pal_mask,
  input  logic        pal_end,
  output logic        pal_take,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,

  output logic        idle
);

  // zigzag position to v * 8 + u
  localparam logic [5:0] ZIGZAG [64] = '{
     0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };

  // first group after the last zigzag position of column u
  localparam logic [4:0] FREE_AT [8] = '{5'd9, 5'd10, 5'd13, 5'd13, 5'd15, 5'd15, 5'd16, 5'd16};

  // last column that zigzag group g reads
  localparam logic [2:0] NEEDS [16] = '{3'd1, 3'd3, 3'd1, 3'd5, 3'd4, 3'd2, 3'd6, 3'd7,
                                        3'd3, 3'd4, 3'd7, 3'd6, 3'd5, 3'd7, 3'd6, 3'd7};

  // level buffer, written by column and read by zigzag group; it holds the
  // tail of the block being scanned and the head of the next one
  logic [9:0]  level [64];
  logic        level_nonzero [64];
  logic [3:0]  group;
  logic [15:0] group_pick;
  logic        ahead;
  logic [2:0]  columns;
  logic        block_last;
  logic        readable;
  logic        grp_load;

  // group stage
  logic        grp_valid;
  logic [9:0]  read_level [4];
  logic [3:0]  read_nonzero;
  logic [9:0]  grp_level [4];
  logic        grp_first;
  logic        grp_eob;
  logic        grp_end;
  logic        grp_take;
  logic [5:0]  run_in;
  logic [5:0]  run_base;
  logic [3:0]  nonzero;
  logic [2:0]  grp_count;
  logic [5:0]  run [4];
  logic [5:0]  run_next;

  // packer input
  logic        src_pal;
  logic [15:0] in_sym [4];
  logic [3:0]  in_mask;
  logic        in_end;
  logic [2:0]  in_count;
  logic [2:0]  in_step;
  logic [2:0]  grp_step;
  logic [1:0]  prior [4];
  logic [15:0] packed_sym [4];
  logic        accept;

  // packer: two words of four symbols in a ring
  logic [15:0] slot [8];
  logic [7:0]  slot_used;
  logic [3:0]  count;
  logic        read_word;
  logic [1:0]  word_last;
  logic        emit;
  logic [3:0]  count_after;
  logic [2:0]  write_slot;
  logic [3:0]  span;
  logic        final_word;

  // write side: column u of the next block waits until the scan of the
  // current one has passed every entry of that column
  assign lvl_take = lvl_valid && (!ahead || {1'b0, group} >= FREE_AT[lvl_col]);

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (lvl_take && lvl_col == 3'(u)) begin
        for (int v = 0; v < 8; v++) begin
          level[8*v+u]         <= lvl[10*v +: 10];
          level_nonzero[8*v+u] <= lvl[10*v +: 10] != 10'd0;
        end
      end
    end
  end

  // scan side: a group of the block still being written waits for its columns
  assign readable = ahead || columns > NEEDS[group];
  assign grp_load = readable && (!grp_valid || grp_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group      <= '0;
      group_pick <= 16'd1;
      ahead      <= 1'b0;
      columns    <= '0;
      block_last <= 1'b0;
      grp_valid  <= 1'b0;
    end else begin
      if (lvl_take) begin
        columns <= columns + 3'd1;
        if (lvl_col == 3'd7) begin
          block_last <= lvl_last;
        end
      end
      if (grp_load) begin
        group      <= group + 4'd1;
        group_pick <= {group_pick[14:0], group_pick[15]};
      end
      if (lvl_take && lvl_col == 3'd7) begin
        ahead <= 1'b1;
      end else if (grp_load && group == 4'd15) begin
        ahead <= 1'b0;
      end
      if (grp_load) begin
        grp_valid <= 1'b1;
      end else if (grp_take) begin
        grp_valid <= 1'b0;
      end
    end
  end

  // a one-hot copy of the group selects the zigzag entries, with no decoder
  // in front of the 40-bit multiplexer; each entry keeps its own nonzero flag,
  // so that no reduction follows the multiplexer
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read_level[j]   = '0;
      read_nonzero[j] = 1'b0;
      for (int g = 0; g < 16; g++) begin
        read_level[j]   = read_level[j] | (group_pick[g] ? level[ZIGZAG[4*g+j]] : 10'd0);
        read_nonzero[j] = read_nonzero[j] | (group_pick[g] && level_nonzero[ZIGZAG[4*g+j]]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grp_load) begin
      grp_first <= group == 4'd0;
      grp_eob   <= group == 4'd15;
      grp_end   <= group == 4'd15 && block_last;
      for (int j = 0; j < 4; j++) begin
        grp_level[j] <= read_level[j];
        nonzero[j]   <= read_nonzero[j];
      end
      grp_count <= 3'(read_nonzero[0]) + 3'(read_nonzero[1]) + 3'(read_nonzero[2]) +
                   3'(read_nonzero[3]);
    end
  end

  // run lengths within the group
  always_comb begin
    run_base = grp_first ? 6'd0 : run_in;
    run[0] = run_base;
    run[1] = nonzero[0] ? 6'd0 : run_base + 6'd1;
    run[2] = nonzero[1] ? 6'd0 : (nonzero[0] ? 6'd1 : run_base + 6'd2);
    run[3] = nonzero[2] ? 6'd0 : (nonzero[1] ? 6'd1 : (nonzero[0] ? 6'd2 : run_base + 6'd3));
    run_next = nonzero[3] ? 6'd0 : (nonzero[2] ? 6'd1 :
               (nonzero[1] ? 6'd2 : (nonzero[0] ? 6'd3 : run_base + 6'd4)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_in <= '0;
    end else if (grp_take) begin
      run_in <= run_next;
    end
  end

  // source of the next symbols: a palette tile holds the packer from its start
  // to its last run, so the tiles keep their order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_pal <= 1'b0;
    end else if (pal_start) begin
      src_pal <= 1'b1;
    end else if (pal_take && pal_end) begin
      src_pal <= 1'b0;
    end
  end

  always_comb begin
    if (src_pal) begin
      in_mask  = pal_mask;
      in_count = 3'(pal_mask[0]) + 3'(pal_mask[1]) + 3'(pal_mask[2]) + 3'(pal_mask[3]);
      in_step  = in_count;
      in_end   = pal_end;
      for (int j = 0; j < 4; j++) begin
        in_sym[j] = pal_sym[16*j +: 16];
      end
    end else begin
      in_mask  = nonzero;
      in_count = grp_count;
      in_step  = grp_step;
      in_end   = grp_end;
      for (int j = 0; j < 4; j++) begin
        in_sym[j] = {run[j], grp_level[j]};
      end
    end
  end

  // compact the present symbols to the front
  always_comb begin
    prior[0] = '0;
    for (int q = 1; q < 4; q++) begin
      prior[q] = prior[q-1] + 2'(in_mask[q-1]);
    end
    for (int j = 0; j < 4; j++) begin
      packed_sym[j] = '0;
      for (int q = j; q < 4; q++) begin
        if (in_mask[q] && prior[q] == 2'(j)) begin
          packed_sym[j] = packed_sym[j] | in_sym[q];
        end
      end
    end
  end

  // the end-of-block symbol and the padding are left as unused slots, which
  // read as zero
  always_comb begin
    emit        = count >= 4'd4 && out_ready;
    count_after = emit ? count - 4'd4 : count;
    write_slot  = 3'({read_word, 2'b00} + count[2:0]);
    if (in_end) begin
      span = ((4'(write_slot[1:0]) + 4'(in_step) + 4'd3) & 4'b1100) - 4'(write_slot[1:0]);
    end else begin
      span = 4'(in_step);
    end
    final_word = write_slot[2] ^ (4'(write_slot[1:0]) + span - 4'd1 >= 4'd4);
  end

  // each source's take is decided from its own registers, not through the
  // source multiplexer
  assign grp_step = grp_count + 3'(grp_eob);
  assign pal_take = src_pal && pal_valid && count <= 4'd5;
  assign grp_take = !src_pal && grp_valid && count_after + 4'(grp_step) <= 4'd8;
  assign accept   = pal_take || grp_take;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (accept && 3'(3'(s) - write_slot) < in_count) begin
        slot[s] <= packed_sym[2'(3'(s) - write_slot)];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used <= '0;
      count     <= '0;
      read_word <= 1'b0;
      word_last <= '0;
    end else begin
      if (emit) begin
        slot_used[4*read_word +: 4] <= 4'b0000;
        word_last[read_word]        <= 1'b0;
        read_word                   <= !read_word;
      end
      for (int s = 0; s < 8; s++) begin
        if (accept && 3'(3'(s) - write_slot) < in_count) begin
          slot_used[s] <= 1'b1;
        end
      end
      if (accept && in_end) begin
        word_last[final_word] <= 1'b1;
      end
      count <= count_after + (accept ? span : 4'd0);
    end
  end

  assign out_valid = count >= 4'd4;
  assign out_last  = word_last[read_word];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      out_data[16*j +: 16] = slot_used[4*read_word+j] ? slot[4*read_word+j] : 16'd0;
    end
  end

  assign idle = !ahead && columns == 3'd0 && group == 4'd0 && !grp_valid;

endmodule

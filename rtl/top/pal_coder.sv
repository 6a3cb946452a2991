module pal_coder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [95:0] colours,
  input  logic [1:0]  colour_count,

  output logic [1:0]  rd_en,
  output logic [7:0]  rd_addr,
  output logic        rd_done,
  input  logic [95:0] rd_data,
  output logic        fetching,

  output logic        sym_valid,
  output logic [63:0] sym,
  output logic [3:0]  sym_mask,
  output logic        sym_end,
  input  logic        sym_take,

  output logic        idle
);

  typedef enum logic [1:0] {
    IDLE,
    WORD0,
    WORD1,
    RUNS
  } state_t;

  state_t      state;
  logic [95:0] palette;
  logic [1:0]  palette_count;

  // reads, one bank a cycle, two beats apart per bank
  logic [9:0]  read_beat;
  logic [1:0]  in_flight;
  logic [1:0]  avail;
  logic [1:0]  consume;
  logic        issue;

  // index stage, two pixels of one beat
  logic [9:0]  index_beat;
  logic        index_load;
  logic [23:0] left;
  logic [23:0] right;
  logic [1:0]  left_index;
  logic [1:0]  right_index;
  logic        idx_valid;
  logic [1:0]  idx_left;
  logic [1:0]  idx_right;
  logic        idx_final;
  logic        idx_free;
  logic        spare_valid;
  logic [1:0]  spare_left;
  logic [1:0]  spare_right;
  logic        spare_final;

  // run stage
  logic        run_active;
  logic [1:0]  run_index;
  logic [9:0]  run_length;
  logic        change_left;
  logic        change_right;
  logic [9:0]  length_left;
  logic [9:0]  length_right;
  logic        run_consume;

  function automatic logic [1:0] index_of(input logic [23:0] p, input logic [71:0] c);
    if (p == c[23:0]) begin
      return 2'd0;
    end else if (p == c[47:24]) begin
      return 2'd1;
    end else if (p == c[71:48]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      palette_count <= colour_count;
      for (int k = 0; k < 4; k++) begin
        palette[24*k +: 24] <= (2'(k) <= colour_count) ? colours[24*k +: 24] : 24'd0;
      end
    end
  end

  // fetch; both beat counters rest at 512 outside a tile and never pass it, so
  // bit 9 alone tells whether a tile is still being read
  assign fetching = !index_beat[9];
  assign issue    = !read_beat[9] &&
                    !in_flight[read_beat[0]] && !(avail[read_beat[0]] && !consume[read_beat[0]]);
  assign rd_en    = issue ? (read_beat[0] ? 2'b10 : 2'b01) : 2'b00;
  assign rd_addr  = read_beat[8:1];
  assign rd_done  = issue && read_beat == 10'd511;

  // a spare entry behind the index stage lets a beat be taken without waiting
  // for the run stage, so the read decision never sees the packer
  assign index_load = fetching && avail[index_beat[0]] && !spare_valid;
  assign idx_free   = !idx_valid || run_consume;

  always_comb begin
    consume = 2'b00;
    consume[index_beat[0]] = index_load;
    left  = rd_data[48*index_beat[0] +: 24];
    right = rd_data[48*index_beat[0] + 24 +: 24];
    left_index  = index_of(left, palette[71:0]);
    right_index = index_of(right, palette[71:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_beat   <= 10'd512;
      index_beat  <= 10'd512;
      in_flight   <= '0;
      avail       <= '0;
      idx_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (start) begin
        read_beat  <= '0;
        index_beat <= '0;
      end else begin
        if (issue) begin
          read_beat <= read_beat + 10'd1;
        end
        if (index_load) begin
          index_beat <= index_beat + 10'd1;
        end
      end
      in_flight <= rd_en;
      avail     <= (avail & ~consume) | in_flight;
      if (idx_free) begin
        idx_valid   <= spare_valid || index_load;
        spare_valid <= 1'b0;
      end else if (index_load) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (idx_free && spare_valid) begin
      idx_left  <= spare_left;
      idx_right <= spare_right;
      idx_final <= spare_final;
    end else if (idx_free && index_load) begin
      idx_left  <= left_index;
      idx_right <= right_index;
      idx_final <= index_beat == 10'd511;
    end
    if (!idx_free && index_load) begin
      spare_left  <= left_index;
      spare_right <= right_index;
      spare_final <= index_beat == 10'd511;
    end
  end

  // runs
  always_comb begin
    change_left  = run_active && idx_left != run_index;
    length_left  = (!run_active || change_left) ? 10'd0 : run_length + 10'd1;
    change_right = idx_right != idx_left;
    length_right = change_right ? 10'd0 : length_left + 10'd1;
  end

  assign run_consume = state == RUNS && idx_valid &&
                       (!(change_left || change_right || idx_final) || sym_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      run_active <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= WORD0;
            run_active <= 1'b0;
          end
        end
        WORD0: begin
          if (sym_take) begin
            state <= WORD1;
          end
        end
        WORD1: begin
          if (sym_take) begin
            state <= RUNS;
          end
        end
        default: begin
          if (run_consume) begin
            run_active <= !idx_final;
            if (idx_final) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (run_consume) begin
      run_index  <= idx_right;
      run_length <= length_right;
    end
  end

  // symbols: colour words first, then at most three runs a beat
  always_comb begin
    sym_valid = 1'b0;
    sym       = '0;
    sym_mask  = 4'b0000;
    sym_end   = 1'b0;
    case (state)
      WORD0: begin
        sym_valid = 1'b1;
        sym       = {14'd0, palette_count, palette[47:0]};
        sym_mask  = 4'b1111;
      end
      WORD1: begin
        sym_valid = 1'b1;
        sym       = {16'd0, palette[95:48]};
        sym_mask  = 4'b1111;
      end
      RUNS: begin
        sym_valid = idx_valid && (change_left || change_right || idx_final);
        sym       = {16'd0,
                     idx_right, 4'd0, length_right,
                     idx_left, 4'd0, length_left,
                     run_index, 4'd0, run_length};
        sym_mask  = {1'b0, idx_final, change_right, change_left};
        sym_end   = idx_final;
      end
      default: begin
      end
    endcase
  end

  assign idle = state == IDLE;

endmodule

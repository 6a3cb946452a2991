module tile_writer
  import fss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // beat stream from the tile input
  input  logic         beat_valid,
  input  logic [47:0]  beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_cfg,
  output logic         beat_ready,
  input  logic         cfg_busy,

  // settings in force
  input  logic [5:0]   tiles_x,
  input  logic [5:0]   tiles_y,
  input  logic [3:0]   base_step,

  // tile buffer
  output logic         tb_wr_en,
  output logic         tb_wr_half,
  output logic [8:0]   tb_wr_beat,
  output logic [47:0]  tb_wr_data,
  input  logic         half_free,
  input  logic         half_free_index,

  // whole tile, held until the hash controller is done with it
  output logic         tile_valid,
  output logic [10:0]  tile_index,
  output logic [5:0]   tile_x,
  output logic [5:0]   tile_y,
  output logic [30:0]  tile_hash,
  output logic         tile_palette,
  output logic [95:0]  tile_colours,
  output logic [1:0]   tile_colour_count,
  output logic [3:0]   tile_step,
  output logic         tile_half,
  input  logic         tile_done,
  input  logic         tile_skip
);

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;

  logic [1:0]  busy;
  logic [9:0]  beat_count;
  logic [31:0] crc;
  logic [2:0]  colour_count;
  logic        colour_over;

  logic        take;
  logic        pixel_first;
  logic [9:0]  beat;
  logic        in_tile;
  logic [5:0]  at_x;
  logic [5:0]  at_y;
  logic [10:0] at_index;
  logic        whole;
  logic        advance;
  logic        row_end;
  logic        at_start;
  logic        start;
  logic [31:0] crc_next;
  logic [95:0] list_next;
  logic [2:0]  count_next;
  logic        over_next;

  // ieee 802.3 crc, reflected, tin_data[0] first
  function automatic logic [31:0] crc_beat(input logic [31:0] value, input logic [47:0] data);
    logic [31:0] state;
    state = value;
    for (int index = 0; index < 48; index++) begin
      state = (state >> 1) ^ ((state[0] ^ data[index]) ? CRC_POLY : 32'd0);
    end
    return state;
  endfunction

  // the update is linear, so each bit is the parity of a fixed set of state and data
  // bits; written this way the xor trees come out balanced
  function automatic logic [31:0][79:0] crc_masks();
    logic [31:0][79:0] masks;
    logic [31:0]       state;
    for (int index = 0; index < 80; index++) begin
      if (index < 32) begin
        state = crc_beat(32'd1 << index, 48'd0);
      end else begin
        state = crc_beat(32'd0, 48'd1 << (index - 32));
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        masks[bit_index][index] = state[bit_index];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][79:0] CRC_MASKS = crc_masks();

  // beats wait while an event is pending or no half is free
  assign beat_ready = ~tile_valid & ~cfg_busy & (beat_cfg | ~busy[tile_half]);
  assign take       = beat_valid & beat_ready & ~beat_cfg;

  // Position of this beat. Only a pixel beat at the FIFO output restarts the count:
  // a configuration beat ignores tin_first, and the output register keeps the
  // flags of a beat already taken while beat_valid is low.
  assign pixel_first = beat_valid & ~beat_cfg & beat_first;

  assign beat     = pixel_first ? 10'd0 : beat_count;
  assign in_tile   = ~beat[9];
  assign at_x     = pixel_first ? 6'd0 : tile_x;
  assign at_y     = pixel_first ? 6'd0 : tile_y;
  assign at_index = pixel_first ? 11'd0 : tile_index;
  assign whole    = (beat == 10'd511) & (at_y < tiles_y);

  // the tile count moves on when a tile is discarded or the hash controller is done
  assign advance = (take & beat_last & ~whole) | tile_done;
  assign row_end = (at_x + 6'd1 == tiles_x);

  // crc and colours of the tile so far
  assign start = pixel_first | at_start;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      crc_next[bit_index] = (start ? ^CRC_MASKS[bit_index][31:0] : ^(crc & CRC_MASKS[bit_index][31:0]))
                          ^ ^(beat_data & CRC_MASKS[bit_index][79:32]);
    end
  end

  always_comb begin
    logic [23:0] left;
    logic [23:0] right;
    logic        left_known;
    logic        right_known;
    list_next  = start ? '0 : tile_colours;
    count_next = start ? 3'd0 : colour_count;
    over_next  = ~start & colour_over;
    left       = beat_data[23:0];
    right      = beat_data[47:24];
    left_known  = 1'b0;
    right_known = (right == left);
    for (int index = 0; index < 4; index++) begin
      if (3'(index) < count_next && list_next[24*index +: 24] == left) begin
        left_known = 1'b1;
      end
      if (3'(index) < count_next && list_next[24*index +: 24] == right) begin
        right_known = 1'b1;
      end
    end
    if (!left_known) begin
      if (count_next == 3'd4) begin
        over_next = 1'b1;
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          if (count_next[1:0] == 2'(slot)) begin
            list_next[24*slot +: 24] = left;
          end
        end
        count_next = count_next + 3'd1;
      end
    end
    if (!right_known) begin
      if (count_next == 3'd4) begin
        over_next = 1'b1;
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          if (count_next[1:0] == 2'(slot)) begin
            list_next[24*slot +: 24] = right;
          end
        end
        count_next = count_next + 3'd1;
      end
    end
  end

  // tile state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= '0;
      tile_half    <= 1'b0;
      tile_valid   <= 1'b0;
      beat_count   <= '0;
      at_start     <= 1'b1;
      tile_x       <= '0;
      tile_y       <= '0;
      tile_index   <= '0;
      tile_step    <= 4'd8;
      colour_count <= '0;
      colour_over  <= 1'b0;
    end else begin
      if (take) begin
        at_start <= beat_last;
        if (beat_last) begin
          beat_count <= '0;
        end else if (in_tile) begin
          beat_count <= beat + 10'd1;
        end else begin
          beat_count <= beat;
        end
      end

      if (take && in_tile) begin
        colour_count <= count_next;
        colour_over  <= over_next;
      end

      if (take && beat_last && whole) begin
        tile_valid <= 1'b1;
        tile_step  <= base_step;
      end else if (tile_done) begin
        tile_valid <= 1'b0;
      end

      if (advance) begin
        tile_x     <= row_end ? 6'd0 : at_x + 6'd1;
        tile_index <= at_index + 11'd1;
        if (row_end && at_y != 6'd63) begin
          tile_y <= at_y + 6'd1;
        end else begin
          tile_y <= at_y;
        end
      end else if (take && beat_first) begin
        tile_x     <= '0;
        tile_y     <= '0;
        tile_index <= '0;
      end

      // a coded tile keeps its half until the coder has read it
      for (int half = 0; half < 2; half++) begin
        if (tile_done && !tile_skip && tile_half == 1'(half)) begin
          busy[half] <= 1'b1;
        end else if (half_free && half_free_index == 1'(half)) begin
          busy[half] <= 1'b0;
        end
      end
      if (tile_done && !tile_skip) begin
        tile_half <= ~tile_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && in_tile) begin
      crc          <= crc_next;
      tile_colours <= list_next;
    end
  end

  assign tile_hash         = ~crc[30:0];
  assign tile_palette      = ~colour_over;
  assign tile_colour_count = colour_count[1:0] - 2'd1;

  // tile buffer write, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_wr_en <= 1'b0;
    end else begin
      tb_wr_en <= take & in_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (take && in_tile) begin
      tb_wr_half <= tile_half;
      tb_wr_beat <= beat[8:0];
      tb_wr_data <= beat_data;
    end
  end

endmodule

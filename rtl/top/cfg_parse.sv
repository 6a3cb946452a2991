module cfg_parse
  import fss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // beat stream, as taken by the tile writer
  input  logic         beat_valid,
  input  logic         beat_ready,
  // reserved bits of a configuration word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  beat_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         beat_first,
  input  logic         beat_cfg,

  // settings in force
  output logic [5:0]   tiles_x,
  output logic [5:0]   tiles_y,
  output logic [3:0]   base_step,
  output logic [95:0]  windows,
  output logic [15:0]  rate_steps,

  // events for the hash controller, in stream order
  output logic         cfg_valid,
  output logic         cfg_desc,
  output logic         cfg_rect,
  output logic         cfg_all,
  output logic [31:0]  cfg_data,
  input  logic         cfg_done
);

  logic        take_cfg;
  logic        take_first;
  logic [3:0]  opcode;
  logic [1:0]  head;
  logic [23:0] rect;
  logic [5:0]  next_x;
  logic [5:0]  next_y;
  logic        geometry_pending;
  logic [5:0]  wide;
  logic [5:0]  high;
  logic [3:0]  step;

  assign take_cfg   = beat_valid & beat_ready & beat_cfg;
  assign take_first = beat_valid & beat_ready & ~beat_cfg & beat_first;

  assign opcode = beat_data[47:44];
  assign head   = beat_data[41:40];

  // rectangles are kept in descriptor order: x0, y0, x1, y1 from the top
  assign rect = {beat_data[5:0], beat_data[11:6], beat_data[17:12], beat_data[23:18]};

  // clamps
  always_comb begin
    wide = beat_data[5:0];
    if (wide == 6'd0) begin
      wide = 6'd1;
    end else if (wide > 6'(MAX_TILES_X)) begin
      wide = 6'(MAX_TILES_X);
    end
    high = beat_data[11:6];
    if (high == 6'd0) begin
      high = 6'd1;
    end else if (high > 6'(MAX_TILES_Y)) begin
      high = 6'(MAX_TILES_Y);
    end
    step = beat_data[3:0];
    if (step < 4'(MIN_BASE_STEP)) begin
      step = 4'(MIN_BASE_STEP);
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_x          <= 6'(MAX_TILES_X);
      tiles_y          <= 6'(MAX_TILES_Y);
      next_x           <= 6'(MAX_TILES_X);
      next_y           <= 6'(MAX_TILES_Y);
      geometry_pending <= 1'b0;
      base_step        <= 4'd8;
      windows          <= {4{24'h00_0FFF}};
      rate_steps       <= '0;
    end else begin
      if (take_cfg) begin
        case (opcode)
          CFG_GEOMETRY: begin
            next_x           <= wide;
            next_y           <= high;
            geometry_pending <= 1'b1;
          end
          CFG_BASE_STEP: begin
            base_step <= step;
          end
          // one fixed slot a head, so that every write has a constant select
          CFG_WINDOW: begin
            for (int slot = 0; slot < 4; slot++) begin
              if (head == 2'(slot)) begin
                windows[24*slot +: 24] <= rect;
              end
            end
          end
          CFG_RATE_STEP: begin
            for (int slot = 0; slot < 4; slot++) begin
              if (head == 2'(slot)) begin
                rate_steps[4*slot +: 4] <= beat_data[3:0];
              end
            end
          end
          default: begin
          end
        endcase
      end

      // a new geometry starts with the next frame
      if (take_first && geometry_pending) begin
        tiles_x          <= next_x;
        tiles_y          <= next_y;
        geometry_pending <= 1'b0;
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_desc  <= 1'b0;
      cfg_rect  <= 1'b0;
      cfg_all   <= 1'b0;
    end else if (take_cfg && (opcode == CFG_WINDOW || opcode == CFG_RATE_STEP || opcode == CFG_REFRESH)) begin
      cfg_valid <= 1'b1;
      cfg_desc  <= (opcode != CFG_REFRESH);
      cfg_rect  <= (opcode != CFG_RATE_STEP);
      cfg_all   <= 1'b0;
    end else if (take_first && geometry_pending) begin
      cfg_valid <= 1'b1;
      cfg_desc  <= 1'b0;
      cfg_rect  <= 1'b0;
      cfg_all   <= 1'b1;
    end else if (cfg_done) begin
      cfg_valid <= 1'b0;
    end
  end

  // a descriptor carries the head's whole configuration after the change
  always_ff @(posedge clk) begin
    if (take_cfg) begin
      case (opcode)
        CFG_WINDOW: begin
          cfg_data <= {KIND_CONFIG, head, rect, rate_steps[4*head +: 4]};
        end
        CFG_RATE_STEP: begin
          cfg_data <= {KIND_CONFIG, head, windows[24*head +: 24], beat_data[3:0]};
        end
        default: begin
          cfg_data <= {4'd0, rect, 4'd0};
        end
      endcase
    end
  end

endmodule

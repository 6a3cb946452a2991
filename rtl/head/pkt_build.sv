module pkt_build
  import fss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,

  // link payload words from requant
  input  logic        sym_valid,
  input  logic [15:0] sym_data,
  input  logic        sym_last,
  input  logic        sym_dct,
  input  logic [15:0] sym_head,
  output logic        sym_pop,

  // entries to link_fifo
  output logic        fifo_valid,
  output logic [18:0] fifo_data,
  input  logic        fifo_ready
);

  // entry codes in fifo_data[18:17], as read by link_tx
  localparam logic [1:0] ENTRY_WORD  = 2'd0;
  localparam logic [1:0] ENTRY_START = 2'd1;
  localparam logic [1:0] ENTRY_END   = 2'd2;

  localparam logic [7:0] LAST_WORD = 8'(LINK_MAX_PAYLOAD - 1);

  logic       drop;
  logic       in_tile;
  logic       open;
  logic       closing;
  logic       end_last;
  logic [7:0] count;
  logic [3:0] index;

  always_comb begin
    sym_pop    = 1'b0;
    fifo_valid = 1'b0;
    fifo_data  = {ENTRY_WORD, 1'b0, sym_data};
    if (drop) begin
      sym_pop = sym_valid & (in_tile | ~link_up);
    end else if (closing) begin
      fifo_valid = 1'b1;
      fifo_data  = {ENTRY_END, end_last, 12'd0, index};
    end else if (!open) begin
      fifo_valid = sym_valid;
      fifo_data  = {ENTRY_START, sym_dct, sym_head};
    end else begin
      fifo_valid = sym_valid;
      sym_pop    = sym_valid & fifo_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop     <= 1'b0;
      in_tile  <= 1'b0;
      open     <= 1'b0;
      closing  <= 1'b0;
      end_last <= 1'b0;
      count    <= 8'd0;
      index    <= 4'd0;
    end else begin
      if (sym_pop) begin
        in_tile <= ~sym_last;
      end

      // while the link side is down, tiles are dropped up to the next tile start
      if (!link_up) begin
        drop    <= 1'b1;
        open    <= 1'b0;
        closing <= 1'b0;
        index   <= 4'd0;
      end else if (drop) begin
        drop <= in_tile;
      end else if (closing) begin
        if (fifo_ready) begin
          closing <= 1'b0;
          open    <= 1'b0;
          index   <= end_last ? 4'd0 : index + 4'd1;
        end
      end else if (!open) begin
        if (sym_valid && fifo_ready) begin
          open  <= 1'b1;
          count <= 8'd0;
        end
      end else if (sym_pop) begin
        count <= count + 8'd1;
        if (sym_last || count == LAST_WORD) begin
          closing  <= 1'b1;
          end_last <= sym_last;
        end
      end
    end
  end

endmodule

module link_fifo (
  // core side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [18:0] wr_data,

  // link side
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  input  logic        rd_pop,
  output logic [18:0] rd_data
);

  localparam int DEPTH = 8;

  logic [18:0] store [DEPTH];

  logic        wr_open;
  logic [3:0]  wr_bin;
  logic [3:0]  wr_bin_next;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_at_wr;
  logic        full;

  logic [3:0]  rd_bin;
  logic [3:0]  rd_bin_next;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_at_rd;

  // write side
  assign wr_bin_next = wr_bin + 4'd1;
  assign full        = wr_gray == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]};

  // writes are refused in the first cycle after reset as well as while full
  assign wr_ready = wr_open & ~full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_open <= 1'b0;
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else begin
      wr_open <= 1'b1;
      if (wr_valid && wr_ready) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      store[wr_bin[2:0]] <= wr_data;
    end
  end

  // pointer synchronisers
  for (genvar i = 0; i < 4; i++) begin : g_sync
    sync_2ff u_rd_gray (
      .clk  (wr_clk),
      .rst_n(wr_rst_n),
      .d    (rd_gray[i]),
      .q    (rd_gray_at_wr[i])
    );

    sync_2ff u_wr_gray (
      .clk  (rd_clk),
      .rst_n(rd_rst_n),
      .d    (wr_gray[i]),
      .q    (wr_gray_at_rd[i])
    );
  end

  // read side
  assign rd_bin_next = rd_bin + 4'd1;
  assign rd_valid    = rd_gray != wr_gray_at_rd;
  assign rd_data     = store[rd_bin[2:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_pop && rd_valid) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule

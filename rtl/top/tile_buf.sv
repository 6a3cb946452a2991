module tile_buf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_en,
  input  logic        wr_half,
  input  logic [8:0]  wr_beat,
  input  logic [47:0] wr_data,

  input  logic [1:0]  rd_en,
  input  logic        rd_half,
  input  logic [7:0]  rd_addr,
  output logic [95:0] rd_data
);

  // bank 2h + p holds the beats of half h with beat[0] = p, at address beat >> 1
  logic [47:0] bank_rdata [4];
  logic [1:0]  read_q;
  logic [1:0]  half_q;
  logic [1:0]  half_data;

  for (genvar n = 0; n < 4; n++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = wr_en && wr_half == 1'(n / 2) && wr_beat[0] == 1'(n % 2);
    assign read_hit  = rd_en[n % 2] && rd_half == 1'(n / 2);

    sram_256x48 u_sram (
      .clk  (clk),
      .en   (write_hit || read_hit),
      .we   (write_hit),
      .addr (write_hit ? wr_beat[8:1] : rd_addr),
      .wdata(wr_data),
      .wmask({48{1'b1}}),
      .rdata(bank_rdata[n])
    );
  end

  // follow each side's read to the cycle its data reaches the wrapper output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q    <= '0;
      half_q    <= '0;
      half_data <= '0;
    end else begin
      read_q <= rd_en;
      for (int p = 0; p < 2; p++) begin
        if (rd_en[p]) begin
          half_q[p] <= rd_half;
        end
        if (read_q[p]) begin
          half_data[p] <= half_q[p];
        end
      end
    end
  end

  assign rd_data[47:0]  = half_data[0] ? bank_rdata[2] : bank_rdata[0];
  assign rd_data[95:48] = half_data[1] ? bank_rdata[3] : bank_rdata[1];

endmodule

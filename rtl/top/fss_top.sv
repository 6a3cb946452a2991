module fss_top
  import fss_pkg::*;
(
  // west edge
  input  logic                   clk_hi,
  input  logic                   scan_clk,
  input  logic                   rst_n,
  input  logic                   rate_lo,
  input  logic [3:0]             head_en,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // north edge, tile input on mclk
  input  logic                   mclk,
  input  logic                   mrst_n,
  input  logic [47:0]            tin_data,
  input  logic                   tin_valid,
  input  logic                   tin_first,
  input  logic                   tin_last,
  input  logic                   tin_cfg,
  output logic                   tin_ready,

  // south edge, console links on lclk
  input  logic                   lclk,
  input  logic                   lrst_n,
  output logic [15:0]            lnk0_data,
  output logic                   lnk0_valid,
  input  logic                   lnk0_ready,
  input  logic                   lnk0_ack_valid,
  input  logic                   lnk0_ack_nak,
  input  logic [7:0]             lnk0_ack_seq,
  output logic [15:0]            lnk1_data,
  output logic                   lnk1_valid,
  input  logic                   lnk1_ready,
  input  logic                   lnk1_ack_valid,
  input  logic                   lnk1_ack_nak,
  input  logic [7:0]             lnk1_ack_seq,
  output logic [15:0]            lnk2_data,
  output logic                   lnk2_valid,
  input  logic                   lnk2_ready,
  input  logic                   lnk2_ack_valid,
  input  logic                   lnk2_ack_nak,
  input  logic [7:0]             lnk2_ack_seq,
  output logic [15:0]            lnk3_data,
  output logic                   lnk3_valid,
  input  logic                   lnk3_ready,
  input  logic                   lnk3_ack_valid,
  input  logic                   lnk3_ack_nak,
  input  logic [7:0]             lnk3_ack_seq
);

endmodule

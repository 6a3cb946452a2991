module fss_head
  import fss_pkg::*;
(
  // clocks and control
  input  logic                   clk_hi,
  input  logic                   lclk,
  input  logic                   scan_clk,
  input  logic                   rst_n,
  input  logic                   lrst_n,
  input  logic [1:0]             hsel,
  input  logic [1:0]             head_id,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [HEAD_CHAINS-1:0] scan_in,
  output logic [HEAD_CHAINS-1:0] scan_out,

  // ring, north edge
  output logic                   pay_req,
  output logic [9:0]             pay_addr,
  input  logic                   pay_rvalid,
  input  logic [63:0]            pay_rdata,
  output logic                   dsc_req,
  output logic [7:0]             dsc_addr,
  input  logic                   dsc_rvalid,
  input  logic [31:0]            dsc_rdata,
  input  logic [8:0]             commit_dsc,
  input  logic [10:0]            commit_pay,
  input  logic                   quiesce,
  output logic [8:0]             passed_dsc,
  output logic [10:0]            passed_pay,
  output logic                   idle,
  output logic                   link_restart,

  // console link, south edge
  output logic [15:0]            lnk_data,
  output logic                   lnk_valid,
  input  logic                   lnk_ready,
  input  logic                   lnk_ack_valid,
  input  logic                   lnk_ack_nak,
  input  logic [7:0]             lnk_ack_seq
);

endmodule

module ring_arb
  import fss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   head_on,
  input  logic         quiesce,

  // head ring ports
  input  logic [3:0]   head_pay_req,
  input  logic [39:0]  head_pay_addr,
  output logic [3:0]   head_pay_rvalid,
  output logic [255:0] head_pay_rdata,
  input  logic [3:0]   head_dsc_req,
  input  logic [31:0]  head_dsc_addr,
  output logic [3:0]   head_dsc_rvalid,
  output logic [127:0] head_dsc_rdata,
  output logic [10:0]  head_commit_pay,
  output logic [8:0]   head_commit_dsc,
  input  logic [43:0]  head_passed_pay,
  input  logic [35:0]  head_passed_dsc,
  input  logic [3:0]   head_idle,
  input  logic [3:0]   head_link_restart,

  // registered head reports
  output logic [43:0]  passed_pay,
  output logic [35:0]  passed_dsc,
  output logic [3:0]   link_restart,
  output logic         top_idle,

  // ring writer
  input  logic         wr_pay_valid,
  input  logic [9:0]   wr_pay_addr,
  input  logic [63:0]  wr_pay_data,
  output logic         wr_pay_grant,
  input  logic         wr_dsc_valid,
  input  logic [7:0]   wr_dsc_addr,
  input  logic [31:0]  wr_dsc_data,
  output logic         wr_dsc_grant,
  input  logic [10:0]  wr_commit_pay,
  input  logic [8:0]   wr_commit_dsc
);

  localparam int HEADS = 4;
  localparam int BANKS = 4;

  logic [HEADS-1:0]       pay_bid;
  logic [HEADS-1:0][9:0]  pay_bid_addr;
  logic [HEADS-1:0]       pay_grant;
  logic [HEADS-1:0]       pay_empty;
  logic [HEADS-1:0]       dsc_bid;
  logic [HEADS-1:0][7:0]  dsc_bid_addr;
  logic [HEADS-1:0]       dsc_grant;
  logic [HEADS-1:0]       dsc_empty;

  logic [BANKS-1:0][4:0]  bank_req;
  logic [BANKS-1:0][4:0]  bank_grant;
  logic [BANKS-1:0]       bank_en;
  logic [BANKS-1:0][7:0]  bank_addr;
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [4:0]             dring_req;
  logic [4:0]             dring_grant;
  logic                   dring_en;
  logic [7:0]             dring_addr;
  logic [31:0]            dring_rdata;

  logic [HEADS-1:0]       pay_issued;
  logic [HEADS-1:0][1:0]  pay_issued_bank;
  logic [HEADS-1:0]       pay_read;
  logic [HEADS-1:0][1:0]  pay_read_bank;
  logic [HEADS-1:0]       dsc_issued;
  logic [HEADS-1:0]       dsc_read;

  logic [HEADS-1:0]       idle_seen;
  logic [HEADS-1:0]       idle_fresh;
  logic [HEADS-1:0]       restart_seen;
  logic [HEADS-1:0]       restart_last;
  logic                   settled;

  // request queues, one per head and port
  for (genvar head = 0; head < HEADS; head++) begin : g_queue
    ring_queue #(
      .DEPTH(PAY_CREDITS),
      .WIDTH(10)
    ) u_pay (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (head_on[head]),
      .req     (head_pay_req[head]),
      .addr    (head_pay_addr[10*head +: 10]),
      .grant   (pay_grant[head]),
      .bid     (pay_bid[head]),
      .bid_addr(pay_bid_addr[head]),
      .empty   (pay_empty[head])
    );

    ring_queue #(
      .DEPTH(DSC_CREDITS),
      .WIDTH(8)
    ) u_dsc (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (head_on[head]),
      .req     (head_dsc_req[head]),
      .addr    (head_dsc_addr[8*head +: 8]),
      .grant   (dsc_grant[head]),
      .bid     (dsc_bid[head]),
      .bid_addr(dsc_bid_addr[head]),
      .empty   (dsc_empty[head])
    );
  end

  // payload banks: requester 0 is the writer, 1 to 4 the heads
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_req[bank][0] = wr_pay_valid & (wr_pay_addr[1:0] == 2'(bank));
      for (int head = 0; head < HEADS; head++) begin
        bank_req[bank][head+1] = pay_bid[head] & (pay_bid_addr[head][1:0] == 2'(bank));
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ring_bank_arb #(
      .REQUESTERS(5)
    ) u_arb (
      .clk  (clk),
      .rst_n(rst_n),
      .req  (bank_req[bank]),
      .grant(bank_grant[bank])
    );

    sram_256x64 u_sram (
      .clk  (clk),
      .en   (bank_en[bank]),
      .we   (bank_grant[bank][0]),
      .addr (bank_addr[bank]),
      .wdata(wr_pay_data),
      .wmask({64{1'b1}}),
      .rdata(bank_rdata[bank])
    );
  end

  // address and enable in the cycle of the grant
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_en[bank]   = (bank_req[bank] != '0);
      bank_addr[bank] = {8{bank_grant[bank][0]}} & wr_pay_addr[9:2];
      for (int head = 0; head < HEADS; head++) begin
        bank_addr[bank] = bank_addr[bank] | ({8{bank_grant[bank][head+1]}} & pay_bid_addr[head][9:2]);
      end
    end
  end

  always_comb begin
    wr_pay_grant = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      wr_pay_grant = wr_pay_grant | bank_grant[bank][0];
    end
    for (int head = 0; head < HEADS; head++) begin
      pay_grant[head] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        pay_grant[head] = pay_grant[head] | bank_grant[bank][head+1];
      end
    end
  end

  // descriptor bank
  assign dring_req = {dsc_bid, wr_dsc_valid};

  ring_bank_arb #(
    .REQUESTERS(5)
  ) u_dsc_arb (
    .clk  (clk),
    .rst_n(rst_n),
    .req  (dring_req),
    .grant(dring_grant)
  );

  always_comb begin
    dring_en   = (dring_req != '0);
    dring_addr = {8{dring_grant[0]}} & wr_dsc_addr;
    for (int head = 0; head < HEADS; head++) begin
      dring_addr = dring_addr | ({8{dring_grant[head+1]}} & dsc_bid_addr[head]);
    end
  end

  assign wr_dsc_grant = dring_grant[0];
  assign dsc_grant    = dring_grant[4:1];

  sram_256x32 u_dsc_sram (
    .clk  (clk),
    .en   (dring_en),
    .we   (dring_grant[0]),
    .addr (dring_addr),
    .wdata(wr_dsc_data),
    .wmask({32{1'b1}}),
    .rdata(dring_rdata)
  );

  // read tracking: granted at edge 2, data in the wrapper after edge 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_issued <= '0;
      pay_read   <= '0;
      dsc_issued <= '0;
      dsc_read   <= '0;
    end else begin
      pay_issued <= pay_grant;
      pay_read   <= pay_issued;
      dsc_issued <= dsc_grant;
      dsc_read   <= dsc_issued;
    end
  end

  always_ff @(posedge clk) begin
    for (int head = 0; head < HEADS; head++) begin
      pay_issued_bank[head] <= pay_bid_addr[head][1:0];
      pay_read_bank[head]   <= pay_issued_bank[head];
    end
  end

  // return registers, one per head and port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pay_rvalid <= '0;
      head_dsc_rvalid <= '0;
    end else begin
      head_pay_rvalid <= pay_read;
      head_dsc_rvalid <= dsc_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int head = 0; head < HEADS; head++) begin
      if (pay_read[head]) begin
        head_pay_rdata[64*head +: 64] <= bank_rdata[pay_read_bank[head]];
      end
      if (dsc_read[head]) begin
        head_dsc_rdata[32*head +: 32] <= dring_rdata;
      end
    end
  end

  // commit pointers and head reports, registered beside the arbiters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_commit_pay <= '0;
      head_commit_dsc <= '0;
      passed_pay      <= '0;
      passed_dsc      <= '0;
      idle_seen       <= '0;
      restart_seen    <= '0;
      restart_last    <= '0;
    end else begin
      head_commit_pay <= wr_commit_pay;
      head_commit_dsc <= wr_commit_dsc;
      passed_pay      <= head_passed_pay;
      passed_dsc      <= head_passed_dsc;
      idle_seen       <= head_idle;
      restart_seen    <= head_link_restart;
      restart_last    <= restart_seen;
    end
  end

  // a head reports each restart by toggling its link_restart
  assign link_restart = (restart_seen ^ restart_last) & head_on;

  // Quiesce and each head's idle form a four-phase handshake. A head's idle
  // answers a quiesce only if it has been seen low since quiesce last fell, so
  // that an idle left over from the previous change is never taken as the answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_fresh <= '0;
    end else begin
      idle_fresh <= ~idle_seen | (idle_fresh & {HEADS{quiesce}});
    end
  end

  // top idle: every read served, the commit pointers published and every enabled
  // head idle, a head switched on only once it has loaded its pointers after reset
  assign settled = (&pay_empty) & (&dsc_empty)
                 & (pay_issued == '0) & (pay_read == '0) & (head_pay_rvalid == '0)
                 & (dsc_issued == '0) & (dsc_read == '0) & (head_dsc_rvalid == '0)
                 & (head_commit_pay == wr_commit_pay) & (head_commit_dsc == wr_commit_dsc);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_idle <= 1'b0;
    end else begin
      top_idle <= quiesce & settled & (&((idle_seen & idle_fresh) | ~head_on));
    end
  end

endmodule

module mode_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rate_lo,
  input  logic [3:0] head_en,
  input  logic       top_idle,
  output logic       quiesce,
  output logic       top_req_hi,
  output logic       top_req_lo,
  output logic [7:0] hsel,
  output logic [3:0] head_on
);

  localparam int SETTLE_CYCLES = 16;

  typedef enum logic [2:0] {
    SEQ_START,
    SEQ_RUN,
    SEQ_QUIESCE,
    SEQ_SETTLE,
    SEQ_RESUME
  } seq_state_t;

  seq_state_t state;
  logic [3:0] wait_count;
  logic       mode_lo;
  logic       rate_seen;
  logic [3:0] enable_seen;
  logic       idle_seen;
  logic       apply;

  // pin and idle synchronisers
  sync_2ff u_rate_sync (.clk(clk), .rst_n(rst_n), .d(rate_lo), .q(rate_seen));
  sync_2ff u_idle_sync (.clk(clk), .rst_n(rst_n), .d(top_idle), .q(idle_seen));

  for (genvar head = 0; head < 4; head++) begin : g_enable_sync
    sync_2ff u_sync (.clk(clk), .rst_n(rst_n), .d(head_en[head]), .q(enable_seen[head]));
  end

  // the pins are applied directly once the synchronisers hold them after reset,
  // and later only with every head and the top idle
  assign apply = ((state == SEQ_START) && (wait_count == 4'd2))
               || ((state == SEQ_QUIESCE) && idle_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= SEQ_START;
      wait_count <= '0;
      quiesce    <= 1'b0;
    end else begin
      case (state)
        SEQ_START: begin
          wait_count <= wait_count + 4'd1;
          if (apply) begin
            state <= SEQ_RUN;
          end
        end
        SEQ_RUN: begin
          if (rate_seen != mode_lo || enable_seen != head_on) begin
            quiesce <= 1'b1;
            state   <= SEQ_QUIESCE;
          end
        end
        SEQ_QUIESCE: begin
          wait_count <= '0;
          if (apply) begin
            state <= SEQ_SETTLE;
          end
        end
        SEQ_SETTLE: begin
          // a head switched on must have loaded its pointers, seen as the top's idle,
          // before quiesce falls, however long its clock and reset take to start
          if (wait_count != 4'(SETTLE_CYCLES - 1)) begin
            wait_count <= wait_count + 4'd1;
          end else if (idle_seen) begin
            quiesce <= 1'b0;
            state   <= SEQ_RESUME;
          end
        end
        SEQ_RESUME: begin
          // the idle left over from this change must be gone before the next
          if (!idle_seen) begin
            state <= SEQ_RUN;
          end
        end
        default: begin
          state <= SEQ_RUN;
        end
      endcase
    end
  end

  // all five selects and the enables seen by the top core change together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_lo    <= 1'b0;
      head_on    <= '0;
      top_req_hi <= 1'b0;
      top_req_lo <= 1'b0;
      hsel       <= '0;
    end else if (apply) begin
      mode_lo    <= rate_seen;
      head_on    <= enable_seen;
      top_req_hi <= ~rate_seen;
      top_req_lo <= rate_seen;
      for (int head = 0; head < 4; head++) begin
        hsel[2*head +: 2] <= enable_seen[head] ? (rate_seen ? 2'd2 : 2'd1) : 2'd0;
      end
    end
  end

endmodule

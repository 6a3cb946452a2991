module link_tx
  import fss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,

  // entries from link_fifo
  input  logic        fifo_valid,
  input  logic [18:0] fifo_data,
  output logic        fifo_pop,

  // console link
  output logic [15:0] lnk_data,
  output logic        lnk_valid,
  input  logic        lnk_ready,
  input  logic        lnk_ack_valid,
  input  logic        lnk_ack_nak,
  input  logic [7:0]  lnk_ack_seq
);

  // entry codes in fifo_data[18:17], as written by pkt_build
  localparam logic [1:0] ENTRY_START = 2'd1;
  localparam logic [1:0] ENTRY_END   = 2'd2;

  localparam int PACKET_WORDS = LINK_HEADER_WORDS + LINK_MAX_PAYLOAD + 2;
  localparam logic [9:0] MAX_FILL = 10'(REPLAY_WORDS - PACKET_WORDS);

  // The smallest packet of a legal tile is 18 words (a palette tile of three ring
  // words), so at most 57 packets fit the buffer. The start condition also holds
  // the count below 64, so that shorter packets cannot overrun the address table.
  localparam int SLOTS = 64;

  typedef enum logic [2:0] {
    A_IDLE,
    A_BODY,
    A_FLUSH,
    A_HEAD_LO,
    A_HEAD_HI,
    A_COMMIT
  } asm_state_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_LOAD,
    S_DATA,
    S_CRC_LO,
    S_CRC_HI
  } send_state_t;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [15:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 16; i++) begin
      c = (c >> 1) ^ ((c[0] ^ word[i]) ? 32'hEDB88320 : 32'h0);
    end
    return c;
  endfunction

  // replay buffer port
  logic        read_word;
  logic        write_word;
  logic        ram_en;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wmask;
  logic [63:0] ram_rdata;

  // write buffer, one replay word waiting for the port
  logic        wb_valid;
  logic [7:0]  wb_addr;
  logic [63:0] wb_data;
  logic [3:0]  wb_mask;
  logic        wb_free;
  logic        wb_load;
  logic [7:0]  wb_addr_next;
  logic [63:0] wb_data_next;
  logic [3:0]  wb_mask_next;

  // assembly
  asm_state_t  asm_state;
  logic [1:0]  entry_code;
  logic        is_start;
  logic        is_end;
  logic [9:0]  asm_base;
  logic [9:0]  wr_addr;
  logic [7:0]  asm_len;
  logic [47:0] acc;
  logic [2:0]  acc_mask;
  logic [15:0] head_word1;
  logic        head_dct;
  logic        end_last;
  logic [3:0]  end_index;
  logic        commit;
  logic [7:0]  seq_next;
  logic [63:0] head_words;
  logic [63:0] head_rotated;
  logic [3:0]  head_mask;
  logic        take_word;
  logic [9:0]  pkt_start [SLOTS];

  // free space
  logic [7:0]  keep_seq;
  logic [9:0]  tail;
  logic        empty;
  logic [9:0]  fill;
  logic        space_ok;

  // sender
  send_state_t snd_state;
  logic        out_take;
  logic        start_send;
  logic [9:0]  send_start;
  logic [7:0]  cur_seq;
  logic [7:0]  rd_word;
  logic        rd_busy;
  logic        second_read;
  logic        next_valid;
  logic        cur_valid;
  logic [63:0] cur_word;
  logic [1:0]  lane;
  logic [15:0] lane_word;
  logic        cur_done;
  logic        load_cur;
  logic [8:0]  out_idx;
  logic [8:0]  end_idx;
  logic [31:0] crc;
  logic        sent_done;

  // window
  logic        ack_valid_q;
  logic        ack_nak_q;
  logic [7:0]  ack_seq_q;
  logic [7:0]  base_seq;
  logic [7:0]  send_next;
  logic [7:0]  sent_hi;
  logic [7:0]  rel_seq;
  logic [7:0]  rel_sent;
  logic [7:0]  send_after;
  logic [7:0]  rel_send;
  logic        in_window;
  logic        ack_ok;
  logic        nak_ok;

  // replay buffer: reads for the sender come first, writes take the other cycles.
  // A packet starts with two reads back to back, the first in the start cycle.
  assign read_word  = start_send | (snd_state == S_LOAD && second_read)
                    | (snd_state == S_DATA && !rd_busy && !next_valid);
  assign write_word = wb_valid & ~read_word;
  assign ram_en     = read_word | write_word;
  assign ram_addr   = start_send ? send_start[9:2] : read_word ? rd_word : wb_addr;
  assign ram_wmask  = {{16{wb_mask[3]}}, {16{wb_mask[2]}}, {16{wb_mask[1]}}, {16{wb_mask[0]}}};
  assign wb_free    = ~wb_valid | write_word;

  sram_256x64 u_replay (
    .clk  (clk),
    .en   (ram_en),
    .we   (~read_word),
    .addr (ram_addr),
    .wdata(wb_data),
    .wmask(ram_wmask),
    .rdata(ram_rdata)
  );

  // entry decode
  assign entry_code = fifo_data[18:17];
  assign is_start   = entry_code == ENTRY_START;
  assign is_end     = entry_code == ENTRY_END;
  assign take_word  = asm_state == A_BODY && fifo_pop && !is_end;

  always_comb begin
    fifo_pop = 1'b0;
    case (asm_state)
      A_IDLE:  fifo_pop = fifo_valid & (~is_start | (space_ok & ~commit));
      A_BODY:  fifo_pop = fifo_valid & (is_end | (wr_addr[1:0] != 2'd3) | wb_free);
      default: fifo_pop = 1'b0;
    endcase
  end

  // header, rotated to the lane where the packet starts
  assign head_words = {
    12'd0, end_index,
    8'd0, asm_len,
    head_word1,
    seq_next, 1'b0, head_dct, end_index == 4'd0, end_last, 4'd0
  };

  always_comb begin
    case (asm_base[1:0])
      2'd0:    head_rotated = head_words;
      2'd1:    head_rotated = {head_words[47:0], head_words[63:48]};
      2'd2:    head_rotated = {head_words[31:0], head_words[63:32]};
      default: head_rotated = {head_words[15:0], head_words[63:16]};
    endcase
  end

  assign head_mask = 4'b1111 << asm_base[1:0];

  // write buffer loads
  always_comb begin
    wb_load      = 1'b0;
    wb_addr_next = wr_addr[9:2];
    wb_data_next = {fifo_data[15:0], acc};
    wb_mask_next = {1'b1, acc_mask};
    case (asm_state)
      A_BODY: begin
        wb_load = take_word & (wr_addr[1:0] == 2'd3);
      end
      A_FLUSH: begin
        wb_load      = wb_free & (acc_mask != 3'd0);
        wb_data_next = {16'd0, acc};
        wb_mask_next = {1'b0, acc_mask};
      end
      A_HEAD_LO: begin
        wb_load      = wb_free;
        wb_addr_next = asm_base[9:2];
        wb_data_next = head_rotated;
        wb_mask_next = head_mask;
      end
      A_HEAD_HI: begin
        wb_load      = wb_free;
        wb_addr_next = asm_base[9:2] + 8'd1;
        wb_data_next = head_rotated;
        wb_mask_next = ~head_mask;
      end
      default: wb_load = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (wb_load) begin
      wb_addr <= wb_addr_next;
      wb_data <= wb_data_next;
      wb_mask <= wb_mask_next;
    end
  end

  // assembly of one packet from the link FIFO. It shares the FIFO's reset, so a
  // reset of either side clears it in the same instant as the FIFO pointers.
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      wb_valid  <= 1'b0;
      asm_state <= A_IDLE;
      acc_mask  <= 3'd0;
    end else begin
      if (wb_load) begin
        wb_valid <= 1'b1;
      end else if (write_word) begin
        wb_valid <= 1'b0;
      end

      case (asm_state)
        A_IDLE: begin
          if (fifo_pop && is_start) begin
            asm_state <= A_BODY;
            acc_mask  <= 3'd0;
          end
        end
        A_BODY: begin
          if (fifo_pop && is_end) begin
            asm_state <= A_FLUSH;
          end else if (take_word) begin
            case (wr_addr[1:0])
              2'd0:    acc_mask <= acc_mask | 3'b001;
              2'd1:    acc_mask <= acc_mask | 3'b010;
              2'd2:    acc_mask <= acc_mask | 3'b100;
              default: acc_mask <= 3'd0;
            endcase
          end
        end
        A_FLUSH: begin
          if (acc_mask == 3'd0 || wb_free) begin
            asm_state <= A_HEAD_LO;
          end
        end
        A_HEAD_LO: begin
          if (wb_free && asm_base[1:0] != 2'd0) begin
            asm_state <= A_HEAD_HI;
          end else if (wb_free) begin
            asm_state <= A_COMMIT;
          end
        end
        A_HEAD_HI: begin
          if (wb_free) begin
            asm_state <= A_COMMIT;
          end
        end
        default: begin
          if (!wb_valid) begin
            asm_state <= A_IDLE;
          end
        end
      endcase
    end
  end

  // A whole packet enters the link reset domain through one flag, so a FIFO reset
  // at this edge either takes the packet or drops it, never part of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit   <= 1'b0;
      asm_base <= 10'd0;
      seq_next <= 8'd0;
    end else begin
      commit <= asm_state == A_COMMIT && !wb_valid;
      if (commit) begin
        seq_next <= seq_next + 8'd1;
        asm_base <= asm_base + 10'(asm_len) + 10'd6;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (asm_state == A_IDLE && fifo_pop && is_start) begin
      head_word1 <= fifo_data[15:0];
      head_dct   <= fifo_data[16];
      wr_addr    <= asm_base + 10'd4;
      asm_len    <= 8'd0;
    end else if (take_word) begin
      wr_addr <= wr_addr + 10'd1;
      asm_len <= asm_len + 8'd1;
      case (wr_addr[1:0])
        2'd0:    acc[15:0]  <= fifo_data[15:0];
        2'd1:    acc[31:16] <= fifo_data[15:0];
        2'd2:    acc[47:32] <= fifo_data[15:0];
        default: ;
      endcase
    end
    if (asm_state == A_BODY && fifo_pop && is_end) begin
      end_last  <= fifo_data[16];
      end_index <= fifo_data[3:0];
    end
    if (commit) begin
      pkt_start[seq_next[5:0]] <= asm_base;
    end
  end

  // free space from the oldest packet still needed to the packet being assembled
  assign fill     = asm_base - tail;
  assign space_ok = empty | ((fill != 10'd0) & (fill <= MAX_FILL) & (8'(seq_next - keep_seq) < 8'(SLOTS)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_seq <= 8'd0;
      tail     <= 10'd0;
      empty    <= 1'b1;
    end else begin
      // a packet on the pins stays until its last word is out, even when answered
      if (snd_state != S_IDLE && 8'(cur_seq - keep_seq) < 8'(base_seq - keep_seq)) begin
        keep_seq <= cur_seq;
      end else begin
        keep_seq <= base_seq;
      end
      tail  <= pkt_start[keep_seq[5:0]];
      empty <= keep_seq == seq_next;
    end
  end

  // answers
  assign rel_seq    = ack_seq_q - base_seq;
  assign rel_sent   = sent_hi - base_seq;
  assign in_window  = ack_valid_q & (rel_seq < rel_sent);
  assign ack_ok     = in_window & ~ack_nak_q;
  assign nak_ok     = in_window & ack_nak_q;
  assign send_after = send_next + 8'(start_send);
  assign rel_send   = send_after - base_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
      ack_nak_q   <= 1'b0;
      ack_seq_q   <= 8'd0;
      base_seq    <= 8'd0;
      send_next   <= 8'd0;
      sent_hi     <= 8'd0;
    end else begin
      ack_valid_q <= lnk_ack_valid;
      ack_nak_q   <= lnk_ack_nak;
      ack_seq_q   <= lnk_ack_seq;

      if (nak_ok) begin
        base_seq  <= ack_seq_q;
        send_next <= ack_seq_q;
      end else if (ack_ok) begin
        base_seq <= ack_seq_q + 8'd1;
        if (rel_send <= rel_seq) begin
          send_next <= ack_seq_q + 8'd1;
        end else begin
          send_next <= send_after;
        end
      end else begin
        send_next <= send_after;
      end

      if (sent_done && cur_seq == sent_hi) begin
        sent_hi <= sent_hi + 8'd1;
      end
    end
  end

  // sender
  assign out_take   = ~lnk_valid | lnk_ready;
  // A packet starts only with the pins free, so that a nak that comes while the last
  // word of the packet before waits still chooses what follows it.
  assign start_send = snd_state == S_IDLE && send_next != seq_next && out_take;
  assign send_start = pkt_start[send_next[5:0]];
  assign lane_word  = cur_word[16*lane +: 16];
  assign cur_done   = snd_state == S_DATA && out_take && lane == 2'd3;
  assign load_cur   = next_valid & (~cur_valid | cur_done);
  assign sent_done  = snd_state == S_CRC_HI && out_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snd_state  <= S_IDLE;
      cur_seq    <= 8'd0;
      rd_word    <= 8'd0;
      rd_busy    <= 1'b0;
      second_read <= 1'b0;
      next_valid <= 1'b0;
      cur_valid  <= 1'b0;
      lane       <= 2'd0;
      out_idx    <= 9'd0;
      end_idx    <= 9'd4;
      lnk_valid  <= 1'b0;
    end else begin
      rd_busy     <= read_word;
      second_read <= start_send;

      if (start_send) begin
        next_valid <= 1'b0;
      end else if (rd_busy) begin
        next_valid <= 1'b1;
      end else if (load_cur) begin
        next_valid <= 1'b0;
      end

      if (start_send) begin
        cur_valid <= 1'b0;
      end else if (load_cur) begin
        cur_valid <= 1'b1;
      end else if (cur_done) begin
        cur_valid <= 1'b0;
      end

      if (start_send) begin
        rd_word <= send_start[9:2] + 8'd1;
      end else if (read_word) begin
        rd_word <= rd_word + 8'd1;
      end

      if (out_take) begin
        lnk_valid <= snd_state == S_DATA || snd_state == S_CRC_LO || snd_state == S_CRC_HI;
      end

      case (snd_state)
        S_IDLE: begin
          if (start_send) begin
            snd_state <= S_LOAD;
            cur_seq   <= send_next;
            lane      <= send_start[1:0];
            out_idx   <= 9'd0;
          end
        end
        S_LOAD: begin
          if (cur_valid && next_valid) begin
            snd_state <= S_DATA;
          end
        end
        S_DATA: begin
          if (out_take) begin
            lane    <= lane + 2'd1;
            out_idx <= out_idx + 9'd1;
            if (out_idx == 9'd2) begin
              end_idx <= lane_word[8:0] + 9'd3;
            end
            if (out_idx == end_idx) begin
              snd_state <= S_CRC_LO;
            end
          end
        end
        S_CRC_LO: begin
          if (out_take) begin
            snd_state <= S_CRC_HI;
          end
        end
        default: begin
          if (out_take) begin
            snd_state <= S_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_cur) begin
      cur_word <= ram_rdata;
    end
    if (start_send) begin
      crc <= 32'hFFFF_FFFF;
    end else if (snd_state == S_DATA && out_take) begin
      crc <= crc_step(crc, lane_word);
    end
    if (out_take) begin
      case (snd_state)
        S_CRC_LO: lnk_data <= ~crc[15:0];
        S_CRC_HI: lnk_data <= ~crc[31:16];
        default:  lnk_data <= lane_word;
      endcase
    end
  end

  // The checks start at the first reset, because the state before it is arbitrary.
  // A 2-state variable starts at 0 in simulation, and synthesis drops it with the checks.
  bit checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end else begin
      checking <= checking;
    end
  end

  // the prefetch keeps the current word filled while a packet is on the pins
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (snd_state != S_DATA || cur_valid);
      assert (snd_state != S_IDLE || !rd_busy);
    end
  end

endmodule

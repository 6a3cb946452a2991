module ring_writer
  import fss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         quiesce,
  input  logic [3:0]   head_on,

  // payload words from the coder
  input  logic         out_valid,
  input  logic [63:0]  out_data,
  input  logic         out_last,
  output logic         out_ready,

  // oldest coded tile
  input  logic         coded_kind,
  input  logic [5:0]   coded_x,
  input  logic [5:0]   coded_y,
  input  logic [3:0]   coded_step,
  output logic         coded_commit,

  // configuration descriptors in stream order
  input  logic         desc_push,
  input  logic [31:0]  desc_data,
  input  logic [2:0]   desc_tag,
  output logic         desc_room,

  // head copies for a joining head
  input  logic [95:0]  windows,
  input  logic [15:0]  rate_steps,
  output logic [3:0]   join_head,

  // free space
  input  logic         pay_room,
  input  logic         dsc_room,

  // ring arbiter
  output logic         wr_pay_valid,
  output logic [9:0]   wr_pay_addr,
  output logic [63:0]  wr_pay_data,
  input  logic         wr_pay_grant,
  output logic         wr_dsc_valid,
  output logic [7:0]   wr_dsc_addr,
  output logic [31:0]  wr_dsc_data,
  input  logic         wr_dsc_grant,

  // pointers
  output logic [10:0]  write_pay,
  output logic [10:0]  commit_pay,
  output logic [8:0]   commit_dsc
);

  logic [1:0][63:0] word;
  logic [1:0]       word_last;
  logic [1:0]       word_count;
  logic             word_push;
  logic             word_pop;
  logic             word_write;
  logic             word_read;
  logic [9:0]       tile_words;
  logic [9:0]       done_words;
  logic             tile_ready;

  logic [1:0][31:0] desc_entry;
  logic [1:0][2:0]  desc_entry_tag;
  logic [1:0]       desc_count;
  logic             desc_due;
  logic             desc_pop;
  logic             desc_write;
  logic             desc_read;
  logic [2:0]       tiles_committed;

  logic [3:0]       head_seen;
  logic [3:0]       join_pending;
  logic [1:0]       join_pick;
  logic             join_waiting;
  logic             commit_join;
  logic             commit_desc;
  logic             commit_tile;

  // two-word buffer, so that out_ready comes from a register and a grant moves only a pointer
  assign out_ready = ~word_count[1];
  assign word_push = out_valid & out_ready;
  assign word_pop  = wr_pay_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      word_write <= 1'b0;
      word_read  <= 1'b0;
    end else begin
      word_count <= word_count + 2'(word_push) - 2'(word_pop);
      word_write <= word_write ^ word_push;
      word_read  <= word_read ^ word_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (word_push) begin
      word[word_write]      <= out_data;
      word_last[word_write] <= out_last;
    end
  end

  // payload writes run ahead of the descriptor, but a tile's last word waits for the one before
  assign wr_pay_valid = (word_count != '0) & pay_room & ~(word_last[word_read] & tile_ready);
  assign wr_pay_addr  = write_pay[9:0];
  assign wr_pay_data  = word[word_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pay  <= '0;
      tile_words <= '0;
      done_words <= '0;
      tile_ready <= 1'b0;
    end else begin
      if (wr_pay_grant) begin
        write_pay <= write_pay + 11'd1;
        if (word_last[word_read]) begin
          tile_words <= '0;
          done_words <= tile_words + 10'd1;
        end else begin
          tile_words <= tile_words + 10'd1;
        end
      end
      if (wr_pay_grant && word_last[word_read]) begin
        tile_ready <= 1'b1;
      end else if (commit_tile) begin
        tile_ready <= 1'b0;
      end
    end
  end

  // configuration descriptors wait for the tiles that came before them
  assign desc_room = ~desc_count[1];
  assign desc_due  = (desc_count != '0) & (desc_entry_tag[desc_read] == tiles_committed);
  assign desc_pop  = commit_desc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count <= '0;
      desc_write <= 1'b0;
      desc_read  <= 1'b0;
    end else begin
      desc_count <= desc_count + 2'(desc_push) - 2'(desc_pop);
      desc_write <= desc_write ^ desc_push;
      desc_read  <= desc_read ^ desc_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_entry[desc_write]     <= desc_data;
      desc_entry_tag[desc_write] <= desc_tag;
    end
  end

  // a head switched on during a change gets its configuration before any other descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_seen    <= '0;
      join_pending <= '0;
    end else begin
      head_seen    <= head_on;
      join_pending <= ((join_pending & ~(commit_join ? (4'd1 << join_pick) : 4'd0)) | join_head) & head_on;
    end
  end

  assign join_head = head_on & ~head_seen & {4{quiesce}};
  assign join_waiting  = (join_pending != '0);

  always_comb begin
    join_pick = 2'd0;
    for (int head = 3; head >= 0; head--) begin
      if (join_pending[head]) begin
        join_pick = 2'(head);
      end
    end
  end

  // descriptor write and commit in one grant, never while quiesced
  assign wr_dsc_valid = (join_waiting | desc_due | tile_ready) & ~quiesce & dsc_room;
  assign wr_dsc_addr  = commit_dsc[7:0];

  always_comb begin
    if (join_waiting) begin
      wr_dsc_data = {KIND_CONFIG, join_pick, windows[24*join_pick +: 24], rate_steps[4*join_pick +: 4]};
    end else if (desc_due) begin
      wr_dsc_data = desc_entry[desc_read];
    end else begin
      wr_dsc_data = {1'b0, coded_kind, coded_x, coded_y, coded_step, 4'd0, done_words};
    end
  end

  assign commit_join  = wr_dsc_grant & join_waiting;
  assign commit_desc  = wr_dsc_grant & ~join_waiting & desc_due;
  assign commit_tile  = wr_dsc_grant & ~join_waiting & ~desc_due;
  assign coded_commit = commit_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_dsc      <= '0;
      commit_pay      <= '0;
      tiles_committed <= '0;
    end else begin
      if (wr_dsc_grant) begin
        commit_dsc <= commit_dsc + 9'd1;
      end
      if (commit_tile) begin
        commit_pay      <= commit_pay + {1'b0, done_words};
        tiles_committed <= tiles_committed + 3'd1;
      end
    end
  end

endmodule

module tile_coder
  import fss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tb_wr_en,
  input  logic        tb_wr_half,
  input  logic [8:0]  tb_wr_beat,
  input  logic [47:0] tb_wr_data,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_half,
  input  logic        job_palette,
  input  logic [95:0] job_colours,
  input  logic [1:0]  job_colour_count,
  input  logic [3:0]  job_step,

  output logic        half_free,
  output logic        half_free_index,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last
);

  // rows of samples buffered ahead of the transform; a row reaches the
  // transform five edges after its first read, and three rows would then
  // stall the reads while the transform works through a block's columns
  localparam int ROWS = 4;

  typedef struct packed {
    logic       valid;
    logic       part;
    logic [1:0] channel;
    logic [3:0] step;
    logic       last;
  } read_tag_t;

  typedef struct packed {
    logic       valid;
    logic       part;
    logic [3:0] step;
    logic       last;
  } row_tag_t;

  // current job
  logic        busy;
  logic        job_take;
  logic        cur_half;
  logic        cur_palette;
  logic [95:0] cur_colours;
  logic [1:0]  cur_count;
  logic [3:0]  cur_step;
  logic        pal_started;
  logic        pal_go;

  // transform reads: block, channel, row, half-row
  logic [3:0]  rd_block;
  logic [1:0]  rd_channel;
  logic [2:0]  rd_row;
  logic        rd_part;
  logic        dct_issue;
  logic        dct_done;
  logic [2:0]  reserved;
  read_tag_t   tag_q1;
  read_tag_t   tag_q2;
  row_tag_t    tag_q3;

  // tile buffer
  logic [1:0]  rd_en;
  logic [7:0]  rd_addr;
  logic [95:0] rd_data;
  logic [35:0] samples;

  // row buffer
  logic [35:0] row_lo [ROWS];
  logic [35:0] row_hi [ROWS];
  logic [3:0]  row_step [ROWS];
  logic        row_last [ROWS];
  logic [1:0]  wr_ptr;
  logic [1:0]  rd_ptr;
  logic        row_push;
  logic        row_take;

  // transform and quantisation
  logic        coef_valid;
  logic [79:0] coef_level;
  logic [2:0]  coef_col;
  logic        coef_last;
  logic        coef_take;
  logic        dct_idle;
  logic        rl_idle;

  // palette
  logic [1:0]  pal_rd_en;
  logic [7:0]  pal_rd_addr;
  logic        pal_rd_done;
  logic        pal_fetching;
  logic        pal_valid;
  logic [63:0] pal_sym;
  logic [3:0]  pal_mask;
  logic        pal_end;
  logic        pal_take;
  logic        pal_idle;

  // jobs
  assign job_ready = !busy;
  assign job_take  = job_valid && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      cur_palette <= 1'b0;
      cur_half    <= 1'b0;
      pal_started <= 1'b0;
    end else begin
      if (job_take) begin
        busy        <= 1'b1;
        cur_palette <= job_palette;
        cur_half    <= job_half;
      end else if (dct_done || pal_rd_done) begin
        busy <= 1'b0;
      end
      if (pal_go) begin
        pal_started <= 1'b1;
      end else if (pal_rd_done) begin
        pal_started <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      cur_colours <= job_colours;
      cur_count   <= job_colour_count;
      cur_step    <= job_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_free       <= 1'b0;
      half_free_index <= 1'b0;
    end else begin
      half_free <= dct_done || pal_rd_done;
      if (dct_done || pal_rd_done) begin
        half_free_index <= cur_half;
      end
    end
  end

  // a palette tile starts once every transform symbol has reached the packer
  assign pal_go = busy && cur_palette && !pal_started && pal_idle && dct_idle && rl_idle &&
                  reserved == 3'd0 && !tag_q1.valid && !tag_q2.valid && !tag_q3.valid;

  // transform reads, one half-row of four pixels a cycle
  assign dct_issue = busy && !cur_palette && !pal_fetching &&
                     (rd_part || reserved != 3'(ROWS));
  assign dct_done  = dct_issue && rd_block == 4'd15 && rd_channel == 2'd2 &&
                     rd_row == 3'd7 && rd_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_block   <= '0;
      rd_channel <= '0;
      rd_row     <= '0;
      rd_part    <= 1'b0;
      reserved   <= '0;
      tag_q1     <= '0;
      tag_q2     <= '0;
      tag_q3     <= '0;
    end else begin
      if (dct_issue) begin
        rd_part <= !rd_part;
        if (rd_part) begin
          rd_row <= rd_row + 3'd1;
          if (rd_row == 3'd7) begin
            if (rd_channel == 2'd2) begin
              rd_channel <= '0;
              rd_block   <= rd_block + 4'd1;
            end else begin
              rd_channel <= rd_channel + 2'd1;
            end
          end
        end
      end
      reserved <= reserved + 3'(dct_issue && !rd_part) - 3'(row_take);
      tag_q1 <= '{valid: dct_issue, part: rd_part, channel: rd_channel, step: cur_step,
                  last: rd_block == 4'd15 && rd_channel == 2'd2};
      tag_q2 <= tag_q1;
      tag_q3 <= '{valid: tag_q2.valid, part: tag_q2.part, step: tag_q2.step, last: tag_q2.last};
    end
  end

  // the palette coder reads only during a palette job, so the job kind and not
  // the issue decision selects the address
  assign rd_en   = {2{dct_issue}} | pal_rd_en;
  assign rd_addr = cur_palette ? pal_rd_addr : {rd_block[3:2], rd_row, rd_block[1:0], rd_part};

  tile_buf u_tile_buf (
    .clk    (clk),
    .rst_n  (rst_n),
    .wr_en  (tb_wr_en),
    .wr_half(tb_wr_half),
    .wr_beat(tb_wr_beat),
    .wr_data(tb_wr_data),
    .rd_en  (rd_en),
    .rd_half(cur_half),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  for (genvar p = 0; p < 4; p++) begin : g_pixel
    ycocg u_ycocg (
      .clk    (clk),
      .load   (tag_q2.valid),
      .pixel  (rd_data[24*p +: 24]),
      .channel(tag_q2.channel),
      .sample (samples[9*p +: 9])
    );
  end

  // row buffer
  assign row_push = tag_q3.valid && tag_q3.part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      if (row_push) begin
        wr_ptr <= wr_ptr == 2'(ROWS - 1) ? 2'd0 : wr_ptr + 2'd1;
      end
      if (row_take) begin
        rd_ptr <= rd_ptr == 2'(ROWS - 1) ? 2'd0 : rd_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_q3.valid) begin
      if (tag_q3.part) begin
        row_hi[wr_ptr]   <= samples;
        row_step[wr_ptr] <= tag_q3.step;
        row_last[wr_ptr] <= tag_q3.last;
      end else begin
        row_lo[wr_ptr] <= samples;
      end
    end
  end

  dct u_dct (
    .clk       (clk),
    .rst_n     (rst_n),
    .row_push  (row_push),
    .row_data  ({row_hi[rd_ptr], row_lo[rd_ptr]}),
    .row_step  (row_step[rd_ptr]),
    .row_last  (row_last[rd_ptr]),
    .row_take  (row_take),
    .coef_valid(coef_valid),
    .coef_level(coef_level),
    .coef_col  (coef_col),
    .coef_last (coef_last),
    .coef_take (coef_take),
    .idle      (dct_idle)
  );

  pal_coder u_pal_coder (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (pal_go),
    .colours     (cur_colours),
    .colour_count(cur_count),
    .rd_en       (pal_rd_en),
    .rd_addr     (pal_rd_addr),
    .rd_done     (pal_rd_done),
    .rd_data     (rd_data),
    .fetching    (pal_fetching),
    .sym_valid   (pal_valid),
    .sym         (pal_sym),
    .sym_mask    (pal_mask),
    .sym_end     (pal_end),
    .sym_take    (pal_take),
    .idle        (pal_idle)
  );

  rl_coder u_rl_coder (
    .clk      (clk),
    .rst_n    (rst_n),
    .lvl_valid(coef_valid),
    .lvl      (coef_level),
    .lvl_col  (coef_col),
    .lvl_last (coef_last),
    .lvl_take (coef_take),
    .pal_start(pal_go),
    .pal_valid(pal_valid),
    .pal_sym  (pal_sym),
    .pal_mask (pal_mask),
    .pal_end  (pal_end),
    .pal_take (pal_take),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data),
    .out_last (out_last),
    .idle     (rl_idle)
  );

endmodule

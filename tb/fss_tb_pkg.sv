package fss_tb_pkg;

  // crc-32 of ieee 802.3, reflected, one link word low byte first
  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [15:0] word);
    crc = crc ^ {16'd0, word};
    for (int bit_index = 0; bit_index < 16; bit_index++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic int unsigned xorshift(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // serial distance of sequence numbers, modulo 256
  function automatic int seq_ahead(logic [7:0] seq, logic [7:0] base);
    logic [7:0] distance;
    distance = seq - base;
    return int'(distance);
  endfunction

  // failures from any module of the bench
  int fail_count = 0;

  // the run stops at the end of this time step, so only the first few of a burst are printed
  function automatic void bench_fail(string message);
    if (fail_count < 4)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    fail_count++;
    $finish;
  endfunction

  // clock mux monitors, filled by the bound checkers
  localparam int MUX_MAX = 8;
  bit  mux_armed = 0;
  int  mux_count = 0;
  string mux_name [MUX_MAX];
  real mux_last_rise [MUX_MAX] = '{default: 0};
  real mux_period [MUX_MAX] = '{default: 0};
  longint mux_edges [MUX_MAX] = '{default: 0};
  real mux_shortest [MUX_MAX];

  // ring port monitors, one a head, filled by the bound monitors; port 0 is payload, 1 descriptor
  int     ring_watched = 0;
  longint ring_reads [4][2];
  int     ring_latency_min [4][2];
  int     ring_latency_max [4][2];
  int     ring_held_max [4][2];

  // the latest reset assertion, so that no check races the pin in its own time step
  real reset_fall_ns = 0.0;
  real reset_rise_ns = 0.0;

  // link partner settings, one entry a head
  localparam int COMPARE_EXACT   = 1;
  localparam int COMPARE_LIBRARY = 2;
  bit  link_armed = 0;
  int  link_compare = 0;
  real prefix_end_ns = 1.0e18;
  int  link_stall_permille [4] = '{default: 0};
  int  link_stall_longest [4] = '{1, 1, 1, 1};
  bit  link_stall [4] = '{default: 0};
  int  link_ack_delay_max [4] = '{default: 0};
  int  link_nak_permille [4] = '{default: 0};
  int  link_renak_permille [4] = '{default: 0};
  int  link_stray_permille [4] = '{default: 0};
  int  link_skip_permille [4] = '{default: 0};
  int  link_disturb [4] = '{default: 0};
  bit  link_hold_acks [4] = '{default: 0};
  bit  link_resend_request [4] = '{default: 0};
  real link_window_change_ns [4] = '{-1.0, -1.0, -1.0, -1.0};

  // link partner results
  int     link_packets [4] = '{default: 0};
  real    link_last_word_ns [4] = '{default: 0};
  longint link_last_tile_cycle [4] = '{default: 0};
  bit     link_finished [4] = '{default: 0};
  int     link_frame [4] = '{default: -1};

  // frame starts at the tile input
  real frame_start_ns [$];

  function automatic int frames_started_before(real when);
    int count;
    count = 0;
    foreach (frame_start_ns[index])
      if (frame_start_ns[index] < when)
        count++;
    return count;
  endfunction

endpackage

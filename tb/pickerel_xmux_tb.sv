module pickerel_xmux_tb;

  import xmux_model::*;

  logic        core_clk;
  logic [2:0]  fwd_clk;
  logic        bx_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic [15:0] lane_data [LANES];
  logic        lane_frame [LANES];
  wire  [63:0] sec_data [SECTORS];
  wire         sec_valid [SECTORS];
  logic [71:0] ro_in_data;
  logic        ro_in_valid;
  wire  [71:0] ro_out_data;
  wire         ro_out_valid;

  pickerel_xmux dut (
    .core_clk     (core_clk),
    .fwd_clk0     (fwd_clk[0]),
    .fwd_clk1     (fwd_clk[1]),
    .fwd_clk2     (fwd_clk[2]),
    .bx_clk       (bx_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lane0_data   (lane_data[0]),
    .lane0_frame  (lane_frame[0]),
    .lane1_data   (lane_data[1]),
    .lane1_frame  (lane_frame[1]),
    .lane2_data   (lane_data[2]),
    .lane2_frame  (lane_frame[2]),
    .lane3_data   (lane_data[3]),
    .lane3_frame  (lane_frame[3]),
    .lane4_data   (lane_data[4]),
    .lane4_frame  (lane_frame[4]),
    .lane5_data   (lane_data[5]),
    .lane5_frame  (lane_frame[5]),
    .lane6_data   (lane_data[6]),
    .lane6_frame  (lane_frame[6]),
    .lane7_data   (lane_data[7]),
    .lane7_frame  (lane_frame[7]),
    .lane8_data   (lane_data[8]),
    .lane8_frame  (lane_frame[8]),
    .lane9_data   (lane_data[9]),
    .lane9_frame  (lane_frame[9]),
    .lane10_data  (lane_data[10]),
    .lane10_frame (lane_frame[10]),
    .lane11_data  (lane_data[11]),
    .lane11_frame (lane_frame[11]),
    .sec0_data    (sec_data[0]),
    .sec0_valid   (sec_valid[0]),
    .sec1_data    (sec_data[1]),
    .sec1_valid   (sec_valid[1]),
    .sec2_data    (sec_data[2]),
    .sec2_valid   (sec_valid[2]),
    .sec3_data    (sec_data[3]),
    .sec3_valid   (sec_valid[3]),
    .sec4_data    (sec_data[4]),
    .sec4_valid   (sec_valid[4]),
    .sec5_data    (sec_data[5]),
    .sec5_valid   (sec_valid[5]),
    .ro_in_data   (ro_in_data),
    .ro_in_valid  (ro_in_valid),
    .ro_out_data  (ro_out_data),
    .ro_out_valid (ro_out_valid)
  );

  xmux_reference model;
  prng           random;

  string  test_name;
  int     seed;
  real    period_ns;
  longint core_ps;
  longint fwd_ps;
  longint bx_ps;
  longint slot_ps;
  longint core_first_ps;
  longint fwd_phase_ps [3];
  bit     phase_changed [3];
  bit     fwd_stopped [3];
  longint cycle;
  longint bx_cycle;
  longint limit_ps;

  bit [31:0] schedule [longint];
  bit [16:0] beat_override [longint];
  longint    edge_time [longint];
  bit        dead [LANES];
  longint    shift_from [LANES];
  longint    gain_from [LANES];
  int        skew_beats [LANES];
  bit [72:0] ro_history [longint];

  bit        monitor_on;
  int        bench_errors;
  int        passthru_checked;
  bit [11:0] present_lanes;
  int        figure_lines [$];
  string     figure_text [$];

  // bench-side copy of the configuration, for the generators
  bit [7:0]  bench_geometry [LANES][16];
  int        bench_delay [SECTORS];

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic delay_until(longint t);
    longint d;
    d = t - now_ps();
    if (d > 0)
      #(real'(d) / 1000.0);
  endtask

  function automatic int slot_now();
    return int'(now_ps() / slot_ps);
  endfunction

  task automatic wait_slot(int n);
    delay_until(longint'(n) * slot_ps + 1000);
  endtask

  function automatic void error(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("BENCH ERROR at %0d ps: %s", now_ps(), text);
  endfunction

  function automatic void figure(string name, longint value);
    figure_text.push_back($sformatf("FIGURE %s %0d", name, value));
  endfunction

  function automatic longint lane_key(int lane, longint index);
    return (longint'(lane) << 40) + index;
  endfunction

  // stimulus: one word per lane per crossing slot

  function automatic void put(int lane, int slot, bit [31:0] word);
    if (slot <= slot_now() + 1)
      error($sformatf("word for lane %0d slot %0d scheduled too late", lane, slot));
    schedule[lane_key(lane, slot)] = word;
  endfunction

  function automatic bit [16:0] beat_for(int lane, longint beat_index);
    longint normal;
    int slot;
    bit [31:0] word;
    if (dead[lane])
      return 17'h0;
    if (beat_override.exists(lane_key(lane, beat_index)))
      return beat_override[lane_key(lane, beat_index)];
    normal = beat_index - skew_beats[lane];
    if (shift_from[lane] >= 0 && beat_index >= shift_from[lane])
      normal = beat_index + 1;
    if (gain_from[lane] >= 0 && beat_index >= gain_from[lane])
      normal = beat_index - 1;
    slot = int'(normal >> 1);
    if (schedule.exists(lane_key(lane, slot)))
      word = schedule[lane_key(lane, slot)];
    else
      word = idle_word(slot);
    return normal[0] ? {1'b0, word[15:0]} : {1'b1, word[31:16]};
  endfunction

  function automatic longint edge_index(longint t);
    return 2 * (t / slot_ps) + ((t % slot_ps) >= fwd_ps ? 1 : 0);
  endfunction

  // clocks

  task automatic core_clock();
    longint t;
    t = core_first_ps;
    forever begin
      delay_until(t);
      cycle = cycle + 1;
      core_clk = 1'b1;
      delay_until(t + core_ps / 2);
      core_clk = 1'b0;
      t = t + core_ps;
    end
  endtask

  // lane data change half a period away from the rising edge that samples them
  task automatic fwd_clock(int q);
    longint rise;
    longint next;
    longint j;
    rise = fwd_phase_ps[q];
    forever begin
      delay_until(rise);
      fwd_clk[q] = 1'b1;
      edge_time[lane_key(q, edge_index(rise))] = rise;
      delay_until(rise + fwd_ps / 2);
      fwd_clk[q] = 1'b0;
      next = rise + fwd_ps;
      if (fwd_stopped[q]) begin
        wait (!fwd_stopped[q]);
        phase_changed[q] = 1;
      end
      if (phase_changed[q]) begin
        next = now_ps() + fwd_ps / 2;
        next = next + ((fwd_phase_ps[q] - next) % fwd_ps + fwd_ps) % fwd_ps;
        phase_changed[q] = 0;
      end
      j = edge_index(next);
      for (int l = 4 * q; l < 4 * q + 4; l++) begin
        bit [16:0] b;
        b = beat_for(l, j);
        lane_frame[l] = b[16];
        lane_data[l] = b[15:0];
        model.record_beat(l, j, b[16], b[15:0]);
      end
      rise = next;
    end
  endtask

  // readout bus: inputs change 11 ns after the edge, outputs read at the falling edge
  task automatic bx_clock();
    longint t;
    bit [72:0] value;
    t = bx_ps / 2;
    forever begin
      delay_until(t);
      bx_cycle = bx_cycle + 1;
      bx_clk = 1'b1;
      delay_until(t + 11000);
      value = {random.next(), random.next(), random.next()};
      {ro_in_valid, ro_in_data} = value;
      ro_history[bx_cycle] = value;
      delay_until(t + bx_ps / 2);
      bx_clk = 1'b0;
      if (ro_history.exists(bx_cycle - 3)) begin
        if ({ro_out_valid, ro_out_data} !== ro_history[bx_cycle - 3])
          error($sformatf("readout bus cycle %0d: %h, expected %h", bx_cycle, {ro_out_valid, ro_out_data},
                          ro_history[bx_cycle - 3]));
        passthru_checked++;
        ro_history.delete(bx_cycle - 3);
      end
      t = t + bx_ps;
    end
  endtask

  // sector outputs, read in the middle of each core cycle

  always @(negedge core_clk) begin
    if (monitor_on) begin
      for (int s = 0; s < SECTORS; s++) begin
        if (rst_n !== 1'b1) begin
          if (sec_valid[s] !== 1'b0)
            error($sformatf("sec%0d_valid is %b during reset", s, sec_valid[s]));
        end else if ($isunknown(sec_valid[s]))
          error($sformatf("sec%0d_valid unknown in cycle %0d", s, cycle));
        else if (sec_valid[s]) begin
          if ($isunknown(sec_data[s]))
            error($sformatf("sec%0d_data unknown in cycle %0d", s, cycle));
          else
            model.observe_beat(cycle, now_ps(), s, sec_data[s]);
        end
      end
    end
  end

  // reset and alignment

  task automatic pulse_reset(longint length_ps);
    model.add_event(EV_RESET, now_ps(), 0, 0, 12'h0);
    rst_n = 1'b0;
    delay_until(now_ps() + length_ps);
    rst_n = 1'b1;
  endtask

  // the block drains 128 cycles (about 52 crossings) and aligns within about ten more; lanes stay
  // idle meanwhile
  task automatic await_alignment();
    int a;
    bench_geometry_reset();
    a = slot_now() + 72;
    model.add_event(EV_ALIGN, 0, a, a, present_lanes);
    wait_slot(a);
  endtask

  function automatic void bench_geometry_reset();
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 16; p++)
        bench_geometry[l][p] = 8'h00;
    for (int s = 0; s < SECTORS; s++)
      bench_delay[s] = 0;
  endfunction

  function automatic int present_lane(int k);
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++)
      if (present_lanes[l])
        count++;
    k = k % count;
    for (int l = 0; l < LANES; l++)
      if (present_lanes[l]) begin
        if (k == 0)
          return l;
        k--;
      end
    return 0;
  endfunction

  // configuration words, at most two a window so that the configuration unit never queues them
  task automatic configure(bit [31:0] words [$], int per_window = 2);
    int n;
    n = slot_now() + 2;
    foreach (words[i]) begin
      put(present_lane(i), n, words[i]);
      if (i % per_window == per_window - 1)
        n++;
    end
    wait_slot(n + 9);
  endtask

  function automatic bit [31:0] geometry_write(int lane, int partition, int value);
    bench_geometry[lane][partition] = 8'(value);
    return config_word(0, 0, lane * 16 + partition, value);
  endfunction

  function automatic bit [31:0] delay_write(int sector, int value);
    bench_delay[sector] = value > 240 ? 240 : value;
    return config_word(0, 1, sector, value);
  endfunction

  task automatic read_counters(int first, int last);
    bit [31:0] words [$];
    for (int c = first; c <= last; c++)
      words.push_back(config_word(1, 3, c, 0));
    configure(words, 1);
  endtask

  function automatic int random_strips();
    return 1 + random.below(255);
  endfunction

  // the three forwarded clocks get random phases that keep 150 ps from every core edge
  function automatic void draw_phases();
    for (int q = 0; q < 3; q++) begin
      bit good;
      longint phase;
      good = 0;
      while (!good) begin
        phase = 200 + random.below(int'(fwd_ps - 400));
        good = 1;
        for (int j = 0; j < 4; j++) begin
          longint offset;
          offset = ((phase + j * fwd_ps - core_first_ps) % core_ps + core_ps) % core_ps;
          if (offset < 150 || offset > core_ps - 150)
            good = 0;
        end
      end
      fwd_phase_ps[q] = phase;
      phase_changed[q] = 1;
    end
  endfunction

  // first core cycle in which a beat sampled at t can have crossed a two-flop synchronizer
  function automatic longint crossed_cycle(longint t);
    return (t - core_first_ps) / core_ps + 2;
  endfunction

  // ------------------------------------------------------------------ tests

  // sustained full-rate workload

  typedef struct {
    int        lane;
    int        window;
    bit [31:0] word;
  } copy_t;

  int workload_first;
  int workload_last;

  task automatic workload_geometry();
    bit [31:0] words [$];
    int pairs [4] = '{1, 3, 7, 9};
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 16; p++) begin
        int s0;
        bit [5:0] mask;
        if (p == 15)
          continue;
        s0 = (l / 2 + p / 5) % SECTORS;
        mask = 6'(1 << s0);
        if (random.below(2) == 1)
          mask[(s0 + 1) % SECTORS] = 1'b1;
        if (random.below(4) == 1)
          mask[(s0 + 5) % SECTORS] = 1'b1;
        bench_geometry[l][p] = {2'b00, mask};
      end
    foreach (pairs[i])
      for (int p = 0; p < 4; p++) begin
        bench_geometry[pairs[i]][p][7] = 1'b1;
        bench_geometry[pairs[i] + 1][p] = {2'b01, bench_geometry[pairs[i]][p][5:0]};
      end
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 16; p++)
        if (bench_geometry[l][p] != 8'h00)
          words.push_back(geometry_write(l, p, bench_geometry[l][p]));
    for (int s = 0; s < SECTORS; s++)
      words.push_back(delay_write(s, 6 + 2 * s));
    configure(words);
  endtask

  // the sustained window: every lane at full rate and every sector emitting, the largest sector
  // delay (16) and delay field (3) after the first word
  task automatic workload_window();
    longint start_ps;
    longint end_ps;
    start_ps = longint'(workload_first + 20) * slot_ps;
    end_ps = longint'(workload_last + 1) * slot_ps;
    delay_until(start_ps);
    $display("FIGURE workload_start_ns %0d", start_ps / 1000);
    delay_until(end_ps);
    $display("FIGURE workload_end_ns %0d", end_ps / 1000);
  endtask

  task automatic run_workload();
    int used_window [SECTORS];
    int used_key [int];
    copy_t copies [$];
    int order [LANES];
    int windows;
    int data_words;
    int duplicate_copies;
    draw_phases();
    pulse_reset(200000);
    await_alignment();
    workload_geometry();
    windows = 300;
    data_words = 0;
    duplicate_copies = 0;
    workload_first = slot_now() + 2;
    workload_last = workload_first + windows - 1;
    fork
      workload_window();
    join_none
    for (int n = workload_first; n <= workload_last; n++) begin
      wait_slot(n - 2);
      for (int s = 0; s < SECTORS; s++)
        used_window[s] = 0;
      for (int l = 0; l < LANES; l++)
        order[l] = l;
      for (int i = LANES - 1; i > 0; i--) begin
        int j;
        int t;
        j = random.below(i + 1);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      foreach (order[i]) begin
        int l;
        int p;
        int d;
        bit fits;
        bit [7:0] entry;
        bit [31:0] w;
        bit copied;
        l = order[i];
        copied = 0;
        for (int c = 0; c < copies.size(); c++)
          if (copies[c].lane == l && copies[c].window == n) begin
            put(l, n, copies[c].word);
            copies.delete(c);
            copied = 1;
            duplicate_copies++;
            break;
          end
        if (copied)
          continue;
        fits = 0;
        for (int attempt = 0; attempt < 16 && !fits; attempt++) begin
          p = random.below(15);
          d = random.below(4);
          entry = bench_geometry[l][p];
          fits = 1;
          for (int s = 0; s < SECTORS; s++)
            if (entry[s] && (used_window[s] >= 4 || (used_key.exists(s * 100000 + n - d) && used_key[s * 100000 + n - d] >= 4)))
              fits = 0;
        end
        if (!fits) begin
          p = 15;
          d = 0;
          entry = 8'h00;
        end
        w = data_word(n, d, l % 4, p, random_strips());
        put(l, n, w);
        data_words++;
        for (int s = 0; s < SECTORS; s++)
          if (entry[s]) begin
            used_window[s]++;
            if (used_key.exists(s * 100000 + n - d))
              used_key[s * 100000 + n - d]++;
            else
              used_key[s * 100000 + n - d] = 1;
          end

        // overlapping neighbour sends the same partition, now or a little later
        if (entry[7] && random.below(4) == 0) begin
          int k;
          k = random.below(4);
          if (d + k <= 7 && n + k <= workload_last)
            copies.push_back('{lane: l + 1, window: n + k, word: data_word(n + k, d + k, l % 4, p, w[7:0])});
        end else if (entry[6] && random.below(4) == 0) begin
          int k;
          k = 1 + random.below(3);
          if (d + k <= 7 && n + k <= workload_last)
            copies.push_back('{lane: l - 1, window: n + k, word: data_word(n + k, d + k, l % 4, p, w[7:0])});
        end
      end
    end
    wait_slot(workload_last + 30);
    figure("workload_data_words", data_words);
    figure("workload_duplicate_copies", duplicate_copies);
    read_counters(0, 62);
  endtask

  // delay-0 words without contention, for the latency figure

  int latency_first;
  int latency_last;

  task automatic run_latency();
    bit [31:0] words [$];
    int used [SECTORS];
    draw_phases();
    pulse_reset(200000);
    await_alignment();
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 6; p++)
        words.push_back(geometry_write(l, p, 1 << ((l + p) % SECTORS)));
    configure(words);
    latency_first = slot_now() + 2;
    latency_last = latency_first + 100;
    for (int n = latency_first; n <= latency_last; n++) begin
      wait_slot(n - 2);
      for (int s = 0; s < SECTORS; s++)
        used[s] = 0;
      for (int l = 0; l < LANES; l++) begin
        int p;
        p = random.below(6);
        for (int attempt = 0; attempt < 6 && used[(l + p) % SECTORS] >= 4; attempt++)
          p = (p + 1) % 6;
        if (used[(l + p) % SECTORS] >= 4)
          continue;
        used[(l + p) % SECTORS]++;
        put(l, n, data_word(n, 0, l % 4, p, random_strips()));
      end
    end
    wait_slot(latency_last + 10);
    half_traffic(120);
    read_counters(0, 62);
  endtask

  // up to four delay-0 words a crossing for every sector, all from the lanes of one half, so that a
  // sector's two picks a cycle come from one half, in every order of its lanes. Partitions 6 to 8
  // go to the pairs of sectors 0 to 2, and 9 to 11 to those of sectors 3 to 5.
  task automatic half_traffic(int windows);
    bit [31:0] words [$];
    int pairs [6] = '{6'h03, 6'h05, 6'h06, 6'h18, 6'h28, 6'h30};
    int first;
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 6; p++)
        words.push_back(geometry_write(l, 6 + p, pairs[p]));
    configure(words);
    first = slot_now() + 2;
    for (int n = first; n < first + windows; n++) begin
      int low_group;
      wait_slot(n - 2);
      low_group = random.below(2);
      for (int h = 0; h < 2; h++) begin
        int order [6];
        int group;
        group = h == 0 ? low_group : 1 - low_group;
        for (int i = 0; i < 6; i++)
          order[i] = i;
        for (int i = 5; i > 0; i--) begin
          int j;
          int t;
          j = random.below(i + 1);
          t = order[i];
          order[i] = order[j];
          order[j] = t;
        end
        for (int i = 0; i < 6; i++) begin
          int l;
          l = 6 * h + order[i];
          if (random.below(6) == 0)
            continue;
          put(l, n, data_word(n, 0, l % 4, 6 + 3 * group + i % 3, random_strips()));
        end
      end
    end
    wait_slot(first + windows + 10);

    // then every order of two picks in a half: for each head k and each other head h of a half, one
    // window from the head before k alone sets the rotation so that k goes first, and then k, h and
    // the two heads after h send in every window for eight windows. Each half serves sectors 0 to
    // 2 (partition 12) or 3 to 5 (partition 13), four words a crossing from one half without a pause.
    // The board number is drawn for each word, so that every bit of it reaches each pick as 0 and 1.
    words.delete();
    for (int l = 0; l < LANES; l++) begin
      words.push_back(geometry_write(l, 12, 6'h07));
      words.push_back(geometry_write(l, 13, 6'h38));
    end
    configure(words);
    first = slot_now() + 2;
    for (int low_group = 0; low_group < 2; low_group++)
      for (int k = 0; k < 6; k++)
        for (int h = 0; h < 6; h++) begin
          bit [5:0] heads;
          if (h == k)
            continue;
          heads = 6'(1 << k);
          for (int i = 0; i < 3 && (h + i) % 6 != k; i++)
            heads[(h + i) % 6] = 1'b1;
          for (int w = 0; w < 9; w++)
            for (int l = 0; l < LANES; l++)
              if (w == 0 ? l % 6 == (k + 5) % 6 : heads[l % 6])
                put(l, first + w, data_word(first + w, 0, random.below(4), 12 + (l < 6 ? low_group : 1 - low_group),
                                            random_strips()));
          first += 9;
        end
    wait_slot(first + 10);
  endtask

  // Latency of delay-0 words, from the read of the second beat to the sector output register.
  // The read cycle is not visible at the pins. The bench reconstructs it from the specification's
  // window rule and output rule: every window's last cycle lies on one 3/2 grid, and a sector emits
  // a window's words 8 and 9 cycles after it. Of the grids that the emitted beats allow, the earliest
  // is taken, which gives the largest latency. The grid is then held to causality: a window's read
  // cycle is never before the second beat of every present lane could have crossed a two-flop
  // synchronizer. The pin figure needs no reconstruction: it runs from that crossing to the output
  // register, so it also holds the lane front end and the alignment margin.
  function automatic void latency_figures(int first, int last, string suffix);
    longint crossed [int];
    longint largest;
    longint smallest;
    longint pin_largest;
    int words;
    for (int n = first; n <= last; n++) begin
      longint b;
      b = 0;
      for (int q = 0; q < 3; q++) begin
        bit live;
        live = 0;
        for (int l = 4 * q; l < 4 * q + 4; l++)
          if (present_lanes[l])
            live = 1;
        if (live && edge_time.exists(lane_key(q, 2 * n + 1)) && crossed_cycle(edge_time[lane_key(q, 2 * n + 1)]) > b)
          b = crossed_cycle(edge_time[lane_key(q, 2 * n + 1)]);
      end
      crossed[n] = b;
      if (model.read_cycle(n) >= 0 && model.read_cycle(n) < b)
        error($sformatf("window %0d: read cycle %0d lies before the second beats crossed the synchronizer (%0d)", n,
                        model.read_cycle(n), b));
    end
    largest = -1;
    smallest = 1 << 30;
    pin_largest = -1;
    words = 0;
    foreach (model.expected[x]) begin
      int n;
      longint read;
      if (model.expected[x].cycle < 0 || model.expected[x].read_window < first || model.expected[x].read_window > last)
        continue;
      if (model.expected[x].emit_window != model.expected[x].read_window)
        continue;
      n = model.expected[x].read_window;
      read = model.read_cycle(n);
      if (read < 0) begin
        error($sformatf("no read cycle for window %0d", n));
        continue;
      end
      if (model.expected[x].cycle - read > largest)
        largest = model.expected[x].cycle - read;
      if (model.expected[x].cycle - read < smallest)
        smallest = model.expected[x].cycle - read;
      if (model.expected[x].cycle - crossed[n] > pin_largest)
        pin_largest = model.expected[x].cycle - crossed[n];
      words++;
    end
    if (words == 0)
      error("no delay-0 word for the latency figure");
    figure({"min_delay_latency_cycles", suffix}, largest);
    figure({"min_delay_latency_smallest_cycles", suffix}, smallest);
    figure({"min_delay_latency_words", suffix}, words);
    figure({"lane_pin_to_output_cycles", suffix}, pin_largest);
  endfunction

  // bursts above the rated load

  localparam int STAGE_DEPTH = 8;

  int overload_first;
  int overload_last;
  int overload_words;
  int flood_first;
  int flood_last;
  int flood_words;
  int burst_clear_window;
  int flood_clear_window;
  int overload_read_window;
  int flood_read_window;

  task automatic run_overload();
    bit [31:0] words [$];
    int used_key [int];
    int n;
    draw_phases();
    pulse_reset(200000);
    await_alignment();
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 6; p++)
        words.push_back(geometry_write(l, p, 1 << p));
    for (int s = 0; s < SECTORS; s++)
      words.push_back(delay_write(s, 40));
    configure(words);

    // six words for one sector and crossing in one window: four are kept
    n = slot_now() + 2;
    for (int r = 0; r < 4; r++) begin
      int s;
      s = r % SECTORS;
      for (int k = 0; k < 6; k++)
        put((r * 5 + k * 2) % LANES, n + 3 * r, data_word(n + 3 * r, 0, 0, s, 16 * r + k + 1));
    end

    // three and then three more of one crossing: the first three are kept, one of the next
    put(0, n + 14, data_word(n + 14, 0, 0, 2, 8'h51));
    put(5, n + 14, data_word(n + 14, 0, 0, 2, 8'h52));
    put(10, n + 14, data_word(n + 14, 0, 0, 2, 8'h53));
    put(1, n + 15, data_word(n + 15, 1, 0, 2, 8'h54));
    put(6, n + 15, data_word(n + 15, 1, 0, 2, 8'h55));
    put(11, n + 15, data_word(n + 15, 1, 0, 2, 8'h56));
    wait_slot(n + 60);

    // the counts of the drops above
    read_counters(48, 59);

    // data burst: every lane sends to sectors 0 and 1 at once, above the banks' rate
    words.delete();
    for (int l = 0; l < LANES; l++)
      words.push_back(config_word(0, 3, 4 * l + 3, 0));
    for (int c = 48; c < 60; c++)
      words.push_back(config_word(0, 3, c, 0));
    configure(words);
    burst_clear_window = slot_now();
    overload_first = slot_now() + 2;
    overload_last = overload_first + 24;
    overload_words = 0;
    model.add_event(EV_OVERLOAD, 0, overload_first, overload_last + 40, 12'h0);
    for (n = overload_first; n <= overload_last; n++) begin
      wait_slot(n - 2);
      for (int l = 0; l < LANES; l++) begin
        int s;
        int e;
        bit found;
        s = l % 2;
        found = 0;
        for (int attempt = 0; attempt < 8 && !found; attempt++) begin
          e = n - random.below(20);
          if (!used_key.exists(s * 100000 + e) || used_key[s * 100000 + e] < 4)
            found = 1;
        end
        if (!found)
          continue;
        if (used_key.exists(s * 100000 + e))
          used_key[s * 100000 + e]++;
        else
          used_key[s * 100000 + e] = 1;
        put(l, n, data_word(e + 3, 3, 1, s, random_strips()));
        overload_words++;
      end
    end
    wait_slot(overload_last + 60);
    overload_read_window = slot_now();
    words.delete();
    for (int l = 0; l < LANES; l++)
      words.push_back(config_word(1, 3, 4 * l + 3, 0));
    for (int c = 48; c < 60; c++)
      words.push_back(config_word(1, 3, c, 0));
    configure(words, 1);

    // configuration flood: every lane sends a reserved operation in every window
    words.delete();
    for (int l = 0; l < LANES; l++)
      words.push_back(config_word(0, 3, 4 * l + 3, 0));
    words.push_back(config_word(0, 3, CNT_CONFIG_ERRORS, 0));
    configure(words);
    flood_clear_window = slot_now();
    flood_first = slot_now() + 2;
    flood_last = flood_first + 59;
    flood_words = 0;
    model.add_event(EV_CONFIG_FLOOD, 0, flood_first, flood_last, 12'h0);
    for (n = flood_first; n <= flood_last; n++)
      for (int l = 0; l < LANES; l++) begin
        put(l, n, config_word(3, 0, n % 256, l));
        flood_words++;
      end
    wait_slot(flood_last + 180);
    flood_read_window = slot_now();
    words.delete();
    for (int l = 0; l < LANES; l++)
      words.push_back(config_word(1, 3, 4 * l + 3, 0));
    words.push_back(config_word(1, 3, CNT_CONFIG_ERRORS, 0));
    configure(words, 1);

    // the flood's counts are cleared while every lane's staging-overflow counter holds one
    words.delete();
    for (int l = 0; l < LANES; l++)
      words.push_back(config_word(0, 3, 4 * l + 3, 0));
    words.push_back(config_word(0, 3, CNT_CONFIG_ERRORS, 0));
    configure(words, 1);

    // the block still passes words after the flood
    n = slot_now() + 2;
    for (int l = 0; l < LANES; l++)
      put(l, n + l, data_word(n + l, 0, 0, l % 6, 8'hc0 + l));
    wait_slot(n + 60);
    read_counters(0, 62);
  endtask

  function automatic void overload_checks();
    longint flood_cycles;
    longint overflow;
    longint dropped;
    longint value;
    int emitted;
    int missing;
    int key_emitted [int];
    overflow = 0;
    dropped = 0;
    for (int l = 0; l < LANES; l++) begin
      value = model.counter_reply(4 * l + 3, overload_read_window);
      if (value < 0)
        error($sformatf("no reply for lane %0d staging overflows after the burst", l));
      else
        overflow += value;
    end
    for (int c = 48; c < 60; c++) begin
      value = model.counter_reply(c, overload_read_window);
      if (value < 0)
        error($sformatf("no reply for counter %0d after the burst", c));
      else
        dropped += value;
    end
    emitted = 0;
    foreach (model.expected[x])
      if (model.expected[x].read_window >= overload_first && model.expected[x].read_window <= overload_last) begin
        if (model.expected[x].matched >= 0)
          emitted++;
      end
    missing = overload_words - emitted;
    figure("overload_burst_words", overload_words);
    figure("overload_burst_emitted", emitted);
    figure("overload_burst_staging_overflows", overflow);
    figure("overload_burst_sector_drops", dropped);
    if (overflow + dropped != missing)
      error($sformatf("burst: %0d words not emitted but %0d overflows and %0d sector drops counted", missing,
                      overflow, dropped));

    overflow = 0;
    for (int l = 0; l < LANES; l++) begin
      value = model.counter_reply(4 * l + 3, flood_read_window);
      if (value < 0)
        error($sformatf("no reply for lane %0d staging overflows after the flood", l));
      else
        overflow += value;
    end
    value = model.counter_reply(CNT_CONFIG_ERRORS, flood_read_window);
    figure("overload_flood_words", flood_words);
    figure("overload_flood_staging_overflows", overflow);
    figure("overload_flood_executed", value);
    if (value < 0)
      error("no reply for the configuration error counter after the flood");
    else if (overflow + value != flood_words)
      error($sformatf("flood: %0d words, %0d executed and %0d overflows counted", flood_words, value, overflow));
    if (overflow == 0)
      error("the configuration flood caused no staging overflow");

    // the configuration unit executes one word a cycle, so the flood leaves every lane's staging FIFO
    // full; beyond its STAGE_DEPTH words a lane may hold up to two more in the pipeline after it
    flood_cycles = (5 * (flood_last - flood_first + 1)) / 2;
    if (value >= 0 && (value < flood_cycles + LANES * STAGE_DEPTH - 6 || value > flood_cycles + LANES * (STAGE_DEPTH + 2) + 6))
      error($sformatf("flood: %0d words executed, expected %0d to %0d for a staging depth of %0d", value,
                      flood_cycles + LANES * STAGE_DEPTH - 6, flood_cycles + LANES * (STAGE_DEPTH + 2) + 6, STAGE_DEPTH));
  endfunction

  // configuration, read-back and counters

  int reply_flood_first;
  int reply_flood_last;
  int reply_drop_window;

  task automatic run_config();
    bit [31:0] words [$];
    int n;
    draw_phases();
    pulse_reset(200000);
    await_alignment();
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 4; p++)
        words.push_back(geometry_write(l, p, (1 << ((l + p) % SECTORS)) | (p == 3 ? 6'h3f : 6'h00)));
    words.push_back(delay_write(0, 3));
    words.push_back(delay_write(1, 5));
    words.push_back(delay_write(2, 7));
    words.push_back(delay_write(3, 30));
    words.push_back(delay_write(4, 1));
    words.push_back(delay_write(5, 250));
    configure(words);

    // read back entries, delays and enables, two reads a window while sector 0 is idle
    words.delete();
    for (int i = 0; i < 12; i++)
      words.push_back(config_word(1, 0, i * 16 + (i % 4), 0));
    words.push_back(config_word(1, 0, 16 * 5 + 9, 0));
    for (int s = 0; s < SECTORS; s++)
      words.push_back(config_word(1, 1, s, 0));
    words.push_back(config_word(1, 2, 0, 0));
    configure(words);

    // one read a cycle from three lanes while sector 0 is idle: every read is answered
    words.delete();
    for (int i = 0; i < 12; i++)
      words.push_back(config_word(1, 1, i % 6, 0));
    configure(words, 3);

    // data of every kind, with reads between them while sector 0 is busy
    n = slot_now() + 2;
    for (int k = 0; k < 20; k++) begin
      for (int l = 0; l < 8; l++)
        put(l, n + k, data_word(n + k, l % 2, l % 4, (6 - l % 6) % 6, random_strips()));
      put(8, n + k, data_word(n + k, 0, 0, 4 + k % 10, random_strips()));
      put(9, n + k, {3'(2 + k % 5), 29'(random.next())});
      if (k % 3 == 0)
        put(10, n + k, config_word(1, 1, k % 6, 0));
    end
    wait_slot(n + 50);

    // lane enables: a disabled lane's data are filtered, its configuration words still act
    words.delete();
    words.push_back(config_word(0, 2, 0, 12'hdfb));
    configure(words);
    n = slot_now() + 2;
    for (int k = 0; k < 6; k++) begin
      put(2, n + k, data_word(n + k, 0, 0, 0, 8'h20 + k));
      put(10, n + k, data_word(n + k, 0, 0, 1, 8'h40 + k));
      put(4, n + k, data_word(n + k, 0, 0, 2, 8'h60 + k));
    end
    put(2, n + 8, config_word(1, 2, 0, 0));
    put(10, n + 9, config_word(1, 0, 16 * 10 + 1, 0));
    wait_slot(n + 12);
    words.delete();
    words.push_back(config_word(0, 2, 0, 12'hfff));
    configure(words);

    // a geometry write and data words on its entry: the word read in the write's own window goes
    // to the old entry's sectors, those of the seven windows after it to the old or the new
    // entry's sectors, whole, and those from the eighth window on to the new entry's
    for (int c = 0; c < 2; c++) begin
      int lane;
      lane = c == 0 ? 0 : 9;
      words.delete();
      words.push_back(geometry_write(lane, 14, c == 0 ? 6'h03 : 6'h14));
      configure(words);
      n = slot_now() + 3;
      put(lane + 1, n, geometry_write(lane, 14, c == 0 ? 6'h06 : 6'h11));
      for (int k = -1; k < 10; k++)
        put(lane, n + k, data_word(n + k, 0, 0, 14, 8'hc1 + 16 * c + k));
      wait_slot(n + 20);
    end

    // every lane but lane 6 loses the second beat of crossing n: the frame beat of n + 1 comes
    // second, counts one error, stays in the FIFO and starts the next window's word
    n = slot_now() + 3;
    for (int l = 0; l < LANES; l++) begin
      if (l == 6)
        continue;
      shift_from[l] = 2 * longint'(n) + 1;
      for (int k = 0; k < 8; k++)
        put(l, n + k, data_word(n + k, 0, l % 4, 1, 16 * l + k + 1));
    end

    // a lane that gains a beat: the frame beat of crossing n + 4 comes twice, the copy is a second
    // beat with a frame marker, and the lane then runs one window late
    gain_from[6] = 2 * longint'(n + 4) + 1;
    for (int k = 2; k < 10; k++)
      put(6, n + k, data_word(n + k, 0, 2, 1, 8'h60 + k));
    wait_slot(n + 20);

    // configuration errors, with no write and no reply; reads of unknown counters; counter clear
    words.delete();
    words.push_back(config_word(3, 0, 0, 0));
    words.push_back(config_word(3, 1, 2, 0));
    words.push_back(config_word(0, 5, 0, 0));
    words.push_back(config_word(1, 5, 0, 0));
    words.push_back(config_word(1, 7, 3, 0));
    words.push_back(config_word(0, 0, 16 * 12 + 1, 8'h01));
    words.push_back(config_word(1, 0, 16 * 15 + 2, 0));
    words.push_back(config_word(0, 1, 6, 8));
    words.push_back(config_word(1, 1, 7, 0));
    words.push_back(config_word(0, 2, 3, 12'h000));
    words.push_back(config_word(1, 2, 1, 0));
    words.push_back(config_word(1, 3, 63, 0));
    words.push_back(config_word(1, 3, 200, 0));
    words.push_back(config_word(0, 3, 4 * 2 + 1, 0));
    configure(words);

    // a delay write clears the sector's queue
    n = slot_now() + 2;
    for (int k = 0; k < 4; k++)
      put(k, n, data_word(n, 0, 0, 3 - k, 8'h90 + k));
    wait_slot(n + 8);
    words.delete();
    words.push_back(delay_write(3, 4));
    configure(words);
    n = slot_now() + 2;
    put(3, n, data_word(n, 2, 0, 0, 8'ha3));
    wait_slot(n + 12);
    words.delete();
    words.push_back(delay_write(3, 4));
    configure(words);

    // a write of the present delay also clears the queue, and counts no change
    words.delete();
    words.push_back(delay_write(3, 12));
    configure(words);
    n = slot_now() + 2;
    for (int k = 0; k < 4; k++)
      put(k, n + k % 2, data_word(n + k % 2, 0, 0, 3 - k, 8'hb0 + k));
    put(4, n + 3, delay_write(3, 12));
    wait_slot(n + 20);

    // reply queue full: sector 0 emits four words every crossing while one lane reads
    n = slot_now() + 2;
    for (int k = 0; k < 30; k++) begin
      put(0, n + k, data_word(n + k, 0, 0, 0, random_strips()));
      put(6, n + k, data_word(n + k, 0, 0, 0, random_strips()));
      put(3, n + k, data_word(n + k, 0, 0, 3, random_strips()));
      put(9, n + k, data_word(n + k, 0, 0, 3, random_strips()));
    end
    reply_flood_first = n + 6;
    reply_flood_last = n + 25;
    model.add_event(EV_REPLY_FLOOD, 0, reply_flood_first, reply_flood_last, 12'h0);
    for (int k = reply_flood_first; k <= reply_flood_last; k++)
      put(11, k, config_word(1, 0, 16 * (k % 12) + (k % 4), 0));
    wait_slot(n + 45);
    reply_drop_window = slot_now();
    words.delete();
    words.push_back(config_word(1, 3, CNT_REPLY_DROPS, 0));
    configure(words);
    words.delete();
    words.push_back(config_word(0, 3, CNT_REPLY_DROPS, 0));
    configure(words);

    // a clear of one counter leaves the others: every lane's error and filtered counters hold
    // counts, one counter of each quad is cleared, and all 63 are read back
    n = slot_now() + 2;
    for (int l = 0; l < LANES; l++) begin
      put(l, n, {3'b011, 29'(random.next())});
      put(l, n + 1, data_word(n + 1, 0, 0, 9, random_strips()));
    end
    wait_slot(n + 10);
    words.delete();
    for (int q = 0; q < 3; q++)
      words.push_back(config_word(0, 3, 16 * q + 4 * ((q + 1) % 4) + 2, 0));
    configure(words, 1);
    read_counters(0, 62);

    // every sector's full and late counters take a count: five words of one crossing for all six
    // sectors, of which one finds each sector full, and a word 100 crossings behind. Sector 5 first
    // leaves its delay of 240, so that it emits the crossing within the run.
    words.delete();
    words.push_back(delay_write(5, 9));
    configure(words);
    n = slot_now() + 2;
    for (int l = 0; l < 5; l++)
      put(l, n, data_word(n, 0, 0, 3, 8'h01 << l));
    put(5, n + 1, data_word(n - 100, 0, 0, 3, 8'h7e));
    wait_slot(n + 20);

    // every counter is cleared in one window and read in the next with the counter after it, so a
    // clear that misses its own counter or also clears the next one is seen wherever they hold
    // counts. Lanes 0 and 1 carry them, since lane 6 now runs one window late.
    n = slot_now() + 2;
    for (int c = 0; c < 63; c++) begin
      put(0, n, config_word(0, 3, c, 0));
      put(0, n + 1, config_word(1, 3, c, 0));
      if (c < 62)
        put(1, n + 1, config_word(1, 3, c + 1, 0));
      n += 2;
    end
    wait_slot(n + 9);
  endtask

  function automatic void config_checks();
    longint dropped;
    int answered;
    dropped = model.counter_reply(CNT_REPLY_DROPS, reply_drop_window);
    answered = model.replies_matched(reply_flood_first, reply_flood_last);
    figure("reply_queue_drops", dropped);
    figure("reply_queue_answered", answered);
    if (dropped < 1)
      error($sformatf("the reply queue full case dropped %0d reads", dropped));
    if (dropped + answered != reply_flood_last - reply_flood_first + 1)
      error($sformatf("%0d reads: %0d answered and %0d counted as dropped", reply_flood_last - reply_flood_first + 1,
                      answered, dropped));
  endfunction

  // duplicates across lanes and quads

  task automatic dup_pair(int lower, int upper, int partition, int first_window, int gap, int strips, bit upper_first);
    int early;
    int late;
    early = upper_first ? upper : lower;
    late = upper_first ? lower : upper;
    put(early, first_window, data_word(first_window, 0, 1, partition, strips));
    if (gap <= 7)
      put(late, first_window + gap, data_word(first_window + gap, gap, 1, partition, strips));
    else
      put(late, first_window + gap, data_word(first_window + gap - (gap - 7), 7, 1, partition, strips));
  endtask

  // every neighbour pair overlaps on these partitions, whose numbers hold each bit both ways
  int overlapped [6] = '{4, 5, 6, 9, 12, 13};

  function automatic bit is_overlapped(int partition);
    foreach (overlapped[i])
      if (overlapped[i] == partition)
        return 1;
    return 0;
  endfunction

  // duplicate matrix: every neighbour pair, both lanes first, copies 0 to 9 windows apart, placed once
  // before crossing 2048 and once after it, so that every bit of the effective crossing is compared
  // both ways; one case in four sends a copy that differs in one strip or partition bit

  typedef struct {
    int first_lane;
    int copy_lane;
    int gap;
  } dup_case_t;

  bit dup_busy [longint];
  int dup_load [longint];
  bit dup_key [longint];
  int dup_placed [int];

  function automatic longint load_key(int sector, int window, bit by_read);
    return (longint'(by_read) << 50) + (longint'(sector) << 40) + longint'(window);
  endfunction

  function automatic longint word_key(int effective, int partition, int strips);
    return (longint'(effective) << 20) + longint'(partition << 8) + longint'(strips);
  endfunction

  function automatic bit dup_fits(int partition, int effective, int read_window);
    bit [7:0] entry;
    entry = bench_geometry[0][partition];
    for (int s = 0; s < SECTORS; s++)
      if (entry[s] && ((dup_load.exists(load_key(s, effective, 0)) && dup_load[load_key(s, effective, 0)] >= 4)
                       || (dup_load.exists(load_key(s, read_window, 1)) && dup_load[load_key(s, read_window, 1)] >= 4)))
        return 0;
    return 1;
  endfunction

  function automatic void dup_take(int partition, int effective, int read_window, int words);
    bit [7:0] entry;
    entry = bench_geometry[0][partition];
    for (int s = 0; s < SECTORS; s++)
      if (entry[s]) begin
        dup_load[load_key(s, effective, 0)] = (dup_load.exists(load_key(s, effective, 0)) ? dup_load[load_key(s, effective, 0)] : 0) + words;
        dup_load[load_key(s, read_window, 1)] = (dup_load.exists(load_key(s, read_window, 1)) ? dup_load[load_key(s, read_window, 1)] : 0) + words;
      end
  endfunction

  // the copy of a near miss differs in one bit: a strip, or a partition that is also overlapped
  function automatic void near_miss(int index, int partition, int strips, output int copy_partition, output int copy_strips);
    int bit_index;
    copy_partition = partition;
    copy_strips = strips;
    bit_index = (index / 4) % 12;
    if (bit_index < 8) begin
      copy_strips = strips ^ (1 << bit_index);
      if (copy_strips == 0)
        copy_strips = strips ^ 8'h80;
      return;
    end
    if (is_overlapped(partition ^ (1 << (bit_index - 8))))
      copy_partition = partition ^ (1 << (bit_index - 8));
    else
      copy_strips = strips ^ 8'h01;
  endfunction

  function automatic bit dup_try(int index, dup_case_t c, int w, int partition, int strips);
    bit near;
    int copy_partition;
    int copy_strips;
    near = index % 4 == 3;
    copy_partition = partition;
    copy_strips = strips;
    if (near)
      near_miss(index, partition, strips, copy_partition, copy_strips);
    if (dup_busy.exists(lane_key(c.first_lane, w)) || dup_busy.exists(lane_key(c.copy_lane, w + c.gap)))
      return 0;
    if (dup_key.exists(word_key(w, partition, strips)) || dup_key.exists(word_key(w, copy_partition, copy_strips)))
      return 0;
    if (!dup_fits(partition, w, w))
      return 0;
    dup_take(partition, w, w, 1);
    if (near && !dup_fits(copy_partition, w, w + c.gap)) begin
      dup_take(partition, w, w, -1);
      return 0;
    end
    dup_busy[lane_key(c.first_lane, w)] = 1;
    dup_busy[lane_key(c.copy_lane, w + c.gap)] = 1;
    dup_key[word_key(w, partition, strips)] = 1;
    dup_key[word_key(w, copy_partition, copy_strips)] = 1;
    if (near)
      dup_take(copy_partition, w, w + c.gap, 1);
    put(c.first_lane, w, data_word(w, 0, c.first_lane % 4, partition, strips));
    if (c.gap <= 7)
      put(c.copy_lane, w + c.gap, data_word(w + c.gap, c.gap, c.copy_lane % 4, copy_partition, copy_strips));
    else
      put(c.copy_lane, w + c.gap, data_word(w + 7, 7, c.copy_lane % 4, copy_partition, copy_strips));
    return 1;
  endfunction

  function automatic int bit_count(int x);
    int n;
    n = 0;
    for (int b = 0; b < 12; b++)
      n += (x >> b) & 1;
    return n;
  endfunction

  task automatic dup_matrix(int boundary);
    dup_case_t cases [$];
    for (int p = 0; p < LANES - 1; p++) begin
      cases.push_back('{first_lane: p, copy_lane: p + 1, gap: 0});
      for (int g = 1; g <= 9; g++) begin
        cases.push_back('{first_lane: p, copy_lane: p + 1, gap: g});
        cases.push_back('{first_lane: p + 1, copy_lane: p, gap: g});
      end
    end
    for (int half = 0; half < 2; half++)
      foreach (cases[i]) begin
        int windows [$];
        bit placed;
        int index;
        index = half * cases.size() + i;
        // before the boundary in order; after it nearest the bitwise complement of the first placing
        if (half == 0)
          for (int w = boundary - 48; w < boundary; w++)
            windows.push_back(w);
        else begin
          int target;
          target = 4095 - orbit_wrap(dup_placed[i] + crossing_offset);
          for (int distance = 0; distance <= 5; distance++)
            for (int w = boundary; w < boundary + 48; w++)
              if (bit_count((orbit_wrap(w + crossing_offset) ^ target) & 31) == distance)
                windows.push_back(w);
        end
        placed = 0;
        foreach (windows[k]) begin
          for (int j = 0; j < 6 && !placed; j++) begin
            int partition;
            int strips;
            partition = overlapped[(index + j) % 6];
            strips = 1 + (index * 29 + k) % 255;
            placed = dup_try(index, cases[i], windows[k], partition, strips);
          end
          if (placed) begin
            if (half == 0)
              dup_placed[i] = windows[k];
            break;
          end
        end
        if (!placed)
          error($sformatf("duplicate case %0d (lanes %0d, %0d, gap %0d) found no window", index, cases[i].first_lane,
                          cases[i].copy_lane, cases[i].gap));
      end
  endtask

  task automatic run_dup();
    bit [31:0] words [$];
    int n;
    draw_phases();
    pulse_reset(200000);
    await_alignment();
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 16; p++)
        bench_geometry[l][p] = 8'(1 << ((p + l / 4) % SECTORS));
    for (int l = 0; l < LANES - 1; l++)
      foreach (overlapped[i]) begin
        bench_geometry[l][overlapped[i]][7] = 1'b1;
        bench_geometry[l + 1][overlapped[i]] = {2'b01, bench_geometry[l][overlapped[i]][5:0]};
      end
    bench_geometry[0][5][6] = 1'b1;
    bench_geometry[11][5][7] = 1'b1;
    bench_geometry[0][0][6] = 1'b1;
    bench_geometry[11][0][7] = 1'b1;
    bench_geometry[9][7] = 8'h80;
    bench_geometry[10][7] = {2'b01, 6'h04};
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 14; p++)
        if (p < 8 || is_overlapped(p))
          words.push_back(geometry_write(l, p, bench_geometry[l][p]));
    for (int s = 0; s < SECTORS; s++)
      words.push_back(delay_write(s, 12));
    configure(words);

    n = slot_now() + 2;
    // ties in one window keep the lower lane
    dup_pair(4, 5, 5, n, 0, 8'h11, 0);
    dup_pair(3, 4, 4, n + 1, 0, 8'h12, 0);
    dup_pair(7, 8, 6, n + 2, 0, 8'h13, 0);
    // delayed copies, either lane first, up to nine windows apart
    dup_pair(4, 5, 5, n + 4, 3, 8'h21, 0);
    dup_pair(4, 5, 6, n + 5, 2, 8'h22, 1);
    dup_pair(3, 4, 5, n + 6, 7, 8'h23, 0);
    dup_pair(7, 8, 4, n + 7, 8, 8'h24, 1);
    dup_pair(1, 2, 4, n + 8, 9, 8'h25, 0);
    dup_pair(9, 10, 6, n + 9, 9, 8'h26, 1);
    // ten windows apart the history no longer holds the copy
    dup_pair(1, 2, 5, n + 30, 10, 8'h27, 0);
    // partitions without overlap bits are never compared
    dup_pair(4, 5, 2, n + 31, 0, 8'h01, 0);
    dup_pair(7, 8, 1, n + 32, 2, 8'h01, 1);
    // different strips, partition or crossing are not copies
    put(3, n + 33, data_word(n + 33, 0, 0, 5, 8'h31));
    put(4, n + 33, data_word(n + 33, 0, 0, 5, 8'h32));
    put(3, n + 34, data_word(n + 34, 0, 0, 5, 8'h33));
    put(4, n + 34, data_word(n + 34, 0, 0, 6, 8'h33));
    put(3, n + 35, data_word(n + 35, 0, 0, 5, 8'h34));
    put(4, n + 36, data_word(n + 36, 0, 0, 5, 8'h34));
    // lane 0 has no lane below it and lane 11 none above it
    put(0, n + 37, data_word(n + 37, 0, 0, 5, 8'h41));
    put(11, n + 37, data_word(n + 37, 0, 0, 5, 8'h41));
    put(11, n + 38, data_word(n + 38, 0, 0, 5, 8'h42));
    put(0, n + 39, data_word(n + 39, 1, 0, 5, 8'h42));
    // a word whose mask is zero is still a candidate
    put(9, n + 40, data_word(n + 40, 0, 0, 7, 8'h51));
    put(10, n + 40, data_word(n + 40, 0, 0, 7, 8'h51));
    // lanes 3, 4 and 5 overlap in a row, and a dropped copy is still a candidate: only the first
    // copy goes out, in a tie of all three and in copies one window apart from the top down
    put(3, n + 41, data_word(n + 41, 0, 0, 4, 8'h71));
    put(4, n + 41, data_word(n + 41, 0, 0, 4, 8'h71));
    put(5, n + 41, data_word(n + 41, 0, 0, 4, 8'h71));
    put(5, n + 43, data_word(n + 43, 0, 0, 6, 8'h72));
    put(4, n + 44, data_word(n + 44, 1, 0, 6, 8'h72));
    put(3, n + 45, data_word(n + 45, 2, 0, 6, 8'h72));
    // the neighbour below lane 0 and above lane 11 holds nothing, not even a key of zero: crossing
    // 0, partition 0 and no strips, far outside the window and so counted late
    put(0, n + 46, data_word(-crossing_offset, 0, 0, 0, 0));
    put(11, n + 47, data_word(-crossing_offset, 0, 0, 0, 0));
    wait_slot(n + 48);

    // the matrix around crossing 2048, at slot 300 in this run
    if (slot_now() > 300 - 52)
      error($sformatf("the duplicate matrix starts late, in slot %0d", slot_now()));
    dup_matrix(300);
    wait_slot(300 + 48 + 9 + 14);

    // a disabled lane's words are not candidates
    words.delete();
    words.push_back(config_word(0, 2, 0, 12'hfef));
    configure(words);
    n = slot_now() + 2;
    put(4, n, data_word(n, 0, 0, 5, 8'h61));
    put(5, n, data_word(n, 0, 0, 5, 8'h61));
    put(3, n + 2, data_word(n + 2, 2, 0, 5, 8'h61));
    wait_slot(n + 10);
    words.delete();
    words.push_back(config_word(0, 2, 0, 12'hfff));
    configure(words);
    wait_slot(slot_now() + 20);
    read_counters(0, 62);
  endtask

  // late, early, outside-window and full drops

  task automatic run_late();
    bit [31:0] words [$];
    int n;
    draw_phases();
    pulse_reset(200000);
    await_alignment();
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 6; p++)
        words.push_back(geometry_write(l, p, 1 << p));
    for (int l = 0; l < LANES; l++)
      words.push_back(geometry_write(l, 6, 6'h03));
    words.push_back(delay_write(0, 0));
    words.push_back(delay_write(1, 4));
    words.push_back(delay_write(2, 2));
    words.push_back(delay_write(3, 40));
    words.push_back(delay_write(4, 8));
    words.push_back(delay_write(5, 6));
    configure(words);

    n = slot_now() + 2;
    // late against the sector's delay, and the boundary that is not late
    put(0, n, data_word(n, 3, 0, 2, 8'h01));
    put(1, n, data_word(n, 2, 0, 2, 8'h02));
    put(2, n + 1, data_word(n + 1, 1, 0, 0, 8'h03));
    put(3, n + 1, data_word(n + 1, 0, 0, 0, 8'h04));
    put(4, n + 2, data_word(n + 2, 2, 0, 6, 8'h05));
    // against the read window: two crossings ahead is taken, four ahead is outside the window
    put(5, n + 3, data_word(n + 5, 0, 0, 1, 8'h06));
    put(6, n + 3, data_word(n + 7, 0, 0, 1, 8'h07));
    put(10, n + 6, data_word(n + 7, 0, 0, 1, 8'h0c));
    // 30 behind is taken by the sector of delay 40, 32 and 34 behind are outside
    put(7, n + 4, data_word(n + 4 - 30, 0, 0, 3, 8'h08));
    put(8, n + 4, data_word(n + 4 - 32, 0, 0, 3, 8'h09));
    put(11, n + 5, data_word(n + 5 - 34, 0, 0, 3, 8'h0b));
    put(9, n + 5, data_word(n + 5 - 20, 7, 0, 3, 8'h0a));

    // DR-5: three lanes of three quads for one sector and crossing, in consecutive windows
    put(0, n + 8, data_word(n + 8, 0, 0, 1, 8'h11));
    put(4, n + 9, data_word(n + 9, 1, 0, 1, 8'h12));
    put(8, n + 10, data_word(n + 10, 2, 0, 1, 8'h13));
    // and in one window after two others: one of the three finds the sector full
    put(1, n + 12, data_word(n + 12, 0, 0, 1, 8'h21));
    put(2, n + 12, data_word(n + 12, 0, 0, 1, 8'h22));
    put(0, n + 13, data_word(n + 13, 1, 0, 1, 8'h23));
    put(4, n + 13, data_word(n + 13, 1, 0, 1, 8'h24));
    put(8, n + 13, data_word(n + 13, 1, 0, 1, 8'h25));

    // DR-6: a fifth word for one sector and crossing must not block its lane
    for (int l = 0; l < 4; l++)
      put(l, n + 16, data_word(n + 16, 0, 0, 4, 8'h30 + l));
    put(5, n + 17, data_word(n + 17, 1, 0, 4, 8'h35));
    for (int k = 18; k < 40; k++)
      put(5, n + k, data_word(n + k, 0, 0, 5, 8'h40 + k));
    // a word for two sectors loses only the sector that finds it late
    put(6, n + 20, data_word(n + 20, 1, 0, 6, 8'h51));

    // the read edge, in two windows of both lengths: a word of the crossing that the sector emits
    // in the word's read window is in time, a word of the crossing before it is late
    for (int w = 44; w < 46; w++)
      for (int s = 0; s < SECTORS; s++) begin
        int d;
        d = s == 0 ? 0 : s == 1 ? 4 : s == 2 ? 2 : s == 4 ? 8 : 6;
        if (s == 3)
          continue;
        put(2 * s, n + w, data_word(n + w - d, 0, 0, s, 8'h80 + 2 * w + s));
        put(2 * s + 1, n + w, data_word(n + w - d - 1, 0, 0, s, 8'h90 + 2 * w + s));
      end
    wait_slot(n + 70);
    read_counters(0, 62);
    ring_traffic();
    allocation_cases();
    late_flood();
  endtask

  // minimum resets in mid-traffic, swept over a forwarded-clock period

  task automatic reset_traffic_setup();
    bit [31:0] words [$];
    for (int l = 0; l < LANES; l++)
      words.push_back(geometry_write(l, 0, 1 << (l % SECTORS)));
    configure(words);
  endtask

  task automatic reset_traffic(int windows, bit up_to_reset, int partitions = 1);
    int n;
    n = slot_now() + 2;
    for (int k = 0; k < windows; k++)
      for (int l = 0; l < LANES; l++)
        put(l, n + k, data_word(n + k, 0, 0, (k + l) % partitions, random_strips()));
    if (!up_to_reset)
      wait_slot(n + windows + 8);
    else
      wait_slot(n + windows - 4);
  endtask

  // a word and a configuration read on each quad's first edge after the reset ends
  function automatic void first_access(longint release_ps);
    bit [31:0] read;
    bit [31:0] data;
    for (int q = 0; q < 2; q++) begin
      longint t;
      longint j;
      t = release_ps + ((fwd_phase_ps[q] - release_ps) % fwd_ps + fwd_ps) % fwd_ps;
      j = edge_index(t);
      read = config_word(1, 3, 1, 0);
      data = data_word(int'(j / 2), 0, 0, 0, 8'hee);
      beat_override[lane_key(4 * q, j)] = {1'b1, read[31:16]};
      beat_override[lane_key(4 * q, j + 1)] = {1'b0, read[15:0]};
      beat_override[lane_key(4 * q + 1, j)] = {1'b1, data[31:16]};
      beat_override[lane_key(4 * q + 1, j + 1)] = {1'b0, data[15:0]};
    end
  endfunction

  // every lane sends to sector 3 in six windows at once, 72 words against the banks' 30, so that
  // words wait in the staging FIFOs: at most six a lane and four a crossing, so none is lost; the
  // crossings run from 12 behind, so that the last word, granted within 15 windows, is in the window
  task automatic staging_burst(bit up_to_reset = 0);
    int used [int];
    int n;
    n = slot_now() + 2;
    for (int k = 0; k < 6; k++)
      for (int l = 0; l < LANES; l++) begin
        int e;
        e = n + k;
        for (int c = n + k; c >= n - 12; c--)
          if (!used.exists(c) || used[c] < (used.exists(e) ? used[e] : 0))
            e = c;
        if (used.exists(e) && used[e] >= 4)
          error($sformatf("staging burst: no crossing left for lane %0d in window %0d", l, n + k));
        used[e] = used.exists(e) ? used[e] + 1 : 1;
        put(l, n + k, data_word(e, 0, l % 4, 2, random_strips()));
      end
    if (up_to_reset)
      wait_slot(n + 5);
    else
      wait_slot(n + 60);
  endtask

  task automatic run_reset();
    bit [31:0] words [$];
    longint start;
    draw_phases();
    pulse_reset(200000);
    await_alignment();

    // a reset in a staging backlog must clear the geometry, the delays, the enables, the queued words,
    // the head words and the staging FIFOs
    for (int l = 0; l < LANES; l++) begin
      words.push_back(geometry_write(l, 0, 1 << (l % SECTORS)));
      words.push_back(geometry_write(l, 1, 1 << ((l + 1) % SECTORS)));
      words.push_back(geometry_write(l, 2, 1 << 3));
      for (int p = 3; p < 16; p++)
        words.push_back(geometry_write(l, p, (p % 2 == 1 ? 8'h80 : 8'h40) | 8'(1 << ((l + p) % SECTORS))));
    end
    for (int s = 3; s < SECTORS; s++)
      words.push_back(delay_write(s, 40));
    words.push_back(config_word(0, 2, 0, 12'hffe));
    configure(words);
    staging_burst();
    reset_traffic(16, 0, 2);
    staging_burst(1);
    pulse_reset(100000);
    await_alignment();

    // every geometry entry, delay and enable reads its reset value and every counter zero, and a
    // word on every lane and partition is filtered
    words.delete();
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 16; p++)
        words.push_back(config_word(1, 0, 16 * l + p, 0));
    for (int s = 0; s < SECTORS; s++)
      words.push_back(config_word(1, 1, s, 0));
    words.push_back(config_word(1, 2, 0, 0));
    configure(words);
    read_counters(0, 62);
    begin
      int n;
      n = slot_now() + 2;
      for (int p = 0; p < 16; p++)
        for (int l = 0; l < LANES; l++)
          put(l, n + p, data_word(n + p, 0, 0, p, random_strips()));
      wait_slot(n + 24);
    end
    reset_traffic_setup();
    reset_traffic(12, 0, 2);
    words.delete();
    for (int l = 0; l < LANES; l++)
      words.push_back(geometry_write(l, 2, 1 << 3));
    words.push_back(delay_write(3, 40));
    configure(words);
    staging_burst();

    // the sweep: each reset starts an eighth of a forwarded-clock period later against quad 0's edges
    for (int i = 0; i < 8; i++) begin
      reset_traffic(10, 1);
      start = (now_ps() / fwd_ps + 2) * fwd_ps + fwd_phase_ps[0] + i * fwd_ps / 8;
      first_access(start + 100000);
      delay_until(start);
      pulse_reset(100000);
      await_alignment();
      reset_traffic_setup();
      reset_traffic(6, 0);
    end

    // repeated minimum resets
    reset_traffic(10, 1);
    for (int i = 0; i < 3; i++) begin
      if (i == 2)
        first_access(now_ps() + 100000);
      pulse_reset(100000);
      if (i < 2)
        delay_until(now_ps() + 30000 + i * 7000);
    end
    await_alignment();
    reset_traffic_setup();
    reset_traffic(10, 0);

    // a lane whose crossing numbers run five ahead has passed crossing X + 3 when the first attempt
    // after the reset takes X (about n + 57), so that attempt times out; the lane agrees from n + 80,
    // long before the second attempt takes its X (about n + 122)
    begin
      int n;
      int a;
      n = slot_now() + 2;
      for (int k = 0; k < 80; k++)
        put(5, n + k, idle_word(n + k + 5));
      wait_slot(n + 1);
      pulse_reset(100000);
      a = n + 145;
      model.add_event(EV_ALIGN, 0, a, a, present_lanes);
      wait_slot(a);
    end
    reset_traffic_setup();
    reset_traffic(10, 0);

    // in test mode the reset synchronizers are bypassed and rst_n acts at once: a reset taken into
    // test mode and released there, away from every clock edge, then one that leaves it
    for (int mode = 1; mode >= 0; mode--) begin
      longint release_ps;
      model.add_event(EV_RESET, now_ps(), 0, 0, 12'h0);
      rst_n = 1'b0;
      delay_until(now_ps() + 20000);
      test_mode = 1'(mode);
      release_ps = quiet_time(now_ps() + 80000);
      delay_until(release_ps);
      rst_n = 1'b1;
      await_alignment();
      reset_traffic_setup();
      reset_traffic(10, 0);
    end
    read_counters(0, 62);
  endtask

  // the first time from t on that lies at least 1.5 ns from every rising edge of every clock
  function automatic longint quiet_time(longint t);
    bit good;
    good = 0;
    while (!good) begin
      longint offset;
      good = 1;
      offset = ((t - core_first_ps) % core_ps + core_ps) % core_ps;
      if (offset < 1500 || offset > core_ps - 1500)
        good = 0;
      for (int q = 0; q < 3; q++) begin
        offset = ((t - fwd_phase_ps[q]) % fwd_ps + fwd_ps) % fwd_ps;
        if (offset < 1500 || offset > fwd_ps - 1500)
          good = 0;
      end
      if (!good)
        t = t + 500;
    end
    return t;
  endfunction

  // resync in mid-traffic

  task automatic run_resync();
    bit [31:0] words [$];
    int n;
    int a;
    draw_phases();
    pulse_reset(200000);
    await_alignment();
    for (int l = 0; l < LANES; l++)
      words.push_back(geometry_write(l, 0, 1 << (l % SECTORS)));
    for (int s = 0; s < 3; s++)
      words.push_back(delay_write(s, 30));
    for (int s = 3; s < 6; s++)
      words.push_back(delay_write(s, 2));
    configure(words);

    for (int r = 0; r < 2; r++) begin
      n = slot_now() + 2;
      for (int k = 0; k < 16; k++)
        for (int l = 0; l < LANES; l++)
          put(l, n + k, data_word(n + k, 0, 0, 0, random_strips()));
      // the second resync carries target, address and data fields, which it ignores
      put(3 + r, n + 16, r == 0 ? config_word(2, 0, 0, 0) : config_word(2, 5, 8'ha5, 16'h1234));
      // words of the crossings that the drain certainly skips are lost
      for (int k = 19; k < 63; k++)
        put(k % LANES, n + k, data_word(n + k, 0, 0, 0, 8'hc0 + k - 19));
      a = n + 16 + 72;
      model.add_event(EV_ALIGN, 0, a, a, present_lanes);
      wait_slot(a);
      n = a + 2;
      for (int k = 0; k < 16; k++)
        for (int l = 0; l < LANES; l++)
          put(l, n + k, data_word(n + k, 0, 0, 0, random_strips()));
      wait_slot(n + 40);
    end
    read_counters(0, 62);
  endtask

  // readout bus across resets, lanes idle

  task automatic run_passthru();
    draw_phases();
    pulse_reset(200000);
    await_alignment();
    delay_until(now_ps() + 2000000);
    pulse_reset(100000);
    await_alignment();
    delay_until(now_ps() + 1000000);
    read_counters(0, 62);
  endtask

  // large delays with traffic over the whole ring: a crossing more than 33 behind bx_now is emitted
  // from the flags of its retired row, so every row of every sector is written and read, with and
  // without words. Every partition of a lane goes to one pair of sectors, a different pair on each
  // partition, so that twelve words a window give each sector four words.

  int ring_used [int];

  function automatic int ring_pair(int lane, int partition, bit second);
    int q;
    int a;
    q = (partition + lane) % 15;
    // pairs in order: 01 02 03 04 05 12 13 14 15 23 24 25 34 35 45
    for (a = 0; a < SECTORS - 1; a++) begin
      if (q < SECTORS - 1 - a)
        return second ? a + 1 + q : a;
      q -= SECTORS - 1 - a;
    end
    return 0;
  endfunction

  function automatic int ring_partition(int lane, int a, int b);
    for (int p = 0; p < 15; p++)
      if (ring_pair(lane, p, 0) == a && ring_pair(lane, p, 1) == b)
        return p;
    return 15;
  endfunction

  function automatic void ring_take(int sector, int effective);
    if (ring_used.exists(sector * 100000 + effective))
      ring_used[sector * 100000 + effective]++;
    else
      ring_used[sector * 100000 + effective] = 1;
  endfunction

  // offsets of a word's crossing from its read window that lie outside the allocation's window;
  // several are 64 apart from an offset inside it, which six-bit distances alone would confuse
  int far_offsets [14] = '{4, 5, 10, 40, 64, 66, 1000, -33, -40, -63, -64, -65, -100, -1000};

  // one full sector table: every crossing of the span gets exactly four words in every sector, two
  // read in its own window and two read lag windows later, so every slot of every row holds a word
  task automatic ring_fill(int windows);
    int lag;
    int first;
    lag = 20 + random.below(7);
    first = slot_now() + 2;
    for (int n = first; n < first + windows; n++) begin
      int sectors [SECTORS];
      int edges [$];
      int order [LANES];
      wait_slot(n - 2);
      for (int part = 0; part < 2; part++) begin
        if (part == 1 && n - lag < first)
          continue;
        for (int m = 0; m < 2; m++) begin
          for (int s = 0; s < SECTORS; s++)
            sectors[s] = s;
          for (int i = SECTORS - 1; i > 0; i--) begin
            int j;
            int t;
            j = random.below(i + 1);
            t = sectors[i];
            sectors[i] = sectors[j];
            sectors[j] = t;
          end
          for (int i = 0; i < SECTORS; i += 2) begin
            edges.push_back(part);
            edges.push_back(sectors[i] < sectors[i + 1] ? sectors[i] : sectors[i + 1]);
            edges.push_back(sectors[i] < sectors[i + 1] ? sectors[i + 1] : sectors[i]);
          end
        end
      end
      for (int l = 0; l < LANES; l++)
        order[l] = l;
      for (int i = LANES - 1; i > 0; i--) begin
        int j;
        int t;
        j = random.below(i + 1);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      for (int k = 0; k < edges.size() / 3; k++) begin
        int l;
        int e;
        int d;
        l = order[k];
        e = edges[3 * k] == 0 ? n : n - lag;
        d = random.below(4);
        put(l, n, data_word(e + d, d, l % 4, ring_partition(l, edges[3 * k + 1], edges[3 * k + 2]), random_strips()));
        ring_take(edges[3 * k + 1], e);
        ring_take(edges[3 * k + 2], e);
      end
    end
  endtask

  task automatic ring_traffic();
    int delays [SECTORS] = '{36, 240, 200, 31, 120, 80};
    int used_window [SECTORS];
    bit [31:0] words [$];
    int first;
    int last;
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 15; p++)
        words.push_back(geometry_write(l, p, (1 << ring_pair(l, p, 0)) | (1 << ring_pair(l, p, 1))));
    for (int s = 0; s < SECTORS; s++)
      words.push_back(delay_write(s, delays[s]));
    configure(words);
    ring_fill(290);
    first = slot_now() + 2;
    last = first + 299;
    for (int n = first; n <= last; n++) begin
      wait_slot(n - 2);
      for (int s = 0; s < SECTORS; s++)
        used_window[s] = 0;
      for (int l = 0; l < LANES; l++) begin
        int p;
        int d;
        int lag;
        bit fits;
        bit [7:0] entry;
        // a lane with nothing to send may send a word outside the window, counted late
        if (random.below(3) != 0) begin
          if (random.below(4) == 0)
            put(l, n, data_word(n + far_offsets[random.below(14)], 0, l % 4, random.below(15), random_strips()));
          continue;
        end
        p = random.below(15);
        entry = bench_geometry[l][p];
        // half the words lie up to 30 crossings behind, so some are allocated in the last
        // windows before their crossing retires; delay 31 takes them up to 26 behind
        if (random.below(2) == 0) begin
          lag = random.below(31);
          if (entry[3] && lag > 26)
            lag = 26;
          d = 0;
        end else begin
          lag = 0;
          d = random.below(4);
        end
        fits = 1;
        for (int s = 0; s < SECTORS; s++)
          if (entry[s] && (used_window[s] >= 4 || (ring_used.exists(s * 100000 + n - lag - d) && ring_used[s * 100000 + n - lag - d] >= 4)))
            fits = 0;
        if (!fits)
          continue;
        put(l, n, data_word(n - lag, d, l % 4, p, random_strips()));
        for (int s = 0; s < SECTORS; s++)
          if (entry[s]) begin
            used_window[s]++;
            ring_take(s, n - lag - d);
          end
      end
    end

    wait_slot(last + 250);
    read_counters(0, 62);
  endtask

  // one letter a window: p a pair of the crossing from one half, 1 a single word of it, o a word of
  // the crossing before it from the low half with a word of it from the high half
  string fifth_word_orders [6] = '{"p1p", "pop", "ppo", "pp1", "opp", "1o1p"};

  // a sector's two picks of one cycle in the allocation, at the ring traffic's sector delays. Lanes
  // of one quad are read in the same cycle; two of one half are picked together when the other
  // half has none, and one of each half gives the low half's word as the first pick.
  task automatic allocation_cases();
    bit [31:0] words [$];
    int used [int];
    int n;
    int first;
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < SECTORS; p++)
        words.push_back(geometry_write(l, p, 1 << p));
    configure(words);

    // a fifth word of one crossing after its four slots are taken in different orders: three in
    // filling order, three with a second word of a cycle whose first word is of an older crossing,
    // or all four, before it. Each order ends with one word too many, which finds the sector full.
    n = slot_now() + 2;
    for (int s = 0; s < SECTORS; s++)
      for (int pattern = 0; pattern < 6; pattern++) begin
        string steps;
        steps = fifth_word_orders[pattern];
        for (int w = 0; w < steps.len(); w++)
          case (steps[w])
            "p": begin
              put(4, n + w, data_word(n, 0, 0, s, random_strips()));
              put(5, n + w, data_word(n, 0, 0, s, random_strips()));
            end
            "1": put(4, n + w, data_word(n, 0, 0, s, random_strips()));
            "o": begin
              put(5, n + w, data_word(n - 1, 0, 0, s, random_strips()));
              put(6, n + w, data_word(n, 0, 0, s, random_strips()));
            end
          endcase
        n += steps.len() + 1;
      end

    // pairs of one crossing 20 to 30 behind the read window (26 for the sector of delay 31), from
    // two lanes of one half in each quad, so that the second word of a cycle is allocated at every
    // distance the table holds near its end, in each cycle of both window lengths
    first = n + 34;
    for (int k = 0; k < 132; k++) begin
      n = first + k;
      for (int q = 0; q < 3; q++) begin
        int s;
        int lag;
        int key;
        s = (k / 22 + 2 * q) % SECTORS;
        lag = 30 - k % 11;
        if (bench_delay[s] < 36 && lag > 26)
          continue;
        key = s * 100000 + n - lag;
        if (used.exists(key) && used[key] > 2)
          continue;
        used[key] = used.exists(key) ? used[key] + 2 : 2;
        put(4 * q, n, data_word(n - lag, 0, random.below(4), s, random_strips()));
        put(4 * q + 1, n, data_word(n - lag, 0, random.below(4), s, random_strips()));
      end
    end

    // four words of one crossing 25 to 29 behind the read window from four lanes of one half, and a
    // fifth word of it in the next window. The second pair is allocated a cycle after the first, in
    // a window's middle cycle, so its slots join the table's last rows as the window ends; the
    // fifth word must find them taken. Three windows a case, so both window lengths come.
    first = first + 132 + 34;
    for (int k = 0; k < 60; k++) begin
      n = first + 3 * k;
      for (int g = 0; g < 2; g++) begin
        int s;
        int lag;
        s = (k / 10 + 3 * g) % SECTORS;
        lag = 25 + k % 5;
        if (bench_delay[s] < 36)
          continue;
        for (int i = 0; i < 4; i++)
          put(8 * g + i, n, data_word(n - lag, 0, random.below(4), s, random_strips()));
        put(4 + 3 * g, n + 1, data_word(n - lag, 0, random.below(4), s, random_strips()));
      end
    end
    wait_slot(first + 180 + 250);
    read_counters(48, 59);
  endtask

  // every lane sends, in every window, a word 100 crossings behind for all six sectors, twelve late
  // drops a window for each sector, until every sector's late counter has stopped at 65535; the
  // counters are read once on the way, with bit 14 set
  task automatic late_flood();
    bit [31:0] words [$];
    int n;
    for (int l = 0; l < LANES; l++)
      words.push_back(geometry_write(l, 15, 6'h3f));
    configure(words);
    for (int part = 0; part < 2; part++) begin
      n = slot_now() + 2;
      for (int k = 0; k < (part == 0 ? 1400 : 4100); k++)
        for (int l = 0; l < LANES; l++)
          put(l, n + k, data_word(n + k - 100, 0, l % 4, 15, random_strips()));
      wait_slot(n + (part == 0 ? 1400 : 4100) + 4);
      words.delete();
      for (int s = 0; s < SECTORS; s++)
        words.push_back(config_word(1, 3, 48 + 2 * s + 1, 0));
      configure(words, 1);
    end
  endtask

  // several phase draws, one of them with a dead lane that alignment must leave out

  int gap_read_window;

  typedef struct {
    int        late;
    int        beats;
    bit [11:0] lossy;
    int        first;
    int        read_window;
  } skew_case_t;

  skew_case_t skew_cases [$];
  int phase_first [4];
  int phase_last [4];
  bit [11:0] phase_present [4];

  task automatic run_phases();
    int dead_lane [4] = '{0, 6, 11, -1};
    bit [31:0] words [$];
    pulse_reset(200000);
    for (int draw = 0; draw < 4; draw++) begin
      int n;
      for (int l = 0; l < LANES; l++)
        dead[l] = 0;
      present_lanes = 12'hfff;
      if (dead_lane[draw] >= 0) begin
        dead[dead_lane[draw]] = 1;
        present_lanes[dead_lane[draw]] = 1'b0;
      end
      rst_n = 1'b0;
      model.add_event(EV_RESET, now_ps(), 0, 0, 12'h0);
      draw_phases();
      delay_until(now_ps() + 100000);
      rst_n = 1'b1;
      await_alignment();
      words.delete();
      for (int l = 0; l < LANES; l++)
        for (int p = 0; p < 2; p++)
          words.push_back(geometry_write(l, p, 1 << ((l + p) % SECTORS)));
      configure(words);
      n = slot_now() + 2;
      phase_first[draw] = n;
      phase_last[draw] = n + 30;
      phase_present[draw] = present_lanes;
      for (int k = 0; k <= 30; k++)
        for (int l = 0; l < LANES; l++)
          if (present_lanes[l])
            put(l, n + k, data_word(n + k, 0, 0, (k + l) % 2, random_strips()));
      wait_slot(n + 40);
      words.delete();
      for (int l = 0; l < LANES; l++)
        words.push_back(config_word(1, 3, 4 * l, 0));
      configure(words, 1);
    end
    for (int l = 0; l < LANES; l++)
      dead[l] = 0;

    // quad 2's clock stops during a reset: its domain stays in reset and its lanes are left out;
    // once the clock runs again they are ignored until a resync aligns them
    begin
      int n;
      int a;
      present_lanes = 12'h0ff;
      rst_n = 1'b0;
      model.add_event(EV_RESET, now_ps(), 0, 0, 12'h0);
      delay_until(now_ps() + 20000);
      fwd_stopped[2] = 1;
      delay_until(now_ps() + 80000);
      rst_n = 1'b1;
      await_alignment();
      words.delete();
      for (int l = 0; l < LANES; l++)
        words.push_back(geometry_write(l, 0, 1 << (l % SECTORS)));
      configure(words);
      n = slot_now() + 2;
      for (int k = 0; k < 12; k++)
        for (int l = 0; l < 8; l++)
          put(l, n + k, data_word(n + k, 0, 0, 0, random_strips()));
      wait_slot(n + 6);
      fwd_stopped[2] = 0;
      wait_slot(n + 10);
      n = slot_now() + 2;
      for (int k = 0; k < 8; k++)
        for (int l = 8; l < LANES; l++)
          put(l, n + k, data_word(n + k, 0, 0, 0, random_strips()));
      wait_slot(n + 20);
      words.delete();
      for (int l = 8; l < LANES; l++)
        for (int c = 0; c < 4; c++)
          words.push_back(config_word(1, 3, 4 * l + c, 0));
      configure(words, 1);
      n = slot_now() + 2;
      put(0, n, config_word(2, 0, 0, 0));
      a = n + 72;
      present_lanes = 12'hfff;
      model.add_event(EV_ALIGN, 0, a, a, present_lanes);
      wait_slot(a);
      n = a + 2;
      for (int k = 0; k < 12; k++)
        for (int l = 0; l < LANES; l++)
          put(l, n + k, data_word(n + k, 0, 0, 0, random_strips()));
      wait_slot(n + 20);
    end

    // quad 1's clock stops for ten crossings in mid-traffic: its lanes find their FIFOs empty at
    // grid reads and count lane errors, the other lanes go on, and a resync aligns all again
    begin
      int n;
      int a;
      int stop;
      words.delete();
      for (int l = 0; l < LANES; l++)
        words.push_back(config_word(0, 3, 4 * l, 0));
      configure(words);
      n = slot_now() + 2;
      stop = n + 8;
      for (int k = 0; k < 40; k++)
        for (int l = 0; l < LANES; l++)
          if (l / 4 != 1 || n + k < stop - 4)
            put(l, n + k, data_word(n + k, 0, 0, 0, random_strips()));
      model.add_event(EV_LANE_GAP, 0, stop - 4, stop + 14, 12'h0f0);
      wait_slot(stop);
      fwd_stopped[1] = 1;
      wait_slot(stop + 10);
      fwd_stopped[1] = 0;
      wait_slot(n + 38);
      n = slot_now() + 2;
      put(0, n, config_word(2, 0, 0, 0));
      a = n + 72;
      model.add_event(EV_ALIGN, 0, a, a, present_lanes);
      wait_slot(a);
      n = a + 2;
      for (int k = 0; k < 12; k++)
        for (int l = 0; l < LANES; l++)
          put(l, n + k, data_word(n + k, 0, 0, 0, random_strips()));
      wait_slot(n + 20);
      gap_read_window = slot_now();
      words.delete();
      for (int l = 0; l < LANES; l++)
        words.push_back(config_word(1, 3, 4 * l, 0));
      configure(words, 1);
    end

    // each lane in turn as the lowest present lane, the lanes below it dead: its next frame beat
    // gives the alignment its crossing, and a counter read on every present lane follows
    for (int k = 1; k < LANES; k++) begin
      int n;
      for (int l = 0; l < LANES; l++)
        dead[l] = l < k;
      present_lanes = 12'(12'hfff << k);
      pulse_reset(100000);
      await_alignment();
      n = slot_now() + 2;
      for (int l = k; l < LANES; l++)
        put(l, n + l - k, config_word(1, 3, 4 * l, 0));
      wait_slot(n + LANES + 6);
    end
    for (int l = 0; l < LANES; l++)
      dead[l] = 0;
    present_lanes = 12'hfff;

    ladder_inside = 0;
    ladder_outside = 0;
    for (int step = 0; step < 16; step++)
      presence_ladder(step);
    if (ladder_inside == 0 || ladder_outside == 0)
      error($sformatf("the presence ladder found %0d lanes present and %0d not present", ladder_inside, ladder_outside));
    figure("presence_ladder_present", ladder_inside);
    figure("presence_ladder_absent", ladder_outside);

    restart_inside = 0;
    restart_outside = 0;
    for (int step = 0; step < 24; step++)
      restart_ladder(step);
    if (restart_inside == 0 || restart_outside == 0)
      error($sformatf("the restart ladder found %0d quads present and %0d not present", restart_inside, restart_outside));
    figure("restart_ladder_present", restart_inside);
    figure("restart_ladder_absent", restart_outside);

    // one lane behind the others at the edge of the deskew range (5 beats, or 3 for the lowest
    // present lane) and beyond it (8 beats), each on a new phase draw
    skew_case(6, 5, 0);
    skew_case(0, 3, 0);
    skew_case(6, 8, 1);
    skew_case(1, 8, 1);
    skew_case(9, 8, 1);
  endtask

  // the skewed lane sends every beat that many edges late. All configuration words go on that
  // lane, whose own words are never lost.
  task automatic skew_case(int late, int beats, bit beyond);
    skew_case_t c;
    int n;
    int a;
    rst_n = 1'b0;
    model.add_event(EV_RESET, now_ps(), 0, 0, 12'h0);
    present_lanes = 12'hfff;
    for (int l = 0; l < LANES; l++) begin
      dead[l] = 0;
      skew_beats[l] = l == late ? beats : 0;
    end
    draw_phases();
    delay_until(now_ps() + 100000);
    rst_n = 1'b1;
    bench_geometry_reset();
    a = slot_now() + 72;
    c.late = late;
    c.beats = beats;
    c.lossy = beyond ? 12'hfff & ~(12'h1 << late) : 12'h0;
    model.add_event(EV_SKEW, 0, a, beats, c.lossy);
    model.add_event(EV_ALIGN, 0, a, a, present_lanes);
    wait_slot(a);
    n = slot_now() + 2;
    for (int l = 0; l < LANES; l++)
      put(late, n + l, geometry_write(l, 0, 1 << (l % SECTORS)));
    n = n + LANES + 10;
    c.first = n;
    for (int k = 0; k < 100; k++)
      for (int l = 0; l < LANES; l++)
        put(l, n + k, data_word(n + k, 0, l / SECTORS, 0, random_strips()));
    n = n + 100;
    c.read_window = n;
    for (int l = 0; l < LANES; l++)
      put(late, n + l, config_word(1, 3, 4 * l, 0));
    wait_slot(n + LANES + 30);
    skew_cases.push_back(c);
    rst_n = 1'b0;
    model.add_event(EV_RESET, now_ps(), 0, 0, 12'h0);
    for (int l = 0; l < LANES; l++)
      skew_beats[l] = 0;
    delay_until(now_ps() + 100000);
    rst_n = 1'b1;
    await_alignment();
    wait_slot(slot_now() + 10);
  endtask

  // beyond the range every emitted word was sent (the model matches each once, whole), and each lane
  // counts at least one lane error for every word of its own that was lost
  function automatic void skew_checks();
    int beyond_errors;
    int beyond_lost;
    beyond_errors = 0;
    beyond_lost = 0;
    foreach (skew_cases[i]) begin
      int lost [LANES];
      int case_lost;
      case_lost = 0;
      foreach (lost[l])
        lost[l] = 0;
      foreach (model.expected[x])
        if (model.expected[x].read_window >= skew_cases[i].first
            && model.expected[x].read_window < skew_cases[i].read_window
            && !model.expected[x].cleared && model.expected[x].matched < 0)
          lost[model.expected[x].lane]++;
      for (int l = 0; l < LANES; l++) begin
        longint errors;
        errors = model.counter_reply(4 * l, skew_cases[i].read_window);
        if (errors < 0) begin
          error($sformatf("skew case %0d: no reply to the read of lane %0d's errors", i, l));
          continue;
        end
        if (lost[l] > 0 && !skew_cases[i].lossy[l])
          error($sformatf("skew case %0d: lane %0d lost %0d words", i, l, lost[l]));
        if (errors < lost[l])
          error($sformatf("skew case %0d: lane %0d lost %0d words and counted %0d lane errors", i, l, lost[l], errors));
        if (skew_cases[i].lossy[l]) begin
          beyond_errors += int'(errors);
          beyond_lost += lost[l];
          case_lost += lost[l];
        end
      end
      if (skew_cases[i].lossy != 0)
        figure($sformatf("skew%0d_lane%0d_%0dbeats_lost_words", i, skew_cases[i].late, skew_cases[i].beats),
               case_lost);
    end
    if (beyond_errors == 0 || beyond_lost == 0)
      error($sformatf("beyond the deskew range %0d words lost and %0d lane errors counted", beyond_lost, beyond_errors));
    figure("skew_beyond_lost_words", beyond_lost);
    figure("skew_beyond_lane_errors", beyond_errors);
  endfunction

  // presence at the end of the drain. After a reset, lanes 1 to 11 fall silent (frame and data at 0)
  // one after another around the end of the drain, while lane 0 goes on, and all send again before
  // the alignment needs them. The quads' phases spread the lanes' last frame beats over the slot,
  // and each step moves every lane to the next of four places on the ladder and the reset by a
  // quarter of a core cycle.
  // A probe word of each lane after the alignment shows whether it is present. Presence can only
  // grow with the time of a lane's last frame beat, whatever its lane or quad.

  function automatic bit emitted(bit [31:0] word);
    foreach (model.observed[i])
      if (model.observed[i].word == word)
        return 1;
    return 0;
  endfunction

  int ladder_inside;
  int ladder_outside;

  task automatic presence_ladder(int step);
    longint start;
    longint release_ps;
    longint boundary_ps;
    longint last_frame [LANES];
    int resume;
    int a;
    int n;
    bit [11:0] seen;
    bit changed [3];
    for (int q = 0; q < 3; q++) begin
      changed[q] = fwd_phase_ps[q] != 1200 + q * 4100;
      fwd_phase_ps[q] = 1200 + q * 4100;
    end
    start = (now_ps() / slot_ps + 4) * slot_ps + step * core_ps / 4;
    release_ps = start + 100000;
    // the end of the drain, 128 cycles after the release, less the lane front end and the
    // synchronizers, as seen at the lane pins
    boundary_ps = release_ps + 118 * core_ps + core_ps / 2;
    for (int l = 1; l < LANES; l++) begin
      longint wanted;
      longint m;
      int q;
      q = l / 4;
      wanted = boundary_ps + (2 * ((l + step) % 4) - 3) * core_ps * 9 / 20;
      m = (wanted - fwd_phase_ps[q] + slot_ps / 2) / slot_ps;
      last_frame[l] = m * slot_ps + fwd_phase_ps[q];
      resume = int'((release_ps + 127 * core_ps) / slot_ps) + 1;
      for (longint j = 2 * m + 2; j < 2 * resume; j++)
        beat_override[lane_key(l, j)] = 17'h0;
    end
    // the reset starts at its planned time, and the quads take their phases while it holds
    delay_until(start);
    model.add_event(EV_RESET, now_ps(), 0, 0, 12'h0);
    rst_n = 1'b0;
    for (int q = 0; q < 3; q++)
      phase_changed[q] = changed[q];
    delay_until(release_ps);
    rst_n = 1'b1;
    bench_geometry_reset();
    a = int'(release_ps / slot_ps) + 72;
    wait_slot(a);

    // geometry through lane 0, which is always present, then one probe word a lane
    n = a + 2;
    for (int l = 0; l < LANES; l++)
      put(0, n + l, geometry_write(l, 0, 1 << (l % SECTORS)));
    n = n + LANES + 9;
    for (int l = 0; l < LANES; l++)
      put(l, n, data_word(n, 0, 0, 0, 8'h40 + l));
    wait_slot(n + 8);
    for (int l = 0; l < LANES; l++)
      seen[l] = emitted(data_word(n, 0, 0, 0, 8'h40 + l));
    if (model.debug)
      for (int l = 1; l < LANES; l++)
        $display("DEBUG ladder step %0d lane %0d last frame %0d ps after release, present %0d", step, l, last_frame[l] - release_ps, seen[l]);
    if (!seen[0])
      error($sformatf("presence step %0d: lane 0 is not present", step));
    for (int x = 1; x < LANES; x++)
      for (int y = 1; y < LANES; y++)
        if (last_frame[x] >= last_frame[y] && seen[y] && !seen[x])
          error($sformatf("presence step %0d: lane %0d is present with its last frame beat %0d ps after the release, lane %0d is not with %0d ps",
                          step, y, last_frame[y] - release_ps, x, last_frame[x] - release_ps));
    for (int l = 1; l < LANES; l++)
      if (seen[l])
        ladder_inside++;
      else
        ladder_outside++;
    present_lanes = seen;
    model.add_event(EV_ALIGN, 0, a, a, present_lanes);
  endtask

  // presence after a stopped clock. The three quads' clocks stop during a reset and start again one
  // after another around the end of the drain, so each quad's domain leaves reset late. A quad's
  // first frame beat that may be taken is the one on the third edge after the clock starts, and
  // its lanes can only be present if that beat comes early enough. Presence can only grow the
  // earlier that beat comes, and the four lanes of a quad, driven alike, are present together.
  // Each lane's presence is read from a counter read that it sends after the alignment.

  function automatic bit replied(bit [31:0] word, int from);
    for (int i = from; i < model.reply_seen.size(); i++)
      if (model.reply_seen[i] == word)
        return 1;
    return 0;
  endfunction

  int restart_inside;
  int restart_outside;

  task automatic restart_ladder(int step);
    longint start;
    longint release_ps;
    longint boundary_ps;
    longint first_frame [3];
    int a;
    int n;
    int replies_before;
    bit [11:0] seen;
    start = (now_ps() / slot_ps + 4) * slot_ps + (step % 4) * core_ps / 4;
    release_ps = start + 100000;
    boundary_ps = release_ps + 125 * core_ps;
    delay_until(start);
    model.add_event(EV_RESET, now_ps(), 0, 0, 12'h0);
    rst_n = 1'b0;
    delay_until(start + 40000);
    for (int q = 0; q < 3; q++)
      fwd_stopped[q] = 1;

    // each quad's first frame beat on an even edge of its own phase: one quad well before the end
    // of the drain, so that the alignment has a lane, and two around it, half a core cycle apart,
    // moving by a quarter of a cycle over the steps
    for (int q = 0; q < 3; q++) begin
      longint wanted;
      longint phase;
      bit good;
      case ((q + step) % 3)
        0: wanted = boundary_ps - 3 * core_ps;
        1: wanted = boundary_ps + ((step / 4) - 4) * core_ps / 4;
        default: wanted = boundary_ps + ((step / 4) - 2) * core_ps / 4;
      endcase
      good = 0;
      while (!good) begin
        phase = wanted % slot_ps;
        if (phase >= fwd_ps - 200)
          wanted = wanted - (phase - fwd_ps + 400);
        phase = wanted % slot_ps;
        good = 1;
        for (int j = 0; j < 4; j++) begin
          longint offset;
          offset = ((phase + j * fwd_ps - core_first_ps) % core_ps + core_ps) % core_ps;
          if (offset < 150 || offset > core_ps - 150)
            good = 0;
        end
        if (!good)
          wanted = wanted + 300;
      end
      fwd_phase_ps[q] = phase;
      first_frame[q] = wanted;
    end
    delay_until(release_ps);
    rst_n = 1'b1;
    bench_geometry_reset();
    fork
      for (int q = 0; q < 3; q++) begin
        automatic int k = q;
        fork
          begin
            delay_until(first_frame[k] - 2 * fwd_ps - fwd_ps / 2 - 100);
            fwd_stopped[k] = 0;
          end
        join_none
      end
    join

    a = int'(release_ps / slot_ps) + 72;
    wait_slot(a);
    n = a + 2;
    replies_before = model.reply_seen.size();
    for (int l = 0; l < LANES; l++)
      put(l, n + l, config_word(1, 3, 4 * l + 1, 0));
    wait_slot(n + LANES + 10);
    for (int l = 0; l < LANES; l++)
      seen[l] = replied(reply_word(3, 4 * l + 1, 0), replies_before);
    if (model.debug)
      for (int q = 0; q < 3; q++)
        $display("DEBUG restart step %0d quad %0d first frame %0d ps after release, present %b", step, q,
                 first_frame[q] - release_ps, seen[4 * q +: 4]);
    for (int x = 0; x < LANES; x++)
      for (int y = 0; y < LANES; y++)
        if (first_frame[x / 4] <= first_frame[y / 4] && seen[y] && !seen[x])
          error($sformatf("restart step %0d: lane %0d is present with its first frame beat %0d ps after the release, lane %0d is not with %0d ps",
                          step, y, first_frame[y / 4] - release_ps, x, first_frame[x / 4] - release_ps));
    if (seen == 12'h000)
      error($sformatf("restart step %0d: no lane is present", step));
    for (int q = 0; q < 3; q++)
      if (seen[4 * q])
        restart_inside++;
      else
        restart_outside++;
    present_lanes = seen;
    model.add_event(EV_ALIGN, 0, a, a, present_lanes);
  endtask

  // ------------------------------------------------------------------ main

  initial begin
    model = new();
    bench_errors = 0;
    passthru_checked = 0;
    monitor_on = 0;
    cycle = -1;
    bx_cycle = -1;
    present_lanes = 12'hfff;
    for (int l = 0; l < LANES; l++) begin
      dead[l] = 0;
      shift_from[l] = -1;
      gain_from[l] = -1;
      skew_beats[l] = 0;
      lane_data[l] = 16'h0;
      lane_frame[l] = 1'b0;
    end
    core_clk = 1'b0;
    fwd_clk = 3'b000;
    bx_clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    ro_in_data = '0;
    ro_in_valid = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.98;
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name.getc(0)));
    core_ps = longint'(period_ns * 1000.0);
    fwd_ps = core_ps * 5 / 4;
    slot_ps = 2 * fwd_ps;
    bx_ps = slot_ps;
    core_first_ps = core_ps / 2;
    for (int q = 0; q < 3; q++) begin
      fwd_phase_ps[q] = 1000 + q * 3000;
      phase_changed[q] = 0;
      fwd_stopped[q] = 0;
    end
    // the orbit wraps at slot 300; in the duplicate run slot 300 is crossing 2048, where every bit changes
    crossing_offset = test_name == "dup" ? 2048 - 300 : ORBIT - 300;
    model.set_timing(slot_ps, core_ps, fwd_ps, core_first_ps);
    model.debug = $test$plusargs("debug");
    limit_ps = 400_000_000;
    $display("BENCH test %s seed %0d core period %0d ps forwarded %0d ps", test_name, seed, core_ps, fwd_ps);

    fork
      core_clock();
      fwd_clock(0);
      fwd_clock(1);
      fwd_clock(2);
      bx_clock();
      begin
        delay_until(160000);
        monitor_on = 1;
      end
      begin
        delay_until(limit_ps);
        $display("BENCH ERROR: watchdog after %0d ps", limit_ps);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // the synchronizers fill with ones first, so that the reset falls at every flop from any start state
    delay_until(100000);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "overload": run_overload();
      "config": run_config();
      "dup": run_dup();
      "late": run_late();
      "reset": run_reset();
      "resync": run_resync();
      "passthru": run_passthru();
      "phases": run_phases();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    wait_slot(slot_now() + 20);
    finish_run();
  end

  task automatic finish_run();
    int last;
    last = slot_now() - 4;
    model.run(0, last);
    model.last_window = last - 8;
    model.compare();
    case (test_name)
      "workload": figure("fullrate_lost_words", model.lost_words);
      "latency": latency_figures(latency_first, latency_last, "");
      "overload": overload_checks();
      "config": config_checks();
      "phases": begin
        for (int draw = 0; draw < 4; draw++) begin
          present_lanes = phase_present[draw];
          latency_figures(phase_first[draw], phase_last[draw], $sformatf("_draw%0d", draw));
        end
        for (int l = 4; l < 8; l++)
          figure($sformatf("stopped_clock_lane%0d_errors", l), model.counter_reply(4 * l, gap_read_window));
        skew_checks();
      end
      default: ;
    endcase
    if (passthru_checked < 100)
      error($sformatf("only %0d readout bus cycles checked", passthru_checked));
    figure("cycles", cycle);
    figure("checked_words", model.checked_words);
    figure("checked_replies", model.checked_replies);
    foreach (figure_text[i])
      $display("%s", figure_text[i]);
    $display("BENCH SUMMARY test %s: %0d words and %0d replies checked, %0d readout cycles, %0d model mismatches, %0d stimulus errors, %0d bench errors",
             test_name, model.checked_words, model.checked_replies, passthru_checked, model.errors,
             model.stimulus_errors, bench_errors);
    if (model.errors == 0 && model.stimulus_errors == 0 && bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule

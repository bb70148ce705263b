package xmux_model;

  localparam int ORBIT = 3564;
  localparam int LANES = 12;
  localparam int SECTORS = 6;
  localparam int COUNTERS = 64;

  localparam int EV_ALIGN = 0;
  localparam int EV_RESET = 1;
  localparam int EV_OVERLOAD = 2;
  localparam int EV_REPLY_FLOOD = 3;
  localparam int EV_CONFIG_FLOOD = 4;
  localparam int EV_LANE_GAP = 5;
  localparam int EV_SKEW = 6;

  // cycles from a window's last cycle to the output register at delay 0, beat 0 and beat 1
  localparam int OUTPUT_FIRST = 8;
  localparam int OUTPUT_LAST = 9;

  localparam int CNT_DELAY_CHANGES = 60;
  localparam int CNT_REPLY_DROPS = 61;
  localparam int CNT_CONFIG_ERRORS = 62;

  // crossing number of slot 0; runs set it so that the orbit wraps in mid-traffic
  int crossing_offset = 0;

  function automatic int orbit_wrap(longint x);
    longint r;
    r = x % ORBIT;
    if (r < 0)
      r = r + ORBIT;
    return int'(r);
  endfunction

  // signed a - b on the orbit
  function automatic int orbit_distance(int a, int b);
    int d;
    d = orbit_wrap(a - b);
    if (d > ORBIT / 2)
      d = d - ORBIT;
    return d;
  endfunction

  function automatic bit [31:0] data_word(int crossing, int delay, int board, int partition, int strips);
    bit [31:0] w;
    w[31:29] = 3'b001;
    w[28:17] = 12'(orbit_wrap(crossing + crossing_offset));
    w[16:14] = 3'(delay);
    w[13:12] = 2'(board);
    w[11:8] = 4'(partition);
    w[7:0] = 8'(strips);
    return w;
  endfunction

  function automatic bit [31:0] idle_word(int crossing);
    bit [31:0] w;
    w = '0;
    w[28:17] = 12'(orbit_wrap(crossing + crossing_offset));
    return w;
  endfunction

  function automatic bit [31:0] config_word(int op, int target, int address, int value);
    bit [31:0] w;
    w[31:29] = 3'b111;
    w[28:27] = 2'(op);
    w[26:24] = 3'(target);
    w[23:16] = 8'(address);
    w[15:0] = 16'(value);
    return w;
  endfunction

  function automatic bit [31:0] reply_word(int target, int address, int value);
    bit [31:0] w;
    w[31:29] = 3'b110;
    w[28:27] = 2'b01;
    w[26:24] = 3'(target);
    w[23:16] = 8'(address);
    w[15:0] = 16'(value);
    return w;
  endfunction

  // xorshift generator, so that both simulators draw the same stimulus
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e3779b97f4a7c15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545f4914f6cdd1d;
      return product[63:32];
    endfunction

    function int below(int n);
      return int'(next() % n);
    endfunction
  endclass

  typedef struct {
    bit [31:0] word;
    int        lane;
    int        sector;
    int        effective;
    int        read_window;
    int        emit_window;
    bit        optional;
    bit        tie;
    bit        overload;
    bit        cleared;
    int        matched;
    longint    cycle;
    int        choice;
    int        side;
    bit        lossy;
  } expected_t;

  typedef struct {
    longint    cycle;
    longint    time_ps;
    int        sector;
    int        half;
    bit [31:0] word;
    int        match;
  } observed_t;

  typedef struct {
    bit [31:0] word;
    bit [31:0] mask;
    int        slack;
    int        group;
    bit        optional;
    int        counter;
    int        request_lane;
    int        matched;
    longint    value;
  } reply_t;

  typedef struct {
    int        kind;
    longint    time_ps;
    int        first;
    int        last;
    bit [11:0] lanes;
  } event_t;

  typedef struct {
    int        apply;
    int        target;
    int        lane;
    int        partition;
    int        value;
    int        read_window;
  } pending_t;

  typedef struct {
    int        effective;
    int        partition;
    int        strips;
  } candidate_t;

  typedef struct {
    int        first;
    int        last;
  } epoch_t;

  class xmux_reference;

    longint    slot_ps;
    longint    core_ps;
    longint    fwd_ps;
    longint    core_t0_ps;

    bit [16:0] beat_log [longint];
    event_t    events [$];
    observed_t observed [$];
    longint    reply_cycle [$];
    bit [31:0] reply_seen [$];

    expected_t expected [$];
    reply_t    replies [$];
    epoch_t    epochs [$];
    int        key_index [int][$];
    int        key_count [int];
    bit        key_uncertain [int];
    bit        key_choice [int];
    int        choices;

    bit [7:0]  geometry [LANES][16];
    int        sector_delay [SECTORS];
    bit [11:0] lane_enable;
    int        counter [COUNTERS];
    int        counter_slack [COUNTERS];
    bit        counter_unknown [COUNTERS];
    pending_t  pending [$];
    candidate_t history [longint];

    int        delay_quiet [SECTORS];
    bit        reading;
    bit [11:0] present;
    bit [11:0] untracked;
    bit [11:0] lossy;
    int        skew;
    longint    read_pointer [LANES];
    int        resync_window;
    int        stop_window;
    int        errors;
    int        stimulus_errors;
    int        lost_words;
    int        checked_words;
    int        checked_replies;
    int        last_window;

    function new();
      errors = 0;
      debug = 0;
      stimulus_errors = 0;
      lost_words = 0;
      checked_words = 0;
      checked_replies = 0;
      reading = 0;
      present = '0;
      untracked = '0;
      lossy = '0;
      skew = 0;
      resync_window = -1;
      stop_window = -1;
      last_window = 0;
      choices = 0;
      clear_state();
    endfunction

    function void set_timing(longint slot, longint core, longint fwd, longint core_first_edge);
      slot_ps = slot;
      core_ps = core;
      fwd_ps = fwd;
      core_t0_ps = core_first_edge;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("MODEL MISMATCH: %s", text);
    endfunction

    function void stimulus(string text);
      stimulus_errors++;
      if (stimulus_errors <= 20)
        $display("BENCH STIMULUS ERROR: %s", text);
    endfunction

    function void clear_state();
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < 16; p++)
          geometry[l][p] = 8'h00;
      end
      history.delete();
      for (int s = 0; s < SECTORS; s++)
        sector_delay[s] = 0;
      lane_enable = 12'hfff;
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c] = 0;
        counter_slack[c] = 0;
        counter_unknown[c] = 0;
      end
      pending.delete();
      key_count.delete();
      key_uncertain.delete();
      key_choice.delete();
    endfunction

    // recorded stimulus and events

    function longint beat_key(int lane, longint index);
      return (longint'(lane) << 40) + index;
    endfunction

    function void record_beat(int lane, longint beat_index, bit frame, bit [15:0] data);
      beat_log[beat_key(lane, beat_index)] = {frame, data};
    endfunction

    function void add_event(int kind, longint time_ps, int first, int last, bit [11:0] lanes);
      event_t e;
      e.kind = kind;
      e.time_ps = time_ps;
      e.first = first;
      e.last = last;
      e.lanes = lanes;
      events.push_back(e);
    endfunction

    function void observe_beat(longint cycle, longint time_ps, int sector, bit [63:0] data);
      observed_t o;
      if (debug)
        $display("DEBUG beat sector %0d cycle %0d %h", sector, cycle, data);
      if (data == 64'h0) begin
        fail($sformatf("sector %0d valid with both halves empty in cycle %0d", sector, cycle));
        return;
      end
      if (sector == 0 && data[31:29] == 3'b110) begin
        if (data[63:32] != 32'h0)
          fail($sformatf("reply with bits 63:32 = %h in cycle %0d", data[63:32], cycle));
        reply_seen.push_back(data[31:0]);
        reply_cycle.push_back(cycle);
        return;
      end
      for (int h = 0; h < 2; h++) begin
        o.cycle = cycle;
        o.time_ps = time_ps;
        o.sector = sector;
        o.half = h;
        o.word = h == 0 ? data[31:0] : data[63:32];
        o.match = -1;
        if (o.word != 32'h0)
          observed.push_back(o);
      end
    endfunction

    // a window's second beats arrive within its slot

    function bit window_read_before(int n, longint t);
      return slot_ps * (n + 1) + 16 * core_ps <= t;
    endfunction

    function bit window_not_read(int n, longint t);
      return slot_ps * n + fwd_ps >= t;
    endfunction

    function int key_of(int sector, int effective);
      return sector * 1000000 + effective + 100000;
    endfunction

    // lane reader

    function bit read_lane(int lane, int n, output bit [31:0] word);
      longint j;
      bit [16:0] first;
      bit [16:0] second;
      j = read_pointer[lane];
      if (!beat_log.exists(beat_key(lane, j)) || j > 2 * n + 1 + skew) begin
        stimulus($sformatf("lane %0d has no beat %0d for window %0d", lane, j, n));
        return 0;
      end
      first = beat_log[beat_key(lane, j)];
      if (!first[16]) begin
        count(4 * lane + 0);
        read_pointer[lane] = j + 1;
        return 0;
      end
      if (!beat_log.exists(beat_key(lane, j + 1)) || j + 1 > 2 * n + 1 + skew) begin
        stimulus($sformatf("lane %0d second beat %0d late for window %0d", lane, j + 1, n));
        return 0;
      end
      second = beat_log[beat_key(lane, j + 1)];
      if (second[16]) begin
        count(4 * lane + 0);
        read_pointer[lane] = j + 1;
        return 0;
      end
      word = {first[15:0], second[15:0]};
      read_pointer[lane] = j + 2;
      return 1;
    endfunction

    // a lane whose clock stopped in mid-traffic is out of step until the next alignment
    function void check_untracked(int n);
      for (int l = 0; l < LANES; l++) begin
        if (!untracked[l])
          continue;
        for (longint j = 2 * n; j <= 2 * n + 1; j++)
          if (beat_log.exists(beat_key(l, j)) && beat_log[beat_key(l, j)][16]
              && beat_log[beat_key(l, j)][15:13] != 3'b000)
            stimulus($sformatf("lane %0d sends a word in window %0d while it is out of step", l, n));
      end
    endfunction

    // at least one empty FIFO at a grid read, and at most one lane error a window
    function void start_gap(int n, int windows, bit [11:0] lanes);
      for (int l = 0; l < LANES; l++)
        if (lanes[l] && present[l]) begin
          untracked[l] = 1;
          count(4 * l + 0);
          counter_slack[4 * l + 0] += windows - 1;
        end
    endfunction

    function void count(int index);
      if (counter[index] < 65535)
        counter[index]++;
    endfunction

    function void align(int a, bit [11:0] lanes);
      longint j;
      bit found;
      reading = 1;
      present = lanes;
      untracked = '0;
      // a lane skewed by up to skew beats behind the others; beyond the deskew range the lanes that
      // hold the backlog may lose words, each counted as a lane error of its lane
      lossy = '0;
      skew = 0;
      foreach (events[i])
        if (events[i].kind == EV_SKEW && events[i].first == a) begin
          skew = events[i].last;
          lossy = events[i].lanes;
        end
      epochs.push_back('{first: a, last: 1 << 30});
      for (int l = 0; l < LANES; l++) begin
        if (!lanes[l])
          continue;
        found = 0;
        for (j = 2 * a - 2; j <= 2 * a + 1 + skew; j++) begin
          if (beat_log.exists(beat_key(l, j)) && beat_log[beat_key(l, j)][16] && beat_log[beat_key(l, j)][12:1] == 12'(orbit_wrap(a + crossing_offset))) begin
            read_pointer[l] = j;
            found = 1;
            break;
          end
        end
        if (!found)
          stimulus($sformatf("lane %0d has no frame beat of crossing %0d at alignment", l, a));
      end
    endfunction

    function void stop_reading(int n);
      reading = 0;
      if (epochs.size() > 0)
        epochs[epochs.size() - 1].last = n;
    endfunction

    // a reset at time t: decide what was read and emitted before it

    function void apply_reset(longint t);
      for (int i = 0; i < expected.size(); i++) begin
        if (expected[i].cleared)
          continue;
        if (slot_ps * (expected[i].emit_window + 1) + 30 * core_ps <= t)
          continue;
        if (slot_ps * expected[i].emit_window >= t)
          expected[i].cleared = 1;
        else
          expected[i].optional = 1;
      end
      for (int i = 0; i < replies.size(); i++) begin
        if (slot_ps * (replies[i].group + 1) + 50 * core_ps > t)
          replies[i].optional = 1;
      end
      clear_state();
    endfunction

    function bit in_event(int kind, int n);
      foreach (events[i])
        if (events[i].kind == kind && n >= events[i].first && n <= events[i].last)
          return 1;
      return 0;
    endfunction

    // pending configuration effects

    function void apply_pending(int n);
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].apply > n)
          continue;
        case (pending[i].target)
          0: geometry[pending[i].lane][pending[i].partition] = 8'(pending[i].value);
          2: lane_enable = 12'(pending[i].value);
          default: ;
        endcase
        pending.delete(i);
      end
    endfunction

    // a word classified while a write to its geometry entry takes effect sees the old or the new
    // entry, whole: the new value is returned, or -1 where no write is in that span
    function int check_pending_use(int lane, int partition, int n);
      int value;
      value = -1;
      foreach (pending[i]) begin
        if (pending[i].read_window >= n)
          continue;
        if (pending[i].target == 0 && pending[i].lane == lane && pending[i].partition == partition
            && 8'(pending[i].value) != geometry[lane][partition])
          value = pending[i].value;
        if (pending[i].target == 2 && pending[i].value[lane] != lane_enable[lane])
          stimulus($sformatf("lane %0d data in window %0d while its enable changes", lane, n));
      end
      return value;
    endfunction

    // duplicate check

    function longint history_key(int lane, int window);
      return (longint'(lane) << 32) + longint'(window);
    endfunction

    function bit same_candidate(int lane, int window, int effective, int partition, int strips);
      candidate_t c;
      if (!history.exists(history_key(lane, window)))
        return 0;
      c = history[history_key(lane, window)];
      return c.effective == effective && c.partition == partition && c.strips == strips;
    endfunction

    function bit duplicate(int lane, int n, bit [7:0] entry, int effective, int partition, int strips);
      if (entry[6] && lane > 0)
        for (int w = n - 9; w <= n; w++)
          if (same_candidate(lane - 1, w, effective, partition, strips))
            return 1;
      if (entry[7] && lane < LANES - 1)
        for (int w = n - 9; w < n; w++)
          if (same_candidate(lane + 1, w, effective, partition, strips))
            return 1;
      return 0;
    endfunction

    // configuration unit

    function void add_reply(int n, int lane, int target, int address, int value, int counter_index, bit optional);
      reply_t r;
      r.word = reply_word(target, address, value);
      r.mask = 32'hffffffff;
      r.slack = 0;
      r.counter = counter_index;
      if (counter_index >= 0 && counter_unknown[counter_index])
        r.mask = 32'hffff0000;
      else if (counter_index >= 0)
        r.slack = counter_slack[counter_index];
      r.group = n;
      r.optional = optional || in_event(EV_REPLY_FLOOD, n);
      if (in_event(EV_REPLY_FLOOD, n))
        counter_unknown[CNT_REPLY_DROPS] = 1;
      r.request_lane = lane;
      r.matched = -1;
      r.value = -1;
      replies.push_back(r);
    endfunction

    function void execute(int n, int lane, bit [31:0] w, bit optional);
      int op;
      int target;
      int address;
      int value;
      pending_t p;
      op = w[28:27];
      target = w[26:24];
      address = w[23:16];
      value = w[15:0];
      if (in_event(EV_CONFIG_FLOOD, n)) begin
        if (op != 3)
          stimulus("only reserved operations may flood the configuration unit");
        counter_unknown[CNT_CONFIG_ERRORS] = 1;
        return;
      end
      if (op == 3) begin
        count(CNT_CONFIG_ERRORS);
        return;
      end
      if (op == 2) begin
        resync_window = n;
        return;
      end
      if (target > 3) begin
        count(CNT_CONFIG_ERRORS);
        return;
      end
      case (target)
        0: begin
          if (address[7:4] > 11) begin
            count(CNT_CONFIG_ERRORS);
            return;
          end
          foreach (pending[i])
            if (pending[i].target == 0 && pending[i].lane == address[7:4] && pending[i].partition == address[3:0])
              stimulus($sformatf("geometry entry %0h written again or read while a write is pending", address));
          // executed within 4 cycles of window n and in effect 16 cycles later: 20 cycles, 8 windows
          if (op == 0) begin
            p.apply = n + 8;
            p.target = 0;
            p.lane = address[7:4];
            p.partition = address[3:0];
            p.value = value[7:0];
            p.read_window = n;
            pending.push_back(p);
          end else
            add_reply(n, lane, 0, address, geometry[address[7:4]][address[3:0]], -1, optional);
        end
        1: begin
          if (address > 5) begin
            count(CNT_CONFIG_ERRORS);
            return;
          end
          if (op == 0)
            change_delay(n, address, value[7:0] > 240 ? 240 : value[7:0]);
          else
            add_reply(n, lane, 1, address, sector_delay[address], -1, optional);
        end
        2: begin
          if (address != 0) begin
            count(CNT_CONFIG_ERRORS);
            return;
          end
          foreach (pending[i])
            if (pending[i].target == 2)
              stimulus("lane enables written twice or read while a write is pending");
          if (op == 0) begin
            p.apply = n + 8;
            p.target = 2;
            p.lane = 0;
            p.partition = 0;
            p.value = value[11:0];
            p.read_window = n;
            pending.push_back(p);
          end else
            add_reply(n, lane, 2, address, lane_enable, -1, optional);
        end
        default: begin
          if (address > 62) begin
            count(CNT_CONFIG_ERRORS);
            if (op == 1)
              add_reply(n, lane, 3, address, 0, -1, optional);
            return;
          end
          if (op == 0) begin
            counter[address] = 0;
            counter_unknown[address] = 0;
          end else
            add_reply(n, lane, 3, address, counter[address], address, optional);
        end
      endcase
    endfunction

    // a delay write clears the sector's queue and applies from the next window

    function void change_delay(int n, int sector, int value);
      if (value != sector_delay[sector])
        count(CNT_DELAY_CHANGES);
      for (int i = 0; i < expected.size(); i++) begin
        if (expected[i].sector != sector || expected[i].cleared)
          continue;
        if (expected[i].emit_window < n - 1)
          continue;
        if (expected[i].emit_window <= n + 3) begin
          stimulus($sformatf("sector %0d emits crossing window %0d next to its delay write in window %0d",
                             sector, expected[i].emit_window, n));
          continue;
        end
        expected[i].cleared = 1;
      end
      foreach (key_count[k])
        if (k / 1000000 == sector)
          key_count[k] = 0;
      sector_delay[sector] = value;
      delay_quiet[sector] = n + 3;
    endfunction

    // one window of grid reads

    function void process_window(int n, bit optional);
      bit [31:0] word [LANES];
      bit        has [LANES];
      bit        candidate [LANES];
      int        effective [LANES];
      int        lane_list [$];
      bit [31:0] config_list [$];
      int        config_lane [$];
      int        key;
      int        arrivals [int][$];
      int        arrival_side [int][$];
      int        choice [LANES];
      bit        overload;
      bit        uncertain;

      overload = in_event(EV_OVERLOAD, n);
      if (overload || in_event(EV_CONFIG_FLOOD, n))
        for (int l = 0; l < LANES; l++)
          counter_unknown[4 * l + 3] = 1;
      for (int l = 0; l < LANES; l++)
        if (lossy[l])
          counter_unknown[4 * l + 0] = 1;
      for (int l = 0; l < LANES; l++) begin
        has[l] = 0;
        candidate[l] = 0;
        if (present[l] && !untracked[l])
          has[l] = read_lane(l, n, word[l]);
      end

      for (int l = 0; l < LANES; l++) begin
        int c;
        int d;
        if (!has[l] || word[l][31:29] != 3'b001 || !lane_enable[l])
          continue;
        c = word[l][28:17];
        d = word[l][16:14];
        effective[l] = n + orbit_distance(orbit_wrap(c - d), orbit_wrap(n + crossing_offset));
        history[history_key(l, n)] = '{effective: effective[l], partition: word[l][11:8], strips: word[l][7:0]};
        candidate[l] = 1;
      end
      for (int l = 0; l < LANES; l++)
        if (history.exists(history_key(l, n - 12)))
          history.delete(history_key(l, n - 12));

      for (int l = 0; l < LANES; l++) begin
        bit [7:0] entry;
        bit [7:0] other;
        int partition;
        int changing;
        choice[l] = -1;
        if (!has[l])
          continue;
        case (word[l][31:29])
          3'b000: continue;
          3'b111: begin
            config_list.push_back(word[l]);
            config_lane.push_back(l);
            continue;
          end
          3'b001: ;
          default: begin
            count(4 * l + 0);
            continue;
          end
        endcase
        changing = check_pending_use(l, word[l][11:8], n);
        if (!lane_enable[l]) begin
          count(4 * l + 1);
          continue;
        end
        partition = word[l][11:8];
        entry = geometry[l][partition];
        other = entry;
        if (changing >= 0) begin
          other = 8'(changing);
          if (entry[5:0] == 6'b0 || other[5:0] == 6'b0 || entry[7:6] != 2'b0 || other[7:6] != 2'b0)
            stimulus($sformatf("lane %0d partition %0d used in window %0d while its entry changes to or from a zero mask or overlap bits",
                               l, partition, n));
          choice[l] = choices;
          choices++;
          entry = entry | other;
        end
        if (entry[5:0] == 6'b0) begin
          count(4 * l + 1);
          continue;
        end
        if (duplicate(l, n, entry, effective[l], partition, word[l][7:0])) begin
          count(4 * l + 2);
          continue;
        end
        for (int s = 0; s < SECTORS; s++) begin
          int offset;
          if (!entry[s])
            continue;
          if (delay_quiet[s] >= n) begin
            stimulus($sformatf("word for sector %0d in window %0d next to its delay write", s, n));
            continue;
          end
          // the window is judged by bx_now in the arbitration cycle, window n + 1 or later
          offset = effective[l] - n;
          if (!overload && (offset == -31 || offset == 3))
            stimulus($sformatf("lane %0d word at the edge of the window (%0d) in window %0d", l, offset, n));
          if (offset < -31 || offset > 2 || effective[l] + sector_delay[s] < n) begin
            if (overload)
              counter_unknown[48 + 2 * s + 1] = 1;
            else
              count(48 + 2 * s + 1);
            continue;
          end
          key = key_of(s, effective[l]);
          arrivals[key].push_back(l);
          // side 0: the old entry's sectors only, side 1: the new one's only, -1: both
          if (choice[l] >= 0 && !(geometry[l][partition][s] && other[s]))
            arrival_side[key].push_back(other[s] ? 1 : 0);
          else
            arrival_side[key].push_back(-1);
        end
      end

      foreach (arrivals[k]) begin
        int s;
        int e;
        int earlier;
        int total;
        bit tie;
        s = k / 1000000;
        e = k % 1000000 - 100000;
        earlier = key_count.exists(k) ? key_count[k] : 0;
        total = earlier + arrivals[k].size();
        tie = earlier < 4 && total > 4;
        uncertain = key_uncertain.exists(k) && key_uncertain[k];
        foreach (arrival_side[k][i])
          if (arrival_side[k][i] >= 0 || (key_choice.exists(k) && key_choice[k])) begin
            if (key_count.exists(k) || arrivals[k].size() > 1)
              stimulus($sformatf("sector %0d crossing window %0d shared with a word whose sectors are not fixed", s, e));
            key_choice[k] = 1;
          end
        if (overload || uncertain) begin
          key_uncertain[k] = 1;
          uncertain = 1;
          counter_unknown[48 + 2 * s] = 1;
          counter_unknown[48 + 2 * s + 1] = 1;
        end else if (total > 4) begin
          if (debug)
            $display("DEBUG sector %0d crossing %0d full in window %0d", s, orbit_wrap(e + crossing_offset), n);
          for (int i = 0; i < total - 4; i++)
            count(48 + 2 * s);
        end
        for (int i = 0; i < arrivals[k].size(); i++) begin
          expected_t x;
          int l;
          l = arrivals[k][i];
          if (!uncertain && earlier >= 4)
            continue;
          x.word = word[l];
          x.lane = l;
          x.sector = s;
          x.effective = e;
          x.read_window = n;
          x.emit_window = e + sector_delay[s];
          x.optional = optional || tie || uncertain;
          x.tie = tie;
          x.overload = overload;
          x.cleared = 0;
          x.matched = -1;
          x.cycle = -1;
          x.choice = arrival_side[k][i] >= 0 ? choice[l] : -1;
          x.side = arrival_side[k][i];
          x.lossy = lossy[l];
          if (x.choice >= 0 || x.lossy)
            x.optional = 1;
          key_index[k].push_back(expected.size());
          expected.push_back(x);
        end
        key_count[k] = total > 4 ? 4 : total;
      end

      foreach (config_list[i])
        execute(n, config_lane[i], config_list[i], optional);
    endfunction

    // offline run over all recorded windows

    function void run(int first, int last);
      int next_event;
      longint reset_time;
      bit reset_pending;
      last_window = last;
      for (int s = 0; s < SECTORS; s++)
        delay_quiet[s] = -1;
      next_event = 0;
      reset_pending = 0;
      for (int n = first; n <= last; n++) begin
        while (next_event < events.size()) begin
          event_t e;
          e = events[next_event];
          if (e.kind == EV_ALIGN && e.first == n) begin
            align(n, e.lanes);
            next_event++;
          end else if (e.kind == EV_RESET && window_not_read(n, e.time_ps)) begin
            if (reading)
              stop_reading(n);
            apply_reset(e.time_ps);
            next_event++;
          end else if (e.kind != EV_ALIGN && e.kind != EV_RESET)
            next_event++;
          else
            break;
        end
        if (!reading)
          continue;
        foreach (events[i])
          if (events[i].kind == EV_LANE_GAP && events[i].first == n)
            start_gap(n, events[i].last - events[i].first + 1, events[i].lanes);
        check_untracked(n);
        apply_pending(n);
        process_window(n, reset_near(n));
        if (resync_window == n) begin
          stop_reading(n + 1);
          resync_window = -1;
          check_idle_after_resync(n);
        end
      end
    endfunction

    function bit reset_near(int n);
      foreach (events[i])
        if (events[i].kind == EV_RESET && !window_read_before(n, events[i].time_ps)
            && !window_not_read(n, events[i].time_ps))
          return 1;
      return 0;
    endfunction

    // after a resync the next two windows may still be read on the grid, and the drain of 128 cycles
    // certainly takes the beats of the 46 crossings after them; the bench keeps the rest idle
    function void check_idle_after_resync(int n);
      int a;
      a = -1;
      foreach (events[i])
        if (events[i].kind == EV_ALIGN && events[i].first > n && (a < 0 || events[i].first < a))
          a = events[i].first;
      if (a < 0) begin
        stimulus($sformatf("resync in window %0d without a later alignment", n));
        return;
      end
      for (int l = 0; l < LANES; l++)
        for (longint j = 2 * n + 2; j < 2 * a - 2; j++)
          if (beat_log.exists(beat_key(l, j)) && beat_log[beat_key(l, j)][16] && beat_log[beat_key(l, j)][15:13] != 3'b000
              && (j < 2 * n + 6 || j >= 2 * n + 98))
            stimulus($sformatf("lane %0d beat %0d not idle while alignment is uncertain", l, j));
    endfunction

    // comparison of emitted words and replies

    function int effective_near(int crossing, longint time_ps);
      int now_slot;
      now_slot = int'(time_ps / slot_ps);
      return now_slot + orbit_distance(crossing, orbit_wrap(now_slot + crossing_offset));
    endfunction

    bit debug;

    function void compare();
      int found;
      if (debug) begin
        foreach (reply_seen[i])
          $display("DEBUG reply %h in cycle %0d", reply_seen[i], reply_cycle[i]);
        foreach (replies[j])
          $display("DEBUG expected reply %h group %0d lane %0d optional %0d", replies[j].word, replies[j].group,
                   replies[j].request_lane, replies[j].optional);
      end
      foreach (observed[i]) begin
        bit [31:0] w;
        int e;
        int k;
        w = observed[i].word;
        if (w[31:29] != 3'b001) begin
          fail($sformatf("sector %0d emitted word %h of type %b in cycle %0d", observed[i].sector, w, w[31:29],
                         observed[i].cycle));
          continue;
        end
        e = effective_near(orbit_wrap(w[28:17] - w[16:14]), observed[i].time_ps);
        k = key_of(observed[i].sector, e);
        found = -1;
        if (key_index.exists(k))
          for (int j = 0; j < key_index[k].size(); j++) begin
            int x;
            x = key_index[k][j];
            if (!expected[x].cleared && expected[x].matched < 0 && expected[x].word == w) begin
              found = x;
              break;
            end
          end
        if (found < 0) begin
          fail($sformatf("sector %0d emitted unexpected word %h (crossing %0d) in cycle %0d", observed[i].sector, w,
                         orbit_wrap(w[28:17] - w[16:14]), observed[i].cycle));
          continue;
        end
        expected[found].matched = i;
        expected[found].cycle = observed[i].cycle;
        observed[i].match = found;
        checked_words++;
      end

      foreach (key_index[k]) begin
        int seen;
        int ties;
        bit exact;
        seen = 0;
        ties = 0;
        exact = 1;
        for (int j = 0; j < key_index[k].size(); j++) begin
          int x;
          x = key_index[k][j];
          if (expected[x].cleared)
            continue;
          if (expected[x].matched >= 0)
            seen++;
          if (expected[x].tie)
            ties++;
          if (expected[x].optional && !expected[x].tie)
            exact = 0;
          if (expected[x].matched < 0 && !expected[x].optional && expected[x].emit_window <= last_window) begin
            lost_words++;
            fail($sformatf("sector %0d did not emit word %h of lane %0d (crossing %0d, read in window %0d)",
                           expected[x].sector, expected[x].word, expected[x].lane,
                           orbit_wrap(expected[x].effective + crossing_offset), expected[x].read_window));
          end
        end
        if (seen > 4)
          fail($sformatf("sector %0d emitted %0d words of one crossing", k / 1000000, seen));
        if (ties > 0 && exact && seen != 4)
          fail($sformatf("sector %0d emitted %0d words of a crossing that had more than four", k / 1000000, seen));
      end

      check_choices();
      check_grid();
      compare_replies();
    endfunction

    // a word classified while its entry changes went to the sectors of one entry, old or new
    function void check_choices();
      int size [int][2];
      int seen [int][2];
      foreach (expected[x]) begin
        int c;
        c = expected[x].choice;
        if (c < 0 || expected[x].cleared)
          continue;
        if (!size.exists(c)) begin
          size[c] = '{0, 0};
          seen[c] = '{0, 0};
        end
        size[c][expected[x].side]++;
        if (expected[x].matched >= 0)
          seen[c][expected[x].side]++;
      end
      foreach (size[c])
        if (!((seen[c][0] == size[c][0] && seen[c][1] == 0) || (seen[c][1] == size[c][1] && seen[c][0] == 0)))
          fail($sformatf("a word classified while its entry changed went to %0d of %0d old-only and %0d of %0d new-only sectors",
                         seen[c][0], size[c][0], seen[c][1], size[c][1]));
    endfunction

    // every emitted beat lies 8 or 9 cycles after the last cycle of its window on one 3/2 grid

    function longint grid_offset(int delta, int phase);
      return longint'((5 * delta + phase) / 2);
    endfunction

    // bounds on the last cycle of an alignment's first window, for each phase of the 3/2 pattern
    function bit grid_bounds(int p, output longint low [2], output longint high [2]);
      bit any;
      int base;
      base = epochs[p].first;
      any = 0;
      for (int phase = 0; phase < 2; phase++) begin
        low[phase] = -(longint'(1) << 40);
        high[phase] = longint'(1) << 40;
      end
      foreach (observed[i]) begin
        int x;
        int m;
        x = observed[i].match;
        if (x < 0)
          continue;
        m = expected[x].emit_window;
        if (m < base + 2 || m >= epochs[p].last)
          continue;
        any = 1;
        for (int phase = 0; phase < 2; phase++) begin
          longint g;
          g = observed[i].cycle - grid_offset(m - base, phase);
          if (g - OUTPUT_LAST > low[phase])
            low[phase] = g - OUTPUT_LAST;
          if (g - OUTPUT_FIRST < high[phase])
            high[phase] = g - OUTPUT_FIRST;
        end
      end
      return any;
    endfunction

    function void check_grid();
      foreach (epochs[p]) begin
        longint low [2];
        longint high [2];
        if (grid_bounds(p, low, high) && low[0] > high[0] && low[1] > high[1])
          fail($sformatf("emitted beats of alignment %0d do not lie on one window grid", p));
      end
    endfunction

    // the earliest grid that the emitted beats allow: last cycle of window n, or -1
    function longint read_cycle(int n);
      longint low [2];
      longint high [2];
      longint best;
      best = -1;
      foreach (epochs[p]) begin
        if (n < epochs[p].first || n >= epochs[p].last)
          continue;
        if (!grid_bounds(p, low, high))
          return -1;
        for (int phase = 0; phase < 2; phase++)
          if (low[phase] <= high[phase]) begin
            longint e;
            e = low[phase] + grid_offset(n - epochs[p].first, phase);
            if (best < 0 || e < best)
              best = e;
          end
      end
      return best;
    endfunction

    // replies leave in request order; the replies to reads of one window may leave in any order
    function void compare_replies();
      int pointer;
      pointer = 0;
      foreach (reply_seen[i]) begin
        int found;
        found = -1;
        for (int j = pointer; j < replies.size() && found < 0; j++)
          if (replies[j].matched < 0 && reply_seen[i][31:16] == replies[j].word[31:16])
            found = j;
        if (found < 0) begin
          fail($sformatf("unexpected reply %h in cycle %0d", reply_seen[i], reply_cycle[i]));
          continue;
        end
        for (int j = pointer; j < replies.size() && replies[j].group < replies[found].group; j++)
          if (replies[j].matched < 0) begin
            if (!replies[j].optional)
              fail($sformatf("missing reply %h to a read of window %0d (lane %0d)", replies[j].word,
                             replies[j].group, replies[j].request_lane));
            replies[j].matched = -2;
          end
        replies[found].matched = i;
        replies[found].value = reply_seen[i][15:0];
        checked_replies++;
        if (replies[found].slack > 0) begin
          if (reply_seen[i][31:16] != replies[found].word[31:16] || reply_seen[i][15:0] < replies[found].word[15:0]
              || reply_seen[i][15:0] > replies[found].word[15:0] + replies[found].slack)
            fail($sformatf("read of counter %0d returned %0d, expected %0d to %0d (cycle %0d)",
                           replies[found].word[23:16], reply_seen[i][15:0], replies[found].word[15:0],
                           replies[found].word[15:0] + replies[found].slack, reply_cycle[i]));
        end else if ((reply_seen[i] & replies[found].mask) != (replies[found].word & replies[found].mask))
          fail($sformatf("read of target %0d address %0d returned %0d, expected %0d (cycle %0d)",
                         replies[found].word[26:24], replies[found].word[23:16], reply_seen[i][15:0],
                         replies[found].word[15:0], reply_cycle[i]));
        while (pointer < replies.size() && replies[pointer].group < replies[found].group)
          pointer++;
      end
      foreach (replies[j])
        if (replies[j].matched == -1 && !replies[j].optional)
          fail($sformatf("missing reply %h to a read of window %0d (lane %0d)", replies[j].word, replies[j].group,
                         replies[j].request_lane));
    endfunction

    // value of a counter as the design returned it to a read in or after a window

    function longint counter_reply(int index, int from_window);
      foreach (replies[j])
        if (replies[j].counter == index && replies[j].group >= from_window && replies[j].matched >= 0)
          return replies[j].value;
      return -1;
    endfunction

    function int replies_matched(int from_window, int to_window);
      int n;
      n = 0;
      foreach (replies[j])
        if (replies[j].group >= from_window && replies[j].group <= to_window && replies[j].matched >= 0
            && replies[j].counter < 0)
          n++;
      return n;
    endfunction

  endclass

endpackage

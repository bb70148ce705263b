--- a/tb/xmux_model.sv
+++ b/tb/xmux_model.sv
@@ -170,6 +170,26 @@
     int        last;
   } epoch_t;
 
+  // a sector's count or queued word of one window, kept until a write of the sector enables in
+  // the next window can no longer change its fate
+  typedef struct {
+    int        window;
+    int        sector;
+    int        counter;
+    expected_t word;
+  } sector_event_t;
+
+  // the crossings that a write taking sectors from 1 to 0, or a delay write of the present value,
+  // leaves in its either-way band
+  typedef struct {
+    int        window;
+    bit [5:0]  sectors;
+    bit        delay_write;
+    bit        valid;
+    longint    last_sent;
+    longint    first_missing;
+  } disable_t;
+
   class xmux_reference;
 
     longint    slot_ps;
@@ -202,6 +222,23 @@
     candidate_t history [longint];
 
     int        delay_quiet [SECTORS];
+    int        delay_window [SECTORS];
+
+    bit [5:0]  sector_enable;
+    int        band_until [SECTORS];
+    bit        band_disable [SECTORS];
+    int        band_write [SECTORS];
+    int        enables_write_window;
+    int        enables_write_lane;
+    int        enables_read_window;
+    int        enables_read_lane;
+    sector_event_t recent [$];
+    sector_event_t shadow [$];
+    bit        band_key [int];
+    disable_t  disables [$];
+    int        disable_keys [int][$];
+    int        straddle_outcomes [3];
+    int        cut_offsets [int];
     bit        reading;
     bit [11:0] present;
     bit [11:0] untracked;
@@ -233,6 +270,8 @@
       stop_window = -1;
       last_window = 0;
       choices = 0;
+      for (int i = 0; i < 3; i++)
+        straddle_outcomes[i] = 0;
       clear_state();
     endfunction
 
@@ -273,6 +312,18 @@
       key_count.delete();
       key_uncertain.delete();
       key_choice.delete();
+      sector_enable = 6'h3f;
+      for (int s = 0; s < SECTORS; s++) begin
+        band_until[s] = -100;
+        band_disable[s] = 0;
+        band_write[s] = -100;
+        delay_window[s] = -100;
+      end
+      enables_write_window = -100;
+      enables_read_window = -100;
+      recent.delete();
+      shadow.delete();
+      band_key.delete();
     endfunction
 
     // recorded stimulus and events
@@ -450,6 +501,9 @@
         if (slot_ps * (replies[i].group + 1) + 50 * core_ps > t)
           replies[i].optional = 1;
       end
+      foreach (disables[r])
+        if (slot_ps * (disables[r].window + 12) > t)
+          disables[r].valid = 0;
       clear_state();
     endfunction
 
@@ -564,7 +618,7 @@
         resync_window = n;
         return;
       end
-      if (target > 3) begin
+      if (target > 4) begin
         count(CNT_CONFIG_ERRORS);
         return;
       end
@@ -618,6 +672,26 @@
           end else
             add_reply(n, lane, 2, address, lane_enable, -1, optional);
         end
+        4: begin
+          if (address != 0) begin
+            count(CNT_CONFIG_ERRORS);
+            return;
+          end
+          // a read and a write of the enables in one window on two lanes may execute in either order
+          if (op == 0) begin
+            if (enables_read_window == n && enables_read_lane != lane)
+              stimulus($sformatf("sector enables read and written in window %0d on two lanes", n));
+            change_enables(n, value[5:0]);
+            enables_write_window = n;
+            enables_write_lane = lane;
+          end else begin
+            if (enables_write_window == n && enables_write_lane != lane)
+              stimulus($sformatf("sector enables read and written in window %0d on two lanes", n));
+            enables_read_window = n;
+            enables_read_lane = lane;
+            add_reply(n, lane, 4, 0, sector_enable, -1, optional);
+          end
+        end
         default: begin
           if (address > 62) begin
             count(CNT_CONFIG_ERRORS);
@@ -628,6 +702,7 @@
           if (op == 0) begin
             counter[address] = 0;
             counter_unknown[address] = 0;
+            counter_slack[address] = 0;
           end else
             add_reply(n, lane, 3, address, counter[address], address, optional);
         end
@@ -639,6 +714,33 @@
     function void change_delay(int n, int sector, int value);
       if (value != sector_delay[sector])
         count(CNT_DELAY_CHANGES);
+      if (band_until[sector] >= n - 1)
+        stimulus($sformatf("delay write to sector %0d in window %0d next to a write of its enable", sector, n));
+      delay_window[sector] = n;
+      // a disabled sector holds no word: the delay is only stored
+      if (!sector_enable[sector]) begin
+        sector_delay[sector] = value;
+        return;
+      end
+      // the present value clears the queue as a disable does, and the band's words may stay
+      if (value == sector_delay[sector]) begin
+        disable_t d;
+        d.window = n;
+        d.sectors = 6'(1 << sector);
+        d.delay_write = 1;
+        d.valid = 1;
+        d.last_sent = -1;
+        d.first_missing = -1;
+        foreach (key_count[k])
+          if (k / 1000000 == sector)
+            key_count[k] = 0;
+        clear_sector(n, sector, 1);
+        band_until[sector] = n + 3;
+        band_disable[sector] = 0;
+        band_write[sector] = n;
+        disables.push_back(d);
+        return;
+      end
       for (int i = 0; i < expected.size(); i++) begin
         if (expected[i].sector != sector || expected[i].cleared)
           continue;
@@ -658,6 +760,116 @@
       delay_quiet[sector] = n + 3;
     endfunction
 
+    // sector enables: a word read in windows n - 1 to n + 3 of a write read in window n may go
+    // either way for a sector whose bit changes, and a disabled sector neither queues nor counts
+
+    function int sector_mode(int sector, int n);
+      if (band_until[sector] >= n)
+        return 2;
+      return sector_enable[sector] ? 0 : 1;
+    endfunction
+
+    function void sector_count(int n, int sector, int index);
+      sector_event_t v;
+      v.window = n;
+      v.sector = sector;
+      v.counter = index;
+      case (sector_mode(sector, n))
+        0: begin
+          count(index);
+          recent.push_back(v);
+        end
+        1: shadow.push_back(v);
+        default: counter_slack[index]++;
+      endcase
+    endfunction
+
+    function void change_enables(int n, bit [5:0] value);
+      disable_t d;
+      d.window = n;
+      d.sectors = sector_enable & ~value;
+      d.delay_write = 0;
+      d.valid = 1;
+      d.last_sent = -1;
+      d.first_missing = -1;
+      for (int s = 0; s < SECTORS; s++) begin
+        if (sector_enable[s] == value[s])
+          continue;
+        if (band_until[s] >= n - 1)
+          stimulus($sformatf("sector %0d enable changed in window %0d inside the band of its last change", s, n));
+        if (delay_window[s] >= n - 4)
+          stimulus($sformatf("sector %0d enable changed in window %0d next to a write of its delay", s, n));
+        foreach (key_count[k])
+          if (k / 1000000 == s)
+            key_count[k] = 0;
+        if (sector_enable[s])
+          clear_sector(n, s, 0);
+        else
+          enable_sector(n, s);
+        band_until[s] = n + 3;
+        band_disable[s] = sector_enable[s];
+        band_write[s] = n;
+      end
+      if (d.sectors != 0)
+        disables.push_back(d);
+      sector_enable = value;
+    endfunction
+
+    // the queue is cleared as by a delay write: crossings emitted in windows n - 1 to n + 3 leave
+    // whole, with beat 0 only, or not at all, and the counts of the band are free. After a delay
+    // write a word read in the band that the arbiter takes after the execution stays queued.
+    function void clear_sector(int n, int sector, bit delay_write);
+      int keys [int][$];
+      bit exact [int];
+      for (int i = 0; i < expected.size(); i++) begin
+        int k;
+        if (expected[i].sector != sector || expected[i].cleared)
+          continue;
+        if (expected[i].emit_window < n - 1)
+          continue;
+        if (expected[i].emit_window > n + 3) begin
+          if (delay_write && expected[i].read_window >= n - 1)
+            expected[i].optional = 1;
+          else
+            expected[i].cleared = 1;
+          continue;
+        end
+        k = key_of(sector, expected[i].effective);
+        if (!exact.exists(k))
+          exact[k] = 1;
+        // a word read in the band may not have been queued at all
+        if (expected[i].optional || expected[i].read_window >= n - 1)
+          exact[k] = 0;
+        keys[k].push_back(i);
+        expected[i].optional = 1;
+      end
+      foreach (keys[k])
+        if (exact[k] && keys[k].size() == 4 && key_index[k].size() == 4)
+          disable_keys[disables.size()].push_back(k);
+      foreach (recent[i])
+        if (recent[i].sector == sector && recent[i].window >= n - 1 && counter[recent[i].counter] > 0) begin
+          counter[recent[i].counter]--;
+          counter_slack[recent[i].counter]++;
+        end
+    endfunction
+
+    // the sector starts empty; what it would have taken in windows n - 1 and n may go either way
+    function void enable_sector(int n, int sector);
+      foreach (shadow[i]) begin
+        int k;
+        if (shadow[i].sector != sector || shadow[i].window < n - 1)
+          continue;
+        if (shadow[i].counter >= 0) begin
+          counter_slack[shadow[i].counter]++;
+          continue;
+        end
+        k = key_of(sector, shadow[i].word.effective);
+        band_key[k] = 1;
+        key_index[k].push_back(expected.size());
+        expected.push_back(shadow[i].word);
+      end
+    endfunction
+
     // one window of grid reads
 
     function void process_window(int n, bit optional);
@@ -671,10 +883,17 @@
       int        key;
       int        arrivals [int][$];
       int        arrival_side [int][$];
+      int        shadow_arrivals [int][$];
       int        choice [LANES];
       bit        overload;
       bit        uncertain;
 
+      for (int i = recent.size() - 1; i >= 0; i--)
+        if (recent[i].window < n - 1)
+          recent.delete(i);
+      for (int i = shadow.size() - 1; i >= 0; i--)
+        if (shadow[i].window < n - 1)
+          shadow.delete(i);
       overload = in_event(EV_OVERLOAD, n);
       if (overload || in_event(EV_CONFIG_FLOOD, n))
         for (int l = 0; l < LANES; l++)
@@ -754,7 +973,7 @@
           int offset;
           if (!entry[s])
             continue;
-          if (delay_quiet[s] >= n) begin
+          if (delay_quiet[s] >= n && sector_mode(s, n) != 1) begin
             stimulus($sformatf("word for sector %0d in window %0d next to its delay write", s, n));
             continue;
           end
@@ -766,10 +985,14 @@
             if (overload)
               counter_unknown[48 + 2 * s + 1] = 1;
             else
-              count(48 + 2 * s + 1);
+              sector_count(n, s, 48 + 2 * s + 1);
             continue;
           end
           key = key_of(s, effective[l]);
+          if (sector_mode(s, n) == 1) begin
+            shadow_arrivals[key].push_back(l);
+            continue;
+          end
           arrivals[key].push_back(l);
           // side 0: the old entry's sectors only, side 1: the new one's only, -1: both
           if (choice[l] >= 0 && !(geometry[l][partition][s] && other[s]))
@@ -806,7 +1029,7 @@
           if (debug)
             $display("DEBUG sector %0d crossing %0d full in window %0d", s, orbit_wrap(e + crossing_offset), n);
           for (int i = 0; i < total - 4; i++)
-            count(48 + 2 * s);
+            sector_count(n, s, 48 + 2 * s);
         end
         for (int i = 0; i < arrivals[k].size(); i++) begin
           expected_t x;
@@ -831,12 +1054,50 @@
           x.lossy = lossy[l];
           if (x.choice >= 0 || x.lossy)
             x.optional = 1;
+          if (sector_mode(s, n) == 2) begin
+            band_key[k] = 1;
+            x.optional = 1;
+            // taken before the disable, it is cleared unless its crossing leaves first
+            if (band_disable[s] && x.emit_window > band_write[s] + 3)
+              continue;
+          end else if (band_key.exists(k))
+            stimulus($sformatf("sector %0d crossing window %0d shared with a word of an enables band", s, e));
           key_index[k].push_back(expected.size());
           expected.push_back(x);
         end
         key_count[k] = total > 4 ? 4 : total;
       end
 
+      // what a disabled sector would have taken, should a write in this window enable it
+      foreach (shadow_arrivals[k]) begin
+        int s;
+        int e;
+        s = k / 1000000;
+        e = k % 1000000 - 100000;
+        for (int i = 0; i < shadow_arrivals[k].size(); i++) begin
+          sector_event_t v;
+          v.window = n;
+          v.sector = s;
+          v.counter = i < 4 ? -1 : 48 + 2 * s;
+          v.word.word = word[shadow_arrivals[k][i]];
+          v.word.lane = shadow_arrivals[k][i];
+          v.word.sector = s;
+          v.word.effective = e;
+          v.word.read_window = n;
+          v.word.emit_window = e + sector_delay[s];
+          v.word.optional = 1;
+          v.word.tie = 0;
+          v.word.overload = 0;
+          v.word.cleared = 0;
+          v.word.matched = -1;
+          v.word.cycle = -1;
+          v.word.choice = -1;
+          v.word.side = -1;
+          v.word.lossy = 0;
+          shadow.push_back(v);
+        end
+      end
+
       foreach (config_list[i])
         execute(n, config_lane[i], config_list[i], optional);
     endfunction
@@ -997,9 +1258,139 @@
 
       check_choices();
       check_grid();
+      check_disables();
       compare_replies();
     endfunction
 
+    // the cycle of beat 0 of the crossing that a sector emits in window w, where the emitted beats
+    // fix the grid to one cycle
+    function bit beat_zero_cycle(int w, output longint cycle);
+      longint low [2];
+      longint high [2];
+      bit found;
+      cycle = -1;
+      found = 0;
+      foreach (epochs[p]) begin
+        if (w < epochs[p].first + 2 || w >= epochs[p].last)
+          continue;
+        if (!grid_bounds(p, low, high))
+          return 0;
+        for (int phase = 0; phase < 2; phase++) begin
+          longint c;
+          if (low[phase] > high[phase])
+            continue;
+          if (low[phase] != high[phase])
+            return 0;
+          c = low[phase] + grid_offset(w - epochs[p].first, phase) + OUTPUT_FIRST;
+          if (found && c != cycle)
+            return 0;
+          cycle = c;
+          found = 1;
+        end
+      end
+      return found;
+    endfunction
+
+    // A disable cuts the sector's output at one cycle: every beat read up to cycle E leaves and
+    // no later one. Over the crossings of four words in its band, in every sector that the write
+    // disables, each beat leaves with both of its words or not at all, and no beat that leaves
+    // comes in the cycle of a beat that does not, or after it. Beat 1 alone breaks that order.
+    function void check_disables();
+      foreach (disables[r]) begin
+        longint last_sent;
+        longint first_missing;
+        longint write_cycle;
+        if (!disables[r].valid || !disable_keys.exists(r))
+          continue;
+        last_sent = -1;
+        first_missing = longint'(1) << 40;
+        foreach (disable_keys[r][i]) begin
+          int k;
+          int w;
+          int seen [2];
+          longint b0;
+          bit whole;
+          k = disable_keys[r][i];
+          whole = key_index[k].size() == 4;
+          foreach (key_index[k][j])
+            if (expected[key_index[k][j]].cleared)
+              whole = 0;
+          if (!whole)
+            continue;
+          w = expected[key_index[k][0]].emit_window;
+          if (w > last_window)
+            continue;
+          if (!beat_zero_cycle(w, b0)) begin
+            fail($sformatf("sector %0d crossing window %0d after the disable in window %0d: the beats do not fix the grid",
+                           k / 1000000, w, disables[r].window));
+            continue;
+          end
+          seen = '{0, 0};
+          foreach (key_index[k][j]) begin
+            int x;
+            x = key_index[k][j];
+            if (expected[x].matched < 0)
+              continue;
+            if (expected[x].cycle == b0)
+              seen[0]++;
+            else if (expected[x].cycle == b0 + 1)
+              seen[1]++;
+            else
+              fail($sformatf("sector %0d word %h of crossing window %0d in cycle %0d, beats in %0d and %0d",
+                             k / 1000000, expected[x].word, w, expected[x].cycle, b0, b0 + 1));
+          end
+          for (int b = 0; b < 2; b++) begin
+            if (seen[b] != 0 && seen[b] != 2)
+              fail($sformatf("sector %0d beat %0d of crossing window %0d left with %0d of its 2 words after the disable in window %0d",
+                             k / 1000000, b, w, seen[b], disables[r].window));
+            if (seen[b] > 0 && b0 + b > last_sent)
+              last_sent = b0 + b;
+            if (seen[b] == 0 && b0 + b < first_missing)
+              first_missing = b0 + b;
+          end
+          straddle_outcomes[seen[0] == 0 ? 0 : seen[1] == 0 ? 1 : 2]++;
+          if (debug)
+            $display("DEBUG disable window %0d sector %0d crossing window %0d beat 0 in cycle %0d: %0d and %0d words",
+                     disables[r].window, k / 1000000, w, b0, seen[0], seen[1]);
+        end
+        if (last_sent >= first_missing)
+          fail($sformatf("after the disable in window %0d a beat left in cycle %0d while the beat of cycle %0d did not",
+                         disables[r].window, last_sent, first_missing));
+        disables[r].last_sent = last_sent;
+        disables[r].first_missing = first_missing;
+        // where the cut fell against the last cycle of the write's read window
+        write_cycle = read_cycle(disables[r].window);
+        if (write_cycle >= 0 && last_sent >= 0 && first_missing < (longint'(1) << 40)) begin
+          int offset;
+          offset = int'(first_missing - write_cycle);
+          cut_offsets[offset] = cut_offsets.exists(offset) ? cut_offsets[offset] + 1 : 1;
+        end
+      end
+      check_cut_pairs();
+    endfunction
+
+    // A disable and a delay write read in one window are executed in two cycles, one a cycle, and
+    // each asserts its clear and block in the cycle after its own. Where both cuts fall between
+    // two beats of consecutive cycles, which fixes each cycle of execution, they differ.
+    int cut_pairs;
+
+    function bit cut_fixed(int r);
+      return disables[r].valid && disables[r].last_sent >= 0 && disables[r].first_missing == disables[r].last_sent + 1;
+    endfunction
+
+    function void check_cut_pairs();
+      cut_pairs = 0;
+      foreach (disables[r])
+        foreach (disables[q])
+          if (!disables[r].delay_write && disables[q].delay_write && disables[r].window == disables[q].window
+              && cut_fixed(r) && cut_fixed(q)) begin
+            cut_pairs++;
+            if (disables[r].first_missing == disables[q].first_missing)
+              fail($sformatf("a disable and a delay write read in window %0d both cut the output before the beat of cycle %0d",
+                             disables[r].window, disables[r].first_missing));
+          end
+    endfunction
+
     // a word classified while its entry changes went to the sectors of one entry, old or new
     function void check_choices();
       int size [int][2];
--- a/tb/pickerel_xmux_tb.sv
+++ b/tb/pickerel_xmux_tb.sv
@@ -2472,6 +2472,332 @@
     model.add_event(EV_ALIGN, 0, a, a, present_lanes);
   endtask
 
+  // sector enables, target 100
+
+  // pairs of sector triples that hold every sector once, so that four pairs a window give every
+  // sector four words of the window's crossing; lanes 0 to 7 carry them as partitions 0 to 7
+  bit [5:0] triple_pairs [4][2] = '{'{6'h07, 6'h38}, '{6'h15, 6'h2a}, '{6'h0b, 6'h34}, '{6'h26, 6'h19}};
+
+  function automatic bit [31:0] enables_write(int value);
+    return config_word(0, 4, 0, value);
+  endfunction
+
+  function automatic bit [31:0] enables_read();
+    return config_word(1, 4, 0, 0);
+  endfunction
+
+  // partitions 8 to 13 of every lane go to sectors 0 to 5 alone, partition 14 to sectors 1 and 2
+  // (lanes 4 and 5 overlapped there) and partition 15 to sectors 1 and 3
+  task automatic sector_setup(int delays [SECTORS]);
+    bit [31:0] words [$];
+    for (int l = 0; l < 8; l++)
+      for (int i = 0; i < 4; i++)
+        for (int j = 0; j < 2; j++)
+          words.push_back(geometry_write(l, 2 * i + j, triple_pairs[i][j]));
+    for (int l = 0; l < LANES; l++) begin
+      for (int s = 0; s < SECTORS; s++)
+        words.push_back(geometry_write(l, 8 + s, 1 << s));
+      words.push_back(geometry_write(l, 14, l == 4 ? 8'h86 : l == 5 ? 8'h46 : 8'h06));
+      words.push_back(geometry_write(l, 15, 6'h0a));
+    end
+    for (int s = 0; s < SECTORS; s++)
+      words.push_back(delay_write(s, delays[s]));
+    configure(words);
+  endtask
+
+  // every sector gets exactly four words of each crossing from windows first to last, read in the
+  // crossing's own window; lanes 8 to 11 stay free for configuration words
+  task automatic triple_traffic(int first, int last);
+    for (int n = first; n <= last; n++) begin
+      int order [8];
+      for (int l = 0; l < 8; l++)
+        order[l] = l;
+      for (int i = 7; i > 0; i--) begin
+        int j;
+        int t;
+        j = random.below(i + 1);
+        t = order[i];
+        order[i] = order[j];
+        order[j] = t;
+      end
+      for (int g = 0; g < 4; g++) begin
+        int pair;
+        pair = random.below(4);
+        for (int j = 0; j < 2; j++)
+          put(order[2 * g + j], n, data_word(n, 0, order[2 * g + j] % 4, 2 * pair + j, random_strips()));
+      end
+    end
+  endtask
+
+  // reset value and read-back of target 100, and the requests that are configuration errors
+  task automatic sector_register_cases();
+    bit [31:0] words [$];
+    words.push_back(enables_read());
+    words.push_back(config_word(0, 4, 1, 0));
+    words.push_back(config_word(1, 4, 1, 0));
+    words.push_back(config_word(0, 4, 255, 0));
+    words.push_back(config_word(1, 4, 128, 0));
+    words.push_back(config_word(3, 4, 0, 0));
+    words.push_back(config_word(0, 5, 0, 0));
+    words.push_back(config_word(1, 5, 0, 0));
+    words.push_back(config_word(0, 6, 0, 0));
+    words.push_back(config_word(1, 6, 0, 0));
+    words.push_back(config_word(0, 7, 0, 0));
+    words.push_back(config_word(1, 7, 0, 0));
+    words.push_back(enables_read());
+    words.push_back(config_word(1, 3, CNT_CONFIG_ERRORS, 0));
+    configure(words, 1);
+  endtask
+
+  // the register, a disabled sector in mid-traffic and on its own, and the drops it does not count
+  task automatic run_sectors();
+    int delays [SECTORS] = '{5, 5, 5, 5, 5, 12};
+    int t;
+    int m;
+    int n;
+    draw_phases();
+    pulse_reset(200000);
+    await_alignment();
+    sector_register_cases();
+    sector_setup(delays);
+
+    // mid-traffic writes: one sector off and on, a write that leaves every bit at 1 (bits 15:6
+    // ignored), sectors 0 and 5 off with read-backs in flight on sector output 0, a write that
+    // leaves their bits as they are, both on, then all six off and on
+    t = slot_now() + 2;
+    triple_traffic(t, t + 125);
+    put(8, t + 20, enables_write(6'h37));
+    put(8, t + 21, enables_read());
+    put(8, t + 32, enables_write(6'h3f));
+    put(8, t + 44, enables_write(16'hffff));
+    foreach (read_windows[i])
+      put(9, t + read_windows[i], config_word(1, 0, 16 * 8 + 8 + i % 6, 0));
+    put(8, t + 58, enables_write(6'h1e));
+    put(8, t + 68, enables_write(6'h1e));
+    put(8, t + 78, enables_write(6'h3f));
+    put(8, t + 92, enables_write(16'h0fc0));
+    put(9, t + 93, enables_read());
+    for (int k = 95; k < 101; k++)
+      put(10, t + k, config_word(1, 1, k % 6, 0));
+    sector_drops(t + 96);
+    put(8, t + 106, enables_write(6'h3f));
+    sector_drops(t + 112);
+    wait_slot(t + 140);
+    read_counters(0, 62);
+
+    // sectors 1, 2 and 3 off. Sector 3's delay is written while it is off, and words for it go on
+    // around the write; lane 0's partition 0 goes to sector 3 alone (review case ECO-1).
+    m = slot_now() + 2;
+    put(8, m, geometry_write(0, 0, 6'h08));
+    put(9, m, geometry_write(9, 0, 6'h14));
+    put(8, m + 2, enables_write(6'h31));
+    for (int k = 8; k < 18; k++)
+      put(1, m + k, data_word(m + k, 0, 1, 11, random_strips()));
+    put(9, m + 12, delay_write(3, 0));
+    put(9, m + 13, delay_write(2, delays[2]));
+    put(10, m + 15, config_word(1, 1, 3, 0));
+    put(10, m + 16, enables_read());
+    disabled_sector_words(m + 20);
+    // the enable waits on lane 7 behind words for disabled sectors alone
+    for (int k = 30; k < 36; k++)
+      put(7, m + k, data_word(m + k, 0, 3, 15, random_strips()));
+    put(7, m + 36, enables_write(6'h3f));
+    wait_slot(m + 50);
+    read_counters(0, 62);
+
+    // the same words with the sectors on: sector 3 at its new delay 0 counts them
+    n = slot_now() + 2;
+    disabled_sector_words(n);
+    for (int k = 12; k < 16; k++)
+      put(1, n + k, data_word(n + k, 0, 1, 11, random_strips()));
+    wait_slot(n + 30);
+    read_counters(48, 62);
+  endtask
+
+  int read_windows [9] = '{52, 54, 56, 57, 58, 59, 60, 61, 62};
+
+  // in triple traffic, a fifth word of the window's crossing for each sector, then a word 40
+  // crossings behind for each sector: one full and one late drop each while the sector is on
+  task automatic sector_drops(int n);
+    for (int s = 0; s < SECTORS; s++)
+      put(11, n + s, data_word(n + s, 0, 3, 8 + s, random_strips()));
+    for (int s = 0; s < SECTORS; s++)
+      put(10 + s % 2, n + 6 + s / 2, data_word(n + 6 + s / 2 - 40, 0, 2 + s % 2, 8 + s, random_strips()));
+  endtask
+
+  // a late, two outside and five words of one crossing for sector 3; words for sectors 1 and 2,
+  // and for 1 and 3, alone; a word for sectors 2 and 4; a tie of two overlapped lanes on a word
+  // for sectors 1 and 2
+  task automatic disabled_sector_words(int n);
+    put(0, n, data_word(n, 3, 0, 0, 8'h5a));
+    put(2, n + 1, data_word(n + 1 - 40, 0, 0, 11, random_strips()));
+    put(3, n + 1, data_word(n + 1 + 5, 0, 0, 11, random_strips()));
+    for (int l = 0; l < 5; l++)
+      put(l, n + 3, data_word(n + 3, 0, 0, 11, 8'h10 + l));
+    put(6, n + 5, data_word(n + 5, 0, 0, 14, random_strips()));
+    put(7, n + 5, data_word(n + 5, 0, 0, 15, random_strips()));
+    put(9, n + 6, data_word(n + 6, 0, 0, 0, random_strips()));
+    put(4, n + 7, data_word(n + 7, 0, 0, 14, 8'h77));
+    put(5, n + 7, data_word(n + 7, 0, 0, 14, 8'h77));
+  endtask
+
+  // the disable swept over the cycles of the window grid: every 15 windows, so that the window of
+  // the write alternates between the two phases of the 3/2 pattern, one to six sectors go off
+  // and come on 5 windows later, with none, one or two other configuration words in the window of
+  // each write, which the configuration unit may execute first. Beside a disable the first of
+  // them is a delay write of the present value to a sector that stays on, which clears it as the
+  // disable does, in another cycle.
+  bit [5:0] sweep_sets [12] = '{6'h01, 6'h06, 6'h08, 6'h30, 6'h09, 6'h02, 6'h24, 6'h10, 6'h3f, 6'h12, 6'h0c, 6'h21};
+
+  function automatic int first_on(bit [5:0] off);
+    for (int s = 0; s < SECTORS; s++)
+      if (!off[s])
+        return s;
+    return -1;
+  endfunction
+
+  task automatic sector_sweep(int steps, int delays [SECTORS]);
+    int t;
+    t = slot_now() + 2;
+    triple_traffic(t, t + 15 * steps + 20);
+    for (int i = 0; i < steps; i++) begin
+      int n;
+      int lane;
+      bit [5:0] off;
+      off = sweep_sets[i % 12];
+      n = t + 10 + 15 * i;
+      // the write and the first other word take lanes 8 and 9 either way round
+      lane = 8 + random.below(2);
+      put(lane, n, enables_write(~off));
+      put(lane, n + 5, enables_write(6'h3f));
+      for (int k = 0; k < 2; k++) begin
+        int extra;
+        extra = (i / 2 + k) % 3;
+        if (extra >= 1 && k == 0 && first_on(off) >= 0)
+          put(17 - lane, n, delay_write(first_on(off), delays[first_on(off)]));
+        else if (extra >= 1)
+          put(17 - lane, n + 5 * k, config_word(1, 0, 16 * 8 + 8 + i % 6, 0));
+        if (extra >= 2)
+          put(10, n + 5 * k, geometry_write(11 - k, 15, 0));
+      end
+    end
+    wait_slot(t + 15 * steps + 40);
+  endtask
+
+  // the crossings of four words in the bands of the disables, and where the cut fell against the
+  // last cycle of the write's read window; the sweep must see a crossing leave with beat 0 only
+  function automatic void sector_figures(bit sweep);
+    figure({test_name, "_disable_crossings_whole"}, model.straddle_outcomes[2]);
+    figure({test_name, "_disable_crossings_beat0_only"}, model.straddle_outcomes[1]);
+    figure({test_name, "_disable_crossings_none"}, model.straddle_outcomes[0]);
+    foreach (model.cut_offsets[k])
+      figure($sformatf("%s_disable_first_missing_beat_at_%0d", test_name, k), model.cut_offsets[k]);
+    if (sweep && (model.straddle_outcomes[0] == 0 || model.straddle_outcomes[1] == 0 || model.straddle_outcomes[2] == 0))
+      error($sformatf("the disable sweep saw %0d crossings whole, %0d with beat 0 only and %0d not at all",
+                      model.straddle_outcomes[2], model.straddle_outcomes[1], model.straddle_outcomes[0]));
+    figure({test_name, "_disable_delay_write_pairs"}, model.cut_pairs);
+    if (sweep && model.cut_pairs == 0)
+      error("the disable sweep fixed the cycles of no disable and delay write of one window");
+  endfunction
+
+  // a small traffic after a reset: lanes 0 to 5 each to the sector of its number
+  task automatic small_setup();
+    bit [31:0] words [$];
+    for (int l = 0; l < SECTORS; l++)
+      words.push_back(geometry_write(l, 0, 1 << l));
+    configure(words);
+  endtask
+
+  task automatic small_traffic(int first, int last);
+    for (int n = first; n <= last; n++)
+      for (int l = 0; l < SECTORS; l++)
+        put(l, n, data_word(n, 0, l % 4, 0, random_strips()));
+  endtask
+
+  // an enables write of zero on each quad's first edge after the reset ends, which the drain takes
+  function automatic void first_edge_disable(longint release_ps);
+    bit [31:0] w;
+    w = enables_write(0);
+    for (int q = 0; q < 3; q++) begin
+      longint edge_ps;
+      longint j;
+      edge_ps = release_ps + ((fwd_phase_ps[q] - release_ps) % fwd_ps + fwd_ps) % fwd_ps;
+      j = edge_index(edge_ps);
+      beat_override[lane_key(4 * q + 3, j)] = {1'b1, w[31:16]};
+      beat_override[lane_key(4 * q + 3, j + 1)] = {1'b0, w[15:0]};
+    end
+  endfunction
+
+  // after a reset every sector is on: the register reads 6'h3f in the window after the first one
+  // read, and every sector emits
+  task automatic after_sector_reset();
+    int a;
+    int n;
+    bench_geometry_reset();
+    a = slot_now() + 72;
+    model.add_event(EV_ALIGN, 0, a, a, present_lanes);
+    put(0, a + 1, enables_read());
+    wait_slot(a + 2);
+    small_setup();
+    n = slot_now() + 2;
+    small_traffic(n, n + 5);
+    wait_slot(n + 14);
+  endtask
+
+  // the disable against the window grid, the earliest write after a reset, and resets around writes
+  task automatic run_sector_sweep();
+    int delays [SECTORS] = '{5, 5, 5, 5, 5, 12};
+    int a;
+    int n;
+    draw_phases();
+
+    // the write in the window after the first one that the model reads, with its geometry; the
+    // drain takes an enables write of zero on each quad's first edge
+    pulse_reset(200000);
+    first_edge_disable(now_ps());
+    bench_geometry_reset();
+    a = slot_now() + 72;
+    model.add_event(EV_ALIGN, 0, a, a, present_lanes);
+    put(4, a + 1, enables_write(6'h2d));
+    for (int s = 0; s < SECTORS; s++)
+      put(s < 4 ? s : 5 + s, a + 1 + s / 4, geometry_write(6 + s, 8 + s, 1 << s));
+    put(4, a + 2, enables_read());
+    for (int k = 10; k < 18; k++)
+      for (int s = 0; s < SECTORS; s++)
+        put(6 + s, a + k, data_word(a + k, 0, 0, 8 + s, random_strips()));
+    put(4, a + 20, enables_write(6'h3f));
+    for (int k = 26; k < 30; k++)
+      for (int s = 0; s < SECTORS; s++)
+        put(6 + s, a + k, data_word(a + k, 0, 0, 8 + s, random_strips()));
+    wait_slot(a + 40);
+
+    sector_setup(delays);
+    sector_sweep(32, delays);
+    read_counters(48, 62);
+
+    // a reset while sectors are off
+    n = slot_now() + 2;
+    triple_traffic(n, n + 16);
+    put(8, n + 4, enables_write(6'h09));
+    wait_slot(n + 14);
+    pulse_reset(100000);
+    first_edge_disable(now_ps());
+    after_sector_reset();
+
+    // a reset in each cycle around the execution of a write that takes every sector off
+    for (int k = 0; k < 16; k++) begin
+      n = slot_now() + 2;
+      small_traffic(n, n + 8);
+      put(8, n + 6, enables_write(0));
+      delay_until(longint'(n + 6) * slot_ps + k * core_ps);
+      pulse_reset(100000);
+      if (k % 2 == 0)
+        first_edge_disable(now_ps());
+      after_sector_reset();
+    end
+    read_counters(0, 62);
+  endtask
+
   // ------------------------------------------------------------------ main
 
   initial begin
@@ -2556,6 +2882,8 @@
       "resync": run_resync();
       "passthru": run_passthru();
       "phases": run_phases();
+      "sectors": run_sectors();
+      "sector_sweep": run_sector_sweep();
       default: error($sformatf("unknown test %s", test_name));
     endcase
     wait_slot(slot_now() + 20);
@@ -2573,6 +2901,8 @@
       "latency": latency_figures(latency_first, latency_last, "");
       "overload": overload_checks();
       "config": config_checks();
+      "sectors": sector_figures(0);
+      "sector_sweep": sector_figures(1);
       "phases": begin
         for (int draw = 0; draw < 4; draw++) begin
           present_lanes = phase_present[draw];

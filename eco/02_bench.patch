--- a/tb/dbe_bench_pkg.sv
+++ b/tb/dbe_bench_pkg.sv
@@ -167,7 +167,9 @@
   localparam logic [7:0] ADDRESS_TABLE_ADDR = 8'h08;
   localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h09;
   localparam logic [7:0] ADDRESS_STANDBY_COUNT = 8'h0A;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h0B;
   localparam logic [31:0] ID_VALUE = 32'h4B44_4245;
+  localparam logic [31:0] REVISION_VALUE = 32'h0101;
 
   localparam real OUT_PERIOD = 20.0;
   localparam real REG_PERIOD = 50.0;
@@ -827,7 +829,7 @@
     real     restart_latency_max = 0;
     int      restart_count = 0;
 
-    function bit match_one(candidate c, int value, realtime moment, output string reason);
+    function bit match_one(candidate c, int value, realtime moment, output string reason, output expected_t matched);
       forever begin
         expected_t entry;
         if (c.expected.size() == 0) begin
@@ -835,7 +837,19 @@
           return 0;
         end
         entry = c.expected[0];
+        // An unknown sample that may have been dropped gives way to a later sample, already written, that the value
+        // identifies. Otherwise it would take the place of every sample after it.
+        if (!entry.known && in_gap(write_time(entry)))
+          for (int k = 1; k < c.expected.size() && write_time(c.expected[k]) <= moment; k++) begin
+            if (c.expected[k].known && c.expected[k].value == value) begin
+              repeat (k) void'(c.expected.pop_front());
+              entry = c.expected[0];
+              break;
+            end
+            if (!in_gap(write_time(c.expected[k]))) break;
+          end
         if (!entry.known || entry.value == value) begin
+          matched = entry;
           void'(c.expected.pop_front());
           return 1;
         end
@@ -881,7 +895,29 @@
       end
     endfunction
 
+    // every sample shown, with the group that the first open candidate matched it to
+    typedef struct {
+      realtime moment;
+      int      value;
+      int      segment;
+      int      group;
+      bit      known;
+    } shown_t;
+
+    shown_t shown [$];
+    int     kept_watch = 0;
+    int     halt_first = 0;
+
+    // samples that a reset of the FIFO has removed, so that none of them can be matched by chance
+    function void forget_before(int segment, realtime written);
+      foreach (candidates[i])
+        for (int k = candidates[i].expected.size() - 1; k >= 0; k--)
+          if (candidates[i].expected[k].segment < segment || write_time(candidates[i].expected[k]) <= written)
+            candidates[i].expected.delete(k);
+    endfunction
+
     function void take_sample(int value, realtime moment);
+      expected_t matched [$];
       samples_seen++;
       if (moment >= throughput_from && moment < throughput_to) throughput_count++;
       if (awaiting_first_output && segment_state != SEGMENT_IDLE && moment > group0_time + 20 * mod_period) begin
@@ -894,7 +930,24 @@
       end
       for (int i = candidates.size() - 1; i >= 0; i--) begin
         string reason;
-        if (!match_one(candidates[i], value, moment, reason)) eliminate(i, reason);
+        expected_t entry;
+        if (!match_one(candidates[i], value, moment, reason, entry)) eliminate(i, reason);
+        else matched.push_front(entry);
+      end
+      if (matched.size() > 0) begin
+        shown_t sample;
+        sample.moment = moment;
+        sample.value = value;
+        sample.segment = matched[0].segment;
+        sample.group = matched[0].group;
+        sample.known = matched[0].known;
+        shown.push_back(sample);
+      end
+
+      // once the kept samples are out, nothing written before the first read after the restart can follow
+      if (kept_watch > 0) begin
+        kept_watch--;
+        if (kept_watch == 0) forget_before(0, shown[halt_first].moment);
       end
     endfunction
 
@@ -917,6 +970,18 @@
       end
     endtask
 
+    // out_valid and out_data hold while clk_out is stopped, unless a reset of the out side clears both
+    bit output_clear_allowed = 0;
+
+    task watch_held_outputs();
+      forever begin
+        @(pins.out_valid or pins.out_data);
+        if (checks_armed && out_clock_idle && !(output_clear_allowed && pins.out_valid === 1'b0 && pins.out_data === 16'd0))
+          flag($sformatf("out_valid %b out_data %h changed at %0.3f ns while clk_out was stopped", pins.out_valid,
+                         pins.out_data, $realtime));
+      end
+    endtask
+
     // register port
 
     typedef enum int {HOOK_NONE, HOOK_BRIDGE, HOOK_CTRL, HOOK_SOFT_RESET, HOOK_CONFIG} hook_t;
@@ -1567,9 +1632,10 @@
       reg_expect(ADDRESS_TABLE_ADDR, 32'd0);
       // zero after por_n, unless a standby was entered after the restart that followed it
       reg_expect(ADDRESS_STANDBY_COUNT, 32'(standby_count_expected));
-      reg_expect(8'h0B + 8'(random_range(0, 200)), 32'd0);
+      reg_expect(ADDRESS_REVISION, REVISION_VALUE);
+      reg_expect(8'h0C + 8'(random_range(0, 199)), 32'd0);
       reg_read(ADDRESS_STATUS, status);
-      if (status[0] !== 1'b0 || status[4] !== 1'b0) fail($sformatf("STATUS %h after por_n", status));
+      if (status[0] !== 1'b0 || status[4] !== 1'b0 || status[5] !== 1'b0) fail($sformatf("STATUS %h after por_n", status));
     endtask
 
     int low_entries = 0;
@@ -2656,6 +2722,620 @@
       read_back(16, range_low(), range_high());
     endtask
 
+    // output overrun: clk_out stopped long enough to fill the FIFO
+
+    // the read pointer reaches the write side through a two-flop synchronizer, so the last drop comes at most two
+    // clk_mod edges after the first read; one more cycle covers the phase
+    localparam int ROOM_CYCLES = 3;
+
+    realtime halt_time = 0;
+    shown_t  halt_last;
+    int      halt_gap = -1;
+    realtime fill_ack [$];
+    bit      fill_value [$];
+    realtime kept_last_drop = 0;
+    int      kept_restarts = 0;
+    int      kept_pauses = 0;
+    int      drain_drops = 0;
+    real     kept_latency_max = 0;
+
+    function realtime written_at(int segment, int group);
+      if (segment < 0 || segment >= segment_base_of.size()) return FOREVER;
+      return time_of_edge(segment_base_of[segment] + group + WRITE_EDGE);
+    endfunction
+
+    function int first_valid_group();
+      return candidates[0].model.taps + 2;
+    endfunction
+
+    // samples written from the stop on may be dropped; which ones is checked after the restart
+    task halt_output();
+      stop_out_clock();
+      halt_time = $realtime;
+      halt_first = shown.size();
+      halt_last = shown[$];
+      gap_from.push_back(halt_time - OVERDUE_CYCLES * mod_period);
+      gap_to.push_back(FOREVER);
+      halt_gap = gap_to.size() - 1;
+      fill_ack.delete();
+      fill_value.delete();
+    endtask
+
+    task resume_output();
+      kept_watch = 8;
+      start_out_clock();
+      gap_to[halt_gap] = $realtime + 16 * mod_period;
+    endtask
+
+    task await_shown(int count);
+      realtime start;
+      start = $realtime;
+      while (shown.size() < halt_first + count) begin
+        if ($realtime - start > 2 * OVERDUE_CYCLES * mod_period + count * 2 * mod_period)
+          fail($sformatf("only %0d samples within %0.0f ns of the restart of clk_out", shown.size() - halt_first,
+                         $realtime - start));
+        wait_time(OUT_PERIOD);
+      end
+    endtask
+
+    task status_access(bit write, logic [31:0] data, output logic [31:0] value, output realtime request,
+                       output realtime ack);
+      access_t access;
+      access = '{default: 0};
+      access.write = write;
+      access.address = ADDRESS_STATUS;
+      access.data = data;
+      reg_access(access, HOOK_NONE);
+      value = access.rdata;
+      request = access.request_time;
+      ack = access.ack_time;
+      if (!write && value[31:6] !== '0) flag($sformatf("STATUS %h at %0.3f ns, bits 31 to 6 set", value, ack));
+    endtask
+
+    // STATUS read until the flag sets, each read kept for judging against the first drop
+    task poll_overrun(real limit, string what, input realtime not_before = 0);
+      logic [31:0] status;
+      realtime request;
+      realtime ack;
+      realtime start;
+      start = $realtime;
+      forever begin
+        status_access(0, 0, status, request, ack);
+        fill_ack.push_back(ack);
+        fill_value.push_back(status[5]);
+        if (status[5] === 1'b1 && ack >= not_before) break;
+        if ($realtime - start > limit) begin
+          flag($sformatf("STATUS.overrun not set within %0.0f ns, %s", limit, what));
+          break;
+        end
+      end
+    endtask
+
+    // reads served before the first drop (and from zero_from on) return 0, reads from 3 clk_reg cycles after it 1
+    function void judge_fill(realtime first_drop, realtime zero_from, string what);
+      if (first_drop == FOREVER) begin
+        flag($sformatf("STATUS.overrun set at %0.3f ns with no drop due yet, %s", fill_ack[$], what));
+        return;
+      end
+      foreach (fill_ack[i]) begin
+        if (fill_ack[i] >= zero_from && fill_ack[i] < first_drop && fill_value[i] !== 1'b0)
+          flag($sformatf("STATUS.overrun read 1 at %0.3f ns, before the first drop at %0.3f ns, %s", fill_ack[i],
+                         first_drop, what));
+        if (fill_ack[i] >= first_drop + 3 * REG_PERIOD && fill_value[i] !== 1'b1)
+          flag($sformatf("STATUS.overrun read 0 at %0.3f ns, 3 clk_reg cycles after the drop at %0.3f ns, %s",
+                         fill_ack[i], first_drop, what));
+      end
+    endfunction
+
+    // a clear is answered in the cycle after its request, as by any clk_reg register
+    task clear_overrun(output realtime request, output realtime ack, input logic [31:0] data = 32'h20);
+      logic [31:0] value;
+      status_access(1, data, value, request, ack);
+      if (ack - request > REG_PERIOD + 1.0)
+        flag($sformatf("STATUS write %h requested at %0.3f ns acknowledged at %0.3f ns, not in the next cycle", data,
+                       request, ack));
+    endtask
+
+    // the first read served at or after earliest
+    task read_overrun_from(realtime earliest, output logic [31:0] status, output realtime ack);
+      realtime request;
+      if (earliest - 2 * REG_PERIOD > $realtime) wait_time(earliest - 2 * REG_PERIOD - $realtime);
+      forever begin
+        status_access(0, 0, status, request, ack);
+        if (ack >= earliest) break;
+      end
+    endtask
+
+    task expect_overrun_from(realtime earliest, bit value, string what);
+      logic [31:0] status;
+      realtime ack;
+      read_overrun_from(earliest, status, ack);
+      if (status[5] !== value) flag($sformatf("STATUS.overrun %b at %0.3f ns, expected %b: %s", status[5], ack, value, what));
+    endtask
+
+    // The samples shown after a restart of clk_out: 8 kept samples from (segment, group), in order, then the first
+    // sample taken after the FIFO had room and every sample after it. Returns the index in shown of the first sample
+    // after the gap, -1 when nothing was dropped, -2 after a failure. A group below 0 takes the first sample shown.
+    function int check_kept(int segment, int group, bit new_segment, string what);
+      shown_t first;
+      int resumed;
+      if (shown.size() < halt_first + 16) begin
+        flag($sformatf("%0d samples after the restart of clk_out, %s", shown.size() - halt_first, what));
+        return -2;
+      end
+      first = shown[halt_first];
+      if (verbose)
+        for (int i = halt_first - 2; i < halt_first + 16; i++)
+          $display("note: shown %0d at %0.3f ns, group %0d after release %0d, written at %0.3f ns, value %0d", i - halt_first,
+                   shown[i].moment, shown[i].group, shown[i].segment, written_at(shown[i].segment, shown[i].group),
+                   shown[i].value);
+      if (segment < 0) segment = first.segment;
+      if (group < 0) group = first.group;
+      kept_restarts++;
+      if (first.moment - out_resumed_at > kept_latency_max) kept_latency_max = first.moment - out_resumed_at;
+      for (int i = 0; i < 8; i++) begin
+        shown_t sample;
+        sample = shown[halt_first + i];
+        if (sample.segment != segment || sample.group != group + 2 * i) begin
+          flag($sformatf("kept sample %0d after the restart at %0.3f ns is group %0d after release %0d, expected group %0d after release %0d, %s",
+                         i, sample.moment, sample.group, sample.segment, group + 2 * i, segment, what));
+          return -2;
+        end
+        if (i > 0 && sample.moment - shown[halt_first + i - 1].moment > OUT_PERIOD + 1.0) kept_pauses++;
+      end
+
+      // Until the FIFO has drained, a pause of the read side for the write pointer's synchronizer can fill it once
+      // more, so a further gap is allowed among the first 16 samples after the restart; it is counted.
+      resumed = -1;
+      kept_last_drop = FOREVER;
+      for (int i = 8; i < 16; i++) begin
+        shown_t sample;
+        shown_t previous;
+        sample = shown[halt_first + i];
+        previous = shown[halt_first + i - 1];
+        if (sample.segment == previous.segment && sample.group == previous.group + 2) continue;
+        if (i == 8 && (sample.segment == previous.segment ? sample.group > previous.group + 2 : new_segment)) begin
+          resumed = halt_first + i;
+          if (sample.group - 2 >= first_valid_group()) kept_last_drop = written_at(sample.segment, sample.group - 2);
+          continue;
+        end
+        if (sample.segment == previous.segment && sample.group > previous.group + 2) begin
+          drain_drops++;
+          if (verbose)
+            $display("note: group %0d after release %0d, written at %0.3f ns with clk_out running since %0.3f ns, dropped while the FIFO drained, %s",
+                     previous.group + 2, sample.segment, written_at(sample.segment, previous.group + 2), out_resumed_at, what);
+          kept_last_drop = written_at(sample.segment, sample.group - 2);
+          continue;
+        end
+        flag($sformatf("sample %0d after the restart at %0.3f ns is group %0d after release %0d, after group %0d after release %0d, %s",
+                       i, sample.moment, sample.group, sample.segment, previous.group, previous.segment, what));
+        return -2;
+      end
+      if (resumed < 0) return -1;
+
+      // the first sample after the gap was written after the first read, and its predecessor no later than the
+      // read pointer could reach the write side
+      begin
+        shown_t sample;
+        sample = shown[resumed];
+        if (written_at(sample.segment, sample.group) <= first.moment)
+          flag($sformatf("group %0d after release %0d, written at %0.3f ns before the first read at %0.3f ns, follows the kept samples, %s",
+                         sample.group, sample.segment, written_at(sample.segment, sample.group), first.moment, what));
+        if (sample.group - 2 >= first_valid_group() &&
+            written_at(sample.segment, sample.group - 2) > first.moment + ROOM_CYCLES * mod_period)
+          flag($sformatf("group %0d after release %0d, written at %0.3f ns after the first read at %0.3f ns, was dropped, %s",
+                         sample.group - 2, sample.segment, written_at(sample.segment, sample.group - 2), first.moment, what));
+      end
+      return resumed;
+    endfunction
+
+    // a stop in traffic that drops samples: the flag sets with the first drop, the kept samples come out after the
+    // restart and then the samples from the first one taken after the FIFO had room
+    task dropping_stop(real extra, string what);
+      shown_t last;
+      int resumed;
+      halt_output();
+      last = halt_last;
+      poll_overrun(3000.0, what);
+      judge_fill(written_at(last.segment, last.group + 18), 0, what);
+      wait_time(extra);
+      resume_output();
+      await_shown(16);
+      resumed = check_kept(last.segment, last.group + 2, 0, what);
+      if (resumed == -1) flag($sformatf("nothing dropped in a stop of clk_out from %0.3f ns, %s", halt_time, what));
+    endtask
+
+    // a clear of STATUS.overrun with clk_out running, so that no sample is dropped
+    task clear_running(string what);
+      realtime request;
+      realtime ack;
+      clear_overrun(request, ack);
+      expect_overrun_from(ack + 12 * REG_PERIOD, 0, what);
+    endtask
+
+    // stops shorter than the FIFO drop nothing
+    task short_stop();
+      shown_t last;
+      int resumed;
+      halt_output();
+      last = halt_last;
+      wait_time(40.0 + random_real() * 40.0);
+      resume_output();
+      await_shown(16);
+      resumed = check_kept(last.segment, last.group + 2, 0, "short stop");
+      if (resumed >= 0)
+        flag($sformatf("a stop of clk_out of %0.3f ns from %0.3f ns dropped samples", out_resumed_at - halt_time + OUT_PERIOD,
+                       halt_time));
+      expect_overrun_from($realtime, 1'b0, "after a stop that dropped nothing");
+    endtask
+
+    // Clear against the end of the drops. The clear (twice: a second clear while the first one's handshake runs)
+    // is written while clk_out is stopped, and clk_out restarts at offset from the first clear's request edge, so
+    // the drops end a few cycles after that. The pins cannot show the clk_mod edge that takes a clear, so the
+    // outcome is judged by the last drop alone. Before the last clear's request edge, no clear can have taken
+    // effect yet and the flag must read 0. More than 12 clk_reg cycles after that clear's reg_ack, the clear has
+    // taken effect and the flag must read 1. In between both are allowed, and the outcome is reported.
+    int      sweep_zero = 0;
+    int      sweep_one = 0;
+    int      sweep_open = 0;
+    real     open_zero_latest = -1.0e9;
+    real     open_one_earliest = 1.0e9;
+
+    task sweep_point(real offset, bit twice);
+      shown_t last;
+      realtime first_request;
+      realtime request;
+      realtime ack;
+      realtime last_drop;
+      realtime judged;
+      realtime read_at;
+      logic [31:0] status;
+      int resumed;
+      string what;
+      what = $sformatf("clear sweep at %0.2f ns", offset);
+      if (twice) what = {what, ", two clears"};
+
+      clear_running({what, ", clk_out running"});
+      wait_mod_cycles(random_range(8, 30));
+      halt_output();
+      last = halt_last;
+      poll_overrun(3000.0, what);
+      judge_fill(written_at(last.segment, last.group + 18), 0, what);
+
+      @(posedge pins.clk_reg);
+      first_request = $realtime + 6 * REG_PERIOD;
+      fork
+        begin
+          repeat (5) reg_cycle();
+          clear_overrun(request, ack);
+          if (request != first_request) fail($sformatf("clear requested at %0.3f ns, planned %0.3f ns", request, first_request));
+          if (twice) clear_overrun(request, ack);
+        end
+        begin
+          if (first_request + offset > $realtime) wait_time(first_request + offset - $realtime);
+          resume_output();
+        end
+      join
+      await_shown(16);
+      resumed = check_kept(last.segment, last.group + 2, 0, what);
+      if (resumed == -1) flag({"nothing dropped, ", what});
+      if (resumed < 0) return;
+
+      last_drop = kept_last_drop;
+      judged = ack + 12 * REG_PERIOD;
+      if (last_drop + 3 * REG_PERIOD > judged) judged = last_drop + 3 * REG_PERIOD;
+      read_overrun_from(judged, status, read_at);
+      if (last_drop < request) begin
+        sweep_zero++;
+        if (status[5] !== 1'b0)
+          flag($sformatf("STATUS.overrun 1 at %0.3f ns after a clear requested at %0.3f ns, the last drop at %0.3f ns, %s",
+                         read_at, request, last_drop, what));
+      end else if (last_drop > ack + 12 * REG_PERIOD) begin
+        sweep_one++;
+        if (status[5] !== 1'b1)
+          flag($sformatf("STATUS.overrun 0 at %0.3f ns, a drop at %0.3f ns came 12 clk_reg cycles after the clear's reg_ack at %0.3f ns, %s",
+                         read_at, last_drop, ack, what));
+      end else begin
+        sweep_open++;
+        if (status[5] === 1'b0 && last_drop - request > open_zero_latest) open_zero_latest = last_drop - request;
+        if (status[5] === 1'b1 && last_drop - request < open_one_earliest) open_one_earliest = last_drop - request;
+      end
+      if (verbose)
+        $display("note: %s, last drop %0.2f ns after the clear's request, reads %b", what, last_drop - request, status[5]);
+    endtask
+
+    // a reset that keeps the flag and the FIFO: the flag reads 1 after it, the kept samples leave after the restart
+    task keeping_reset(logic [3:0] soft_reset, string what);
+      shown_t last;
+      logic [31:0] status;
+      int resumed;
+      clear_running({"before the ", what});
+      wait_mod_cycles(random_range(8, 30));
+      halt_output();
+      last = halt_last;
+      poll_overrun(3000.0, what);
+      judge_fill(written_at(last.segment, last.group + 18), 0, what);
+      reg_write(ADDRESS_SOFT_RESET, 32'(soft_reset));
+      if (soft_reset[2]) begin
+        foreach (candidates[i]) candidates[i].model.configure(8, 8, 8, 2, 0);
+        config_step = 8;
+        config_shift = 8;
+        config_block = 8;
+        config_delay = 2;
+        config_latency = 0;
+      end
+      if (soft_reset[3]) standby_count_expected = 0;
+
+      // the first access after a reg reset is served after the release, and the flag reads correctly 3 cycles later
+      reg_read(ADDRESS_STATUS, status);
+      repeat (3) reg_cycle();
+      expect_overrun_from($realtime, 1'b1, {"kept through the ", what});
+      wait_time(200.0 + random_real() * 400.0);
+      resume_output();
+      await_shown(16);
+      resumed = check_kept(last.segment, last.group + 2, 0, what);
+      if (resumed == -1) flag({"nothing dropped, ", what});
+      clear_running({"after the ", what});
+    endtask
+
+    // a reset that clears the flag and the FIFO, out and mod soft resets
+    task clearing_reset(bit mod, string what);
+      shown_t last;
+      access_t release_access;
+      logic [3:0] source;
+      int resumed;
+      real elapsed;
+      clear_running({"before the ", what});
+      wait_mod_cycles(random_range(8, 30));
+      halt_output();
+      last = halt_last;
+      poll_overrun(3000.0, what);
+      judge_fill(written_at(last.segment, last.group + 18), 0, what);
+
+      output_clear_allowed = 1;
+      source = mod ? 4'h1 : 4'h2;
+      reg_write(ADDRESS_SOFT_RESET, 32'(source), HOOK_SOFT_RESET);
+      if (mod) poll_status(3, 1'b1, 2000.0, "mod_reset", elapsed);
+      else expect_status(4, 1'b1, "out_reset");
+      repeat (3) reg_cycle();
+      expect_overrun_from($realtime, 1'b0, {"cleared by the ", what});
+      if (pins.out_valid !== 1'b0 || pins.out_data !== 16'd0)
+        flag($sformatf("out_valid %b out_data %h in the %s with clk_out stopped", pins.out_valid, pins.out_data, what));
+      repeat (random_range(4, 8)) reg_cycle();
+      expect_overrun_from($realtime, 1'b0, {"held clear by the ", what});
+
+      release_access = '{default: 0};
+      release_access.write = 1;
+      release_access.address = ADDRESS_SOFT_RESET;
+      release_access.data = 0;
+      reg_access(release_access, HOOK_SOFT_RESET);
+      awaiting_first_output = 0;
+      if (mod) begin
+        for (int i = 0; segment_state != SEGMENT_RUNNING; i++) begin
+          if (i > 200) fail("no group 0 after the mod reset");
+          wait_mod_cycles(1);
+        end
+        forget_before(segment_id, 0);
+      end
+      // the out domain leaves reset on clk_out edges
+      else begin
+        expect_status(4, 1'b1, "out_reset with clk_out stopped after SOFT_RESET.out was cleared");
+        forget_before(segment_id, release_access.request_time);
+      end
+
+      // if clk_out is still stopped, the FIFO fills again and the next drop sets the flag
+      fill_ack.delete();
+      fill_value.delete();
+      poll_overrun(4000.0, {"after the ", what});
+      if (mod) judge_fill(written_at(segment_id, first_valid_group() + 16), 0, what);
+      if (pins.out_valid !== 1'b0 || pins.out_data !== 16'd0)
+        flag($sformatf("out_valid %b out_data %h after the %s with clk_out stopped", pins.out_valid, pins.out_data, what));
+      wait_time(random_real() * 300.0);
+      resume_output();
+      output_clear_allowed = 0;
+      if (!mod) poll_status(4, 1'b0, 2 * OUT_PERIOD + 4 * REG_PERIOD, "out_reset", elapsed);
+      await_shown(16);
+      if (mod) resumed = check_kept(segment_id, first_valid_group(), 0, what);
+      else begin
+        shown_t first;
+        resumed = check_kept(segment_id, -1, 0, what);
+        first = shown[halt_first];
+        if (first.segment != last.segment || written_at(first.segment, first.group) <= release_access.request_time)
+          flag($sformatf("group %0d after release %0d, written at %0.3f ns, left the FIFO after the out reset that ended at %0.3f ns",
+                         first.group, first.segment, written_at(first.segment, first.group), release_access.request_time));
+        else begin
+          if (written_at(first.segment, first.group - 2) > release_access.ack_time + 4 * mod_period)
+            flag($sformatf("group %0d, written at %0.3f ns, was not taken by the FIFO released at %0.3f ns",
+                           first.group - 2, written_at(first.segment, first.group - 2), release_access.ack_time));
+          judge_fill(written_at(first.segment, first.group + 16), 0, what);
+        end
+      end
+      if (resumed == -1) flag({"nothing dropped, ", what});
+      clear_running({"after the ", what});
+    endtask
+
+    // standby during a stop of clk_out: no effect on the flag or the FIFO, and nothing written or dropped in it
+    task standby_stop(int variant);
+      shown_t last;
+      logic [31:0] status;
+      logic [31:0] data;
+      realtime request;
+      realtime ack;
+      realtime running_from;
+      real elapsed;
+      int resumed;
+      string what;
+      case (variant)
+        0: what = "standby with clk_mod running";
+        1: what = "standby with clk_mod stopped";
+        default: what = "standby with clk_mod stopped and a reg reset";
+      endcase
+      clear_running({"before the ", what});
+      wait_mod_cycles(random_range(8, 30));
+      halt_output();
+      last = halt_last;
+      poll_overrun(3000.0, what);
+      judge_fill(written_at(last.segment, last.group + 18), 0, what);
+      request_standby();
+      repeat (3) reg_cycle();
+      expect_status(2, 1'b1, "standby");
+      expect_overrun_from($realtime, 1'b1, {"kept at the entry of a ", what});
+
+      case (variant)
+        0: begin
+          // refused and overrun are cleared each by its own bit
+          reg_read(ADDRESS_GAIN, data);
+          expect_status(0, 1'b1, "refused");
+          clear_overrun(request, ack);
+          expect_status(0, 1'b1, "refused after a write of 1 to STATUS.overrun");
+          // the flag is on the gated clk_mod, so a clear written in standby waits for the restart
+          expect_overrun_from(ack + 12 * REG_PERIOD, 1'b1, {"a clear written in ", what, ", before the restart"});
+          clear_overrun(request, ack, 32'h1);
+          expect_status(0, 1'b0, "refused after a write of 1 to STATUS.refused");
+          running_from = ack;
+        end
+        1: begin
+          stop_clock_checked();
+          clear_overrun(request, ack);
+          expect_overrun_from(ack + 12 * REG_PERIOD, 1'b1, "a clear written with clk_mod stopped, before clk_mod runs");
+          wait_time(random_real() * 400.0);
+          expect_overrun_from($realtime, 1'b1, "a clear written with clk_mod stopped, before clk_mod runs");
+          start_clock_checked();
+          running_from = $realtime;
+          expect_overrun_from(running_from + 12 * REG_PERIOD, 1'b1,
+                              "a clear written with clk_mod stopped, with clk_mod running in standby before the restart");
+        end
+        default: begin
+          stop_clock_checked();
+          clear_overrun(request, ack);
+          expect_overrun_from(ack + 4 * REG_PERIOD, 1'b1, "a clear written with clk_mod stopped, before clk_mod runs");
+          clear_overrun(request, ack, 32'h1);
+          expect_overrun_from($realtime, 1'b1, "after a write of 1 to STATUS.refused");
+          reg_write(ADDRESS_SOFT_RESET, 32'h4);
+          foreach (candidates[i]) candidates[i].model.configure(8, 8, 8, 2, 0);
+          reg_read(ADDRESS_STATUS, status);
+          repeat (3) reg_cycle();
+          expect_overrun_from($realtime, 1'b1, "kept through a reg reset in standby");
+          start_clock_checked();
+          running_from = $realtime;
+          // the reg reset lost the clear that clk_mod had not taken
+          expect_overrun_from(running_from + 12 * REG_PERIOD, 1'b1, "a clear lost to a reg reset, after clk_mod runs");
+        end
+      endcase
+      wait_time(random_real() * 400.0);
+
+      // after the restart every sample of the new release meets the full FIFO
+      release_standby();
+      awaiting_first_output = 0;
+      fill_ack.delete();
+      fill_value.delete();
+      if (variant == 2) expect_overrun_from($realtime, 1'b1, {"after the ", what});
+      else begin
+        poll_overrun(4000.0, {"after the ", what}, time_of_edge(restart_edge) + 12 * REG_PERIOD);
+        judge_fill(written_at(segment_id, first_valid_group()), time_of_edge(restart_edge) + 12 * REG_PERIOD,
+                   {"after the ", what});
+      end
+      wait_time(random_real() * 300.0);
+      resume_output();
+      await_shown(16);
+      resumed = check_kept(last.segment, last.group + 2, 1, what);
+      if (resumed == -1) flag({"nothing dropped, ", what});
+      if (resumed >= 0 && shown[resumed].segment != segment_id)
+        flag($sformatf("group %0d after release %0d follows the kept samples of a %s, not a sample of release %0d",
+                       shown[resumed].group, shown[resumed].segment, what, segment_id));
+      clear_running({"after the ", what});
+    endtask
+
+    task test_overrun();
+      signal_step = 0.037;
+      profile_span = 12;
+      profile_dither_step = 3;
+      bring_up(8, 8, 8, 2, 0);
+      wait_mod_cycles(100);
+
+      // revision, and STATUS at rest
+      reg_expect(ADDRESS_REVISION, REVISION_VALUE);
+      reg_write(ADDRESS_REVISION, 32'hFFFF_FFFF);
+      reg_expect(ADDRESS_REVISION, REVISION_VALUE);
+      reg_expect(ADDRESS_STATUS, 32'd0);
+
+      repeat (3) begin
+        short_stop();
+        wait_mod_cycles(random_range(10, 40));
+      end
+
+      // set, cleared, and set again by the next drop
+      dropping_stop(200.0 + random_real() * 600.0, "first stop");
+      clear_running("after the first stop");
+      wait_mod_cycles(random_range(10, 40));
+      dropping_stop(random_real() * 200.0, "second stop");
+      clear_running("after the second stop");
+
+      for (int step = 0; step < 27; step++) sweep_point(-300.0 + step * 41.25, 0);
+      for (int step = 0; step < 22; step++) sweep_point(-60.0 + step * 16.25, 1);
+      $display("overrun clear sweep: %0d points; last drop before the last clear's request %0d, more than 12 clk_reg cycles after its reg_ack %0d, between %0d",
+               sweep_zero + sweep_one + sweep_open, sweep_zero, sweep_one, sweep_open);
+      $display("overrun clear sweep: between, 0 read up to a last drop %0.2f ns after the request, 1 from %0.2f ns",
+               open_zero_latest, open_one_earliest);
+      if (sweep_zero == 0 || sweep_one == 0) flag("the clear sweep did not reach both ends");
+
+      // each reset alone during a stop
+      keeping_reset(4'h4, "reg reset");
+      keeping_reset(4'h8, "aon reset");
+      clearing_reset(0, "out reset");
+      clearing_reset(1, "mod reset");
+
+      for (int variant = 0; variant < 3; variant++) standby_stop(variant);
+
+      // por_n: the flag and the FIFO cleared, then filled again with clk_out still stopped
+      begin
+        shown_t last;
+        int resumed;
+        realtime released;
+        clear_running("before por_n");
+        wait_mod_cycles(random_range(8, 30));
+        halt_output();
+        last = halt_last;
+        poll_overrun(3000.0, "before por_n");
+        judge_fill(written_at(last.segment, last.group + 18), 0, "before por_n");
+        output_clear_allowed = 1;
+        fork
+          power_pulse(400.0, 0);
+          begin
+            wait_time(200.0);
+            if (pins.out_valid !== 1'b0 || pins.out_data !== 16'd0)
+              flag($sformatf("out_valid %b out_data %h while por_n is low with clk_out stopped", pins.out_valid, pins.out_data));
+          end
+        join
+        released = $realtime - REG_PERIOD;
+
+        // with stby_req low the datapath restarts after por_n, and the FIFO fills again
+        forget_before(last.segment + 1, 0);
+        fill_ack.delete();
+        fill_value.delete();
+        reg_expect(ADDRESS_REVISION, REVISION_VALUE);
+        poll_overrun(4000.0, "after por_n");
+        judge_fill(written_at(segment_id, first_valid_group() + 16), released + 6 * REG_PERIOD, "after por_n");
+        if (pins.out_valid !== 1'b0 || pins.out_data !== 16'd0)
+          flag($sformatf("out_valid %b out_data %h after por_n with clk_out stopped", pins.out_valid, pins.out_data));
+
+        // the tables are loaded with clk_out still stopped, so that the samples after the gap are known
+        load_tables(range_low(), range_high());
+        wait_mod_cycles(100);
+        if (pins.out_valid !== 1'b0 || pins.out_data !== 16'd0)
+          flag($sformatf("out_valid %b out_data %h after por_n with clk_out stopped", pins.out_valid, pins.out_data));
+        resume_output();
+        output_clear_allowed = 0;
+        await_shown(16);
+        resumed = check_kept(segment_id, first_valid_group(), 0, "after por_n");
+        if (resumed == -1) flag("nothing dropped after por_n");
+        clear_running("after por_n");
+      end
+      wait_mod_cycles(100);
+      $display("kept samples: %0d restarts, first within %0.0f ns of the restart, %0d pauses between kept samples, %0d samples dropped while the FIFO drained",
+               kept_restarts, kept_latency_max, kept_pauses, drain_drops);
+    endtask
+
     task run_test();
       start_candidates(test_name == "update");
       power_pulse(500.0);
@@ -2670,6 +3350,7 @@
         "output": test_output();
         "latency": test_latency();
         "review": test_review();
+        "overrun": test_overrun();
         default: fail({"unknown test ", test_name});
       endcase
       finish_run();
@@ -2691,6 +3372,7 @@
         watch_register_port();
         watch_standby();
         watch_standby_request();
+        watch_held_outputs();
         begin
           #(run_limit);
           fail("run watchdog expired");
--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=monitor +aon=fast",
       "+test=monitor +aon=slow",
       "+test=latency",
-      "+test=review"
+      "+test=review",
+      "+test=overrun"
     ]
   },
   "spec": "doc/specification.rst",

diff -ruN a/tb/tcam_ref_pkg.sv b/tb/tcam_ref_pkg.sv
--- a/tb/tcam_ref_pkg.sv	2026-12-27 06:38:49.827715493 +0000
+++ b/tb/tcam_ref_pkg.sv	2026-12-27 06:38:49.834959265 +0000
@@ -23,6 +23,8 @@
   localparam logic [11:0] STATUS = 12'h000;
   localparam logic [11:0] RULE_COMMAND = 12'h004;
   localparam logic [11:0] RULE_INDEX = 12'h008;
+  localparam logic [11:0] LOOKUP_COUNT = 12'h010;
+  localparam logic [11:0] HIT_COUNT = 12'h014;
   localparam logic [11:0] RULE_VALUE = 12'h020;
   localparam logic [11:0] RULE_CARE = 12'h040;
   localparam logic [11:0] XBAR = 12'h060;
@@ -157,6 +159,48 @@
     endfunction
   endclass
 
+  // STATISTICS COUNTER
+  // A write handshaked at host edge w is taken at clk edge w + 1, where it wins
+  // over the result sampled at that edge. The counter is unknown until the
+  // first core reset.
+  class statistics_counter;
+    bit known = 1'b0;
+    logic [31:0] value = '0;
+    bit write_waiting = 1'b0;
+    longint write_edge = 0;
+    logic [31:0] write_data = '0;
+    logic [3:0] write_strobe = '0;
+
+    // handshake of a write to this counter
+    function void write(longint handshake, logic [31:0] data, logic [3:0] strobe, bit core_in_reset);
+      if (core_in_reset || strobe == '0)
+        return;
+      write_waiting = 1'b1;
+      write_edge = handshake + 1;
+      write_data = data;
+      write_strobe = strobe;
+    endfunction
+
+    // one clk edge, with the result that the next stage samples there
+    function void clock(longint edge_number, bit core_in_reset, bit counted);
+      if (core_in_reset) begin
+        known = 1'b1;
+        value = '0;
+        write_waiting = 1'b0;
+        return;
+      end
+      if (write_waiting && edge_number == write_edge) begin
+        for (int lane = 0; lane < 4; lane++)
+          if (write_strobe[lane])
+            value[8*lane +: 8] = write_data[8*lane +: 8];
+        write_waiting = 1'b0;
+        return;
+      end
+      if (counted)
+        value = value + 32'd1;
+    endfunction
+  endclass
+
   // REGISTER FILE
   class register_file;
     logic [7:0] index;
@@ -190,6 +234,8 @@
       word = {address[11:2], 2'b00};
       if (word == STATUS || word == RULE_COMMAND || word == RULE_INDEX)
         return 1'b1;
+      if (word == LOOKUP_COUNT || word == HIT_COUNT)
+        return 1'b1;
       if (word >= RULE_VALUE && word < RULE_VALUE + 12'(4 * KEY_WORDS))
         return 1'b1;
       if (word >= RULE_CARE && word < RULE_CARE + 12'(4 * KEY_WORDS))
@@ -216,7 +262,8 @@
       return key;
     endfunction
 
-    function logic [31:0] read(logic [11:0] address, bit busy, bit core_in_reset, logic [RULES-1:0] rule_valid);
+    function logic [31:0] read(logic [11:0] address, bit busy, bit core_in_reset, logic [RULES-1:0] rule_valid,
+                               logic [31:0] lookups, logic [31:0] hits);
       logic [11:0] word;
       logic [31:0] data;
       word = {address[11:2], 2'b00};
@@ -225,6 +272,10 @@
         data = {30'b0, core_in_reset, busy};
       if (word == RULE_INDEX)
         data = {24'b0, index};
+      if (word == LOOKUP_COUNT)
+        data = lookups;
+      if (word == HIT_COUNT)
+        data = hits;
       for (int i = 0; i < KEY_WORDS; i++) begin
         if (word == RULE_VALUE + 12'(4 * i))
           data = key_word(value, i);
diff -ruN a/tb/tcam_stage_tb.sv b/tb/tcam_stage_tb.sv
--- a/tb/tcam_stage_tb.sv	2026-12-27 06:38:49.827821001 +0000
+++ b/tb/tcam_stage_tb.sv	2026-12-27 06:38:49.835052530 +0000
@@ -192,6 +192,15 @@
     bit host_in_reset_before = 1'b0;
     longint free_edges = 0;
 
+    // STATISTICS COUNTERS
+    statistics_counter lookup_counter;
+    statistics_counter hit_counter;
+    bit count_lookup = 1'b0;  // result sampled at the next edge
+    bit count_hit = 1'b0;
+    longint results_at_reset = 0;
+    longint hits_at_reset = 0;
+    int counter_writes = 0;  // since the last core reset
+
     // RESET SCHEDULE
     longint core_low_first = -10;
     longint core_low_last = -20;
@@ -253,6 +262,11 @@
     int read_ready_countdown = 0;
     bit axi_random_timing = 1'b0;
     bit chaos = 1'b0;
+    bit late_master = 1'b0;  // master drops its requests one edge after the slave
+
+    // COUNTER ACCESS
+    logic [11:0] counter_words [2] = '{LOOKUP_COUNT, HIT_COUNT};
+    logic [31:0] data_sink;  // read data that the model has already checked
 
     // CONFIGURATION WALK
     int configuration_step = 0;
@@ -440,6 +454,8 @@
     function void drive_host(longint next_edge);
       bit blocked;
       blocked = host_domain.next_edge_in_reset() && !host_pin(next_edge);
+      if (late_master)
+        blocked = host_in_reset_now && !host_pin(next_edge);
 
       // before the first reset
       if (!host_known && !blocked) begin
@@ -615,9 +631,11 @@
       else if (command_pending)
         read_busy_mode = transition ? 2 : 1;
       vector = rules.valid_vector();
-      model_rdata = registers.read(address, 1'b0, core_in_reset_now, vector);
+      model_rdata = registers.read(address, 1'b0, core_in_reset_now, vector, lookup_counter.value, hit_counter.value);
       if (word == STATUS && read_busy_mode != 0)
         mask[0] = 1'b0;
+      if ((word == LOOKUP_COUNT && !lookup_counter.known) || (word == HIT_COUNT && !hit_counter.known))
+        mask = '0;
       if (word != STATUS)
         read_busy_mode = 0;
       if (transition && word == RULE_VALID + 12'(4 * (record_rule / 32)))
@@ -633,6 +651,16 @@
       bit busy;
       bit accepted;
       word = {address[11:2], 2'b00};
+      if (word == LOOKUP_COUNT || word == HIT_COUNT) begin
+        if (word == LOOKUP_COUNT)
+          lookup_counter.write(handshake, data, strobe, core_in_reset_now);
+        else
+          hit_counter.write(handshake, data, strobe, core_in_reset_now);
+        counter_writes = counter_writes + 1;
+        if (verbose)
+          $display("edge %0d: counter %h write %h, strobe %b", handshake, word, data, strobe);
+        return OKAY;
+      end
       if (word != RULE_COMMAND) begin
         registers.write(address, data, strobe);
         return OKAY;
@@ -769,6 +797,10 @@
     // CORE MODEL STEP
     function void advance_core(longint core_edge);
       int out_slot;
+      lookup_counter.clock(core_edge, core_in_reset_now, count_lookup);
+      hit_counter.clock(core_edge, core_in_reset_now, count_hit);
+      count_lookup = 1'b0;
+      count_hit = 1'b0;
       if (core_in_reset_now) begin
         if (verbose && !core_domain_was_in_reset)
           $display("edge %0d: core reset acts, rst_n low from edge %0d", core_edge, core_low_first);
@@ -783,6 +815,9 @@
         rules.disable_all();
         record_valid = 1'b0;
         command_pending = 1'b0;
+        results_at_reset = results;
+        hits_at_reset = hits;
+        counter_writes = 0;
         return;
       end
       if (!core_known)
@@ -899,6 +934,8 @@
           fail($sformatf("hdr_out_tenant %h, expected %h (sampled at edge %0d)", hdr_out_tenant,
                          expect_lookup.tenant, expect_lookup.sample));
         check_result(expect_lookup);
+        count_lookup = 1'b1;
+        count_hit = res_hit;
         expect_hit = res_hit;
         expect_index = res_index;
         expect_data = expect_lookup.header;
@@ -1127,6 +1164,8 @@
       rules = new();
       core_domain = new();
       host_domain = new();
+      lookup_counter = new();
+      hit_counter = new();
       foreach (pipeline[i])
         pipeline[i].valid = 1'b0;
     endfunction
@@ -1194,6 +1233,8 @@
       read_register(STATUS, data);
       read_register(RULE_COMMAND, data);
       read_register(RULE_INDEX, data);
+      read_register(LOOKUP_COUNT, data);
+      read_register(HIT_COUNT, data);
       for (int i = 0; i < KEY_WORDS; i++) begin
         read_register(RULE_VALUE + 12'(4 * i), data);
         read_register(RULE_CARE + 12'(4 * i), data);
@@ -1430,6 +1471,7 @@
       $display("FIGURE lookups_per_ns %0.3f", real'(results) / ((last_result_time - first_result_time) + period_ns));
       $display("FIGURE busy_from_ns %0.1f", busy_from);
       $display("FIGURE busy_to_ns %0.1f", last_result_time + 0.5 * period_ns);
+      check_tally();
     endtask
 
     // TEST: FULL TABLE UNDER RANDOM LOAD
@@ -1613,6 +1655,7 @@
 
     // TEST: REGISTERS
     task test_registers();
+      logic [11:0] free_words [3] = '{12'h00C, 12'h018, 12'h01C};
       logic [31:0] data;
       edge_limit = 40000;
       begin_run();
@@ -1628,6 +1671,12 @@
           read_register(address, data);
       end
 
+      // free words beside the counters
+      foreach (free_words[i]) begin
+        write_register(free_words[i] | 12'($urandom % 4), $urandom, 4'($urandom));
+        read_register(free_words[i] | 12'($urandom % 4), data);
+      end
+
       // random writes with lane enables
       for (int i = 0; i < 160; i++) begin
         logic [11:0] address;
@@ -1648,6 +1697,14 @@
         if ($urandom % 3 == 0)
           read_register(address ^ 12'($urandom % 4), data);
       end
+
+      // counters by lane
+      for (int i = 0; i < 24; i++) begin
+        logic [11:0] address;
+        address = ($urandom % 2) ? LOOKUP_COUNT : HIT_COUNT;
+        write_register(address | 12'($urandom % 4), $urandom, 4'($urandom));
+        read_register(address | 12'($urandom % 4), data);
+      end
       read_all_registers();
 
       // rule command without lane 0
@@ -1691,6 +1748,8 @@
           fail("the read and the write presented together did not meet on one edge");
         read_register(address, data);
       end
+      for (int i = 0; i < 8; i++)
+        counter_write_read(i % 2 ? HIT_COUNT : LOOKUP_COUNT, i % 2 ? HIT_COUNT : LOOKUP_COUNT, 0);
 
       test_configuration_in_flight();
     endtask
@@ -2065,6 +2124,547 @@
       traffic_wander = 1'b0;
     endtask
 
+    // COUNTER HELPERS
+    // Headers of tenant 0 hit the match-all rule 255, those of tenant 1 miss.
+    localparam int HIT_TENANT = 0;
+    localparam int MISS_TENANT = 1;
+    localparam int AIM_MISS = 0;
+    localparam int AIM_HIT = 1;
+    localparam int AIM_MIX = 2;
+
+    task counter_setup(longint cycles);
+      edge_limit = edge_count + cycles;
+      traffic_wander = 1'b0;
+      axi_random_timing = 1'b0;
+      clear_probes();
+      begin_run();
+      write_distinct_selects();
+      write_random_tenants();
+      write_tenant(MISS_TENANT, 255, 0);
+      save_configuration();
+      write_rule(RULES - 1, random_key(), '0);
+      for (int i = 0; i < 6; i++)
+        write_rule($urandom % (RULES - 1), random_key(), random_care(30));
+      target_percent = 0;
+    endtask
+
+    function void aim_headers(int aim);
+      clear_probes();
+      for (int i = 0; i < 4; i++)
+        probe_headers.push_back(random_header());
+      if (aim != AIM_MISS)
+        probe_tenants.push_back(HIT_TENANT);
+      if (aim != AIM_HIT)
+        probe_tenants.push_back(MISS_TENANT);
+      probe_percent = 100;
+    endfunction
+
+    function logic [11:0] random_counter();
+      return ($urandom % 2) ? HIT_COUNT : LOOKUP_COUNT;
+    endfunction
+
+    function logic [11:0] other_counter(logic [11:0] address);
+      return address == LOOKUP_COUNT ? HIT_COUNT : LOOKUP_COUNT;
+    endfunction
+
+    function logic [3:0] random_strobe();
+      logic [3:0] strobe;
+      strobe = 4'($urandom);
+      if (($urandom % 2) == 0 || strobe == '0)
+        strobe = 4'hF;
+      return strobe;
+    endfunction
+
+    task read_counters();
+      logic [31:0] data;
+      read_register(LOOKUP_COUNT, data);
+      read_register(HIT_COUNT, data);
+    endtask
+
+    // counters against the results seen since the last core reset
+    task check_tally();
+      logic [31:0] lookups;
+      logic [31:0] hit_results;
+      if (counter_writes != 0)
+        fail("bench: the counters were written since the last core reset");
+      wait_cycles(LATENCY + 2);
+      read_register(LOOKUP_COUNT, lookups);
+      read_register(HIT_COUNT, hit_results);
+      if (lookups != 32'(results - results_at_reset) || hit_results != 32'(hits - hits_at_reset))
+        fail($sformatf("counters read %0d lookups and %0d hits, the bench saw %0d results and %0d hits",
+                       lookups, hit_results, results - results_at_reset, hits - hits_at_reset));
+    endtask
+
+    // a transfer on an idle channel, handshaked at the given host edge
+    function int timed_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
+                                longint handshake);
+      int id;
+      if (handshake % 2 == 0 || handshake - 2 <= edge_count)
+        fail($sformatf("bench: no transfer can meet at edge %0d", handshake));
+      id = new_transfer(write, address, data, strobe, 1'b0);
+      transfers[id].not_before = handshake - 2;
+      return id;
+    endfunction
+
+    task wait_handshake(int id, longint handshake);
+      wait_transfer(id);
+      if (transfers[id].handshake != handshake)
+        fail($sformatf("transfer to %h met at edge %0d, expected %0d", transfers[id].address,
+                       transfers[id].handshake, handshake));
+    endtask
+
+    // one header sampled at each edge given
+    task headers_at(longint samples [$]);
+      samples.sort();
+      foreach (samples[i]) begin
+        if (samples[i] <= edge_count + 1)
+          fail($sformatf("bench: a header cannot be placed at edge %0d", samples[i]));
+        wait_until(samples[i] - 1);
+        header_shots = 1;
+      end
+    endtask
+
+    // write handshaked at w, and a read of one counter at w + read_offset
+    task counter_write_read(logic [11:0] address, logic [11:0] read_address, int read_offset);
+      longint handshake;
+      int write_id;
+      int read_id;
+      wait_host_idle();
+      handshake = next_host_edge(edge_count + 6);
+      write_id = timed_transfer(1'b1, address | 12'($urandom % 4), $urandom, random_strobe(), handshake);
+      read_id = timed_transfer(1'b0, read_address | 12'($urandom % 4), '0, '0, handshake + read_offset);
+      wait_handshake(write_id, handshake);
+      wait_handshake(read_id, handshake + read_offset);
+    endtask
+
+    // TEST: COUNTS OVER A WORKLOAD
+    task test_counter_workload();
+      counter_setup(40000);
+      write_random_tenants();
+      write_rules(32);
+      read_counters();
+      target_percent = 80;
+      traffic_mode = TRAFFIC_FULL;
+      repeat (12) begin
+        wait_cycles(200 + $urandom % 200);
+        read_counters();
+        reconfigure();
+      end
+      traffic_mode = TRAFFIC_LOAD;
+      traffic_wander = 1'b1;
+      write_rules(6);
+      traffic_wander = 1'b0;
+      read_counters();
+      traffic_mode = TRAFFIC_IDLE;
+      check_tally();
+    endtask
+
+    // TEST: SINGLE LOOKUPS BETWEEN IDLE CYCLES
+    task test_counter_idle();
+      int gaps [9] = '{1, 1, 2, 3, 5, 6, 7, 8, 12};
+      counter_setup(20000);
+      traffic_mode = TRAFFIC_IDLE;
+      wait_cycles(40);
+      read_counters();
+
+      // one lookup, then idle
+      for (int i = 0; i < 9; i++) begin
+        aim_headers(i % 3);
+        header_shots = 1;
+        repeat (4) begin
+          wait_cycles(2 + $urandom % 24);
+          read_register(random_counter(), data_sink);
+        end
+        read_counters();
+      end
+
+      // short bursts and writes while idle
+      for (int i = 0; i < 40; i++) begin
+        aim_headers($urandom % 3);
+        header_shots = ($urandom % 5 == 0) ? 2 : 1;
+        wait_cycles(header_shots + gaps[$urandom % 9]);
+        if (i % 5 == 4) begin
+          read_counters();
+          wait_cycles(30 + $urandom % 60);
+          read_counters();
+        end
+        if (i % 8 == 7) begin
+          write_register(random_counter(), $urandom, random_strobe());
+          wait_cycles(20 + $urandom % 40);
+          read_counters();
+        end
+      end
+    endtask
+
+    // TEST: WRAP
+    task test_counter_wrap();
+      logic [31:0] presets [6] = '{32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'h0000_00FF, 32'h0000_FFFF, 32'h00FF_FFFF,
+                                   32'h7FFF_FFFF};
+      counter_setup(20000);
+
+      // one result at the top
+      traffic_mode = TRAFFIC_IDLE;
+      aim_headers(AIM_HIT);
+      write_register(LOOKUP_COUNT, 32'hFFFF_FFFF);
+      write_register(HIT_COUNT, 32'hFFFF_FFFF);
+      read_counters();
+      header_shots = 1;
+      wait_cycles(LATENCY + 4);
+      read_counters();
+      header_shots = 1;
+      wait_cycles(LATENCY + 4);
+      read_counters();
+
+      // full traffic across each carry
+      traffic_mode = TRAFFIC_FULL;
+      aim_headers(AIM_MIX);
+      foreach (presets[i]) begin
+        write_register(LOOKUP_COUNT, presets[i] - 32'($urandom % 24));
+        write_register(HIT_COUNT, presets[i] - 32'($urandom % 12));
+        repeat (12)
+          read_register(random_counter(), data_sink);
+      end
+      traffic_mode = TRAFFIC_IDLE;
+      wait_cycles(LATENCY + 4);
+      read_counters();
+    endtask
+
+    // TEST: BYTE LANES
+    task test_counter_lanes();
+      counter_setup(30000);
+      for (int round = 0; round < 3; round++) begin
+        traffic_mode = round == 0 ? TRAFFIC_IDLE : round == 1 ? TRAFFIC_FULL : TRAFFIC_LOAD;
+        traffic_percent = 50;
+        aim_headers(round == 1 ? AIM_HIT : AIM_MIX);
+        for (int strobe = 0; strobe < 16; strobe++)
+          foreach (counter_words[c]) begin
+            logic [31:0] preset;
+            logic [31:0] data;
+            preset = $urandom;
+            if ($urandom % 4 == 0)
+              preset[15:0] = 16'hFFF8;
+            data = preset ^ {4{8'(1 + $urandom % 255)}};
+            write_register(counter_words[c], preset);
+            write_register(counter_words[c] | 12'($urandom % 4), data, 4'(strobe));
+            read_register(counter_words[c], data_sink);
+            if (round == 0) begin
+              header_shots = 1;
+              wait_cycles(LATENCY + 2);
+              read_register(counter_words[c], data_sink);
+            end
+          end
+      end
+      traffic_mode = TRAFFIC_IDLE;
+    endtask
+
+    // TEST: WRITE AGAINST A COUNT
+    // The result counted at edge w + 1 is lost to a write handshaked at w, and
+    // results counted at the edges around it are kept.
+    task counter_collision(logic [11:0] address, int pattern, logic [3:0] strobe);
+      longint handshake;
+      longint samples [$];
+      int id;
+      wait_host_idle();
+      handshake = next_host_edge(edge_count + 14);
+      id = timed_transfer(1'b1, address, $urandom, strobe, handshake);
+      for (int offset = -2; offset <= 3; offset++)
+        if (offset == 1 || pattern[offset + 2])
+          samples.push_back(handshake + offset - LATENCY);
+      headers_at(samples);
+      wait_handshake(id, handshake);
+      wait_cycles(LATENCY + 2);
+      read_counters();
+    endtask
+
+    task test_counter_collision();
+      counter_setup(40000);
+      traffic_mode = TRAFFIC_IDLE;
+      for (int pattern = 0; pattern < 64; pattern++)
+        if (!pattern[3])
+          foreach (counter_words[c]) begin
+            aim_headers(counter_words[c] == HIT_COUNT || pattern[0] ? AIM_HIT : AIM_MIX);
+            counter_collision(counter_words[c], pattern, pattern % 8 == 5 ? 4'h0 : random_strobe());
+          end
+
+      // every cycle a count
+      traffic_mode = TRAFFIC_FULL;
+      for (int i = 0; i < 32; i++) begin
+        logic [11:0] address;
+        address = random_counter();
+        aim_headers(address == HIT_COUNT ? AIM_HIT : AIM_MIX);
+        write_register(address, $urandom, i % 8 == 3 ? 4'h0 : random_strobe());
+        wait_cycles($urandom % 6);
+        read_register(address, data_sink);
+      end
+      traffic_mode = TRAFFIC_IDLE;
+    endtask
+
+    // TEST: WRITE AND READ ON ONE EDGE
+    task test_counter_same_edge();
+      counter_setup(30000);
+      for (int round = 0; round < 3; round++) begin
+        traffic_mode = round == 0 ? TRAFFIC_IDLE : round == 1 ? TRAFFIC_FULL : TRAFFIC_LOAD;
+        traffic_percent = 50;
+        aim_headers(round == 1 ? AIM_HIT : AIM_MIX);
+        for (int i = 0; i < 16; i++) begin
+          logic [11:0] address;
+          address = random_counter();
+          counter_write_read(address, address, 0);
+          counter_write_read(address, address, 2);
+          counter_write_read(address, other_counter(address), 0);
+          counter_write_read(address, address, -2);
+          if (round == 0) begin
+            header_shots = 1 + $urandom % 3;
+            wait_cycles(LATENCY + 4);
+          end
+        end
+      end
+      traffic_mode = TRAFFIC_IDLE;
+      read_counters();
+    endtask
+
+    // TEST: WRITES HANDSHAKED IN RESET
+    // The host reset acts offset edges before the handshake. The master holds
+    // its request into the first edge in reset, so that at offset 0 the slave
+    // takes a handshake that it must not perform.
+    task counter_write_host_reset(int offset);
+      longint handshake;
+      int id;
+      wait_host_idle();
+      handshake = next_host_edge(edge_count + 20);
+      schedule_host_reset(handshake - 4 - offset, HOST_RESET_CYCLES);
+      id = timed_transfer(1'b1, random_counter(), 32'($urandom) | 32'h0101_0101, random_strobe(), handshake);
+      late_master = 1'b1;
+      wait_transfer(id);
+      if (offset < 0 && transfers[id].handshake != handshake)
+        fail($sformatf("counter write met at edge %0d, expected %0d", transfers[id].handshake, handshake));
+      if (offset >= 0 && !transfers[id].abandoned)
+        fail("bench: a counter write went through a host reset");
+      wait_resets_over();
+      late_master = 1'b0;
+      read_counters();
+      restore_configuration();
+      wait_cycles(LATENCY + 4);
+      read_counters();
+    endtask
+
+    // the core reset pin falls offset edges before the handshake
+    task counter_write_core_reset(int offset);
+      longint handshake;
+      logic [11:0] address;
+      int write_id;
+      int read_id;
+      address = random_counter();
+      wait_host_idle();
+      handshake = next_host_edge(edge_count + 20);
+      schedule_core_reset(handshake - offset, CORE_RESET_CYCLES);
+      write_id = timed_transfer(1'b1, address, 32'($urandom) | 32'h0101_0101, random_strobe(), handshake);
+      read_id = timed_transfer(1'b0, address, '0, '0, handshake + 2);
+      wait_handshake(write_id, handshake);
+      wait_handshake(read_id, handshake + 2);
+      wait_until(core_resumes());
+      read_counters();
+      write_rule(RULES - 1, random_key(), '0);
+      wait_cycles(LATENCY + 4);
+      read_counters();
+    endtask
+
+    task test_counter_reset_writes();
+      counter_setup(40000);
+      traffic_mode = TRAFFIC_FULL;
+      aim_headers(AIM_MIX);
+      for (int offset = -8; offset <= 4; offset += 2)
+        counter_write_host_reset(offset);
+      traffic_mode = TRAFFIC_LOAD;
+      traffic_percent = 60;
+      for (int offset = -2; offset <= 12; offset++)
+        counter_write_core_reset(offset);
+      traffic_mode = TRAFFIC_IDLE;
+    endtask
+
+    // TEST: BACK-TO-BACK WRITES
+    task test_counter_back_to_back();
+      counter_setup(20000);
+      for (int round = 0; round < 4; round++) begin
+        int ids [$];
+        traffic_mode = round % 2 == 1 ? TRAFFIC_FULL : round == 0 ? TRAFFIC_IDLE : TRAFFIC_LOAD;
+        traffic_percent = 50;
+        aim_headers(round == 1 ? AIM_HIT : AIM_MIX);
+        wait_host_idle();
+        for (int i = 0; i < 12; i++) begin
+          logic [11:0] address;
+          address = i % 2 ? HIT_COUNT : LOOKUP_COUNT;
+          if (i % 3 == 2)
+            address = random_counter();
+          ids.push_back(new_transfer(1'b1, address, $urandom, i % 5 == 4 ? 4'($urandom) : 4'hF, 1'b0));
+        end
+        for (int i = 0; i < 6; i++)
+          void'(new_transfer(1'b0, random_counter(), '0, '0, 1'b0));
+        foreach (ids[i]) begin
+          wait_transfer(ids[i]);
+          if (i > 0 && transfers[ids[i]].handshake - transfers[ids[i-1]].handshake != 6)
+            fail("bench: counter writes were not back to back");
+        end
+        if (round == 0) begin
+          header_shots = 3;
+          wait_cycles(LATENCY + 4);
+        end
+        wait_host_idle();
+        read_counters();
+      end
+      traffic_mode = TRAFFIC_IDLE;
+    endtask
+
+    // TEST: RESETS IN MID-COUNT
+    task counter_core_reset();
+      longint first;
+      longint handshake;
+      logic [11:0] address;
+      int write_id;
+      int read_id;
+      traffic_mode = TRAFFIC_FULL;
+      aim_headers(AIM_MIX);
+      write_register(LOOKUP_COUNT, $urandom);
+      write_register(HIT_COUNT, $urandom);
+      wait_cycles(10 + $urandom % 20);
+
+      // reads through the reset
+      wait_host_idle();
+      first = edge_count + 4 + $urandom % 8;
+      schedule_core_reset(first, CORE_RESET_CYCLES);
+      for (int i = 0; i < 8; i++)
+        void'(new_transfer(1'b0, i % 2 ? HIT_COUNT : LOOKUP_COUNT, '0, '0, 1'b0));
+      wait_host_idle();
+
+      // first accesses after the reset
+      traffic_mode = TRAFFIC_LOAD;
+      traffic_percent = 60;
+      write_rule(RULES - 1, random_key(), '0);
+      traffic_mode = TRAFFIC_FULL;
+      wait_cycles(20);
+      wait_host_idle();
+      first = edge_count + 4;
+      schedule_core_reset(first, CORE_RESET_CYCLES);
+      address = random_counter();
+      handshake = next_host_edge(core_resumes());
+      write_id = timed_transfer(1'b1, address, $urandom, 4'hF, handshake);
+      read_id = timed_transfer(1'b0, address, '0, '0, handshake);
+      wait_handshake(write_id, handshake);
+      wait_handshake(read_id, handshake);
+      read_counters();
+      wait_cycles(LATENCY + 4);
+      read_counters();
+      traffic_mode = TRAFFIC_LOAD;
+      write_rule(RULES - 1, random_key(), '0);
+    endtask
+
+    task counter_host_reset();
+      longint first;
+      int read_id;
+      int write_id;
+      traffic_mode = TRAFFIC_FULL;
+      aim_headers(AIM_MIX);
+      write_register(LOOKUP_COUNT, $urandom);
+      write_register(HIT_COUNT, $urandom);
+      wait_cycles(10 + $urandom % 20);
+
+      // transfers cut by the reset
+      axi_random_timing = 1'b1;
+      for (int i = 0; i < 3; i++) begin
+        write_id = new_transfer(1'b1, random_counter(), $urandom, random_strobe(), 1'b1);
+        read_id = new_transfer(1'b0, random_counter(), '0, '0, 1'b1);
+      end
+      axi_random_timing = 1'b0;
+      first = next_host_edge(edge_count + 2 + $urandom % 8);
+      schedule_host_reset(first, HOST_RESET_CYCLES);
+
+      // first accesses after the reset
+      wait_until(first + 2 * HOST_RESET_CYCLES - 2);
+      wait_host_idle();
+      read_id = new_transfer(1'b0, random_counter(), '0, '0, 1'b0);
+      write_id = new_transfer(1'b1, random_counter(), $urandom, random_strobe(), 1'b0);
+      wait_transfer(read_id);
+      wait_transfer(write_id);
+      if (transfers[read_id].handshake != host_low_last + 8 || transfers[write_id].handshake != host_low_last + 8)
+        fail($sformatf("first transfers after the host reset met at edges %0d and %0d, expected %0d",
+                       transfers[read_id].handshake, transfers[write_id].handshake, host_low_last + 8));
+      read_counters();
+      restore_configuration();
+      wait_cycles(20);
+      read_counters();
+    endtask
+
+    task test_counter_resets();
+      counter_setup(30000);
+      for (int i = 0; i < 3; i++) begin
+        counter_core_reset();
+        counter_host_reset();
+      end
+
+      // both together
+      traffic_mode = TRAFFIC_FULL;
+      aim_headers(AIM_MIX);
+      wait_host_idle();
+      schedule_core_reset(edge_count + 6, CORE_RESET_CYCLES);
+      schedule_host_reset(edge_count + 6, HOST_RESET_CYCLES);
+      for (int i = 0; i < 4; i++)
+        void'(new_transfer(1'b0, random_counter(), '0, '0, 1'b0));
+      wait_resets_over();
+      wait_host_idle();
+      read_counters();
+      traffic_mode = TRAFFIC_IDLE;
+    endtask
+
+    // TEST: READS IN TRAFFIC AND IN A REWRITE
+    task test_counter_reads();
+      counter_setup(30000);
+
+      // every cycle a lookup
+      traffic_mode = TRAFFIC_FULL;
+      aim_headers(AIM_MIX);
+      axi_random_timing = 1'b1;
+      repeat (40)
+        read_register(random_counter() | 12'($urandom % 4), data_sink);
+      axi_random_timing = 1'b0;
+      repeat (20)
+        read_register(random_counter(), data_sink);
+
+      // rewrites under load and without traffic
+      clear_probes();
+      target_percent = 60;
+      for (int i = 0; i < 10; i++) begin
+        int rule;
+        int id;
+        traffic_mode = i % 3 == 2 ? TRAFFIC_IDLE : TRAFFIC_LOAD;
+        traffic_wander = traffic_mode == TRAFFIC_LOAD;
+        rule = $urandom % (RULES - 1);
+        stage_rule(rule, random_key(), random_care(40));
+        send_command(1'b1, id);
+        while (command_pending && free_edges - record_free_start < 96)
+          read_register(random_counter(), data_sink);
+        poll_idle();
+        note_rule(rule);
+        read_counters();
+      end
+      traffic_wander = 1'b0;
+      traffic_mode = TRAFFIC_IDLE;
+      read_counters();
+    endtask
+
+    // every counter test in one run
+    task test_counters();
+      test_counter_workload();
+      test_counter_idle();
+      test_counter_wrap();
+      test_counter_lanes();
+      test_counter_collision();
+      test_counter_same_edge();
+      test_counter_reset_writes();
+      test_counter_back_to_back();
+      test_counter_resets();
+      test_counter_reads();
+    endtask
+
     // RUN END
     task end_run();
       traffic_mode = TRAFFIC_IDLE;
@@ -2098,6 +2698,17 @@
         "host_reset": test_host_reset();
         "both_resets": test_both_resets();
         "random": test_random();
+        "counter_workload": test_counter_workload();
+        "counter_idle": test_counter_idle();
+        "counter_wrap": test_counter_wrap();
+        "counter_lanes": test_counter_lanes();
+        "counter_collision": test_counter_collision();
+        "counter_same_edge": test_counter_same_edge();
+        "counter_reset_writes": test_counter_reset_writes();
+        "counter_back_to_back": test_counter_back_to_back();
+        "counter_resets": test_counter_resets();
+        "counter_reads": test_counter_reads();
+        "counters": test_counters();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       end_run();

diff -ruN a/tb/lory_aoa_tb.sv b/tb/lory_aoa_tb.sv
--- a/tb/lory_aoa_tb.sv	2026-12-21 09:34:04.931855086 +0000
+++ b/tb/lory_aoa_tb.sv	2026-12-21 09:35:55.264258279 +0000
@@ -179,6 +179,7 @@
   `include "lory_aoa_tb_runs.svh"
   `include "lory_aoa_tb_ahb.svh"
   `include "lory_aoa_tb_resets.svh"
+  `include "lory_aoa_tb_floor.svh"
 
   // WATCHDOG
   initial begin
diff -ruN a/tb/lory_aoa_tb_bus.svh b/tb/lory_aoa_tb_bus.svh
--- a/tb/lory_aoa_tb_bus.svh	2026-12-21 09:34:04.932012773 +0000
+++ b/tb/lory_aoa_tb_bus.svh	2026-12-21 09:35:55.264643538 +0000
@@ -15,6 +15,7 @@
   localparam int          REGISTER_COUNT = 13;
 
   localparam logic [31:0] STICKY_MASK = 32'h0000_003F;
+  localparam logic [31:0] FLOOR_REJECTED = 32'h0000_0040;
 
   function automatic logic [15:0] cir_address(input int antenna, input int word);
     return 16'h2000 + 16'(antenna * 16'h400) + 16'(word * 4);
@@ -204,6 +205,7 @@
         data_phase_other = 1'b1;
         other_ready = 1'b1;
         bus_aborted = 1'b1;
+        floor_transfers_cut(data_index);
         break;
       end
 
@@ -216,6 +218,7 @@
           transfer_resp[data_index] = resp_sample;
           transfer_rdata[data_index] = rdata_sample;
           transfer_end_cycle[data_index] = cycle;
+          floor_transfer_done(data_index);
         end
       end
 
diff -ruN a/tb/lory_aoa_tb_case.svh b/tb/lory_aoa_tb_case.svh
--- a/tb/lory_aoa_tb_case.svh	2026-12-21 09:34:04.932085997 +0000
+++ b/tb/lory_aoa_tb_case.svh	2026-12-21 09:36:02.721321418 +0000
@@ -17,6 +17,8 @@
   logic [31:0] regs_mem   [REGS_MAX];
   logic [95:0] steer_mem  [256];
   logic [31:0] final_mem  [4];
+  logic [3:0]  rejected_mem [RECORD_MAX];
+  int          rejected_total = 0;
   int          stim_lines = 0;
   int          record_total = 0;
   int          cir_total = 0;
@@ -26,7 +28,8 @@
   logic [31:0] cir_expect [6][256];
   logic        cir_known  [6][256];
 
-  string       case_file_names [6] = '{"stim.hex", "records.hex", "cir.hex", "regs.hex", "steer.hex", "final.hex"};
+  string       case_file_names [7] = '{"stim.hex", "records.hex", "cir.hex", "regs.hex", "steer.hex", "final.hex",
+                                        "rejected.hex"};
   int          window_taps = 32;
   logic [31:0] shadow_frame_gap = 32'd256;
   int          shadow_mid_slot = 3;
@@ -50,6 +53,25 @@
   logic   track_open = 1'b0;
   logic   cir_touched [6][256];     // words a played segment may have written
 
+  // FLOOR REJECTED STATE
+  // What STATUS.floor_rejected must read. The bit is unknown while a search
+  // that sets it may run, and from a clear in such a search until the next
+  // clear or core reset.
+  logic   floor_known = 1'b1;
+  logic   floor_value = 1'b0;
+  logic   floor_window = 1'b0;
+  logic   floor_window_cleared = 1'b0;
+  int     floor_clears = 0;
+  int     floor_reads_checked = 0;
+  int     floor_reads_open = 0;
+  int     floor_windows = 0;
+
+  // The seg_end of the last non-reference slot can be held back to a set
+  // cycle, for the runs that meet the set with one transfer.
+  logic   floor_hold_on = 1'b0;
+  logic   floor_hold_waiting = 1'b0;
+  longint floor_hold_cycle = -1;
+
   // RECORD MONITOR STATE
   logic        record_check_on = 1'b0;
   logic        record_allow_drop = 1'b0;
@@ -127,6 +149,7 @@
     foreach (regs_mem[i]) regs_mem[i] = 32'h0;
     foreach (steer_mem[i]) steer_mem[i] = 96'h0;
     foreach (final_mem[i]) final_mem[i] = 32'h0;
+    foreach (rejected_mem[i]) rejected_mem[i] = 4'h0;
 
     found = 1'b1;
     foreach (case_file_names[i])
@@ -145,6 +168,7 @@
     $readmemh({directory, "regs.hex"}, regs_mem);
     $readmemh({directory, "steer.hex"}, steer_mem);
     $readmemh({directory, "final.hex"}, final_mem);
+    $readmemh({directory, "rejected.hex"}, rejected_mem);
 
     stim_lines = -1;
     stim_cycles = 0;
@@ -176,15 +200,23 @@
         cir_total = i;
         break;
       end
+    rejected_total = -1;
+    for (int i = 0; i < RECORD_MAX; i++)
+      if (rejected_mem[i] === 4'hF) begin
+        rejected_total = i;
+        break;
+      end else if (rejected_mem[i] > 4'h1) begin
+        break;
+      end
     regs_total = -1;
     for (int i = 0; i < REGS_MAX; i += 2)
       if (regs_mem[i] === REGS_END) begin
         regs_total = i / 2;
         break;
       end
-    if (record_total < 0 || cir_total < 0 || regs_total < 0) begin
-      fail($sformatf("case %s: an end line is missing (records %0d, cir %0d, regs %0d)",
-                     name, record_total, cir_total, regs_total));
+    if (record_total < 0 || cir_total < 0 || regs_total < 0 || rejected_total < 0) begin
+      fail($sformatf("case %s: an end line is missing (records %0d, cir %0d, regs %0d, rejected %0d)",
+                     name, record_total, cir_total, regs_total, rejected_total));
       finish_run();
     end
 
@@ -368,6 +400,7 @@
   task automatic play_stim();
     logic [95:0] line;
     logic        slot7_end;
+    logic        was_open;
     int          idle;
     track_reset();
     foreach (cir_touched[a, w])
@@ -383,9 +416,14 @@
       track_idle(idle);
       if (line[66] || stim_stop)
         continue;
+      was_open = track_open || line[79];
       track_beat(line, slot7_end);
       if (line[79])
         unload_segment_started(i);
+      if (line[78] && was_open && track_slot == floor_last_slot()) begin
+        floor_search_starts(track_frames - 1);
+        floor_hold_end();
+      end
       clk_edge();
       pins_beat(line);
       beat_slot7_end = slot7_end;
@@ -407,6 +445,7 @@
   end
 
   task automatic start_stim();
+    floor_clears = 0;
     stim_done = 1'b0;
     stim_stop = 1'b0;
     stim_line_now = 0;
@@ -478,6 +517,7 @@
 
   task automatic record_accepted(input logic [63:0] value);
     int match;
+    floor_search_ended();
     checks = checks + 1;
     records_accepted = records_accepted + 1;
     if (record_next >= record_total) begin
@@ -563,6 +603,7 @@
     expect_read({case_name, " RECORD_LO"}, RECORD_LO, last_record[31:0]);
     expect_read({case_name, " RECORD_HI"}, RECORD_HI, last_record[63:32]);
     expect_read({case_name, " STATUS post_busy and aoa_valid"}, STATUS, 32'h0, 32'h0000_0600);
+    floor_check_final();
   endtask
 
   task automatic check_records_complete();
diff -ruN a/tb/lory_aoa_tb_floor.svh b/tb/lory_aoa_tb_floor.svh
--- a/tb/lory_aoa_tb_floor.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/lory_aoa_tb_floor.svh	2026-12-21 09:46:05.627154496 +0000
@@ -0,0 +1,297 @@
+  // FLOOR REJECTED EXPECTATION
+  // A search that sets STATUS.floor_rejected runs from the seg_end of the
+  // last non-reference slot of its frame to the frame's record. Every STATUS
+  // read outside such a search is compared with the bit the bench expects.
+  function automatic int floor_last_slot();
+    return (shadow_mid_slot == 6) ? 5 : 6;
+  endfunction
+
+  function automatic logic has_suffix(input string name, input string suffix);
+    if (name.len() <= suffix.len())
+      return 1'b0;
+    return name.substr(name.len() - suffix.len(), name.len() - 1) == suffix;
+  endfunction
+
+  task automatic floor_search_starts(input int frame);
+    if (frame < 0 || frame >= rejected_total || rejected_mem[frame] != 4'h1)
+      return;
+    floor_window = 1'b1;
+    floor_window_cleared = 1'b0;
+    floor_known = 1'b0;
+    floor_windows = floor_windows + 1;
+  endtask
+
+  // The record of the frame follows its search.
+  task automatic floor_search_ended();
+    if (!floor_window)
+      return;
+    floor_window = 1'b0;
+    if (!floor_window_cleared) begin
+      floor_known = 1'b1;
+      floor_value = 1'b1;
+    end
+  endtask
+
+  task automatic floor_cleared();
+    floor_clears = floor_clears + 1;
+    if (floor_window) begin
+      floor_window_cleared = 1'b1;
+    end else begin
+      floor_known = 1'b1;
+      floor_value = 1'b0;
+    end
+  endtask
+
+  task automatic floor_transfer_done(input int i);
+    if (!transfer_sel[i] || !transfer_trans[i][1] || transfer_resp[i] !== 1'b0)
+      return;
+    if (transfer_addr[i] != STATUS || transfer_size[i] != 3'd2)
+      return;
+    if (transfer_write[i]) begin
+      if (transfer_wdata[i][6])
+        floor_cleared();
+      return;
+    end
+    if (!floor_known || rst_n !== 1'b1) begin
+      floor_reads_open = floor_reads_open + 1;
+      return;
+    end
+    checks = checks + 1;
+    floor_reads_checked = floor_reads_checked + 1;
+    if (transfer_rdata[i][6] !== floor_value)
+      fail($sformatf("STATUS reads %h: floor_rejected %b, expected %b", transfer_rdata[i], transfer_rdata[i][6],
+                     floor_value));
+  endtask
+
+  // A clear cut by hresetn is done once or not at all.
+  task automatic floor_transfers_cut(input int data_index);
+    if (data_index < 0 || transfer_done[data_index])
+      return;
+    if (transfer_write[data_index] && transfer_addr[data_index] == STATUS && transfer_wdata[data_index][6]) begin
+      floor_known = 1'b0;
+      floor_window_cleared = 1'b1;
+    end
+  endtask
+
+  always @(negedge rst_n) begin
+    floor_known = 1'b0;
+    floor_window = 1'b0;
+    floor_window_cleared = 1'b0;
+  end
+
+  always @(posedge rst_n) begin
+    floor_known = 1'b1;
+    floor_value = 1'b0;
+  end
+
+  // With no clear during the case, the bit ends as the model says.
+  task automatic floor_check_final();
+    if (floor_clears > 0 || !floor_known || floor_window)
+      return;
+    checks = checks + 1;
+    if (floor_value !== final_mem[2][6])
+      fail($sformatf("case %s: floor_rejected ends at %b, the case file says %b", case_name, floor_value,
+                     final_mem[2][6]));
+  endtask
+
+  task automatic floor_report();
+    $display("floor_rejected: %0d STATUS reads compared, %0d in a search that sets it or after a clear there, %0d such searches",
+             floor_reads_checked, floor_reads_open, floor_windows);
+  endtask
+
+  // HELD SEG_END
+  // Called by the player with the seg_end beat of the last non-reference
+  // slot next, its idle cycles already played.
+  task automatic floor_hold_end();
+    if (!floor_hold_on)
+      return;
+    floor_hold_cycle = -1;
+    floor_hold_waiting = 1'b1;
+    while (floor_hold_cycle < 0 || cycle < floor_hold_cycle - 1) begin
+      clk_edge();
+      pins_idle();
+    end
+    floor_hold_waiting = 1'b0;
+  endtask
+
+  // SET AND CLEAR IN ONE CYCLE
+  // The bridge reads or writes a register in one clk cycle, a fixed number
+  // of cycles after the hclk edge that samples the address phase, so long as
+  // that edge keeps its phase against clk. A probe replays the case with the
+  // seg_end of the last non-reference slot placed `delay` cycles before such
+  // an edge, and one STATUS transfer in that address phase. A read in the
+  // cycle of the set finds the bit clear, and a write of 1 in that cycle
+  // must leave it set.
+  localparam real FLOOR_PHASE_LOW = 0.47;
+  localparam real FLOOR_PHASE_HIGH = 0.53;
+
+  task automatic floor_probe(input logic write, input int delay, output logic result);
+    real         period;
+    real         edge_time;
+    real         phase;
+    longint      at;
+    logic [31:0] data;
+    logic        in_search;
+
+    period = clk_period_ns;
+    record_next = 0;
+    records_accepted = 0;
+    records_skipped = 0;
+    floor_hold_on = 1'b1;
+    start_stim();
+    wait (floor_hold_waiting == 1'b1);
+
+    // first rising hclk edge in the phase band with the held beat 4 or more cycles ahead
+    edge_time = HCLK_PHASE_NS + HCLK_PERIOD_NS / 2.0
+                + HCLK_PERIOD_NS * real'($rtoi(($realtime - HCLK_PHASE_NS) / HCLK_PERIOD_NS) + 1);
+    forever begin
+      at = longint'($rtoi((edge_time - period / 2.0) / period)) + 1;
+      phase = edge_time - period / 2.0 - real'(at - 1) * period;
+      if (at - delay >= cycle + 4 && phase >= FLOOR_PHASE_LOW * period && phase <= FLOOR_PHASE_HIGH * period)
+        break;
+      edge_time = edge_time + HCLK_PERIOD_NS;
+    end
+    floor_hold_cycle = at - delay;
+
+    #(edge_time - HCLK_PERIOD_NS + DRIVE_DELAY_NS - $realtime);
+    transfers_clear();
+    if (write)
+      transfer_push_write(STATUS, FLOOR_REJECTED);
+    else
+      transfer_push_read(STATUS);
+    bus_run(1'b1);
+    checks = checks + 1;
+    if (transfer_resp[0] !== 1'b0 || bus_aborted)
+      fail($sformatf("STATUS %s %0d cycles after the held seg_end: ERROR", write ? "write" : "read", delay));
+    in_search = transfer_rdata[0][6];
+
+    wait_stim();
+    floor_hold_on = 1'b0;
+    wait_for_records(6000, 200);
+    check_records_complete();
+    reg_read(STATUS, data);
+    result = write ? data[6] : in_search;
+    reg_write(STATUS, FLOOR_REJECTED);
+  endtask
+
+  task automatic run_floor_clear(input string name);
+    int   low;
+    int   high;
+    int   middle;
+    int   probes;
+    logic seen;
+    logic kept;
+
+    load_case(name);
+    watchdog_after(3.0e6 + 20.0 * real'(stim_cycles) * clk_period_ns);
+    prepare_case();
+    check_equal({name, ": frames"}, 64'(rejected_total), 64'h1);
+    check_equal({name, ": the frame sets floor_rejected"}, 64'(rejected_mem[0]), 64'h1);
+
+    // reads: the last delay at which the read still finds the bit clear
+    low = 0;
+    high = 200;
+    floor_probe(1'b0, low, seen);
+    checks = checks + 1;
+    if (seen)
+      fail($sformatf("%s: a read %0d cycles after the held seg_end already sees floor_rejected", name, low));
+    floor_probe(1'b0, high, seen);
+    checks = checks + 1;
+    if (!seen)
+      fail($sformatf("%s: a read %0d cycles after the held seg_end still finds floor_rejected clear", name, high));
+    probes = 2;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      floor_probe(1'b0, middle, seen);
+      probes = probes + 1;
+      if (seen)
+        high = middle;
+      else
+        low = middle;
+    end
+    note($sformatf("%s: a read at delay %0d meets the set, %0d read probes", name, low, probes));
+
+    // writes of 1 one cycle before the set, with it and after it
+    for (int step = -1; step <= 1; step++) begin
+      string when;
+      if (step < 0)
+        when = "one cycle before";
+      else if (step == 0)
+        when = "in the cycle of";
+      else
+        when = "one cycle after";
+      floor_probe(1'b1, low + step, kept);
+      note($sformatf("%s: a clear at delay %0d leaves floor_rejected %b", name, low + step, kept));
+      checks = checks + 1;
+      if (kept !== (step <= 0))
+        fail($sformatf("%s: a clear %s the set leaves floor_rejected %b", name, when, kept));
+    end
+  endtask
+
+  // CORE RESET IN THE SEARCH
+  // The first frame of the case sets floor_rejected. rst_n falls in its
+  // search, once while the bit is still clear and once after it is set; the
+  // first STATUS read that the core answers after the reset finds it clear,
+  // and the lost search never sets it afterwards.
+  task automatic search_reset_cut(input string name, input logic after_set);
+    longint      start;
+    logic [31:0] data;
+    int          attempts;
+    int          polls;
+    string       label;
+
+    label = after_set ? "after the set" : "before the set";
+    record_next = 0;
+    records_accepted = 0;
+    start_stim();
+    wait (floor_window == 1'b1);
+    start = cycle;
+    if (!after_set) begin
+      while (cycle < start + 60)
+        hclk_edge();
+      reg_read(STATUS, data);
+    end else begin
+      polls = 0;
+      do begin
+        reg_read(STATUS, data);
+        polls = polls + 1;
+      end while (!data[6] && polls < 40);
+    end
+    note($sformatf("%s: STATUS %h %0d cycles after the seg_end of slot %0d, rst_n falls", name, data, cycle - start,
+                   floor_last_slot()));
+    checks = checks + 1;
+    if (data[9] !== 1'b1 || data[6] !== after_set)
+      fail($sformatf("%s: STATUS %h before the reset %s, expected post_busy set and floor_rejected %b", name, data,
+                     label, after_set));
+
+    stim_stop = 1'b1;
+    #(1.3);
+    rst_n = 1'b0;
+    repeat (5) hclk_edge();
+    rst_n = 1'b1;
+    read_when_ready(STATUS, data, attempts);
+    check_equal($sformatf("%s: STATUS in the first read the core answers after a reset %s", name, label),
+                64'(data), 64'h0);
+    checks = checks + 1;
+    if (attempts > 3)
+      fail($sformatf("%s: core answered ERROR %0d times after rst_n rose", name, attempts - 1));
+    wait_stim();
+    idle_cycles(400);
+    expect_read($sformatf("%s: STATUS 400 cycles after a reset %s", name, label), STATUS, 32'h0);
+  endtask
+
+  task automatic run_search_reset(input string name);
+    load_case(name);
+    watchdog_after(3.0e6 + 4.0 * real'(stim_cycles) * clk_period_ns);
+    prepare_case();
+    check_equal({name, ": the first frame sets floor_rejected"}, 64'(rejected_mem[0]), 64'h1);
+    search_reset_cut(name, 1'b0);
+    write_case_registers();
+    search_reset_cut(name, 1'b1);
+
+    // the whole case after the cuts, with the steering table kept
+    write_case_registers();
+    record_next = 0;
+    records_accepted = 0;
+    play_case_and_check();
+  endtask
diff -ruN a/tb/lory_aoa_tb_runs.svh b/tb/lory_aoa_tb_runs.svh
--- a/tb/lory_aoa_tb_runs.svh	2026-12-21 09:34:04.932243191 +0000
+++ b/tb/lory_aoa_tb_runs.svh	2026-12-21 09:36:55.490320073 +0000
@@ -9,6 +9,7 @@
       $display("FIGURE angle_latency_cycles %0d", latency_worst);
     if (unload_count > 0)
       $display("FIGURE unload_cycles %0d", unload_worst);
+    floor_report();
     $display("run %s: %0d checks, %0d errors, %0d AHB transfers, longest AHB wait %0d hclk cycles",
              test_name, checks, errors, bus_transfers, u_ahb_monitor.longest_stall);
     if (errors == 0 && checks > 0)
@@ -86,7 +87,11 @@
     noise = rand32();
     transfers_clear();
     case (noise[2:0])
-      3'd0, 3'd1: transfer_push_read(STATUS);
+      3'd0, 3'd1: begin
+        if (floor_known && floor_value && !floor_window && noise[3])
+          transfer_push_write(STATUS, FLOOR_REJECTED);
+        transfer_push_read(STATUS);
+      end
       3'd2:       transfer_push_read(COUNTS);
       3'd3:       transfer_push_read(16'(noise[7:4] % 7) * 4);
       3'd4, 3'd5: transfer_push_read(cir_address(int'(noise[10:8]) % 6, int'(noise[18:11])));
@@ -110,6 +115,12 @@
     for (int i = 0; i < transfer_count; i++) begin
       if (!transfer_trans[i][1])
         continue;
+      if (transfer_write[i]) begin
+        checks = checks + 1;
+        if (transfer_resp[i] !== 1'b0)
+          fail($sformatf("write of %h to %h during case %s: ERROR", transfer_wdata[i], transfer_addr[i], case_name));
+        continue;
+      end
       traffic_reads = traffic_reads + 1;
       checks = checks + 1;
       if (transfer_resp[i] !== 1'b0) begin
@@ -210,6 +221,7 @@
   localparam int FRAME_STARTS_MAX = 64;
 
   logic [63:0] other_records [RECORD_MAX];
+  logic [3:0]  other_rejected [RECORD_MAX];
 
   function automatic logic [31:0] case_register(input logic [15:0] address);
     logic [31:0] value;
@@ -257,6 +269,8 @@
     load_case({name, "_next"});
     foreach (other_records[i])
       other_records[i] = record_mem[i];
+    foreach (other_rejected[i])
+      other_rejected[i] = rejected_mem[i];
     other_total = record_total;
     settings[1][0] = case_register(DETECT);
     settings[1][1] = case_register(SEARCH);
@@ -268,6 +282,8 @@
     check_equal({name, ": records in both cases"}, 64'(other_total), 64'(record_total));
     for (int i = 1; i < record_total; i += 2)
       record_mem[i] = other_records[i];
+    for (int i = 1; i < rejected_total; i += 2)
+      rejected_mem[i] = other_rejected[i];
     watchdog_for_case();
     prepare_case();
     frame_start_lines(starts, frames);
@@ -310,6 +326,10 @@
           continue;
         if (is_snapshot_pair(name)) begin
           run_snapshot(name);
+        end else if (has_suffix(name, "_clear")) begin
+          run_floor_clear(name);
+        end else if (has_suffix(name, "_reset")) begin
+          run_search_reset(name);
         end else begin
           load_case(name);
           watchdog_for_case();

diff --git a/tb/lory_aoa_tb_bus.svh b/tb/lory_aoa_tb_bus.svh
index 119d48d..dc6e609 100644
--- a/tb/lory_aoa_tb_bus.svh
+++ b/tb/lory_aoa_tb_bus.svh
@@ -41,7 +41,7 @@
       SCHEDULE:  return 32'h00FF_FFFF;
       REFERENCE: return 32'h0000_0077;
       FRAME_GAP: return 32'h0000_FFFF;
-      DETECT:    return 32'h0000_03FF;
+      DETECT:    return 32'h00FF_03FF;
       SEARCH:    return 32'h0000_0F07;
       default:   return 32'h0;
     endcase
diff --git a/tb/lory_aoa_tb_case.svh b/tb/lory_aoa_tb_case.svh
index 75eee2b..cd625da 100644
--- a/tb/lory_aoa_tb_case.svh
+++ b/tb/lory_aoa_tb_case.svh
@@ -99,10 +99,27 @@
     return 1'b1;
   endfunction
 
+  // The cases are found from this file's own path, two folders up, because
+  // the bench runs from the project's root while a patched copy of the tree
+  // (the ECO's) must read the cases of that copy.
+  function automatic string case_root();
+    string here;
+    int    slashes;
+    here = `__FILE__;
+    slashes = 0;
+    for (int i = here.len() - 1; i >= 0; i--)
+      if (here[i] == "/") begin
+        slashes = slashes + 1;
+        if (slashes == 2)
+          return {here.substr(0, i), "tests/cases/"};
+      end
+    return "tests/cases/";
+  endfunction
+
   task automatic load_case(input string name);
     string directory;
     logic  found;
-    directory = {"tests/cases/", name, "/"};
+    directory = {case_root(), name, "/"};
     case_name = name;
     foreach (stim_mem[i]) stim_mem[i] = STIM_UNSET;
     foreach (record_mem[i]) record_mem[i] = 64'h0;
@@ -183,8 +200,8 @@
       cir_known[cir_mem[i][47:44]][cir_mem[i][39:32]] = 1'b1;
       cir_expect[cir_mem[i][47:44]][cir_mem[i][39:32]] = cir_mem[i][31:0];
     end
-    note($sformatf("case %s: %0d stimulus lines (%0d cycles), %0d records, %0d CIR words, %0d register writes",
-                   name, stim_lines, stim_cycles, record_total, cir_total, regs_total));
+    note($sformatf("case %s: %0d stimulus lines (%0d cycles), %0d records, %0d CIR words, %0d register writes from %s",
+                   name, stim_lines, stim_cycles, record_total, cir_total, regs_total, directory));
   endtask
 
   // RESETS
diff --git a/tb/lory_aoa_tb_runs.svh b/tb/lory_aoa_tb_runs.svh
index a92c622..88de77f 100644
--- a/tb/lory_aoa_tb_runs.svh
+++ b/tb/lory_aoa_tb_runs.svh
@@ -201,11 +201,12 @@
   endtask
 
   // SETTINGS WRITTEN DURING THE FRAMES
-  // The case snapshot plays while DETECT and SEARCH are switched, once in
-  // every frame, to the settings of the case snapshot_next and back. Each
-  // frame must keep the settings it started with, so its record comes from
-  // the case whose settings were live at its first seg_start, even though the
-  // next frame starts while the record is still being computed.
+  // A case named snapshot or ending in _snapshot plays while DETECT and
+  // SEARCH are switched, once in every frame, to the settings of the same
+  // name with _next and back. Each frame must keep the settings it started
+  // with, so its record comes from the case whose settings were live at its
+  // first seg_start, even though the next frame starts while the record is
+  // still being computed.
   localparam int FRAME_STARTS_MAX = 64;
 
   logic [63:0] other_records [RECORD_MAX];
@@ -240,31 +241,37 @@
     track_reset();
   endtask
 
-  task automatic run_snapshot();
+  function automatic logic is_snapshot_pair(input string name);
+    if (name == "snapshot")
+      return 1'b1;
+    return name.len() > 9 && name.substr(name.len() - 9, name.len() - 1) == "_snapshot";
+  endfunction
+
+  task automatic run_snapshot(input string name);
     logic [31:0] settings [2][2];
     int          starts [FRAME_STARTS_MAX];
     int          frames;
     int          frame;
     int          other_total;
 
-    load_case("snapshot_next");
+    load_case({name, "_next"});
     foreach (other_records[i])
       other_records[i] = record_mem[i];
     other_total = record_total;
     settings[1][0] = case_register(DETECT);
     settings[1][1] = case_register(SEARCH);
-    load_case("snapshot");
+    load_case(name);
     settings[0][0] = case_register(DETECT);
     settings[0][1] = case_register(SEARCH);
-    note($sformatf("snapshot: DETECT %h and SEARCH %h, then %h and %h", settings[0][0], settings[0][1],
+    note($sformatf("%s: DETECT %h and SEARCH %h, then %h and %h", name, settings[0][0], settings[0][1],
                    settings[1][0], settings[1][1]));
-    check_equal("snapshot: records in both cases", 64'(other_total), 64'(record_total));
+    check_equal({name, ": records in both cases"}, 64'(other_total), 64'(record_total));
     for (int i = 1; i < record_total; i += 2)
       record_mem[i] = other_records[i];
     watchdog_for_case();
     prepare_case();
     frame_start_lines(starts, frames);
-    check_equal("snapshot: frames", 64'(frames), 64'(record_total));
+    check_equal({name, ": frames"}, 64'(frames), 64'(record_total));
 
     start_stim();
     frame = 0;
@@ -276,7 +283,7 @@
         track_register_write(SEARCH, settings[(frame + 1) % 2][1]);
         checks = checks + 1;
         if (stim_line_now >= starts[frame + 1])
-          fail($sformatf("snapshot: settings of frame %0d written after it started", frame + 1));
+          fail($sformatf("%s: settings of frame %0d written after it started", name, frame + 1));
         frame = frame + 1;
       end else begin
         traffic_step();
@@ -287,8 +294,8 @@
     check_records_complete();
     check_cir_contents();
     check_final_registers();
-    expect_read("snapshot: DETECT at the end", DETECT, settings[(frames - 1) % 2][0]);
-    expect_read("snapshot: SEARCH at the end", SEARCH, settings[(frames - 1) % 2][1]);
+    expect_read({name, ": DETECT at the end"}, DETECT, settings[(frames - 1) % 2][0]);
+    expect_read({name, ": SEARCH at the end"}, SEARCH, settings[(frames - 1) % 2][1]);
   endtask
 
   task automatic run_case_list(input string list);
@@ -301,8 +308,8 @@
         start = i + 1;
         if (name.len() == 0)
           continue;
-        if (name == "snapshot") begin
-          run_snapshot();
+        if (is_snapshot_pair(name)) begin
+          run_snapshot(name);
         end else begin
           load_case(name);
           watchdog_for_case();

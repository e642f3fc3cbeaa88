--- a/tb/sfe_bench.sv
+++ b/tb/sfe_bench.sv
@@ -171,9 +171,21 @@
     if (values[0] != {24'h0, expected}) error($sformatf("%s: MASK_COST %08h, expected %02h", when, values[0], expected));
   endtask
 
+  task automatic read_errors();
+    logic [31:0] values [$];
+    read_registers(4, 1, values);
+  endtask
+
+  task automatic check_errors(logic expected, string when);
+    logic [31:0] values [$];
+    read_registers(4, 1, values);
+    if (values[0] != {31'h0, expected}) error($sformatf("%s: ERRORS %08h, expected %08h", when, values[0], {31'h0, expected}));
+  endtask
+
   // resets
 
-  // access 1 offers a read of CONTROL right after the reset, access 2 the tail of a broken write
+  // access 1 offers a read of CONTROL right after the reset, access 2 the tail of a broken write,
+  // access 3 a read of ERRORS
   task automatic reset(bit engine, bit chain_too, int length, int access = 1);
     longint release_cycle;
 
@@ -190,6 +202,10 @@
       void'(host.push(32'h0000_0105, 0, release_cycle));
       void'(host.push(32'h0000_0107, 0, release_cycle));
     end
+    if (access == 3) begin
+      void'(host.push(header(0, 1, 1, 4), 1, release_cycle));
+      void'(host.push(32'h0, 0, release_cycle));
+    end
     repeat (length) @(posedge clk);
     rst_n <= 1;
     cfg_rst_n <= 1;
@@ -366,6 +382,7 @@
     host.gap_pct = 0;
     host.ready_mode = 0;
     check_status("end");
+    read_errors();
   endtask
 
   // R6: engine reset with corridor returns in flight, and between a frame request and its first beat
@@ -438,6 +455,10 @@
     // a short image row and a short corridor row beside masked pixels at masked cost 0
     play_mask("mask_framing", 2);
     if (stream.framing != 2) error($sformatf("%0d rows completed in mask_framing, expected 2", stream.framing));
+
+    // a short image row at a masked cost of 223, which the padding must not take
+    play_mask("pad_cost", 1);
+    if (stream.framing != 1) error($sformatf("%0d rows completed in pad_cost, expected 1", stream.framing));
   endtask
 
   // chain writes that meet the first-beat copy
@@ -745,6 +766,121 @@
     check_status($sformatf("after %s", name));
   endtask
 
+  // ERRORS steps of a case file
+
+  typedef struct {
+    string       kind;
+    int          dest;
+    int          op;
+    int          address;
+    int          length;
+    int          count;
+    int          flags;
+    logic [31:0] words [3];
+  } errors_step_t;
+
+  function automatic bit read_errors_steps(string name, ref errors_step_t steps [$]);
+    string path = $sformatf("%s/chain/%s.errors", source.cases, name);
+    string line;
+    string kind;
+    errors_step_t step;
+    int fields;
+    int read;
+    int file = $fopen(path, "r");
+
+    steps.delete();
+    if (file == 0) begin
+      error($sformatf("%s is missing", path));
+      return 0;
+    end
+    while ($fgets(line, file) > 0) begin
+      fields = count_fields(line);
+      if (fields == 0) continue;
+      void'($sscanf(line, "%s", kind));
+      step.kind = kind;
+      step.dest = 0;
+      step.op = 0;
+      step.address = 0;
+      step.length = 0;
+      step.count = 0;
+      step.words = '{0, 0, 0};
+      read = 0;
+      case (kind)
+        "packet": begin
+          step.count = fields - 6;
+          case (step.count)
+            0: read = $sscanf(line, "%s %d %d %h %d %h", kind, step.dest, step.op, step.address, step.length, step.flags);
+            1: read = $sscanf(line, "%s %d %d %h %d %h %h", kind, step.dest, step.op, step.address, step.length, step.flags,
+                              step.words[0]);
+            2: read = $sscanf(line, "%s %d %d %h %d %h %h %h", kind, step.dest, step.op, step.address, step.length,
+                              step.flags, step.words[0], step.words[1]);
+            3: read = $sscanf(line, "%s %d %d %h %d %h %h %h %h", kind, step.dest, step.op, step.address, step.length,
+                              step.flags, step.words[0], step.words[1], step.words[2]);
+            default: ;
+          endcase
+        end
+        "engine_reset", "chain_reset", "resets": begin
+          if (fields == 3) read = $sscanf(line, "%s %d %h", kind, step.dest, step.flags);
+        end
+        default: ;
+      endcase
+      if (read != fields) begin
+        error($sformatf("%s: unreadable line %s", path, line));
+        $fclose(file);
+        return 0;
+      end
+      steps.push_back(step);
+    end
+    $fclose(file);
+    if (steps.size() == 0) error($sformatf("%s has no steps", path));
+    return steps.size() > 0;
+  endfunction
+
+  // Each step is followed by a read of ERRORS right behind it, which also abandons a packet that is
+  // cut short. A read that this copy answers is made as a step of its own, and its word for 0x04 must
+  // hold the flag wherever it falls in the packet.
+  task automatic play_errors(string name);
+    errors_step_t steps [$];
+    logic [31:0] values [$];
+    logic [31:0] words [$];
+    string when;
+    int received;
+
+    if (!read_errors_steps(name, steps)) return;
+    extend_watchdog(0);
+    reset(0, 1, 2);
+    foreach (steps[i]) begin
+      when = $sformatf("%s step %0d", name, i + 1);
+      case (steps[i].kind)
+        "engine_reset", "chain_reset", "resets": begin
+          // the read of ERRORS in the first cycle after the reset must be answered before the
+          // check's own read, which would otherwise take its response
+          received = host.words_received;
+          reset(steps[i].kind != "chain_reset", steps[i].kind != "engine_reset", 2, 3);
+          while (host.words_received < received + 2) @(posedge clk);
+        end
+        default: begin
+          if (steps[i].dest == 0 && steps[i].op == 1 && steps[i].count == steps[i].length) begin
+            read_registers(steps[i].address, steps[i].length, values);
+            foreach (values[k]) begin
+              if (steps[i].address + k == 4 && values[k] != {31'h0, steps[i].flags[0]}) begin
+                error($sformatf("%s: ERRORS %08h as word %0d of a read, expected %08h", when, values[k], k + 1,
+                                {31'h0, steps[i].flags[0]}));
+              end
+            end
+          end else begin
+            words.delete();
+            words.push_back(header(steps[i].dest, steps[i].op, steps[i].length, steps[i].address));
+            for (int k = 0; k < steps[i].count; k++) words.push_back(steps[i].words[k]);
+            void'(send(words));
+          end
+        end
+      endcase
+      check_errors(steps[i].flags[0], when);
+    end
+    $display("ERRORS %s: %0d steps", name, steps.size());
+  endtask
+
   // R8 and S2: weight writes and history clears in every phase, then a write at each offset
   // from -2 to 2 around the copy of weight and around the consume of a pending clear
   task automatic test_config();
@@ -787,9 +923,11 @@
 
     reset(1, 1, 2);
     begin_step();
+    void'(send('{header(0, 0, 1, 5), 32'h0}));
     while (!(stream.ingesting() && stream.rows >= 94)) @(posedge clk);
     restart_step(1, 0, 2);
     check_status("engine reset in ingest");
+    check_errors(1, "after an engine reset in ingest");
 
     begin_step();
     while (!(stream.searching() && cycle >= stream.ingest_done_cycle + 150)) @(posedge clk);
@@ -811,6 +949,7 @@
     reset(0, 1, 2, 2);
     read_control();
     check_mask_cost(8'hff, "after a chain reset in mid-frame");
+    check_errors(0, "after a chain reset in mid-frame");
 
     // the engine runs on through a long chain reset
     while (source.returns_in_frame < 50) @(posedge clk);
@@ -848,6 +987,9 @@
 
     // MASK_COST through an engine reset alone, a chain reset alone and both
     play_mask("mask_resets", 4);
+
+    // ERRORS through the same resets
+    play_errors("resets");
   endtask
 
   // engine resets during ingest, each followed by a random frame and the balanced pair.
@@ -1008,6 +1150,10 @@
     cfg_rst_n <= 1;
     void'(host.push(32'h0000_0033, 0, cycle));
     check_mask_cost(8'hff, "after a chain reset inside a packet to 0x03");
+
+    // ERRORS: each class of address that ignores writes, staged words, clears, reads, abandoned,
+    // empty, forwarded and broadcast packets
+    play_errors("packets");
     play_mask("mask_packets", 6);
   endtask
 
--- a/tb/sfe_chain_check.sv
+++ b/tb/sfe_chain_check.sv
@@ -34,6 +34,7 @@
   logic [3:0] weight = 0;
   logic       clear_pending = 0;
   logic [7:0] mask_cost = 8'hff;
+  logic       ignored_write = 0;
 
   // packet in progress
   bit          discarding = 1;
@@ -95,6 +96,7 @@
   // addresses run on past 0xff without wrapping, into registers that read as 0
   function automatic logic [31:0] register_value(int register);
     if (register == 3) return {24'h0, mask_cost};
+    if (register == 4) return {31'h0, ignored_write};
     return register == 0 ? {23'h0, clear_pending, 4'h0, weight} : 32'h0;
   endfunction
 
@@ -106,6 +108,18 @@
     if (register == 3) mask_cost = data[7:0];
   endfunction
 
+  // every register but CONTROL, MASK_COST and ERRORS ignores writes, past 0xff as well
+  function automatic void write_errors(int first, int count);
+    bit set = 0;
+    bit clear = 0;
+    for (int i = 0; i < count; i++) begin
+      if (!(first + i inside {0, 3, 4})) set = 1;
+      if (first + i == 4 && staged[i][0]) clear = 1;
+    end
+    if (set) ignored_write = 1;
+    else if (clear) ignored_write = 0;
+  endfunction
+
   function automatic void take_word(logic [31:0] data, logic sop);
     logic [3:0] dest;
 
@@ -150,6 +164,7 @@
       if (left == 0 && take && op == 0) begin
         writes++;
         for (int i = 0; i < index; i++) write_register(int'(address) + i, staged[i]);
+        write_errors(int'(address), index);
       end
     end
   endfunction
@@ -210,6 +225,7 @@
       weight = 0;
       clear_pending = 0;
       mask_cost = 8'hff;
+      ignored_write = 0;
       consume = 0;
       discarding = 1;
       left = 0;

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -672,6 +672,237 @@
         print("%s: masked cost of each frame %s" % (name, frame_copies(plan, len(scenarios[name]))))
 
 
+# padding at a masked cost other than 255
+# The missing beat of f22's short row is masked, so the frame ingested whole gives the seams of a
+# block that pads with the masked cost, or with 223, which is 255 with bit 5 inverted.
+
+PAD_SEED = SEED + 3
+PAD_FRAME = 22
+PAD_MASK_COST = 0xDF
+
+
+def make_pad_frame(frames):
+    rng = np.random.default_rng(PAD_SEED)
+    mask = np.zeros((SIZE, SIZE), dtype=np.int64)
+    mask[SIZE - 1, SIZE - sfe.PIXELS_PER_BEAT:] = 1
+    paths = (np.full(SIZE, 60), np.full(SIZE, 250))
+    cost = balance_masked(two_path_cost(rng, *paths), paths, -1, mask, PAD_MASK_COST)
+    ya, yb = luma_for_cost(rng, cost)
+    frames[PAD_FRAME] = sfe.Frame(ya, yb, mask)
+
+
+def make_pad_scenario(frames):
+    scenario = [control(PAD_FRAME, 0, short_image=True)]
+    plan = [mask_write(0, PAD_MASK_COST)]
+    if not pad_visible(scenario, frames, 0, plan)[64]:
+        raise RuntimeError("pad_cost: padding at the masked cost gives the same seam")
+    return {"pad_cost": scenario}, {"pad_cost": plan}
+
+
+# ERRORS
+# A step is a packet (dest, operation, address, length, words) or a reset of one copy, and each
+# file line gives the flags of every copy after the step. Words past the length belong to no packet.
+
+ERRORS_COPIES = {"packets": 1, "resets": 1, "column": 4}
+
+
+def packet(address, words, dest=0, operation=sfe.WRITE, length=None):
+    return ("packet", dest, operation, address, len(words) if length is None else length, list(words))
+
+
+def read(address, length, dest=0):
+    return packet(address, [0] * length, dest, 1)
+
+
+def clear(dest=0):
+    return packet(sfe.ERRORS_ADDRESS, [1], dest)
+
+
+def errors_packets_plan():
+    return [
+        # each class of address that ignores writes, each from a cleared flag
+        packet(0x01, [0xFFFFFFFF]), clear(),
+        packet(0x02, [0]),
+        packet(0x04, [0xFFFFFFFE]),
+        packet(0x04, [0xFFFFFFFF]),
+        packet(0x05, [0]), clear(),
+        packet(0xFF, [0]), clear(),
+        packet(0xFE, [0, 0, 0]), clear(),
+        packet(0x80, [1]),
+
+        # reads, with 0x04 as the first and as a middle word, set and clear
+        read(0x04, 1), read(0x03, 3), clear(),
+        read(0x03, 3), read(0x04, 3), read(0xFE, 3), read(0x01, 2),
+
+        # staged words ahead of the last one
+        packet(0x02, [0, 0x7E]),
+        packet(0x03, [0xFF, 1]),
+        packet(0x01, [0, 0, 0x5A]),
+        packet(0x02, [0, 0x41, 1]), clear(),
+        packet(0x02, [0, 0x40, 1]), clear(),
+        packet(0x00, [0, 0xFF, 0]), clear(),
+
+        # set and clear in one packet
+        packet(0x04, [1, 0]),
+        packet(0x04, [1, 0]), clear(),
+        packet(0x03, [0x33, 1, 0]),
+        packet(0x03, [0xFF, 1, 0]),
+
+        # abandoned and empty packets, and words that belong to no packet
+        packet(0x04, [], length=1),
+        packet(0x04, [1], length=2),
+        packet(0x03, [0x55], length=2),
+        packet(0x04, [], length=0),
+        packet(0x04, [1], length=0), clear(),
+        packet(0x05, [0], length=2),
+        packet(0x01, [0, 0], length=3),
+        packet(0x05, [], length=0),
+        packet(0x05, [0], length=0),
+
+        # other operations and destinations
+        # The read response names 0x05, since one for 0x04 would pass for the response to a check.
+        packet(0x05, [0], dest=15, operation=1),
+        packet(0x05, [0], operation=2),
+        packet(0x05, [0], operation=3),
+        packet(0x05, [0], dest=1),
+        packet(0xFF, [0], dest=14),
+        packet(0x02, [0], dest=15),
+        packet(0x04, [1], operation=3),
+        packet(0x04, [1], dest=3),
+        packet(0x04, [1], dest=15),
+    ]
+
+
+def errors_resets_plan():
+    return [
+        packet(0x05, [0]), ("engine_reset", 0), ("chain_reset", 0),
+        packet(0x01, [0]), ("resets", 0),
+        packet(0xFF, [0]), ("engine_reset", 0), clear(),
+    ]
+
+
+def errors_column_plan():
+    return [
+        packet(0x05, [0], dest=15),
+        clear(dest=2),
+        clear(dest=15),
+        packet(0x02, [0], dest=1),
+        packet(0xFF, [0], dest=3),
+        packet(0x05, [0], dest=14),
+        packet(0x05, [0], dest=15, operation=1),
+        ("chain_reset", 1),
+        ("engine_reset", 3),
+        packet(0x01, [0], dest=0),
+        packet(0x03, [0x10, 1], dest=15),
+        packet(0x04, [1, 0], dest=15),
+        packet(0x04, [1], dest=2, length=2),
+        ("resets", 0),
+    ]
+
+
+def reaching(dest, operation, copy):
+    # the destination with which a packet reaches a copy of the column, None once it is taken
+    if operation >= 2 or dest == sfe.BROADCAST:
+        return dest
+    return dest - copy if dest >= copy else None
+
+
+def apply_errors_step(engines, step):
+    kind = step[0]
+    if kind == "packet":
+        _, dest, operation, address, length, words = step
+        for copy, engine in enumerate(engines):
+            seen = reaching(dest, operation, copy)
+            if seen is not None:
+                engine.take_packet(seen, operation, address, length, words[:length])
+    else:
+        engine = engines[step[1]]
+        if kind in ("engine_reset", "resets"):
+            engine.engine_reset()
+        if kind in ("chain_reset", "resets"):
+            engine.chain_reset()
+
+
+def errors_flags(steps, copies):
+    engines = [sfe.Engine(64) for _ in range(copies)]
+    flags = []
+    for step in steps:
+        apply_errors_step(engines, step)
+        flags.append(sum(int(engine.ignored_write) << copy for copy, engine in enumerate(engines)))
+    return flags
+
+
+def errors_alternatives(step):
+    # the step undone, or read as a write in ways that a wrong decode could take it
+    kind = step[0]
+    if kind == "engine_reset":
+        return [("chain_reset", step[1])]
+    if kind == "chain_reset":
+        return [None]
+    if kind == "resets":
+        return [("engine_reset", step[1])]
+    _, dest, operation, address, length, words = step
+    sent = words[:length]
+    whole = (sent + [0] * sfe.MAX_PAYLOAD)[:max(length, 1)]
+    flipped = [word ^ 1 if address + index == sfe.ERRORS_ADDRESS else word for index, word in enumerate(whole)]
+    others = [None, packet(address, whole, sfe.BROADCAST), packet(address, flipped, sfe.BROADCAST)]
+    if sent:
+        others.append(packet(address, sent, sfe.BROADCAST))
+    writable = (sfe.CONTROL_ADDRESS, sfe.MASK_COST_ADDRESS, sfe.ERRORS_ADDRESS)
+    kept = []
+    for index, word in enumerate(whole):
+        if address + index not in writable:
+            break
+        kept.append(word)
+    if 0 < len(kept) < len(whole):
+        others.append(packet(address, kept, sfe.BROADCAST))
+    last = address + len(whole) - 1
+    if last <= sfe.LAST_ADDRESS:
+        others.append(packet(last, whole[-1:], sfe.BROADCAST))
+    return others
+
+
+def reads_errors(step):
+    if step[0] != "packet":
+        return False
+    _, dest, operation, address, length, _ = step
+    return dest == 0 and operation == 1 and address <= sfe.ERRORS_ADDRESS < address + length
+
+
+def check_errors_plan(name, steps, copies):
+    # a read of 0x04 is checked by the value that it returns, every other step by the flags after it
+    expected = errors_flags(steps, copies)
+    for index, step in enumerate(steps):
+        shown = reads_errors(step)
+        for other in errors_alternatives(step):
+            changed = steps[:index] + ([other] if other else [])
+            flags = errors_flags(changed, copies)
+            if (flags[-1] if flags else 0) != expected[index]:
+                shown = True
+        if not shown:
+            raise RuntimeError("%s: step %d (%s) does not show in ERRORS" % (name, index + 1, errors_line(step, 0)))
+    return expected
+
+
+def errors_line(step, flags):
+    if step[0] != "packet":
+        return "%s %d %x" % (step[0], step[1], flags)
+    _, dest, operation, address, length, words = step
+    return " ".join(["packet %d %d %02x %d %x" % (dest, operation, address, length, flags)]
+                    + ["%08x" % word for word in words])
+
+
+def write_errors_cases():
+    folder = os.path.join(CASES, "chain")
+    os.makedirs(folder, exist_ok=True)
+    plans = {"packets": errors_packets_plan(), "resets": errors_resets_plan(), "column": errors_column_plan()}
+    for name, steps in plans.items():
+        flags = check_errors_plan(name, steps, ERRORS_COPIES[name])
+        write_lines(os.path.join(folder, name + ".errors"), [errors_line(*pair) for pair in zip(steps, flags)])
+        print("%s.errors: %d steps, ERRORS of each copy after them %s"
+              % (name, len(steps), " ".join("%x" % flag for flag in flags)))
+
+
 # lane array rows for the unit test of tests/units
 # Bank rows of one corridor go straight into the lanes, so that ties, edges and the
 # saturation of the accumulators can be set up lane by lane.
@@ -937,11 +1168,16 @@
     scenarios = make_scenarios(frames)
     make_mask_frames(frames)
     mask_scenarios, mask_steps = make_mask_scenarios(frames)
+    make_pad_frame(frames)
+    pad_scenarios, pad_steps = make_pad_scenario(frames)
+    mask_scenarios.update(pad_scenarios)
+    mask_steps.update(pad_steps)
     operations = {name: sfe.mask_operations(plan, len(mask_scenarios[name])) for name, plan in mask_steps.items()}
     results = write_cases(frames, {**scenarios, **mask_scenarios}, operations)
     write_plans()
     write_mask_plans(mask_steps)
     write_lane_rows()
+    write_errors_cases()
     report(frames, scenarios, results)
     mask_report(frames, mask_scenarios, mask_steps)
     return 0
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -167,6 +167,67 @@
     assert engine.mask_cost == 0xFF
 
 
+def test_ignored_write():
+    engine = sfe.Engine(64)
+    assert not engine.ignored_write
+
+    # every class of address that ignores writes, a clear with 1 and a write of 0
+    for address, length in ((0x01, 1), (0x02, 1), (0x05, 1), (0x80, 1), (0xFF, 1), (0xFE, 3), (0x00, 2)):
+        engine.take_packet(0, 0, sfe.ERRORS_ADDRESS, 1, [0xFFFFFFFE])
+        assert not engine.ignored_write
+        engine.take_packet(0, 0, address, length, [0] * length)
+        assert engine.ignored_write, address
+        engine.take_packet(0, 0, sfe.ERRORS_ADDRESS, 1, [0xFFFFFFFE])
+        assert engine.ignored_write
+        engine.take_packet(0, 0, sfe.ERRORS_ADDRESS, 1, [1])
+        assert not engine.ignored_write
+
+    # staged words that ignore writes win over a clear in the last word
+    engine.take_packet(15, 0, 0x02, 3, [0, 0x40, 1])
+    assert engine.ignored_write and engine.mask_cost == 0x40
+    engine.take_packet(0, 0, 0x03, 2, [0x41, 1])
+    assert not engine.ignored_write and engine.mask_cost == 0x41
+    engine.take_packet(0, 0, 0x04, 2, [1, 0])
+    assert engine.ignored_write
+
+    # reads, forwarded, reserved, abandoned and empty packets write nothing
+    for dest, operation, address, length, words in ((0, 1, 0x04, 1, [1]), (15, 1, 0x04, 1, [1]), (3, 0, 0x04, 1, [1]),
+                                                    (0, 2, 0x04, 1, [1]), (0, 3, 0x04, 1, [1]), (0, 0, 0x04, 2, [1]),
+                                                    (0, 0, 0x04, 0, [])):
+        engine.take_packet(dest, operation, address, length, words)
+        assert engine.ignored_write
+    engine.take_packet(0, 0, 0x04, 1, [1])
+    for dest, operation, address, length, words in ((0, 1, 0x05, 1, [0]), (15, 1, 0x05, 1, [0]), (1, 0, 0x05, 1, [0]),
+                                                    (0, 2, 0x05, 1, [0]), (0, 3, 0x05, 1, [0]), (0, 0, 0x05, 2, [0]),
+                                                    (0, 0, 0x05, 0, [])):
+        engine.take_packet(dest, operation, address, length, words)
+        assert not engine.ignored_write
+
+    # the chain reset clears the flag, the engine reset leaves it
+    engine.take_packet(0, 0, 0x05, 1, [0])
+    engine.engine_reset()
+    assert engine.ignored_write
+    engine.chain_reset()
+    assert not engine.ignored_write
+
+
+def test_last_word_clear():
+    # Over every packet, from either state: the flag is set by any address that ignores writes, and
+    # cleared only by bit 0 of a last word at 0x04.
+    for address in range(sfe.LAST_ADDRESS + 1):
+        for length in range(1, sfe.MAX_PAYLOAD + 1):
+            for bits in range(1 << length):
+                words = [bits >> index & 1 for index in range(length)]
+                registers = range(address, address + length)
+                ignored = any(register not in (0x00, 0x03, 0x04) for register in registers)
+                last_clears = registers[-1] == sfe.ERRORS_ADDRESS and words[-1] == 1
+                for before in (False, True):
+                    engine = sfe.Engine(64)
+                    engine.ignored_write = before
+                    engine.take_packet(0, 0, address, length, words)
+                    assert engine.ignored_write == (ignored or (before and not last_clears)), (address, words, before)
+
+
 if __name__ == "__main__":
     failures = 0
     for name, function in sorted(globals().items()):
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -79,6 +79,12 @@
      - a valley along the right edge (columns 249 to 254) with no mask but
        on two rows: columns 240 to 255 of the short corridor row of
        ``mask_framing`` and columns 192 to 207 of the row after it
+   * - f22
+     - two straight valleys, on columns 60 and 250, whose level-2 totals
+       differ by one in favour of the right one at masked cost 223. Only
+       the last beat of row 255 (columns 248 to 255) is masked, so the
+       completion of a short row 255 at cost 255 moves the seam to the
+       left valley, and a completion at 223 leaves it on the right.
 
 Scenarios
 ---------
@@ -214,6 +220,11 @@
        both at masked cost 0. The missing pixels are masked, so a block
        that costed the completion as masked pixels would give the seams of
        the complete rows.
+   * - ``pad_cost``
+     - 1
+     - f22 with row 255 one beat short at masked cost 223 (0xDF). A block
+       that completed the row at the masked cost, or at 223 (255 with bit
+       5 inverted), would give the seam of the complete row.
 
 The two collision scenarios have a third file, ``scenarios/NAME.writes``,
 which lists the ``CONTROL`` writes that the testbench makes, one a line, in
@@ -279,6 +290,68 @@
 frame would each change them. It checks as well that f19 changes when its
 first beat is costed with the previous frame's value.
 
+Chain steps
+-----------
+
+``chain/NAME.errors`` lists chain packets and resets, one step a line, with
+the ``ERRORS.ignored_write`` flag that the reference model gives after the
+step. The chain is reset before the first step. ``packets`` and ``resets``
+run on one copy in the testbench, and ``column`` on the four copies of
+``tests/chain4``. Addresses, flags and words are in hex.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 45 55
+
+   * - line
+     - step
+   * - ``packet DEST OP ADDRESS LENGTH FLAGS WORD...``
+     - a packet with the header fields given, followed by its words. A line
+       with fewer words than ``LENGTH`` is a packet that the next header
+       abandons, and words past ``LENGTH`` belong to no packet.
+   * - ``engine_reset COPY FLAGS``, ``chain_reset COPY FLAGS``,
+       ``resets COPY FLAGS``
+     - the engine reset, the chain reset or both, of copy ``COPY`` alone,
+       at their minimum length
+
+Bit ``i`` of ``FLAGS`` is the flag of copy ``i``. After each step the
+testbench reads ``ERRORS`` of every copy right behind it and compares the
+value with ``FLAGS``. A read that the copy answers, with 0x04 as its first
+or a later word, must return the flag in that word. The generator checks
+that every other step shows in the flags: undone, taken whole as a
+broadcast write, with bit 0 of its word for 0x04 inverted, cut to the words
+sent, cut before its first register that ignores writes, or cut to its last
+word, it would give another flag after it.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 15 10 75
+
+   * - file
+     - steps
+     - contents
+   * - ``packets``
+     - 52
+     - writes to 0x01, 0x02, 0x05, 0x80, 0xFF and a packet from 0xFE past
+       0xFF, each from a cleared flag; writes of 0x04 with bit 0 at 0 and
+       at 1; reads with 0x04 as the first and as a middle word, with the
+       flag set and clear, and reads past 0xFF; 0x01 and 0x02 staged ahead
+       of a last word at 0x03 and ahead of a last word at 0x04 with bit 0
+       set; packets that set and clear at once; abandoned and empty
+       packets and words of no packet; a broadcast read, read responses,
+       operation 3, packets forwarded to destinations 1, 3 and 14, and
+       broadcast writes
+   * - ``resets``
+     - 8
+     - the engine reset alone, the chain reset alone and both, with the
+       flag set
+   * - ``column``
+     - 14
+     - broadcast writes that set and clear every copy, writes for copies
+       1, 2 and 3 that pass the copies below, a packet for destination 14
+       that no copy takes, a broadcast read, one copy's resets, and a
+       packet abandoned at copy 2
+
 Lane rows
 ---------
 
--- a/tests/chain4/sfe_chain4_tb.sv
+++ b/tests/chain4/sfe_chain4_tb.sv
@@ -161,6 +161,144 @@
     for (int i = 0; i < COPIES; i++) void'(send('{header(i, 1, 3, 0), 32'h0, 32'h0, 32'h0}));
   endtask
 
+  // ERRORS steps of a case file, one copy's flag in each bit of a line's flags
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
+  function automatic int count_fields(string line);
+    int count = 0;
+    bit in_field = 0;
+    bit blank;
+    for (int i = 0; i < line.len(); i++) begin
+      blank = line[i] inside {8'h20, 8'h09, 8'h0a, 8'h0d};
+      if (!blank && !in_field) count++;
+      in_field = !blank;
+    end
+    return count;
+  endfunction
+
+  // each line is read with exactly as many conversions as it has fields, as in the bench
+  function automatic bit read_errors_steps(string name, ref errors_step_t steps [$]);
+    string path = $sformatf("tests/cases/chain/%s.errors", name);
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
+  // the responses of the four copies leave the north end in the order of the reads
+  task automatic check_errors(int flags, string when);
+    int mark = host.received.size();
+    int copy = 0;
+    logic [31:0] expected;
+
+    for (int i = 0; i < COPIES; i++) void'(send('{header(i, 1, 1, 4), 32'h0}));
+    drain(when);
+    for (int i = mark; i + 1 < host.received.size(); i++) begin
+      if (host.received[i].sop && host.received[i].data == header(0, 2, 1, 4) && !host.received[i + 1].sop) begin
+        expected = {31'h0, 1'(flags >> copy)};
+        if (copy < COPIES && host.received[i + 1].data != expected) begin
+          error($sformatf("%s: ERRORS of copy %0d %08h, expected %08h", when, copy, host.received[i + 1].data, expected));
+        end
+        copy++;
+      end
+    end
+    if (copy != COPIES) error($sformatf("%s: %0d ERRORS responses, expected %0d", when, copy, COPIES));
+  endtask
+
+  task automatic reset_copy(int copy, bit engine, bit chain);
+    @(posedge clk);
+    if (engine) rst_n[copy] <= 0;
+    if (chain) cfg_rst_n[copy] <= 0;
+    repeat (2) @(posedge clk);
+    rst_n[copy] <= 1;
+    cfg_rst_n[copy] <= 1;
+    repeat (2) @(posedge clk);
+  endtask
+
+  task automatic play_errors(string name);
+    errors_step_t steps [$];
+    logic [31:0] words [$];
+    string when;
+
+    if (!read_errors_steps(name, steps)) return;
+    for (int i = 0; i < COPIES; i++) reset_copy(i, 0, 1);
+    foreach (steps[i]) begin
+      when = $sformatf("%s step %0d", name, i + 1);
+      case (steps[i].kind)
+        "engine_reset": reset_copy(steps[i].dest, 1, 0);
+        "chain_reset": reset_copy(steps[i].dest, 0, 1);
+        "resets": reset_copy(steps[i].dest, 1, 1);
+        default: begin
+          words.delete();
+          words.push_back(header(steps[i].dest, steps[i].op, steps[i].length, steps[i].address));
+          for (int k = 0; k < steps[i].count; k++) words.push_back(steps[i].words[k]);
+          void'(send(words));
+        end
+      endcase
+      check_errors(steps[i].flags, when);
+    end
+    $display("ERRORS %s: %0d steps", name, steps.size());
+  endtask
+
   task automatic finish();
     int total = errors;
     if (finished) return;
@@ -269,6 +407,9 @@
     for (int i = 0; i < COPIES; i++) void'(send('{header(i, 1, 2, 2), 32'h0, 32'h0}));
     drain("MASK_COST after a broadcast");
 
+    // ERRORS of each copy after packets for one copy, for another, broadcasts and resets of one copy
+    play_errors("column");
+
     finish();
   end
 

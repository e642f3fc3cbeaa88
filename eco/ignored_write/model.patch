--- a/model/sfe_model.py
+++ b/model/sfe_model.py
@@ -16,6 +16,14 @@
 LEFT, CENTRE, RIGHT = 0, 1, 2
 END_OF_CONTROL = 0xFFFFFFFF
 
+# chain packets and registers
+WRITE = 0
+BROADCAST = 15
+MAX_PAYLOAD = 3
+LAST_ADDRESS = 0xFF
+CONTROL_ADDRESS = 0x00
+ERRORS_ADDRESS = 0x04
+
 # a value above any accumulator plus row cost, so an excluded neighbour never wins
 EXCLUDED = 1 << 24
 
@@ -245,6 +253,7 @@
         self.weight = 0
         self.clear_pending = False
         self.mask_cost = MASKED_COST
+        self.ignored_write = False
 
     def write_control(self, weight, history_clear=False):
         self.weight = weight
@@ -255,6 +264,36 @@
         assert 0 <= cost <= 0xFF
         self.mask_cost = cost
 
+    def take_packet(self, dest, operation, address, length, words):
+        # dest is the destination with which the packet reaches this copy. Reads and forwarded,
+        # abandoned or empty packets write nothing.
+        if operation == WRITE and dest in (0, BROADCAST) and length > 0 and len(words) == length:
+            self.write_registers(address, words)
+
+    def write_registers(self, address, words):
+        assert 0 <= address <= LAST_ADDRESS and 1 <= len(words) <= MAX_PAYLOAD
+        registers = range(address, address + len(words))
+        for register, word in zip(registers, words):
+            if register == CONTROL_ADDRESS:
+                self.write_control(word & 0xF, bool(word >> 8 & 1))
+            elif register == MASK_COST_ADDRESS:
+                self.write_mask_cost(word & 0xFF)
+
+        writable = (CONTROL_ADDRESS, MASK_COST_ADDRESS, ERRORS_ADDRESS)
+        ignored = [register for register in registers if register not in writable]
+        clears = [register for register, word in zip(registers, words) if register == ERRORS_ADDRESS and word & 1]
+
+        # A packet past 0xff has written 0xff, and a word at 0x04 that is not the last is followed by
+        # one at 0x05, so neither case needs a rule of its own.
+        assert registers[-1] <= LAST_ADDRESS or LAST_ADDRESS in ignored
+        assert not clears or registers[-1] == ERRORS_ADDRESS or ERRORS_ADDRESS + 1 in ignored
+
+        # both apply with the last payload word, and a packet that does both leaves the flag set
+        if ignored:
+            self.ignored_write = True
+        elif clears:
+            self.ignored_write = False
+
     def run_frame(self, frame, short_image_row=None, short_corridor_row=None):
         # copy and clear at the frame's first beat; the corridor returns keep the frame's cost copy
         weight = self.weight

--- a/model/traffic_manager.py
+++ b/model/traffic_manager.py
@@ -14,6 +14,10 @@
 
 MASK64 = (1 << 64) - 1
 
+# candidates in the link word
+LINK_A = 0x3FF
+LINK_B = 0x3FF << 10
+
 
 def credit_cap(num_clients):
     return CELLS - 2 * num_clients - ROWS
@@ -108,6 +112,7 @@
         self.written = None
         self.bank = None
         self.candidate = None
+        self.link_flips = 0
 
 
 class Response:
@@ -247,7 +252,7 @@
         elif kind == "counter":
             self.counters[field[1]] = 0
         elif kind == "status":
-            self.status &= ~value & 0xF
+            self.status &= ~value & 0xFF
         elif kind == "inject":
             self.inject = value & 0x73
         return "okay"
@@ -314,6 +319,10 @@
         if client < self.num_clients and self.queue[client]:
             cell = self.queue[client].popleft()
             self.claimed_unfreed += 1
+            if self.queue[client]:
+                followed = LINK_A if self.queue[client][0].candidate == "A" else LINK_B
+                if cell.link_flips & followed:
+                    raise ValueError(f"cell {cell.tag:#x}: a flipped successor pointer is followed")
         self.claims[request] = cell
         self.responses[request] = Response(client, cell)
 
@@ -383,6 +392,8 @@
     def _count_read(self, cell):
         statuses = [ecc_decode(d, c)[1] for d, c in cell.lanes]
         bank = cell.bank
+        if bin(cell.link_flips).count("1") % 2:
+            self.status |= 1 << (4 + bank)
         if "uncorrectable" in statuses:
             name = f"ecc_uncorrectable_{bank}"
             self.status |= 1 << bank
@@ -425,3 +436,16 @@
     def busy(self):
         return bool(self.cells_on_pins or self.requests_on_pins or self.lookups
                     or self.claims or self.accepted or self.responses)
+
+    def flip_link(self, client, position, mask):
+        """Inverts the bits of mask in the stored link word of a queued cell
+        (position 0 is the head), as a fault of the link macro would. Its read
+        sets the bank's link parity flag when an odd number of bits is flipped,
+        and start, end and empty-byte count are delivered as flipped. The model
+        keeps no rows, so a flip of the pointer that its claim follows is
+        refused then."""
+        cell = self.queue[client][position]
+        cell.link_flips ^= mask & 0xFFFFFFFF
+        cell.sop ^= (mask >> 20) & 1
+        cell.eop ^= (mask >> 21) & 1
+        cell.empty ^= (mask >> 22) & 0x3F

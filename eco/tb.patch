--- a/tb/tb_suriname_tm.sv
+++ b/tb/tb_suriname_tm.sv
@@ -32,6 +32,11 @@
   localparam logic [3:0] CLK_LIMIT = 4'd14;
   localparam logic [3:0] CLK_FLIP = 4'd15;
 
+  // what a CLK_FLIP word inverts
+  localparam logic [1:0] FLIP_DATA = 2'd0;
+  localparam logic [1:0] FLIP_LINK = 2'd1;
+  localparam logic [1:0] FLIP_FIELDS = 2'd2;
+
   localparam logic [1:0] CELL_ACCEPT = 2'd0;
   localparam logic [1:0] CELL_NO_CREDIT = 2'd1;
   localparam logic [1:0] CELL_BAD_CLIENT = 2'd2;
@@ -43,6 +48,7 @@
   localparam logic [2:0] EXP_INJECT_EITHER = 3'd3;
   localparam logic [2:0] EXP_INJECT_AFTER = 3'd4;
   localparam logic [2:0] EXP_IGNORED = 3'd5;
+  localparam logic [2:0] EXP_UNSPECIFIED = 3'd6;
   localparam logic [2:0] EXP_FREE = 3'd7;
 
   // hclk program
@@ -66,6 +72,9 @@
   localparam logic [2:0] CHECK_TOTAL = 3'd4;
   localparam logic [2:0] CHECK_BAD_SLOT_RANGE = 3'd5;
   localparam logic [2:0] CHECK_EITHER = 3'd6;
+  localparam logic [2:0] CHECK_LINK_CLEAR = 3'd7;
+
+  localparam logic [31:0] STATUS_ADDR = 32'h840;
 
   localparam logic [1:0] OWNER_NONE = 2'd0;
   localparam logic [1:0] OWNER_THIS = 2'd1;
@@ -271,6 +280,51 @@
     fault_next = (fault_next + 1) % fakeram_faults::ENTRIES;
   endtask
 
+  // link word faults, put into the link macro model in the write cycle of their cell
+  typedef struct {
+    int          cycle;
+    logic [31:0] mask;
+    logic [23:0] tag;
+  } link_fault_t;
+
+  link_fault_t link_faults [$];
+  link_fault_t link_current;
+  logic [31:0] pending_link = '0;
+  logic link_armed = 1'b0;
+  int link_stored = 0;
+  int even_seen = 0;
+
+  task automatic step_link_faults();
+    if (link_armed) begin
+      link_armed = 1'b0;
+      fakeram7_faults::mask = '0;
+      if (fakeram7_faults::stored != link_stored + 1) begin
+        fail($sformatf("link fault of cell %0h: %0d link writes in its write cycle", link_current.tag,
+                       fakeram7_faults::stored - link_stored));
+      end else if (fakeram7_faults::written[27:20] !== flags(link_current.tag)) begin
+        fail($sformatf("link fault of cell %0h went into a word with fields %h", link_current.tag,
+                       fakeram7_faults::written[27:20]));
+      end
+    end
+
+    if (fakeram7_faults::even_writes != even_seen) begin
+      fail($sformatf("%0d link words written with an even number of ones", fakeram7_faults::even_writes - even_seen));
+      even_seen = fakeram7_faults::even_writes;
+    end
+
+    // armed for the next edge, which ends the write cycle
+    if (link_faults.size() > 0 && link_faults[0].cycle <= core_cycle) begin
+      link_current = link_faults.pop_front();
+      if (link_current.cycle < core_cycle) begin
+        fail($sformatf("link fault of cell %0h missed its write cycle", link_current.tag));
+      end else begin
+        link_stored = fakeram7_faults::stored;
+        fakeram7_faults::mask = link_current.mask;
+        link_armed = 1'b1;
+      end
+    end
+  endtask
+
   function automatic logic [511:0] lane_flip(input logic [2:0] lane);
     logic [511:0] mask;
     mask = '0;
@@ -318,6 +372,7 @@
     logic        flip;
     logic [2:0]  alt_lane;
     logic [511:0] flip_mask;
+    logic [7:0]  field_flip;
     logic        in_window;
   } request_t;
 
@@ -349,6 +404,7 @@
   logic either_switched = 1'b0;
   logic inject_option = 1'b0;
   logic [511:0] pending_flip = '0;
+  logic [7:0] pending_fields = '0;
 
   int clk_marker = 0;
   int ahb_marker = 0;
@@ -404,6 +460,11 @@
     unfreed = 0;
     requests.delete();
     sent.delete();
+    link_faults.delete();
+    if (link_armed) begin
+      link_armed = 1'b0;
+      fakeram7_faults::mask = '0;
+    end
   endtask
 
   // response of one request
@@ -413,6 +474,7 @@
     logic [511:0] other;
     string what;
     what = $sformatf("request of cycle %0d", r.cycle);
+    if (r.kind == EXP_UNSPECIFIED) return;
     if (r.kind == EXP_NONE || r.kind == EXP_NONE_EITHER) begin
       if (resp_none !== 1'b1) fail($sformatf("%s: resp_none %b, expected an empty answer", what, resp_none));
       if (resp_error !== 1'b0 || resp_sop !== 1'b0 || resp_eop !== 1'b0 || resp_empty !== '0 || resp_data !== '0) begin
@@ -433,7 +495,7 @@
     end
 
     data = payload(r.tag);
-    tag_flags = flags(r.tag);
+    tag_flags = flags(r.tag) ^ r.field_flip;
     if (resp_none !== 1'b0) begin
       fail($sformatf("%s: resp_none, expected cell %0h of client %0d", what, r.tag, r.client));
       return;
@@ -467,9 +529,22 @@
   endtask
 
   function automatic logic claims(input request_t r);
-    return r.kind == EXP_CELL || r.kind == EXP_INJECT_EITHER || r.kind == EXP_INJECT_AFTER;
+    return r.kind == EXP_CELL || r.kind == EXP_INJECT_EITHER || r.kind == EXP_INJECT_AFTER || r.kind == EXP_UNSPECIFIED;
   endfunction
 
+  // with resp_init high only resp_valid is checked, because the first edge of a core reset can
+  // still load the fields of the response in stage 6
+  task automatic check_resp_idle();
+    if (resp_init !== 1'b0) begin
+      if (resp_valid !== 1'b0) fail("resp_valid high while resp_init is high");
+    end else if (resp_valid !== 1'b1) begin
+      if (resp_none !== 1'b0 || resp_error !== 1'b0 || resp_client !== '0 || resp_sop !== 1'b0 ||
+          resp_eop !== 1'b0 || resp_empty !== '0 || resp_data !== '0) begin
+        fail("resp_* not 0 without resp_valid");
+      end
+    end
+  endtask
+
   // outputs of the core clock domain in this cycle
   task automatic observe_core();
     int total;
@@ -481,10 +556,7 @@
     if (core_reset_sampled && credit_init !== 1'b1) fail("credit_init low while rst_n is asserted");
     if (credit_init !== 1'b0) begin
       if (credit_valid !== 1'b0 || credit_client !== '0) fail("credit port active while credit_init is high");
-      if (resp_valid !== 1'b0 || resp_none !== 1'b0 || resp_error !== 1'b0 || resp_client !== '0 ||
-          resp_sop !== 1'b0 || resp_eop !== 1'b0 || resp_empty !== '0 || resp_data !== '0) begin
-        fail("response port active while resp_init is high");
-      end
+      check_resp_idle();
       clear_core_state();
       quiet_cycles = 0;
       return;
@@ -560,12 +632,7 @@
     end else if (resp_valid !== 1'b0) begin
       fail("response without a request");
     end
-    if (resp_valid !== 1'b1) begin
-      if (resp_none !== 1'b0 || resp_error !== 1'b0 || resp_client !== '0 || resp_sop !== 1'b0 ||
-          resp_eop !== 1'b0 || resp_empty !== '0 || resp_data !== '0) begin
-        fail("resp_* not 0 without resp_valid");
-      end
-    end
+    check_resp_idle();
   endtask
 
   // The first stage of the core reset synchronizer is held at its reset value over the first edge
@@ -614,6 +681,11 @@
       cell_sop = tag_flags[0];
       cell_eop = tag_flags[1];
       cell_empty = tag_flags[7:2];
+      if (pending_link != '0) begin
+        if (w[122:121] != CELL_ACCEPT) fail($sformatf("link fault on the cell %0h, which is not accepted", tag));
+        link_faults.push_back('{cycle: core_cycle + 2, mask: pending_link, tag: tag});
+        pending_link = '0;
+      end
       for (int i = 0; i < 3; i++) begin
         if (w[21 - 10 * i +: 7] != '0) add_fault(tag, w[28 - 10 * i +: 3], w[21 - 10 * i +: 7] - 7'd1);
       end
@@ -655,11 +727,16 @@
       r.flip = w[35];
       r.alt_lane = w[34:32];
       r.flip_mask = pending_flip;
+      r.field_flip = pending_fields;
       r.in_window = window_open;
       if (r.kind == EXP_CELL && r.flip != (pending_flip != '0)) begin
         fail($sformatf("request of cycle %0d: flip flag %b and delivered-data mask disagree", core_cycle, r.flip));
       end
+      if (r.kind != EXP_CELL && pending_fields != '0) begin
+        fail($sformatf("request of cycle %0d: flipped fields for a response without a cell", core_cycle));
+      end
       pending_flip = '0;
+      pending_fields = '0;
       if (r.kind != EXP_FREE && r.kind != EXP_IGNORED && sent.size() > 0) begin
         fail($sformatf("scripted request of cycle %0d while cells of the free traffic are stored", core_cycle));
       end
@@ -807,7 +884,12 @@
           clk_pc++;
         end
         CLK_FLIP: begin
-          pending_flip[64 * w[66:64] +: 64] = pending_flip[64 * w[66:64] +: 64] | w[63:0];
+          case (w[69:68])
+            FLIP_DATA: pending_flip[64 * w[66:64] +: 64] = pending_flip[64 * w[66:64] +: 64] | w[63:0];
+            FLIP_LINK: pending_link = pending_link ^ w[31:0];
+            FLIP_FIELDS: pending_fields = pending_fields ^ w[7:0];
+            default: fail($sformatf("unknown flip target in %h", w));
+          endcase
           clk_pc++;
         end
         default: begin
@@ -821,9 +903,12 @@
   // core clock domain, one step per cycle
   function automatic string case_path(input string suffix);
     string name;
+    string folder;
     name = "workload";
+    folder = "tests/cases";
     void'($value$plusargs("test=%s", name));
-    return {"tests/cases/", name, suffix};
+    void'($value$plusargs("cases=%s", folder));
+    return {folder, "/", name, suffix};
   endfunction
 
   initial begin
@@ -847,6 +932,7 @@
       observe_core();
       if (core_cycle < HISTORY) bad_slot_history[core_cycle] = bad_slot_events;
       if (!core_started && credit_init === 1'b0 && resp_init === 1'b0) core_started = 1'b1;
+      step_link_faults();
       if (core_started) run_clk_program();
       if (core_cycle < HISTORY) bad_slot_history[core_cycle] = bad_slot_events;
       if (clk_done && ahb_done && owner == OWNER_NONE && owner_next == OWNER_NONE && requests.size() == 0) finish_run();
@@ -912,6 +998,7 @@
   logic [255:0] address_word = '0;
   logic pending = 1'b0;
   int ahb_pc = 0;
+  logic status_read = 1'b0;
   int ahb_count = 0;
   int ahb_idle_left = 0;
   int reset_delay = -1;
@@ -1003,6 +1090,9 @@
       CHECK_TOTAL: begin
         if (value !== 32'(held_total + stored_total)) fail($sformatf("%s: total %0d, the upstream sees %0d", what, value, held_total + stored_total));
       end
+      CHECK_LINK_CLEAR: begin
+        if (value[7:4] !== 4'b0000) fail($sformatf("STATUS %h at the end of the run: link parity flags set", value));
+      end
       CHECK_BAD_SLOT_RANGE: begin
         low = history(data_phase.start_cycle - 6) - history(clear_to);
         high = history(core_cycle + 1) - history(clear_from - 6);
@@ -1066,6 +1156,19 @@
     address_word = w;
   endtask
 
+  function automatic logic [255:0] status_word();
+    logic [255:0] w;
+    w = '0;
+    w[255:252] = AHB_XFER;
+    w[251:220] = STATUS_ADDR;
+    w[218:216] = 3'd2;
+    w[215:214] = 2'b10;
+    w[213] = 1'b1;
+    w[172:171] = RESP_OKAY;
+    w[170:168] = CHECK_LINK_CLEAR;
+    return w;
+  endfunction
+
   task automatic drive_idle();
     hsel = 1'b0;
     htrans = 2'b00;
@@ -1079,6 +1182,15 @@
       w = ahb_program[ahb_pc];
       case (w[255:252])
         AHB_END: begin
+          // every run ends on a read of STATUS once its last response has left
+          if (!status_read) begin
+            drive_idle();
+            if (clk_done && requests.size() == 0 && owner == OWNER_NONE && owner_next == OWNER_NONE) begin
+              drive_address(status_word());
+              status_read = 1'b1;
+            end
+            return;
+          end
           ahb_done = 1'b1;
           drive_idle();
           return;
--- a/tb/models/fakeram7_256x32.sv
+++ b/tb/models/fakeram7_256x32.sv
@@ -1,3 +1,14 @@
+// testbench hook: while mask is not 0, a write stores the word with those bits
+// inverted, and the word as written is kept for the bench to check
+package fakeram7_faults;
+
+  bit [31:0] mask = '0;
+  int stored = 0;
+  bit [31:0] written = '0;
+  int even_writes = 0;
+
+endpackage
+
 module fakeram7_256x32 (
   output logic [31:0] rd_out,
   input  logic [7:0]  addr_in,
@@ -13,11 +24,24 @@
   always_ff @(posedge clk) begin
     if (ce_in) begin
       if (we_in) begin
-        mem[addr_in] <= wd_in;
+        mem[addr_in] <= wd_in ^ fakeram7_faults::mask;
       end else begin
         rd_out <= mem[addr_in];
       end
     end
   end
+
+  // for the bench: the word of a flipped write as written, and a count of even-parity writes
+  always @(posedge clk) begin
+    if (ce_in && we_in) begin
+      if (fakeram7_faults::mask != '0) begin
+        fakeram7_faults::stored++;
+        fakeram7_faults::written = wd_in;
+      end
+      if (!(^wd_in)) begin
+        fakeram7_faults::even_writes++;
+      end
+    end
+  end
 
 endmodule
--- a/model/program.py
+++ b/model/program.py
@@ -2,7 +2,7 @@
 them: a clk program of 128-bit words and an hclk program of 256-bit words.
 The field layout here and in tb/tb_suriname_tm.sv must agree."""
 
-from traffic_manager import LATENCY, QUOTA, TrafficManager
+from traffic_manager import LATENCY, QUOTA, TrafficManager, cell_flags
 
 # clk program operations
 CLK_END = 0
@@ -22,6 +22,12 @@
 CLK_LIMIT = 14
 CLK_FLIP = 15
 
+# what a CLK_FLIP word inverts: delivered data, the link word of the next
+# cell on the west pins, or start, end and empty-byte count of the next response
+FLIP_DATA = 0
+FLIP_LINK = 1
+FLIP_FIELDS = 2
+
 # cell modes
 CELL_ACCEPT = 0
 CELL_NO_CREDIT = 1
@@ -35,6 +41,7 @@
 EXP_CELL_INJECT_EITHER = 3
 EXP_CELL_INJECT_AFTER = 4
 EXP_IGNORED = 5
+EXP_UNSPECIFIED = 6
 EXP_FREE = 7
 
 # hclk program operations
@@ -88,7 +95,8 @@
         for index, (lane, bit) in enumerate(f.get("faults", [])):
             w |= ((lane << 7) | (bit + 1)) << (21 - 10 * index)
     elif op == CLK_FLIP:
-        w |= f["lane"] << 64
+        w |= f.get("target", FLIP_DATA) << 68
+        w |= f.get("lane", 0) << 64
         w |= f["mask"]
     elif op == CLK_CHECK_HELD:
         w |= f["client"] << 114
@@ -155,6 +163,7 @@
         self.record = 0
         self.tag = 0x100
         self.requests = {}
+        self.cells = {}
         self.clk_pending = False
         self.free_cycles = 0
 
@@ -216,6 +225,8 @@
         else:
             entry = {"op": CLK_CYCLE, "fields": fields}
         self.clk.append(entry)
+        if model_cell is not None:
+            self.cells[model_cell[1]] = entry
         pin_cycle = m.cycle
         if cell_mode == CELL_ACCEPT:
             m.upstream[model_cell[0]] -= 1
@@ -239,6 +250,10 @@
         if response.flips:
             f.update(flip=1)
             entry["flips"] = list(response.flips)
+        sop, eop, empty = cell_flags(response.cell.tag)
+        flipped = (response.cell.sop ^ sop) | ((response.cell.eop ^ eop) << 1) | ((response.cell.empty ^ empty) << 2)
+        if flipped:
+            entry["field_flips"] = flipped
         inject = entry["inject"]
         if inject is not None:
             if inject[0] == "either":
@@ -246,6 +261,28 @@
             else:
                 f.update(kind=EXP_CELL_INJECT_AFTER, lane=inject[1], alt_lane=inject[1])
 
+    def flip_link(self, client, position, mask, model=True):
+        """Inverts the bits of mask in the link word of a queued cell, which the
+        bench stores so in the cell's write cycle. The model cannot follow a
+        flipped pointer, so a flip of the candidate that is followed is kept
+        out of it (model=False) and the claims after it are left unjudged."""
+        cell = self.model.queue[client][position]
+        entry = self.cells[cell.tag]
+        entry["link"] = entry.get("link", 0) ^ mask
+        if model:
+            self.model.flip_link(client, position, mask)
+        return cell
+
+    def unspecified(self, entries):
+        """Claims whose responses are not specified: the bench checks only that
+        they come."""
+        for entry in entries:
+            if entry["fields"].get("kind") != EXP_CELL:
+                raise ValueError(f"{self.name}: an unspecified response must be a claim")
+            entry["fields"].update(kind=EXP_UNSPECIFIED, flip=0)
+            entry.pop("flips", None)
+            entry.pop("field_flips", None)
+
     def _step_quiet(self):
         """A model cycle that the bench spends waiting, with nothing on the pins."""
         response, _ = self.model.step()
@@ -436,6 +473,10 @@
                 if f.get("kind") == EXP_CELL:
                     for lane, mask in entry.get("flips", []):
                         clk.append(clk_word(CLK_FLIP, lane=lane, mask=mask))
+                    if entry.get("field_flips"):
+                        clk.append(clk_word(CLK_FLIP, target=FLIP_FIELDS, mask=entry["field_flips"]))
+                if entry.get("link"):
+                    clk.append(clk_word(CLK_FLIP, target=FLIP_LINK, mask=entry["link"]))
                 clk.append(clk_word(CLK_CYCLE, **f))
             elif entry["op"] == CLK_CHECK_HELD:
                 clk.append(clk_word(CLK_CHECK_HELD, client=entry["client"], value=entry["value"]))
--- a/model/cases.py
+++ b/model/cases.py
@@ -1322,7 +1322,385 @@
     return case
 
 
-RUNS = [workload, core_reset, fabric_reset, quotas, calendar, ecc, ahb, bad_ids, collisions]
+def link_flag(bank):
+    return 1 << (4 + bank)
+
+
+def in_bank(case, clients, bank):
+    """An idle client with a credit whose next cell goes into the bank, or None."""
+    m = case.model
+    for client in clients:
+        if not m.queue[client] and m.upstream[client] >= 1 and m.pair[client][0][0] == bank:
+            return client
+    return None
+
+
+def moved_to_bank(case, clients, bank):
+    """Sends and claims clean cells until some client's candidate A lies in
+    the bank, since every write moves its client's pair."""
+    for turn in range(64):
+        client = in_bank(case, clients, bank)
+        if client is not None:
+            return client
+        ready = [c for c in clients if not case.model.queue[c] and case.model.upstream[c] >= 1]
+        mover = ready[turn % len(ready)]
+        case.cycle(cell=mover)
+        case.idle(2)
+        case.cycle(slot=(mover, 0))
+        case.drain()
+    raise ValueError(f"{case.name}: no client reaches bank {bank}")
+
+
+def lone_flip(case, client, mask, faults=None, request=True):
+    """A cell alone in its queue, stored with the bits of mask inverted in its
+    link word. Its candidates are not followed, so only a flipped start, end
+    or empty-byte count shows in its response."""
+    if case.model.queue[client]:
+        raise ValueError(f"{case.name}: client {client} is not empty")
+    case.cycle(cell=client, faults=faults)
+    case.idle(2)
+    cell = case.flip_link(client, 0, mask)
+    if request:
+        case.cycle(slot=(client, 0))
+    return cell.bank
+
+
+def flag_alone(case, bank):
+    """Reads STATUS with the one flag set, then clears it."""
+    case.sync()
+    case.read(STATUS)
+    if case.model.status != link_flag(bank):
+        raise ValueError(f"{case.name}: STATUS {case.model.status:#x} with a flip in bank {bank}")
+    case.write(STATUS, link_flag(bank))
+    case.sync()
+
+
+def helper_in(case, helpers, bank):
+    """A helper client whose head cell lies in the bank, stored if need be."""
+    m = case.model
+    for turn in range(64):
+        for helper in helpers:
+            if m.queue[helper] and m.queue[helper][0].bank == bank:
+                return helper
+        ready = [h for h in helpers if not m.queue[h] and m.upstream[h] >= 1]
+        helper = in_bank(case, ready, bank)
+        if helper is not None:
+            case.cycle(cell=helper)
+            case.drain()
+            return helper
+        mover = ready[turn % len(ready)]
+        case.cycle(cell=mover)
+        case.idle(2)
+        case.cycle(slot=(mover, 0))
+        case.drain()
+    raise ValueError(f"{case.name}: no helper reaches bank {bank}")
+
+
+def unfollowed_flip(case, client, helpers, bit):
+    """X and its successor Y in one queue, with a bit of the candidate that
+    X's select flag does not choose inverted. Candidate B is followed when a
+    helper's claim reads the bank of candidate A in Y's write cycle, and that
+    candidate A is the one that X leaves."""
+    m = case.model
+    take_b = bit < 10
+    if take_b:
+        helper = helper_in(case, helpers, m.pair[client][1][0])
+    case.cycle(cell=client)
+    case.idle(2)
+    if take_b:
+        case.cycle(slot=(helper, 0))
+    case.cycle(cell=client)
+    case.idle(2)
+    follower = m.queue[client][1]
+    if follower.candidate != ("B" if take_b else "A"):
+        raise ValueError(f"{case.name}: successor of client {client} in candidate {follower.candidate}")
+    bank = case.flip_link(client, 0, 1 << bit).bank
+    case.cycle(slot=(client, 0))
+    case.cycle(slot=(client, 0))
+    return bank
+
+
+def link_parity():
+    case = Case("link_parity", "a link word bit flipped in each bank at every bit, unfollowed and followed candidates, "
+                "even flips and a clear across the flag's edge")
+    clients = range(8)
+    helpers = range(8, 16)
+    quotas = {c: 4 for c in range(16)}
+    calendar_a = {c: c for c in range(16)}
+    configure(case, quotas, calendar_a)
+    case.read(STATUS)
+    case.sync()
+
+    # lone cells, every bit of every bank
+    left = {bank: list(range(32)) for bank in range(4)}
+    while any(left.values()):
+        bank = max(range(4), key=lambda b: (len(left[b]), -b))
+        client = moved_to_bank(case, clients, bank)
+        lone_flip(case, client, 1 << left[bank].pop(0))
+        flag_alone(case, bank)
+
+    # candidate bits of a cell with a successor, in the candidate that is not followed
+    left = {bank: list(range(20)) for bank in range(4)}
+    while any(left.values()):
+        bank = max(range(4), key=lambda b: (len(left[b]), -b))
+        client = moved_to_bank(case, clients, bank)
+        bit = left[bank].pop(0)
+        if unfollowed_flip(case, client, helpers, bit) != bank:
+            raise ValueError(f"{case.name}: cell of client {client} left bank {bank}")
+        case.drain()
+        flag_alone(case, bank)
+    empty_queues(case, {h: (h, 0) for h in helpers})
+
+    # a flipped link word and an uncorrectable lane in one cell; the link flag comes first and
+    # only the uncorrectable error is counted
+    for bank in range(4):
+        client = moved_to_bank(case, clients, bank)
+        lane = (bank * 3) % 8
+        lone_flip(case, client, 1 << (31 - 3 * bank), faults=[(lane, 5), (lane, 40)])
+        case.sync()
+        read_counters(case, COUNTERS[4:])
+        case.read(STATUS)
+        for addr in COUNTERS[4:]:
+            case.write(addr, 0)
+        case.write(STATUS, 0xFF)
+        case.read(STATUS)
+        case.sync()
+
+    # two flips keep the parity: no flag, and flipped fields still show in the response
+    for bank, mask in enumerate([(1 << 28) | (1 << 30), (1 << 20) | (1 << 22), (1 << 31) | (1 << 3),
+                                 (1 << 12) | (1 << 25)]):
+        lone_flip(case, moved_to_bank(case, clients, bank), mask)
+    case.sync()
+    case.read(STATUS)
+    case.sync()
+
+    # a clear of every flag meets an error: the link flag of one cell and the uncorrectable
+    # flag of the cell read just before it are set by the same edge, so they stay or go together.
+    # The requests follow the clear's address phase at a fixed distance, which moves the edge
+    # across the clear one cycle at a time
+    for index, delay in enumerate(list(range(12)) * 2):
+        bank = index % 4
+        flipped = moved_to_bank(case, clients, bank)
+        errored = next(c for c in clients if c != flipped and not case.model.queue[c]
+                       and case.model.upstream[c] >= 1)
+        lane = index % 8
+        case.cycle(cell=errored, faults=[(lane, 1), (lane, 66)])
+        if lone_flip(case, flipped, 1 << (31 - index), request=False) != bank:
+            raise ValueError(f"{case.name}: cell of client {flipped} left bank {bank}")
+        case.sync()
+        both = link_flag(bank) | (1 << case.model.queue[errored][0].bank)
+        issued = case.ahb_mark()
+        case.ahb_idle(2)
+        case.write(STATUS, 0xFF, apply=False)
+        case.clk_wait_ahb(issued)
+        case.idle(delay)
+        case.cycle(slot=(errored, 0))
+        case.cycle(slot=(flipped, 0))
+        case.sync()
+        if case.model.status != both:
+            raise ValueError(f"{case.name}: STATUS {case.model.status:#x}, expected {both:#x}")
+        case.read(STATUS, check=CHECK_EITHER, expect=both, alt=0, mask=0xFF)
+        case.write(STATUS, 0xFF)
+        case.read(STATUS)
+        case.sync()
+
+    # a flip of the candidate that is followed: the next claim reads a row that holds no
+    # cell of the queue, and only the bank's flag is specified until a core reset
+    bank = 2
+    client = moved_to_bank(case, clients, bank)
+    case.cycle(cell=client)
+    case.cycle(cell=client)
+    case.idle(2)
+    follower = case.model.queue[client][1]
+    case.flip_link(client, 0, 1 << (5 if follower.candidate == "A" else 15), model=False)
+    claims = [case.cycle(slot=(client, 0)), case.cycle(slot=(client, 0))]
+    case.drain()
+    case.unspecified(claims)
+    case.sync()
+    case.read(STATUS, expect=link_flag(bank), mask=link_flag(bank))
+    case.sync()
+    case.reset_assert()
+    case.idle(8)
+    case.reset_release()
+    case.sync()
+    case.read(STATUS)
+    configure(case, quotas, calendar_a)
+    for bank in range(4):
+        lone_flip(case, moved_to_bank(case, clients, bank), 1 << (7 * bank + 4))
+        flag_alone(case, bank)
+    case.settle()
+    case.check_credits(clients=range(16))
+    case.sync()
+    return case
+
+
+def link_flags():
+    case = Case("link_flags", "link parity flags kept through traffic and cleared by ones")
+    clients = range(8)
+    configure(case, {c: 8 for c in clients}, cal_a={c: c for c in clients})
+
+    # one flag, then sustained traffic on every client while STATUS is read
+    first = lone_flip(case, moved_to_bank(case, clients, 2), 1 << 24)
+    case.sync()
+    case.read(STATUS)
+    start = case.clk_mark()
+    case.ahb_wait_clk(start)
+    for _ in range(4):
+        case.ahb_idle(20)
+        case.read(STATUS)
+    done = case.ahb_mark()
+    for k in range(800):
+        client = k % 8
+        case.cycle(cell=client if has_credit(case, client) else None,
+                   slot=((k - 5) % 8, 0) if k >= 5 else None)
+    case.clk_wait_ahb(done)
+    empty_queues(case, {c: (c, 0) for c in clients})
+    case.sync()
+
+    # writes of 0 and of every other bit leave it
+    case.write(STATUS, 0)
+    case.read(STATUS)
+    case.write(STATUS, 0xFF & ~link_flag(first))
+    case.read(STATUS)
+
+    # two flags; clearing one leaves the other
+    case.sync()
+    second = lone_flip(case, moved_to_bank(case, clients, 1), 1 << 3)
+    case.sync()
+    case.read(STATUS)
+    case.write(STATUS, link_flag(first))
+    case.read(STATUS)
+    case.write(STATUS, link_flag(second))
+    case.read(STATUS)
+
+    # all four flags, set by flips among traffic, and cleared together
+    case.sync()
+    for bank in range(4):
+        client = moved_to_bank(case, clients, bank)
+        lone_flip(case, client, 1 << (8 * bank + 5), request=False)
+        others = [c for c in clients if c != client]
+        for k in range(24):
+            other = others[k % len(others)]
+            case.cycle(cell=other if has_credit(case, other) else None,
+                       slot=(client, 0) if k == 10 else (others[(k + 3) % len(others)], 0))
+        empty_queues(case, {c: (c, 0) for c in clients})
+    case.sync()
+    case.read(STATUS)
+    case.write(STATUS, 0x0F)
+    case.read(STATUS)
+    case.write(STATUS, 0xF0)
+    case.read(STATUS)
+    case.settle()
+    case.check_credits(clients=clients)
+    case.sync()
+    return case
+
+
+def link_resets():
+    case = Case("link_resets", "link parity flags through a fabric reset and a core reset, each alone in mid-traffic")
+    clients = range(8)
+    quotas = {c: 8 for c in clients}
+    calendar_a = {c: c for c in clients}
+    configure(case, quotas, calendar_a)
+    case.read(STATUS)
+    case.sync()
+
+    # two flags set
+    kept = lone_flip(case, moved_to_bank(case, clients, 0), 1 << 31)
+    cleared = lone_flip(case, moved_to_bank(case, clients, 3), 1 << 17)
+    case.sync()
+    case.read(STATUS)
+
+    # fabric resets while traffic runs, each followed by a read in its first cycle: one cuts a
+    # clear of a flag, and one comes as a flipped cell is claimed
+    start = case.clk_mark()
+    case.ahb_wait_clk(start)
+    case.write(STATUS, link_flag(cleared), apply=False, resp=RESP_EITHER, max_wait=100)
+    case.ahb_op(AHB_FABRIC_RESET, 4, delay=3)
+    case.read(STATUS, check=CHECK_EITHER, expect=link_flag(kept) | link_flag(cleared),
+              alt=link_flag(kept), max_wait=100)
+    case.write(STATUS, link_flag(cleared))
+    case.read(STATUS)
+    flipped = moved_to_bank(case, clients, 1)
+    lone_flip(case, flipped, 1 << 21, request=False)
+    for k in range(400):
+        slot = None
+        if k == 150:
+            claimed = case.clk_mark()
+            case.ahb_wait_clk(claimed)
+            case.ahb_op(AHB_FABRIC_RESET, 5, delay=2)
+            case.read(STATUS, expect=link_flag(kept) | link_flag(1))
+            done = case.ahb_mark()
+            slot = (flipped, 0)
+        elif k >= 4 and (k - 4) % 8 != flipped:
+            slot = ((k - 4) % 8, 0)
+        client = k % 8
+        case.cycle(cell=client if client != flipped and has_credit(case, client) else None, slot=slot)
+    case.clk_wait_ahb(done)
+    empty_queues(case, {c: (c, 0) for c in clients})
+    case.sync()
+    case.read(STATUS)
+
+    # core resets in mid-traffic with a flag set, from the claim of a flipped cell to after
+    # its flag is set; the last traffic cycle carries the claim
+    for delay in range(8):
+        if delay > 0:
+            lone_flip(case, moved_to_bank(case, clients, (delay + 2) % 4), 1 << (31 - delay))
+        flipped = moved_to_bank(case, clients, delay % 4)
+        lone_flip(case, flipped, 1 << ((5 * delay + 2) % 32), request=False)
+        case.sync()
+        case.ahb_op(AHB_WAIT_CORE_RESET)
+        case.ahb_op(AHB_WAIT_CORE_RELEASE)
+        case.read(STATUS, resp=RESP_ERROR, check=CHECK_NONE, back_to_back=1)
+        case.read(STATUS, expect=0, resp=RESP_EITHER, back_to_back=1, error_waits=1, max_wait=40)
+        others = [c for c in clients if c != flipped]
+        for k in range(12):
+            case.cycle(cell=others[k % 7] if has_credit(case, others[k % 7]) else None,
+                       slot=(flipped, 0) if k == 11 else (others[(k + 2) % 7], 0))
+        case.idle(delay)
+        case.reset_assert()
+        for k in range(8):
+            case.cycle(cell=k % 8, slot=(k % 8, 0))
+        case.reset_release()
+
+        # the first cycle with the init outputs low is taken
+        case.cycle(cell=(0, case.next_tag()), cell_mode=CELL_NO_CREDIT, slot=(0, 0))
+        case.sync()
+        case.read(STATUS)
+        configure(case, quotas, calendar_a)
+
+    # first cells after the core reset written into candidate B, whose link words take the
+    # parity of the reset pair's candidate A; a helper's claim reads the bank of A meanwhile
+    for helper in range(4):
+        client = helper + 4
+        case.cycle(cell=helper)
+        case.idle(3)
+        case.cycle(slot=(helper, 0))
+        case.cycle(cell=client)
+        case.idle(2)
+        if case.model.queue[client][0].candidate != "B":
+            raise ValueError(f"{case.name}: first cell of client {client} not in candidate B")
+        case.cycle(slot=(client, 0))
+        case.drain()
+    case.sync()
+    case.read(STATUS)
+    case.sync()
+
+    # every flag works again after the core reset
+    for bank in range(4):
+        lone_flip(case, moved_to_bank(case, clients, bank), 1 << (bank + 28))
+    case.sync()
+    case.read(STATUS)
+    case.write(STATUS, 0xF0)
+    case.read(STATUS)
+    case.settle()
+    case.check_credits(clients=clients)
+    case.sync()
+    return case
+
+
+RUNS = [workload, core_reset, fabric_reset, quotas, calendar, ecc, ahb, bad_ids, collisions,
+        link_parity, link_flags, link_resets]
 
 
 def write_case(case, folder):

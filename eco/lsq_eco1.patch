diff --git a/design.json b/design.json
index be178b4..8441b03 100644
--- a/design.json
+++ b/design.json
@@ -60,7 +60,7 @@
       "+test=flush",
       "+test=backpressure",
       "+test=ecc",
-      "+test=axil",
+      "+test=registers",
       "+test=reset_core",
       "+test=reset_reg",
       "+test=reset_both",
diff --git a/model/lsq_model.py b/model/lsq_model.py
index 99be4bd..765c9ae 100644
--- a/model/lsq_model.py
+++ b/model/lsq_model.py
@@ -175,6 +175,88 @@ def run(program, cache):
     return outcome
 
 
+# ------------------------------------------------------------------------------
+# ECC error log
+# ------------------------------------------------------------------------------
+
+SOURCE_DRAIN = 0
+SOURCE_LOAD = 1
+
+LOG_VALID = 1 << 31
+LOG_LOST = 1 << 30
+LOG_UNCORRECTABLE = 1 << 9
+COUNT_MAX = 0xFFFF
+
+
+@dataclass
+class EccEvent:
+    source: int
+    entry: int
+    uncorrectable: bool
+    high_half: bool = False
+    syndrome: int = 0
+
+    def record(self):
+        value = LOG_VALID | (self.syndrome & 0x7F) << 16 | int(self.high_half) << 10
+        value |= int(self.uncorrectable) << 9 | self.source << 8 | (self.entry & 0x3F)
+        return value
+
+
+class ErrorLog:
+    """CE_COUNT, UE_COUNT and LAST_ERROR of the core domain, one clk cycle a step.
+
+    The record holds the first error found after a core reset or a count
+    clear. An uncorrectable error replaces a corrected record, and an
+    uncorrectable record stays until the next clear. Bit 30 is set by every
+    error that the record does not keep or that replaces it, and by a second
+    error in the same cycle. A clear counts and logs the errors of its own
+    cycle. A register-domain reset leaves the log as it is.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.ce_count = 0
+        self.ue_count = 0
+        self.last_error = 0
+
+    @staticmethod
+    def pick(drain, load):
+        """The error logged from one cycle: the uncorrectable one, else the drain's."""
+        if drain is None:
+            return load
+        if load is not None and load.uncorrectable and not drain.uncorrectable:
+            return load
+        return drain
+
+    def step(self, drain=None, load=None, clear=False):
+        events = [event for event in (drain, load) if event is not None]
+        corrected = sum(1 for event in events if not event.uncorrectable)
+        uncorrectable = len(events) - corrected
+        both = len(events) == 2
+        chosen = self.pick(drain, load)
+
+        if clear:
+            self.ce_count = corrected
+            self.ue_count = uncorrectable
+            self.last_error = 0
+            if chosen is not None:
+                self.last_error = chosen.record() | (LOG_LOST if both else 0)
+            return
+
+        self.ce_count = min(self.ce_count + corrected, COUNT_MAX)
+        self.ue_count = min(self.ue_count + uncorrectable, COUNT_MAX)
+        if chosen is None:
+            return
+        held = self.last_error & LOG_VALID
+        lost = both or bool(held)
+        if not held or (not self.last_error & LOG_UNCORRECTABLE and uncorrectable):
+            self.last_error = chosen.record() | (self.last_error & LOG_LOST)
+        if lost:
+            self.last_error |= LOG_LOST
+
+
 # ------------------------------------------------------------------------------
 # Case files
 # ------------------------------------------------------------------------------
diff --git a/rtl/lsq.sv b/rtl/lsq.sv
index 04a6887..355e680 100644
--- a/rtl/lsq.sv
+++ b/rtl/lsq.sv
@@ -738,6 +738,7 @@ module lsq #(
     .clk                 (clk),
     .rst_n               (core_rst_n),
     .reg_in_reset        (reg_in_reset),
+    .reg_entering_reset  (reg_reset_state),
     .drain_event         (drain_ecc_event),
     .drain_uncorrectable (drain_ecc_uncorrectable),
     .drain_high_half     (drain_ecc_high_half),
diff --git a/rtl/lsq_ecc_log.sv b/rtl/lsq_ecc_log.sv
index be589b5..1393c0b 100644
--- a/rtl/lsq_ecc_log.sv
+++ b/rtl/lsq_ecc_log.sv
@@ -13,6 +13,7 @@ module lsq_ecc_log #(
   input  logic        clk,
   input  logic        rst_n,
   input  logic        reg_in_reset,
+  input  logic        reg_entering_reset,
 
   // Drain read events
   input  logic        drain_event,
@@ -43,6 +44,9 @@ module lsq_ecc_log #(
   input  logic        inject_taken
 );
 
+  // Bits of LAST_ERROR that hold a field
+  localparam logic [31:0] RECORD_FIELDS = 32'hC07F_073F;
+
   // Every register here resets synchronously, because the outputs feed the
   // register domain and must change only on a clk edge
   logic        clear_seen;
@@ -55,14 +59,22 @@ module lsq_ecc_log #(
   logic [16:0] ue_sum;
   logic [15:0] ce_next;
   logic [15:0] ue_next;
+  logic [1:0]  ce_fresh;
+  logic [1:0]  ue_fresh;
+  logic        error_found;
   logic        take_load;
+  logic        record_take;
+  logic        record_lost;
   logic [31:0] error_record;
+  logic [31:0] record_next;
 
   // ----------------------------------------------------------------------------
   // Requests from the register domain
   // ----------------------------------------------------------------------------
 
-  assign clear_request  = ~reg_in_reset & (clear_toggle ^ clear_seen);
+  // A register-domain reset returns the clear toggle to zero one cycle before
+  // reg_in_reset rises, so the sender's own reset state masks that cycle
+  assign clear_request  = ~reg_in_reset & ~reg_entering_reset & (clear_toggle ^ clear_seen);
   assign inject_pending = ~reg_in_reset & (inject_toggle ^ inject_ack_toggle);
 
   always_ff @(posedge clk) begin
@@ -87,13 +99,26 @@ module lsq_ecc_log #(
   assign ce_next = ce_sum[16] ? 16'hffff : ce_sum[15:0];
   assign ue_next = ue_sum[16] ? 16'hffff : ue_sum[15:0];
 
+  // A clear restarts the counts from the events of its own cycle
+  assign ce_fresh = {1'b0, drain_corrected} + {1'b0, load_corrected};
+  assign ue_fresh = {1'b0, drain_detected} + {1'b0, load_detected};
+
   // ----------------------------------------------------------------------------
-  // Last error record
+  // First error record
   // ----------------------------------------------------------------------------
 
+  assign error_found = drain_event | load_event;
+
   // Two events in one cycle log the uncorrectable one, else the drain's
   assign take_load = load_event & (~drain_event | (load_uncorrectable & ~drain_uncorrectable));
 
+  // An empty record takes any error, and a corrected one gives way to an
+  // uncorrectable one
+  assign record_take = error_found & (~last_error[31] | (~last_error[9] & (drain_detected | load_detected)));
+
+  // An error that the record does not keep, or one that it replaces, is lost
+  assign record_lost = (drain_event & load_event) | (error_found & last_error[31]);
+
   always_comb begin
     error_record     = 32'd0;
     error_record[31] = 1'b1;
@@ -111,6 +136,19 @@ module lsq_ecc_log #(
     end
   end
 
+  always_comb begin
+    record_next = last_error;
+    if (clear_request) begin
+      record_next     = error_found ? error_record : 32'd0;
+      record_next[30] = drain_event & load_event;
+    end else begin
+      if (record_take) begin
+        record_next = error_record;
+      end
+      record_next[30] = last_error[30] | record_lost;
+    end
+  end
+
   // ----------------------------------------------------------------------------
   // Registers read by the register domain
   // ----------------------------------------------------------------------------
@@ -121,15 +159,13 @@ module lsq_ecc_log #(
       ue_count   <= 16'd0;
       last_error <= 32'd0;
     end else if (clear_request) begin
-      ce_count   <= 16'd0;
-      ue_count   <= 16'd0;
-      last_error <= 32'd0;
+      ce_count   <= {14'd0, ce_fresh};
+      ue_count   <= {14'd0, ue_fresh};
+      last_error <= record_next & RECORD_FIELDS;
     end else begin
-      ce_count <= ce_next;
-      ue_count <= ue_next;
-      if (drain_event | load_event) begin
-        last_error <= error_record;
-      end
+      ce_count   <= ce_next;
+      ue_count   <= ue_next;
+      last_error <= record_next & RECORD_FIELDS;
     end
   end
 
diff --git a/tb/lsq_tb.sv b/tb/lsq_tb.sv
index d648807..4f1c245 100644
--- a/tb/lsq_tb.sv
+++ b/tb/lsq_tb.sv
@@ -647,6 +647,14 @@ module lsq_tb;
   bit          std_block = 0;
   bit          inject_enable = 1;
 
+  // Hold barrier of the error log run, and the first step at which a load
+  // may issue and a beat may commit
+  localparam int     HOLD  = 9;
+  localparam longint NEVER = 64'h0000_0100_0000_0000;
+  bit          held = 0;
+  longint      issue_at = 0;
+  longint      commit_at = 0;
+
   // Older flushes around a violation handshake
   localparam int BRANCH_SAME_CYCLE = 1;
   localparam int BRANCH_NEXT_CYCLE = 2;
@@ -728,6 +736,11 @@ module lsq_tb;
   int cov_age_empty_sq = 0;
   int cov_kept_report [4][2];
   int cov_kept_young = 0;
+  int cov_log_meet [2][2];
+  int cov_log_clear_one = 0;
+  int cov_log_clear_two = 0;
+  int cov_log_clear_before = 0;
+  int cov_log_reg_reset = 0;
 
   // ----------------------------------------------------------------------------
   // ECC events and register model
@@ -735,28 +748,25 @@ module lsq_tb;
 
   int          ecc_ce = 0;
   int          ecc_ue = 0;
-  bit          ecc_last_valid = 0;
-  int          ecc_last_entry = 0;
-  int          ecc_last_source = 0;
-  int          ecc_last_ue = 0;
-  int          ecc_last_half = -1;
-  int          ecc_last_bits [$];
   longint      ecc_last_cyc = -1000;
-  int          ecc_prev_entry = 0;
-  int          ecc_prev_source = 0;
-  int          ecc_prev_ue = 0;
-  int          ecc_prev_half = -1;
-  longint      ecc_prev_cyc = -1000;
+  longint      ecc_clear_cyc = -1000;
+  int          clears_written = 0;
   bit          counts_known = 1;
   int          ecc_ce_extra = 0;
   int          ecc_ue_extra = 0;
-  int          le_entry  [$];
-  int          le_source [$];
-  int          le_ue     [$];
-  int          le_half   [$];
-  longint      le_cyc    [$];
   int          syndrome_of [int];
 
+  // Events since the last clear, each with the first and last core cycle
+  // in which the log can have taken it
+  int          ev_entry  [$];
+  int          ev_source [$];
+  int          ev_ue     [$];
+  int          ev_half   [$];
+  logic [63:0] ev_flip   [$];
+  longint      ev_first  [$];
+  longint      ev_last   [$];
+  bit          ev_sure   [$];
+
   logic [1:0]  rm_irq_enable = 2'd0;
   logic [1:0]  rm_irq_status = 2'd0;
   logic [15:0] rm_threshold = 16'h0010;
@@ -779,53 +789,51 @@ module lsq_tb;
       rm_irq_status[1] = 1'b1;
   endtask
 
+  task automatic forget_events();
+    ev_entry.delete();
+    ev_source.delete();
+    ev_ue.delete();
+    ev_half.delete();
+    ev_flip.delete();
+    ev_first.delete();
+    ev_last.delete();
+    ev_sure.delete();
+  endtask
+
   // An uncertain event is one whose load was flushed in the cycle of its
-  // check. Such an event may or may not count
-  task automatic ecc_event(int entry, int source, logic [63:0] flip, bit uncertain);
+  // check, or one that may have come before the cycle of a count clear.
+  // Such an event may or may not count
+  task automatic ecc_event(int entry, int source, logic [63:0] flip, bit uncertain, longint first, longint last);
     int low;
     int high;
     if (flip == 64'd0)
       return;
+    if (last < ecc_clear_cyc) begin
+      if (first == last && last == ecc_clear_cyc - 1)
+        cov_log_clear_before++;
+      return;
+    end
+    if (first < ecc_clear_cyc)
+      uncertain = 1;
     low = half_class(flip[31:0]);
     high = half_class(flip[63:32]);
+    ev_entry.push_back(entry);
+    ev_source.push_back(source);
+    ev_ue.push_back(int'(low == 2 || high == 2));
+    ev_half.push_back(low != 0 && high != 0 ? -1 : int'(high != 0));
+    ev_flip.push_back(flip);
+    ev_first.push_back(first);
+    ev_last.push_back(last);
+    ev_sure.push_back(!uncertain);
+    ecc_last_cyc = cyc;
     if (uncertain) begin
       if (low == 2 || high == 2)
         ecc_ue_extra++;
       else
         ecc_ce_extra++;
-      le_entry.push_back(entry);
-      le_source.push_back(source);
-      le_ue.push_back(int'(low == 2 || high == 2));
-      le_half.push_back(low != 0 && high != 0 ? -1 : int'(high != 0));
-      le_cyc.push_back(cyc);
-      ecc_last_cyc = cyc;
       return;
     end
-    ecc_prev_entry = ecc_last_entry;
-    ecc_prev_source = ecc_last_source;
-    ecc_prev_ue = ecc_last_ue;
-    ecc_prev_half = ecc_last_half;
-    ecc_prev_cyc = ecc_last_cyc;
-    ecc_last_valid = 1;
-    le_entry.delete();
-    le_source.delete();
-    le_ue.delete();
-    le_half.delete();
-    le_cyc.delete();
-    ecc_last_entry = entry;
-    ecc_last_source = source;
-    ecc_last_ue = int'(low == 2 || high == 2);
-    ecc_last_cyc = cyc;
-    ecc_last_bits.delete();
-    if (low != 0 && high != 0)
-      ecc_last_half = -1;
-    else begin
-      ecc_last_half = int'(high != 0);
-      for (int i = 0; i < 32; i++)
-        if (flip[32 * ecc_last_half + i])
-          ecc_last_bits.push_back(i);
-    end
-    if (ecc_last_ue != 0)
+    if (low == 2 || high == 2)
       ecc_ue++;
     else
       ecc_ce++;
@@ -930,49 +938,113 @@ module lsq_tb;
       REG_INJECT_HIGH: rm_inject_high = strobe_merge(rm_inject_high, data, strobe);
       REG_COUNT_CLEAR: begin
         if (strobe[0] && data[0]) begin
-          ecc_ce = 0;
-          ecc_ue = 0;
-          ecc_ce_extra = 0;
-          ecc_ue_extra = 0;
-          le_entry.delete();
-          le_source.delete();
-          le_ue.delete();
-          le_half.delete();
-          le_cyc.delete();
-          ecc_last_valid = 0;
-          counts_known = 1;
+          clears_written++;
+          count_clear_model();
         end
       end
       default: ;
     endcase
   endtask
 
-  // LAST_ERROR against the last event, or the one before it when the two
-  // were found within a few cycles of each other
-  task automatic check_last_error(logic [31:0] value);
-    bit good;
-    good = last_error_matches(value, ecc_last_entry, ecc_last_source, ecc_last_ue, ecc_last_half);
-    if (!good && ecc_last_cyc - ecc_prev_cyc < 16)
-      good = last_error_matches(value, ecc_prev_entry, ecc_prev_source, ecc_prev_ue, ecc_prev_half);
-    foreach (le_entry[i])
-      if (!good && last_error_matches(value, le_entry[i], le_source[i], le_ue[i], le_half[i])) begin
-        good = 1;
-        return;
+  // The clear reaches the core two clk cycles after the write is taken. The
+  // counts restart from the events of that cycle, and an event that the log
+  // can have taken in that cycle or later is carried over as uncertain
+  task automatic count_clear_model();
+    int keep [$];
+    ecc_clear_cyc = cyc + 2;
+    foreach (ev_last[i])
+      if (ev_last[i] >= ecc_clear_cyc)
+        keep.push_back(i);
+    ecc_ce = 0;
+    ecc_ue = 0;
+    ecc_ce_extra = 0;
+    ecc_ue_extra = 0;
+    foreach (keep[k]) begin
+      ev_entry.push_back(ev_entry[keep[k]]);
+      ev_source.push_back(ev_source[keep[k]]);
+      ev_ue.push_back(ev_ue[keep[k]]);
+      ev_half.push_back(ev_half[keep[k]]);
+      ev_flip.push_back(ev_flip[keep[k]]);
+      ev_first.push_back(ev_first[keep[k]]);
+      ev_last.push_back(ev_last[keep[k]]);
+      ev_sure.push_back(0);
+      if (ev_ue[keep[k]] != 0)
+        ecc_ue_extra++;
+      else
+        ecc_ce_extra++;
+    end
+    repeat (ev_entry.size() - keep.size()) begin
+      ev_entry.delete(0);
+      ev_source.delete(0);
+      ev_ue.delete(0);
+      ev_half.delete(0);
+      ev_flip.delete(0);
+      ev_first.delete(0);
+      ev_last.delete(0);
+      ev_sure.delete(0);
+    end
+    counts_known = 1;
+  endtask
+
+  // Whether event i can be the one held, given the events known to have
+  // happened: an uncorrectable event rules out every corrected record, and
+  // a known event found earlier rules out a later one of its own class
+  function automatic bit may_hold(int i);
+    foreach (ev_sure[j])
+      if (ev_sure[j] && j != i) begin
+        if (ev_ue[j] != 0 && ev_ue[i] == 0)
+          return 0;
+        if (ev_ue[j] == ev_ue[i] && ev_last[j] < ev_first[i])
+          return 0;
       end
-    if (!ecc_last_valid && le_entry.size() > 0 && value == 32'd0)
+    return 1;
+  endfunction
+
+  // LAST_ERROR against the first error since the clear, or the first
+  // uncorrectable one. Bit 30 must be set once two errors are known, and
+  // clear while at most one can have happened
+  task automatic check_last_error(logic [31:0] value);
+    int known;
+    int first;
+    int matched;
+    int found;
+    known = 0;
+    first = -1;
+    matched = -1;
+    found = 0;
+    foreach (ev_sure[i]) begin
+      if (ev_sure[i])
+        known++;
+      if (first < 0 && ev_sure[i] && may_hold(i))
+        first = i;
+    end
+    if (value == 32'd0) begin
+      if (known > 0)
+        fail($sformatf("LAST_ERROR reads 0 after %0d errors", known));
       return;
-    if (!ecc_last_valid) begin
-      if (value != 32'd0)
-        fail($sformatf("LAST_ERROR reads %08h with no error logged", value));
+    end
+    if (ev_entry.size() == 0) begin
+      fail($sformatf("LAST_ERROR reads %08h with no error logged", value));
       return;
     end
-    if (!good)
-      fail($sformatf("LAST_ERROR reads %08h, expected entry %0d source %0d uncorrectable %0d half %0d",
-                     value, ecc_last_entry, ecc_last_source, ecc_last_ue, ecc_last_half));
-    if (value[31:23] != 9'h100 || value[15:11] != 5'd0 || value[7:6] != 2'd0)
+    if (value[31] != 1'b1 || value[29:23] != 7'd0 || value[15:11] != 5'd0 || value[7:6] != 2'd0)
       fail($sformatf("LAST_ERROR reads %08h with reserved bits set", value));
-    if (ecc_last_half >= 0 && value[5:0] == 6'(ecc_last_entry))
-      check_syndrome(value[22:16]);
+    if (value[30] != 1'b1 && known >= 2)
+      fail($sformatf("LAST_ERROR reads %08h, bit 30 clear after %0d errors", value, known));
+    if (value[30] != 1'b0 && ev_entry.size() < 2)
+      fail($sformatf("LAST_ERROR reads %08h, bit 30 set after one error", value));
+    foreach (ev_entry[i])
+      if (may_hold(i) && last_error_matches(value, ev_entry[i], ev_source[i], ev_ue[i], ev_half[i])) begin
+        found++;
+        matched = i;
+      end
+    if (found == 0) begin
+      if (first < 0)
+        first = 0;
+      fail($sformatf("LAST_ERROR reads %08h, expected entry %0d source %0d uncorrectable %0d half %0d",
+                     value, ev_entry[first], ev_source[first], ev_ue[first], ev_half[first]));
+    end else if (found == 1 && ev_half[matched] >= 0)
+      check_syndrome(value[22:16], ev_flip[matched], ev_half[matched]);
   endtask
 
   function automatic bit last_error_matches(logic [31:0] value, int entry, int source, int ue, int half);
@@ -985,22 +1057,26 @@ module lsq_tb;
 
   // The Hsiao matrix is the design's choice, so the syndrome is checked for
   // column weight and for linearity over the columns seen so far
-  task automatic check_syndrome(logic [6:0] syndrome);
+  task automatic check_syndrome(logic [6:0] syndrome, logic [63:0] flip, int half);
     int key;
-    if (ecc_last_bits.size() == 1) begin
-      key = ecc_last_bits[0];
+    int flip_bits [$];
+    for (int i = 0; i < 32; i++)
+      if (flip[32 * half + i])
+        flip_bits.push_back(i);
+    if (flip_bits.size() == 1) begin
+      key = flip_bits[0];
       if (weight7(syndrome) % 2 != 1 || weight7(syndrome) < 3)
         fail($sformatf("syndrome %02h of a single data bit error has weight %0d", syndrome, weight7(syndrome)));
       if (syndrome_of.exists(key) && syndrome_of[key] != int'(syndrome))
         fail($sformatf("syndrome %02h of data bit %0d differs from the %02h seen before", syndrome, key, syndrome_of[key]));
       syndrome_of[key] = int'(syndrome);
-    end else if (ecc_last_bits.size() == 2) begin
+    end else if (flip_bits.size() == 2) begin
       if (syndrome == 7'd0 || weight7(syndrome) % 2 != 0)
         fail($sformatf("syndrome %02h of a double error has odd weight", syndrome));
-      if (syndrome_of.exists(ecc_last_bits[0]) && syndrome_of.exists(ecc_last_bits[1]))
-        if (7'(syndrome_of[ecc_last_bits[0]] ^ syndrome_of[ecc_last_bits[1]]) != syndrome)
+      if (syndrome_of.exists(flip_bits[0]) && syndrome_of.exists(flip_bits[1]))
+        if (7'(syndrome_of[flip_bits[0]] ^ syndrome_of[flip_bits[1]]) != syndrome)
           fail($sformatf("syndrome %02h of bits %0d and %0d is not the sum of their columns", syndrome,
-                         ecc_last_bits[0], ecc_last_bits[1]));
+                         flip_bits[0], flip_bits[1]));
     end
   endtask
 
@@ -1521,11 +1597,11 @@ module lsq_tb;
     end
     // one read serves both pipes on one entry, and counts once
     if (needs_bank(r[0]) && needs_bank(r[1]) && ir_sentry[r[0]] == ir_sentry[r[1]])
-      ecc_event(ir_sentry[r[0]], 1, ir_flip[r[0]], doomed[0] && doomed[1]);
+      ecc_event(ir_sentry[r[0]], 1, ir_flip[r[0]], doomed[0] && doomed[1], cyc + 1, cyc + 1);
     else
       for (int n = 0; n < 2; n++)
         if (needs_bank(r[n]))
-          ecc_event(ir_sentry[r[n]], 1, ir_flip[r[n]], doomed[n]);
+          ecc_event(ir_sentry[r[n]], 1, ir_flip[r[n]], doomed[n], cyc + 1, cyc + 1);
   endtask
 
   // ----------------------------------------------------------------------------
@@ -1683,12 +1759,7 @@ module lsq_tb;
     ecc_ue = 0;
     ecc_ce_extra = 0;
     ecc_ue_extra = 0;
-    le_entry.delete();
-    le_source.delete();
-    le_ue.delete();
-    le_half.delete();
-    le_cyc.delete();
-    ecc_last_valid = 0;
+    forget_events();
     ecc_last_cyc = cyc;
     if (inj_state != 0)
       inj_state = 0;
@@ -1896,7 +1967,7 @@ module lsq_tb;
       fail($sformatf("store committed in cycle %0d offered on drn_ after %0d cycles", p_cmt_cyc[s], cyc - p_cmt_cyc[s]));
     if (drain_seen != s) begin
       drain_seen = s;
-      ecc_event(sq_entry(p_sqi[s]), 0, p_flip[s], 0);
+      ecc_event(sq_entry(p_sqi[s]), 0, p_flip[s], 0, p_cmt_cyc[s] + 4, cyc);
     end
   endtask
 
@@ -2012,7 +2083,8 @@ module lsq_tb;
     ld_pick[0] = -1;
     ld_pick[1] = -1;
     for (int p = retire_ptr; p < disp_ptr; p++)
-      if (prog_kind[p] == 0 && p_disp[p] && p_lst[p] == 0 && p_dcyc[p] < cyc && p_elig[p] <= cyc && wait_done(p))
+      if (prog_kind[p] == 0 && p_disp[p] && p_lst[p] == 0 && p_dcyc[p] < cyc && p_elig[p] <= cyc && cyc >= issue_at &&
+          wait_done(p))
         candidates.push_back(p);
     order[0] = 0;
     order[1] = 1;
@@ -2111,7 +2183,7 @@ module lsq_tb;
     cmt_loads = 2'd0;
     cmt_store = 1'b0;
     beat_end = retire_ptr;
-    if (!cmt_ready || commit_hold || !chance(knob_commit))
+    if (!cmt_ready || commit_hold || cyc < commit_at || !chance(knob_commit))
       return;
     loads = 0;
     stores = 0;
@@ -2258,6 +2330,11 @@ module lsq_tb;
           fill_time = -1;
           commit_hold = 1;
           barrier_state = 3;
+        end else if (code == HOLD) begin
+          if (core_quiet()) begin
+            held = 1;
+            barrier_state = 4;
+          end
         end else if (core_quiet()) begin
           barrier_time = cyc + (code == 2 ? 40 : 0);
           barrier_state = 1;
@@ -2275,6 +2352,11 @@ module lsq_tb;
       end
       2: if (ax_done >= barrier_ops)
         barrier_state = 3;
+      4: begin
+        last_progress = cyc;
+        if (!held)
+          barrier_state = 3;
+      end
       default: ;
     endcase
     if (barrier_state == 3) begin
@@ -2489,7 +2571,7 @@ module lsq_tb;
           // whether the bank read of a load flushed after its search is
           // still checked is left open, so its error may count
           if (cyc - ir_l0[r] >= 1 && cyc - ir_l0[r] <= 3 && needs_bank(r))
-            ecc_event(ir_sentry[r], 1, ir_flip[r], 1);
+            ecc_event(ir_sentry[r], 1, ir_flip[r], 1, ir_l0[r] + 5, ir_l0[r] + 5);
           if (i == 0 && cmp_valid[n] && !cmp_ready[n])
             cov_withdraw_cmp++;
           ir_killed[r] = 1;
@@ -3128,8 +3210,6 @@ module lsq_tb;
     foreach (all_regs[i])
       if (all_regs[i] != REG_LAST_ERROR)
         read_model(all_regs[i]);
-    scenario_done = 1;
-    stop_dispatch = 1;
   endtask
 
   // Reset of one domain or both at the minimum length, swept over the
@@ -3248,6 +3328,372 @@ module lsq_tb;
     scenario_done = 1;
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Error log cases
+  // ----------------------------------------------------------------------------
+
+  // Program built while the core waits at a hold barrier
+  function automatic void prog_add(int kind, logic [36:0] address, logic [63:0] data, logic [63:0] aux,
+                                   logic [63:0] timing);
+    prog_kind[instr_count] = kind;
+    prog_addr[instr_count] = address;
+    prog_mask[instr_count] = kind == 2 ? 8'h00 : 8'hFF;
+    prog_data[instr_count] = data;
+    prog_aux[instr_count] = aux;
+    prog_timing[instr_count] = timing;
+    prog_misses[instr_count] = 0;
+    prog_low[instr_count] = 0;
+    prog_branch[instr_count] = 0;
+    prog_sta_flush[instr_count] = 0;
+    prog_at_head[instr_count] = 0;
+    instr_count++;
+  endfunction
+
+  function automatic int prog_store(logic [63:0] flip);
+    prog_add(1, 37'h0A_0000_0000 + 37'(instr_count), {rnd(), rnd()}, flip, 64'h0101);
+    return instr_count - 1;
+  endfunction
+
+  // A load of a whole doubleword that an older store of the segment wrote
+  function automatic int prog_load(int store);
+    prog_add(0, prog_addr[store], prog_data[store], flip_uncorrectable(prog_aux[store]) ? 64'hFF : 64'h00, 64'd1);
+    return instr_count - 1;
+  endfunction
+
+  task automatic prog_hold();
+    prog_add(2, 37'd0, 64'd0, 64'(HOLD), 64'd0);
+  endtask
+
+  task automatic wait_held();
+    longint start;
+    start = cyc;
+    while (!held) begin
+      next_cycle();
+      if (cyc - start > 4000)
+        fail("error log case never reached its hold barrier");
+    end
+    wait_cycles(30);
+  endtask
+
+  // Runs the instructions added since the last hold up to a new one
+  task automatic run_segment();
+    prog_hold();
+    held = 0;
+    wait_held();
+  endtask
+
+  task automatic count_clear();
+    wait_ops(axi_write(REG_COUNT_CLEAR, 32'd1));
+    wait_cycles(4);
+  endtask
+
+  // Syndrome of a flip in one half, from the columns seen so far
+  function automatic bit known_syndrome(logic [63:0] flip, int half, output logic [6:0] syndrome);
+    syndrome = 7'd0;
+    for (int i = 0; i < 32; i++)
+      if (flip[32 * half + i]) begin
+        if (!syndrome_of.exists(i))
+          return 0;
+        syndrome ^= 7'(syndrome_of[i]);
+      end
+    return 1;
+  endfunction
+
+  task automatic make_record(int entry, int source, logic [63:0] flip, bit lost, output logic [31:0] value,
+                             output logic [31:0] care);
+    int half;
+    logic [6:0] syndrome;
+    half = flip[31:0] == 32'd0 ? 1 : 0;
+    value = 32'h8000_0000;
+    value[30] = lost;
+    value[10] = 1'(half);
+    value[9] = flip_uncorrectable(flip);
+    value[8] = 1'(source);
+    value[5:0] = 6'(entry);
+    care = 32'hFFFF_FFFF;
+    if (known_syndrome(flip, half, syndrome))
+      value[22:16] = syndrome;
+    else
+      care[22:16] = 7'd0;
+  endtask
+
+  task automatic record_of(int position, int source, bit lost, output logic [31:0] value, output logic [31:0] care);
+    make_record(sq_entry(p_sqi[position]), source, prog_aux[position], lost, value, care);
+  endtask
+
+  // The log replayed from the clear over the events taken since, every one
+  // of them known to the cycle
+  task automatic expected_log(output int ce, output int ue, output logic [31:0] value, output logic [31:0] care);
+    longint cycles [$];
+    int drain;
+    int load;
+    int pick;
+    bit held_before;
+    logic [31:0] taken;
+    logic [31:0] taken_care;
+    ce = 0;
+    ue = 0;
+    value = 32'd0;
+    care = 32'hFFFF_FFFF;
+    foreach (ev_sure[i]) begin
+      if (!ev_sure[i] || ev_first[i] != ev_last[i] || ev_half[i] < 0)
+        fail("error log case: an event whose cycle or half is not known");
+      if (cycles.size() == 0 || !(ev_first[i] inside {cycles}))
+        cycles.push_back(ev_first[i]);
+    end
+    cycles.sort();
+    foreach (cycles[k]) begin
+      drain = -1;
+      load = -1;
+      foreach (ev_first[i])
+        if (ev_first[i] == cycles[k]) begin
+          if (ev_source[i] == 0)
+            drain = i;
+          else
+            load = i;
+          if (ev_ue[i] != 0)
+            ue++;
+          else
+            ce++;
+        end
+      pick = drain < 0 || (load >= 0 && ev_ue[load] != 0 && ev_ue[drain] == 0) ? load : drain;
+      held_before = value[31];
+      if (!value[31] || (!value[9] && ev_ue[pick] != 0)) begin
+        make_record(ev_entry[pick], ev_source[pick], ev_flip[pick], value[30], taken, taken_care);
+        value = taken;
+        care = taken_care;
+      end
+      if (held_before || (drain >= 0 && load >= 0))
+        value[30] = 1'b1;
+    end
+  endtask
+
+  // Exact counts and record first, then the scoreboard's own reads
+  task automatic check_log(int ce, int ue, logic [31:0] value, logic [31:0] care, string what);
+    logic [31:0] data;
+    wait_ops(axi_read(REG_CE_COUNT, CHECK_NONE));
+    if (ax_last_rdata != 32'(ce))
+      fail($sformatf("%s: CE_COUNT reads %0d, expected %0d", what, ax_last_rdata, ce));
+    wait_ops(axi_read(REG_UE_COUNT, CHECK_NONE));
+    if (ax_last_rdata != 32'(ue))
+      fail($sformatf("%s: UE_COUNT reads %0d, expected %0d", what, ax_last_rdata, ue));
+    wait_ops(axi_read(REG_LAST_ERROR, CHECK_NONE));
+    data = ax_last_rdata;
+    if (((data ^ value) & care) != 32'd0 && care == 32'hFFFF_FFFF)
+      fail($sformatf("%s: LAST_ERROR reads %08h, expected %08h", what, data, value));
+    else if (((data ^ value) & care) != 32'd0)
+      fail($sformatf("%s: LAST_ERROR reads %08h, expected %08h with any syndrome", what, data, value));
+    read_model(REG_CE_COUNT);
+    read_model(REG_UE_COUNT);
+    wait_ops(axi_read(REG_LAST_ERROR, CHECK_LAST));
+    read_model(REG_IRQ_STATUS);
+    if (trace)
+      $display("%0d: %s: counts %0d %0d, LAST_ERROR %08h", cyc, what, ce, ue, data);
+  endtask
+
+  function automatic bit segment_ready(int first, int second, int load);
+    for (int p = first; p <= second; p++)
+      if (!p_sta[p] || !p_std[p] || cyc < p_sta_cyc[p] + 8 || cyc < p_std_cyc[p] + 8)
+        return 0;
+    return p_disp[load] && cyc > p_dcyc[load] && p_elig[load] <= cyc && inj_state == 0 && !ax_busy &&
+           ax_kind.size() == 0;
+  endfunction
+
+  // Two stores and a load of one of them. The load issues at step at and the
+  // first store commits at step at + 1 + offset, so the load's read is found
+  // in cycle at + 5 and the first drain read in cycle at + 5 + offset. With
+  // a clear, the write is taken at step at + 3 + clear_offset and the clear
+  // reaches the core in cycle at + 5 + clear_offset.
+  task automatic meet_segment(logic [63:0] first_flip, logic [63:0] second_flip, bit read_second, int offset,
+                              bit with_clear, int clear_offset, string what);
+    int first;
+    int second;
+    int load;
+    int ce;
+    int ue;
+    int drain;
+    int load_event;
+    longint at;
+    longint start;
+    longint earliest;
+    longint issued;
+    logic [31:0] value;
+    logic [31:0] care;
+    count_clear();
+    first = prog_store(first_flip);
+    second = prog_store(second_flip);
+    load = prog_load(read_second ? second : first);
+    issue_at = NEVER;
+    commit_at = NEVER;
+    prog_hold();
+    held = 0;
+    start = cyc;
+    while (!segment_ready(first, second, load)) begin
+      next_cycle();
+      if (cyc - start > 2000)
+        fail($sformatf("%s: stores never ready", what));
+    end
+
+    // the write is taken only in a cycle that starts with a reg_clk edge
+    if (with_clear)
+      while ((reg_clk == 1'b0) != ((3 + clear_offset) % 2 == 0))
+        next_cycle();
+    at = cyc;
+    issue_at = at;
+    commit_at = at + 1 + offset;
+    issued = -1;
+    while (!held) begin
+      if (with_clear && cyc == at + 3 + clear_offset)
+        void'(axi_write(REG_COUNT_CLEAR, 32'd1));
+      next_cycle();
+      if (issued < 0 && pi_l0[load] >= 0)
+        issued = pi_l0[load];
+      if (cyc - at > 2000)
+        fail($sformatf("%s: never reached its hold barrier", what));
+    end
+    wait_cycles(30);
+    issue_at = 0;
+    commit_at = 0;
+
+    // which meeting the cycles gave
+    if (issued != at || p_cmt_cyc[first] != at + 1 + offset)
+      fail($sformatf("%s: load issued at %0d and store committed at %0d, planned %0d and %0d", what, issued,
+                     p_cmt_cyc[first], at, at + 1 + offset));
+    drain = -1;
+    load_event = -1;
+    earliest = NEVER;
+    foreach (ev_first[i])
+      if (ev_first[i] < earliest)
+        earliest = ev_first[i];
+    foreach (ev_first[i])
+      if (ev_first[i] == at + 5 + offset && ev_source[i] == 0 && ev_entry[i] == sq_entry(p_sqi[first]))
+        drain = i;
+      else if (ev_first[i] == at + 5 && ev_source[i] == 1)
+        load_event = i;
+    if (earliest == at + 5 && drain >= 0 && load_event >= 0 && offset == 0)
+      cov_log_meet[ev_ue[drain]][ev_ue[load_event]]++;
+    if (with_clear) begin
+      if (drain >= 0 && load_event >= 0 && offset == 0 && ecc_clear_cyc == at + 5)
+        cov_log_clear_two++;
+      else if (drain >= 0 && load_event < 0 && ecc_clear_cyc == at + 5 + offset)
+        cov_log_clear_one++;
+    end
+    expected_log(ce, ue, value, care);
+    check_log(ce, ue, value, care, $sformatf("%s, offset %0d%s", what, offset,
+                                             with_clear ? $sformatf(", clear offset %0d", clear_offset) : ""));
+  endtask
+
+  task automatic reg_domain_reset();
+    reg_pin_target = 0;
+    next_cycle();
+    wait_cycles(7);
+    reg_pin_target = 1;
+    next_cycle();
+    wait_ops(axi_push(AX_BOTH, REG_INJECT_HIGH, 32'd0, 4'hF, REG_ID, CHECK_MODEL, 32'd0));
+    wait_cycles(40);
+  endtask
+
+  task automatic log_setup();
+    wait_ops(axi_write(REG_IRQ_ENABLE, 32'd3));
+    wait_ops(axi_write(REG_CE_THRESHOLD, 32'd2));
+  endtask
+
+  task automatic error_log_scenario();
+    int store [6];
+    logic [31:0] value;
+    logic [31:0] care;
+    logic [63:0] corrected_low;
+    logic [63:0] corrected_high;
+    logic [63:0] uncorrectable_low;
+    logic [63:0] uncorrectable_high;
+    logic [63:0] clean;
+    scenario_done = 0;
+    corrected_low = 64'h0000_0000_0000_0008;
+    corrected_high = 64'h0000_0001_0000_0000;
+    uncorrectable_low = 64'h0000_0000_2000_0008;
+    uncorrectable_high = 64'h2000_0001_0000_0000;
+    clean = 64'd0;
+    while (!held)
+      next_cycle();
+    log_setup();
+    count_clear();
+    check_log(0, 0, 32'd0, 32'hFFFF_FFFF, "cleared log");
+
+    // a single error, which also gives the syndrome column of bit 29
+    store[0] = prog_store(64'h0000_0000_2000_0000);
+    run_segment();
+    record_of(store[0], 0, 0, value, care);
+    check_log(1, 0, value, care, "single corrected error");
+
+    // an even number of clears leaves the clear toggle low
+    count_clear();
+    if (clears_written % 2 != 0)
+      count_clear();
+    check_log(0, 0, 32'd0, 32'hFFFF_FFFF, "record cleared");
+
+    // first error kept, replaced by an uncorrectable one, which is kept
+    store[0] = prog_store(corrected_low);
+    run_segment();
+    record_of(store[0], 0, 0, value, care);
+    check_log(1, 0, value, care, "first corrected error");
+    store[1] = prog_store(64'h0000_0000_2000_0000);
+    run_segment();
+    record_of(store[0], 0, 1, value, care);
+    check_log(2, 0, value, care, "first error kept over a second");
+    store[2] = prog_store(uncorrectable_low);
+    run_segment();
+    record_of(store[2], 0, 1, value, care);
+    check_log(2, 1, value, care, "uncorrectable error replacing a corrected record");
+    store[3] = prog_store(corrected_high);
+    store[4] = prog_store(uncorrectable_high);
+    run_segment();
+    record_of(store[2], 0, 1, value, care);
+    check_log(3, 2, value, care, "uncorrectable record kept");
+
+    // a register-domain reset alone leaves record and counts
+    reg_domain_reset();
+    log_setup();
+    check_log(3, 2, value, care, "record kept through a register-domain reset, clear toggle low");
+
+    // the clear empties the record and bit 30
+    count_clear();
+    check_log(0, 0, 32'd0, 32'hFFFF_FFFF, "record and bit 30 cleared");
+    store[5] = prog_store(corrected_high);
+    run_segment();
+    record_of(store[5], 0, 0, value, care);
+    check_log(1, 0, value, care, "first error after the clear, bit 30 low");
+
+    // drain and load reads found in one cycle, and one cycle apart
+    for (int offset = -1; offset <= 1; offset++) begin
+      meet_segment(corrected_low, clean, 0, offset, 0, 0, "drain and load of one corrected word");
+      meet_segment(corrected_low, uncorrectable_high, 1, offset, 0, 0, "corrected drain, uncorrectable load");
+      meet_segment(uncorrectable_low, corrected_high, 1, offset, 0, 0, "uncorrectable drain, corrected load");
+    end
+
+    // a count clear in the cycle before, of and after an error
+    for (int clear_offset = -1; clear_offset <= 1; clear_offset++) begin
+      meet_segment(corrected_low, clean, 1, 0, 1, clear_offset, "drain error meeting a clear");
+      meet_segment(uncorrectable_low, clean, 0, 0, 1, clear_offset, "drain and load errors meeting a clear");
+    end
+
+    // the same with the clear toggle high, which the reset returns to zero
+    count_clear();
+    if (clears_written % 2 == 0)
+      count_clear();
+    store[0] = prog_store(corrected_low);
+    store[1] = prog_store(uncorrectable_high);
+    run_segment();
+    record_of(store[1], 0, 1, value, care);
+    check_log(1, 1, value, care, "record before a register-domain reset");
+    reg_domain_reset();
+    log_setup();
+    check_log(1, 1, value, care, "record kept through a register-domain reset, clear toggle high");
+    cov_log_reg_reset++;
+
+    held = 0;
+    scenario_done = 1;
+  endtask
+
   // ----------------------------------------------------------------------------
   // Runs
   // ----------------------------------------------------------------------------
@@ -3312,7 +3758,7 @@ module lsq_tb;
         knob_early_replay = 20;
       end
       "ecc": ;
-      "axil": ;
+      "axil", "error_log", "registers": ;
       "reset_core", "reset_reg", "reset_both": begin
         knob_flush = 10;
         knob_issue = 85;
@@ -3350,6 +3796,8 @@ module lsq_tb;
 
     if (test_name == "random")
       load_case($sformatf("tests/cases/random_%0d.hex", seed));
+    else if (test_name == "error_log" || test_name == "registers")
+      prog_hold();
     else if (test_name != "axil")
       load_case($sformatf("tests/cases/%s.hex", test_name));
     $display("run %s seed %0d: %0d instructions", test_name, seed, instr_count);
@@ -3443,6 +3891,18 @@ module lsq_tb;
       "reset_core", "reset_reg", "reset_both": begin
         require(cov_reset == 16, "sixteen resets");
       end
+      "error_log", "registers": begin
+        $display("error log: %0d, %0d and %0d drain and load errors met in one cycle, %0d and %0d clears met by one and two errors, %0d errors in the cycle before a clear",
+                 cov_log_meet[0][0], cov_log_meet[0][1], cov_log_meet[1][0], cov_log_clear_one, cov_log_clear_two,
+                 cov_log_clear_before);
+        require(cov_log_meet[0][0] > 0, "drain and load corrected errors in one cycle");
+        require(cov_log_meet[0][1] > 0, "corrected drain and uncorrectable load errors in one cycle");
+        require(cov_log_meet[1][0] > 0, "uncorrectable drain and corrected load errors in one cycle");
+        require(cov_log_clear_one > 0, "an error in the cycle of a count clear");
+        require(cov_log_clear_two > 0, "two errors in the cycle of a count clear");
+        require(cov_log_clear_before > 0, "an error in the cycle before a count clear");
+        require(cov_log_reg_reset > 0, "register-domain reset with a record held");
+      end
       default: ;
     endcase
     $display("BENCH PASS");
@@ -3524,8 +3984,15 @@ module lsq_tb;
         wait_cycles(6);
         void'(axi_read(REG_ID, CHECK_MODEL));
         void'(axi_read(REG_CONFIG, CHECK_MODEL));
-        if (test_name == "axil")
+        if (test_name == "axil") begin
+          axil_scenario();
+          scenario_done = 1;
+          stop_dispatch = 1;
+        end else if (test_name == "registers") begin
           axil_scenario();
+          error_log_scenario();
+        end else if (test_name == "error_log")
+          error_log_scenario();
         else if (test_name == "reset_core")
           reset_scenario(1);
         else if (test_name == "reset_reg")
diff --git a/tb/run.sh b/tb/run.sh
index 4849e95..5437c50 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -21,7 +21,7 @@ RUNS=(
   "+test=flush"
   "+test=backpressure"
   "+test=ecc"
-  "+test=axil"
+  "+test=registers"
   "+test=reset_core"
   "+test=reset_reg"
   "+test=reset_both"

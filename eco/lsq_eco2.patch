diff --git a/rtl/lsq.sv b/rtl/lsq.sv
index 355e680..1d31a8f 100644
--- a/rtl/lsq.sv
+++ b/rtl/lsq.sv
@@ -738,7 +738,7 @@ module lsq #(
     .clk                 (clk),
     .rst_n               (core_rst_n),
     .reg_in_reset        (reg_in_reset),
-    .reg_entering_reset  (reg_reset_state),
+    .reg_reset           (~reg_domain_rst_n),
     .drain_event         (drain_ecc_event),
     .drain_uncorrectable (drain_ecc_uncorrectable),
     .drain_high_half     (drain_ecc_high_half),
@@ -769,6 +769,7 @@ module lsq #(
     .reg_clk           (reg_clk),
     .reg_rst_n         (reg_domain_rst_n),
     .core_in_reset     (core_in_reset),
+    .core_rst_n        (core_rst_n),
     .axil_awvalid      (axil_awvalid),
     .axil_awready      (axil_awready),
     .axil_awaddr       (axil_awaddr),
diff --git a/rtl/lsq_ecc_log.sv b/rtl/lsq_ecc_log.sv
index 1393c0b..c4fc25f 100644
--- a/rtl/lsq_ecc_log.sv
+++ b/rtl/lsq_ecc_log.sv
@@ -13,7 +13,7 @@ module lsq_ecc_log #(
   input  logic        clk,
   input  logic        rst_n,
   input  logic        reg_in_reset,
-  input  logic        reg_entering_reset,
+  input  logic        reg_reset,
 
   // Drain read events
   input  logic        drain_event,
@@ -48,7 +48,8 @@ module lsq_ecc_log #(
   localparam logic [31:0] RECORD_FIELDS = 32'hC07F_073F;
 
   // Every register here resets synchronously, because the outputs feed the
-  // register domain and must change only on a clk edge
+  // register domain and must change only on a clk edge. The request copies
+  // take the register domain's toggles instead of zero.
   logic        clear_seen;
   logic        clear_request;
   logic        drain_corrected;
@@ -72,17 +73,17 @@ module lsq_ecc_log #(
   // Requests from the register domain
   // ----------------------------------------------------------------------------
 
-  // A register-domain reset returns the clear toggle to zero one cycle before
-  // reg_in_reset rises, so the sender's own reset state masks that cycle
-  assign clear_request  = ~reg_in_reset & ~reg_entering_reset & (clear_toggle ^ clear_seen);
-  assign inject_pending = ~reg_in_reset & (inject_toggle ^ inject_ack_toggle);
+  // The register domain's synchronized reset masks both requests from the
+  // edge at which that domain enters reset, two clk edges before its toggles
+  // return to zero. The copies follow the toggles while either domain is in
+  // reset, so a request made before or during a reset is dropped and one
+  // made after it is kept. An injection armed as the core domain leaves
+  // reset waits a cycle for reg_in_reset to fall.
+  assign clear_request  = ~reg_reset & (clear_toggle ^ clear_seen);
+  assign inject_pending = ~reg_in_reset & ~reg_reset & (inject_toggle ^ inject_ack_toggle);
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      clear_seen <= 1'b0;
-    end else begin
-      clear_seen <= clear_toggle & ~reg_in_reset;
-    end
+    clear_seen <= clear_toggle;
   end
 
   // ----------------------------------------------------------------------------
@@ -170,10 +171,8 @@ module lsq_ecc_log #(
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      inject_ack_toggle <= 1'b0;
-    end else if (reg_in_reset) begin
-      inject_ack_toggle <= 1'b0;
+    if (!rst_n || reg_reset) begin
+      inject_ack_toggle <= inject_toggle;
     end else begin
       inject_ack_toggle <= inject_ack_toggle ^ inject_taken;
     end
diff --git a/rtl/lsq_regs.sv b/rtl/lsq_regs.sv
index 82cc757..8ec3ed3 100644
--- a/rtl/lsq_regs.sv
+++ b/rtl/lsq_regs.sv
@@ -13,6 +13,7 @@ module lsq_regs #(
   input  logic        reg_clk,
   input  logic        reg_rst_n,
   input  logic        core_in_reset,
+  input  logic        core_rst_n,
 
   // AXI4-Lite write
   input  logic        axil_awvalid,
@@ -107,6 +108,7 @@ module lsq_regs #(
   logic [15:0] ue_seen;
   logic [31:0] last_error_seen;
   logic        inject_pending;
+  logic        inject_seen;
   logic        write_enable_reg;
   logic        write_status_reg;
   logic        write_threshold_reg;
@@ -187,7 +189,7 @@ module lsq_regs #(
       UE_COUNT:     read_value = {16'd0, ue_seen};
       CE_THRESHOLD: read_value = {16'd0, ce_threshold};
       LAST_ERROR:   read_value = last_error_seen;
-      INJECT:       read_value = {31'd0, inject_pending};
+      INJECT:       read_value = {31'd0, inject_seen};
       INJECT_LOW:   read_value = inject_low;
       INJECT_HIGH:  read_value = inject_high;
       default:      read_value = 32'd0;
@@ -218,7 +220,12 @@ module lsq_regs #(
   assign ce_seen         = core_in_reset ? 16'd0 : ce_count;
   assign ue_seen         = core_in_reset ? 16'd0 : ue_count;
   assign last_error_seen = core_in_reset ? 32'd0 : last_error;
-  assign inject_pending  = inject_toggle ^ (inject_ack_toggle & ~core_in_reset);
+  assign inject_pending  = inject_toggle ^ inject_ack_toggle;
+
+  // A core-domain reset cancels a pending injection at its first clk edge, a
+  // cycle before the acknowledge follows the request, so INJECT also reads
+  // the core's synchronized reset
+  assign inject_seen = inject_pending & core_rst_n;
 
   // ----------------------------------------------------------------------------
   // Interrupt registers
@@ -262,9 +269,10 @@ module lsq_regs #(
   assign inject_arm  = write_fire & write_aligned & (write_index == INJECT) & write_strobe[0] & write_data[0];
   assign count_clear = write_fire & write_aligned & (write_index == COUNT_CLEAR) & write_strobe[0] & write_data[0];
 
-  // These feed the core domain, so their reset is synchronous. A core reset
-  // returns the toggles to zero together with the core's own copies.
-  assign request_reset = ~reg_rst_n | core_in_reset;
+  // These feed the core domain, so their reset is synchronous, from this
+  // domain's reset alone. The core domain drops a request made before or
+  // during its own reset by copying the toggle (lsq_ecc_log).
+  assign request_reset = ~reg_rst_n;
 
   always_ff @(posedge reg_clk) begin
     if (request_reset) begin
diff --git a/tb/lsq_tb.sv b/tb/lsq_tb.sv
index 4f1c245..cb195ba 100644
--- a/tb/lsq_tb.sv
+++ b/tb/lsq_tb.sv
@@ -1141,6 +1141,7 @@ module lsq_tb;
   logic [1:0]  ax_b_expect;
   logic [31:0] ax_last_rdata;
   longint      ax_write_taken_cyc = -1;
+  longint      ax_read_taken_cyc = -1;
   longint      rcyc = 0;
   int          reg_steps_since_release = 100;
   bit          saw_awready = 0;
@@ -1334,6 +1335,7 @@ module lsq_tb;
     // read data is the value before a write taken in the same cycle
     if (ar_hs) begin
       ax_ar_done = 1;
+      ax_read_taken_cyc = cyc;
       ax_r_due = rcyc + 1;
       ax_r_known = reg_expect(ax_cur_raddr, ax_r_expect, ax_r_expect_resp);
       if (ax_cur_check == CHECK_VALUE) begin
@@ -3694,6 +3696,301 @@ module lsq_tb;
     scenario_done = 1;
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Error injection across resets
+  // ----------------------------------------------------------------------------
+
+  // A miss is printed and counted and the run goes on, so that one run lists
+  // every case of every group that fails
+  int          inject_group = 0;
+  int          inject_misses = 0;
+  int          cov_arm_kept = 0;
+  int          cov_arm_dropped = 0;
+  int          cov_write_taken = 0;
+  int          cov_write_clean = 0;
+  logic [15:0] cov_reset_edges [2];
+
+  function automatic string signed_offset(string base, longint offset);
+    if (offset < 0)
+      return $sformatf("%s-%0d", base, -offset);
+    return $sformatf("%s+%0d", base, offset);
+  endfunction
+
+  function automatic string reg_name(logic [7:0] address);
+    case (address)
+      REG_INJECT:     return "INJECT";
+      REG_CE_COUNT:   return "CE_COUNT";
+      REG_UE_COUNT:   return "UE_COUNT";
+      REG_LAST_ERROR: return "LAST_ERROR";
+      default:        return $sformatf("register %02h", address);
+    endcase
+  endfunction
+
+  task automatic inject_expect(string what, logic [7:0] address, logic [31:0] seen, logic [31:0] expected,
+                               logic [31:0] care);
+    if (((seen ^ expected) & care) == 32'd0)
+      return;
+    inject_misses++;
+    if (care == 32'hFFFF_FFFF)
+      $display("BENCH FAIL cycle %0d (%0t): %s: %s reads %0h, expected %0h", cyc, $realtime, what, reg_name(address),
+               seen, expected);
+    else
+      $display("BENCH FAIL cycle %0d (%0t): %s: %s reads %0h, expected %0h in bits %08h", cyc, $realtime, what,
+               reg_name(address), seen, expected, care);
+  endtask
+
+  task automatic inject_read(logic [7:0] address, logic [31:0] expected, string what);
+    wait_ops(axi_read(address, CHECK_NONE));
+    inject_expect(what, address, ax_last_rdata, expected, 32'hFFFF_FFFF);
+  endtask
+
+  // The flip that the case expects at the store's data write, for the drain
+  // check and the error log model
+  task automatic inject_mark(int store, logic [63:0] flip);
+    p_flip[store] = flip;
+    foreach (sd_pos[i])
+      if (sd_pos[i] == store)
+        sd_flip[i] = flip;
+    if (flip != 64'd0)
+      rm_inject_pending = 0;
+  endtask
+
+  task automatic inject_store_segment(int store, logic [63:0] flip, string what);
+    longint start;
+    prog_hold();
+    held = 0;
+    start = cyc;
+    while (!(p_disp[store] && p_std[store])) begin
+      next_cycle();
+      if (cyc - start > 2000)
+        fail($sformatf("%s: store data never issued", what));
+    end
+    inject_mark(store, flip);
+    wait_held();
+  endtask
+
+  // Counts and record after the drain of one store
+  task automatic inject_log_check(int store, logic [63:0] flip, string what);
+    logic [31:0] value;
+    logic [31:0] care;
+    value = 32'd0;
+    care = 32'hFFFF_FFFF;
+    if (flip != 64'd0)
+      make_record(sq_entry(p_sqi[store]), 0, flip, 0, value, care);
+    inject_read(REG_CE_COUNT, flip != 64'd0 && !flip_uncorrectable(flip) ? 32'd1 : 32'd0, what);
+    inject_read(REG_UE_COUNT, flip_uncorrectable(flip) ? 32'd1 : 32'd0, what);
+    wait_ops(axi_read(REG_LAST_ERROR, CHECK_NONE));
+    inject_expect(what, REG_LAST_ERROR, ax_last_rdata, value, care);
+  endtask
+
+  // Arm at reg_clk edge r + offset around the end of a core-domain reset.
+  // The pin falls in step r - 8 and rises in step r, so the core domain runs
+  // from edge r + 2. An arm taken in step s is performed at edge s + 2, the
+  // edge at which axil_bvalid rises.
+  task automatic inject_core_release_case(int offset);
+    longint r;
+    longint arm_step;
+    int op;
+    int store;
+    bit kept;
+    logic [63:0] flip;
+    string what;
+    kept = offset >= 2;
+    flip = kept ? 64'h0000_0000_0000_0080 : 64'd0;
+    what = $sformatf("arm at reg_clk edge %s, core domain out of reset from edge r+2", signed_offset("r", offset));
+    wait_ops(axi_write(REG_INJECT_LOW, 32'h0000_0080));
+    wait_ops(axi_write(REG_INJECT_HIGH, 32'd0));
+    inject_read(REG_INJECT, 32'd0, {what, ", before the reset"});
+
+    r = cyc + 16 + cyc % 2;
+    arm_step = r + offset - 2;
+    op = -1;
+    ax_write_taken_cyc = -1;
+    while (cyc <= r || cyc <= arm_step) begin
+      if (cyc == r - 8)
+        core_pin_target = 0;
+      if (cyc == r)
+        core_pin_target = 1;
+      if (cyc == arm_step)
+        op = axi_write(REG_INJECT, 32'd1);
+      next_cycle();
+    end
+    wait_ops(op);
+    if (ax_write_taken_cyc != arm_step)
+      fail($sformatf("%s: INJECT write taken in step %0d, planned %0d", what, ax_write_taken_cyc, arm_step));
+    rm_inject_pending = kept;
+
+    // first read after the arm, and one once the core domain has settled
+    if (arm_step + 2 >= r - 6)
+      inject_read(REG_INJECT, 32'(kept), {what, ", first read after the arm"});
+    while (cyc < r + 24)
+      next_cycle();
+    inject_read(REG_INJECT, 32'(kept), {what, ", read before the store"});
+
+    store = prog_store(64'd0);
+    inject_store_segment(store, flip, what);
+    inject_log_check(store, flip, {what, ", after the drain"});
+    inject_read(REG_INJECT, 32'd0, {what, ", after the drain"});
+    if (kept)
+      cov_arm_kept++;
+    else
+      cov_arm_dropped++;
+  endtask
+
+  // INJECT read during a core-domain reset after one or two injections
+  // consumed since the reset before. Reads follow each other every four clk
+  // cycles, and phase moves the pin's fall against them, so that four phases
+  // take a read address at every edge of the reset.
+  task automatic inject_core_reset_read_case(int injections, int phase);
+    int done;
+    int op;
+    longint fall;
+    longint entry;
+    longint offset;
+    string what;
+    what = $sformatf("core-domain reset after %0d injection(s) consumed since the last one, phase %0d", injections,
+                     phase);
+    done = inj_done_count;
+    for (int i = 0; i < injections; i++)
+      void'(prog_store(64'h0000_0000_0000_0003));
+    run_segment();
+    if (inj_done_count != done + injections)
+      fail($sformatf("%s: %0d injections consumed, planned %0d", what, inj_done_count - done, injections));
+    inject_read(REG_INJECT, 32'd0, {what, ", after the drain"});
+    count_clear();
+
+    while (cyc % 2 != 0)
+      next_cycle();
+    fall = cyc + 8 + phase;
+    entry = fall + 2;
+    op = -1;
+    while (cyc < fall + 26 || op >= 0) begin
+      if (op >= 0 && ax_done >= op) begin
+        offset = ax_read_taken_cyc + 2 - entry;
+        if (offset >= 0 && offset < 8)
+          cov_reset_edges[injections % 2][offset] = 1'b1;
+        inject_expect({what, ", read address taken at edge ", signed_offset("e", offset),
+                       " (e: the core domain enters reset, leaves it at e+8)"}, REG_INJECT, ax_last_rdata, 32'd0,
+                      32'hFFFF_FFFF);
+        op = -1;
+      end
+      if (op < 0 && cyc < fall + 26)
+        op = axi_read(REG_INJECT, CHECK_NONE);
+      if (cyc == fall)
+        core_pin_target = 0;
+      if (cyc == fall + 8)
+        core_pin_target = 1;
+      next_cycle();
+    end
+    wait_cycles(20);
+  endtask
+
+  // Store data written in each clk cycle around the start of a register-
+  // domain reset, with an injection pending. The pin falls in step x and
+  // rises in step x + 8, so the domain is in reset from edge x + 4 to edge
+  // x + 12. The data is handshaken in step x + lead and encoded (D1) in
+  // cycle x + lead + 1.
+  task automatic inject_reg_reset_case(int lead);
+    longint x;
+    longint start;
+    int store;
+    bit marked;
+    logic [63:0] flip;
+    string what;
+    flip = lead + 1 < 4 ? 64'h0000_0000_0000_0200 : 64'd0;
+    what = $sformatf("store data D1 in cycle %s, register domain in reset from edge x+4",
+                     signed_offset("x", lead + 1));
+    count_clear();
+    wait_ops(axi_write(REG_INJECT_LOW, 32'h0000_0200));
+    wait_ops(axi_write(REG_INJECT_HIGH, 32'd0));
+    wait_ops(axi_write(REG_INJECT, 32'd1));
+    wait_cycles(12);
+    inject_read(REG_INJECT, 32'd1, {what, ", armed before the reset"});
+
+    // address issued, data held back
+    store = prog_store(64'd0);
+    std_block = 1;
+    prog_hold();
+    held = 0;
+    start = cyc;
+    while (!(p_disp[store] && p_sta[store] && cyc > p_sta_cyc[store] + 4)) begin
+      next_cycle();
+      if (cyc - start > 2000)
+        fail($sformatf("%s: store address never issued", what));
+    end
+
+    x = cyc + 4 + cyc % 2;
+    p_std_at[store] = x + lead;
+    std_block = 0;
+    marked = 0;
+    while (cyc <= x + 8) begin
+      if (cyc == x)
+        reg_pin_target = 0;
+      if (cyc == x + 8)
+        reg_pin_target = 1;
+      next_cycle();
+      if (!marked && p_std[store]) begin
+        inject_mark(store, flip);
+        marked = 1;
+      end
+    end
+    if (!p_std[store] || p_std_cyc[store] != x + lead)
+      fail($sformatf("%s: std_ handshake in step %0d, planned %0d", what, p_std[store] ? p_std_cyc[store] : -1,
+                     x + lead));
+    wait_held();
+    inject_log_check(store, flip, {what, ", after the drain"});
+    inject_read(REG_INJECT, 32'd0, {what, ", after the reset"});
+
+    // the reset cancelled whatever was pending, so the next store is clean
+    count_clear();
+    wait_ops(axi_write(REG_INJECT_LOW, 32'h0000_0200));
+    store = prog_store(64'd0);
+    inject_store_segment(store, 64'd0, {what, ", next store"});
+    inject_log_check(store, 64'd0, {what, ", next store after the reset"});
+    if (flip != 64'd0)
+      cov_write_taken++;
+    else
+      cov_write_clean++;
+  endtask
+
+  task automatic inject_reset_scenario();
+    scenario_done = 0;
+    cov_reset_edges[0] = '0;
+    cov_reset_edges[1] = '0;
+    while (!held)
+      next_cycle();
+    wait_cycles(10);
+
+    if (inject_group == 0 || inject_group == 1)
+      for (int offset = -8; offset <= 8; offset += 2)
+        inject_core_release_case(offset);
+
+    // A core reset first, so that each case counts every injection since
+    // the last one. The order alternates, so that either parity of all
+    // injections since the register-domain reset also meets both phases.
+    if (inject_group == 0 || inject_group == 2) begin
+      core_pin_target = 0;
+      wait_cycles(8);
+      core_pin_target = 1;
+      wait_cycles(20);
+      for (int phase = 0; phase < 4; phase++) begin
+        inject_core_reset_read_case(phase % 2 == 0 ? 1 : 2, phase);
+        inject_core_reset_read_case(phase % 2 == 0 ? 2 : 1, phase);
+      end
+    end
+
+    if (inject_group == 0 || inject_group == 3)
+      for (int lead = -2; lead <= 6; lead++)
+        inject_reg_reset_case(lead);
+
+    $display("injection cases: %0d arms at or after and %0d before a core-domain release, INJECT read at reset edges %02h after odd and %02h after even counts, %0d store data writes before and %0d in a register-domain reset",
+             cov_arm_kept, cov_arm_dropped, cov_reset_edges[1], cov_reset_edges[0], cov_write_taken, cov_write_clean);
+    if (inject_misses > 0)
+      fail($sformatf("%0d injection checks failed", inject_misses));
+    held = 0;
+    scenario_done = 1;
+  endtask
+
   // ----------------------------------------------------------------------------
   // Runs
   // ----------------------------------------------------------------------------
@@ -3759,6 +4056,7 @@ module lsq_tb;
       end
       "ecc": ;
       "axil", "error_log", "registers": ;
+      "inject_reset": void'($value$plusargs("group=%d", inject_group));
       "reset_core", "reset_reg", "reset_both": begin
         knob_flush = 10;
         knob_issue = 85;
@@ -3796,7 +4094,7 @@ module lsq_tb;
 
     if (test_name == "random")
       load_case($sformatf("tests/cases/random_%0d.hex", seed));
-    else if (test_name == "error_log" || test_name == "registers")
+    else if (test_name == "error_log" || test_name == "registers" || test_name == "inject_reset")
       prog_hold();
     else if (test_name != "axil")
       load_case($sformatf("tests/cases/%s.hex", test_name));
@@ -3891,6 +4189,19 @@ module lsq_tb;
       "reset_core", "reset_reg", "reset_both": begin
         require(cov_reset == 16, "sixteen resets");
       end
+      default: ;
+    endcase
+    if (test_name == "inject_reset" || test_name == "registers") begin
+      if (inject_group == 0 || inject_group == 1)
+        require(cov_arm_kept == 4 && cov_arm_dropped == 5, "arms in each reg_clk cycle around a core-domain release");
+      if (inject_group == 0 || inject_group == 2)
+        require(cov_reset_edges[0] == 16'h00FF && cov_reset_edges[1] == 16'h00FF,
+                "INJECT read at each edge of a core-domain reset after odd and even injection counts");
+      if (inject_group == 0 || inject_group == 3)
+        require(cov_write_taken == 5 && cov_write_clean == 4,
+                "store data in each cycle around the start of a register-domain reset");
+    end
+    case (test_name)
       "error_log", "registers": begin
         $display("error log: %0d, %0d and %0d drain and load errors met in one cycle, %0d and %0d clears met by one and two errors, %0d errors in the cycle before a clear",
                  cov_log_meet[0][0], cov_log_meet[0][1], cov_log_meet[1][0], cov_log_clear_one, cov_log_clear_two,
@@ -3991,6 +4302,8 @@ module lsq_tb;
         end else if (test_name == "registers") begin
           axil_scenario();
           error_log_scenario();
+          prog_hold();
+          inject_reset_scenario();
         end else if (test_name == "error_log")
           error_log_scenario();
         else if (test_name == "reset_core")
@@ -3999,6 +4312,8 @@ module lsq_tb;
           reset_scenario(2);
         else if (test_name == "reset_both")
           reset_scenario(3);
+        else if (test_name == "inject_reset")
+          inject_reset_scenario();
       end
     join_none
   end

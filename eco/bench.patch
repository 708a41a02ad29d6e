--- a/tb/bih_ref.sv
+++ b/tb/bih_ref.sv
@@ -14,7 +14,8 @@
   localparam int ERR_BISNP_OVER = 6;
   localparam int ERR_NDR_OPCODE = 7;
 
-  localparam bit [31:0] ID_VALUE = 32'hB1C0_0100;
+  localparam bit [31:0] ID_VALUE = 32'hB1C0_0101;
+  localparam int QUIET_CYCLES = 1024;
 
   // tracker entries: 256 sets of 4 ways, then the write spare
   localparam int SPARE   = 1024;
@@ -208,7 +209,7 @@
     int     reset_span = 2;
     longint release_edge = 0;
     bit     in_reset = 1'b0;
-    longint quiet_edge = 512;
+    longint quiet_edge = QUIET_CYCLES + 1;
     longint last_event = 0;
 
     // counters for the figures
@@ -297,7 +298,12 @@
       now = t;
       release_edge = t;
       in_reset = 0;
-      quiet_edge = t + 512;
+      // The logic leaves reset at the second edge after the pin, so the
+      // quiet time is cycles t + 1 to t + QUIET_CYCLES, and quiet_edge
+      // names the first cycle after it. A response sampled at an edge is
+      // handled in the cycle that edge starts, and a snoop driven from an
+      // edge was issued in the cycle before.
+      quiet_edge = t + 1 + QUIET_CYCLES;
       reserve_time.delete();
       reserve_value.delete();
       reserve_time.push_back(t);
@@ -317,6 +323,16 @@
       return t < quiet_edge;
     endfunction
 
+    // STATUS[24] as a read shows it, given the first clk_core edge after
+    // the second clk_reg edge that samples reg_req. The register port's
+    // core reset rule puts the access one or two cycles after that edge, as
+    // the synchronizer leaves it, so the answer is -1 where the two differ.
+    function int quiet_read(longint accept);
+      bit early = in_quiet(accept + 1);
+      bit late = in_quiet(accept + 2);
+      return (early == late) ? int'(early) : -1;
+    endfunction
+
     // errors
 
     function void raise(longint t, int bit_no, bit [15:0] value);
@@ -829,7 +845,7 @@
       out_common(t, "snoop");
       check(ready_before, "snoop sent without snp_req_ready in the cycle before");
       check(data[79:71] == 0, $sformatf("snoop reserved bits %h", data[79:71]));
-      check(!in_quiet(t), "snoop issued during the quiet time");
+      check(!in_quiet(t - 1), "snoop issued during the quiet time");
       s = by_index[id];
       if (open_hit(s, addr)) begin
         check(s.acked >= 0 && t > s.acked, $sformatf("snoop of entry %0d before its BIConflictAck", id));
--- a/tb/bih_tb.sv
+++ b/tb/bih_tb.sv
@@ -345,6 +345,7 @@
   int         stale_sent = 0;
   int         dirty_pct = 0;
   int         writeback_wait = -1;
+  longint     last_rsp_edge = -1;
 
   localparam int NO_WRITEBACK = -1;
   localparam int WRITEBACK_DUE = -2;
@@ -652,6 +653,7 @@
       snp_rsp_data[9] = r.writeback >= 0 && !sent_host.exists(r.writeback);
       if (r.stale)
         stale_sent++;
+      last_rsp_edge = te;
       model.rsp_in(te, snp_rsp_data);
     end
 
@@ -697,8 +699,12 @@
   bit     reg_ack_seen = 1'b0;
   bit     reg_req_seen = 1'b0;
   longint reg_reset_edges = 0;
+  real    reg_fall_last = 0.0;
+  real    reg_fall_period = 10.0;
 
   always @(negedge clk_reg) begin
+    reg_fall_period = $realtime - reg_fall_last;
+    reg_fall_last = $realtime;
     if (!rst_reg_n) begin
       reg_reset_edges++;
       if (reg_reset_edges > 3) begin
@@ -2303,6 +2309,57 @@
                           write ? "NDR" : "DRS", cmp_at, ack_at, snoop[55], snoop[58:56], snoop[70:59]));
   endtask
 
+  // Every snoop entry holds a conflict on way 0 of its own set, waiting
+  // for its ack. A completion in one set orders only that set's conflict.
+  task automatic case_other_sets(bit write, int near);
+    bit [7:0]  base = 8'($urandom);
+    bit [11:0] near_id = 12'($urandom);
+    int        hosts[$];
+    int        snoops[$];
+    bit [79:0] snoop;
+    ack_auto = 1'b0;
+    cmp_mode = CMP_HOLD;
+    for (int i = 0; i < snoop_entries; i++)
+      if (i == near)
+        hosts.push_back(queue_host(line_at(base + 8'(i), {6'h34, 32'($urandom)}), write ? write_op() : read_op(), near_id));
+      else
+        hosts.push_back(queue_host(line_at(base + 8'(i), {6'h34, 32'($urandom)}), read_op()));
+    foreach (hosts[i])
+      wait_forwarded(hosts[i]);
+    foreach (hosts[i])
+      if (host_of(hosts[i]).entry % 4 != 0)
+        stop("request of the other-set case not in way 0");
+    step(4);
+    foreach (hosts[i])
+      snoops.push_back(queue_bisnp(host_of(hosts[i]).addr, 2'd2));
+    foreach (snoops[i]) begin
+      wait_decided(snoops[i]);
+      model.check(bisnp_of(snoops[i]).hit, "BISnp to a line in flight did not collide");
+    end
+    conflicts_seen.delete();
+    complete_host(hosts[near], now() + 2);
+    step(10);
+    foreach (snoops[i])
+      schedule_ack(bisnp_of(snoops[i]).index, now() + 2 + i);
+    foreach (snoops[i])
+      wait_answered(snoops[i]);
+    foreach (snoops[i]) begin
+      snoop = snoop_data[bisnp_of(snoops[i]).index];
+      if (i == near)
+        model.check(snoop[55] && snoop[58:56] == 3'd1 && snoop[70:59] == near_id,
+                    $sformatf("%s completion before the ack: snoop after %0d count %0d req_id %h",
+                              write ? "NDR" : "DRS", snoop[55], snoop[58:56], snoop[70:59]));
+      else
+        model.check(snoop[58:55] == 0 && snoop[70:59] == 0,
+                    $sformatf("%s completion in set %h ordered the conflict of entry %0d in set %h", write ? "NDR" : "DRS",
+                              base + 8'(near), bisnp_of(snoops[i]).index, base + 8'(i)));
+    end
+    foreach (hosts[i])
+      if (i != near)
+        complete_host(hosts[i], now() + 2 + i);
+    drain();
+  endtask
+
   task automatic run_conflicts();
     ack_auto = 1'b0;
     cmp_mode = CMP_HOLD;
@@ -2600,6 +2657,12 @@
 
     measure_entries(stream_line(2'b11, 0));
     drain();
+
+    // a completion orders only the conflict of its own set, with every
+    // snoop entry open
+    case_other_sets(1'b1, 0);
+    case_other_sets(1'b1, snoop_entries - 1);
+    case_other_sets(1'b0, 0);
     ack_auto = 1'b0;
     cmp_mode = CMP_HOLD;
     entry_sweep();
@@ -3684,6 +3747,238 @@
   endtask
 
   // ------------------------------------------------------------------
+  // quiet time after a core reset: both of its ends at the snoop ports and
+  // in STATUS, and a core reset in the middle of it
+
+  // the first clk_core edge after the second clk_reg edge that samples a
+  // reg_req raised at the falling clk_reg edge fall
+  function automatic longint accept_edge(real fall);
+    real second = fall + 1.5 * reg_fall_period;
+    return longint'($floor(second / core_period + 0.5)) + 1;
+  endfunction
+
+  // the first falling clk_reg edge, a period ahead at least, whose read
+  // has its accept edge at or after target
+  function automatic real fall_for(longint target);
+    real fall = reg_fall_last + reg_fall_period;
+    while (fall < $realtime + reg_fall_period || accept_edge(fall) < target)
+      fall += reg_fall_period;
+    return fall;
+  endfunction
+
+  // a release edge, no earlier than earliest, for which the read started at
+  // fall has its accept edge offset cycles from the end of the quiet time
+  function automatic longint release_for(longint offset, longint earliest, output real fall);
+    fall = fall_for(earliest + 1 + QUIET_CYCLES + offset);
+    return accept_edge(fall) - offset - 1 - QUIET_CYCLES;
+  endfunction
+
+  task automatic release_at(longint target);
+    while (now() < target - 2)
+      step();
+    core_reset_release();
+    if (model.release_edge != target)
+      stop($sformatf("core reset released at edge %0d, planned for %0d", model.release_edge, target));
+  endtask
+
+  // the edge that first drives snp_rsp_ready high after the release
+  task automatic ready_after_release(output longint rise);
+    while (now() <= model.release_edge || !snp_rsp_ready) begin
+      step();
+      if (now() > model.release_edge + 20)
+        stop("snp_rsp_ready still low after the core reset");
+    end
+    rise = now();
+    model.check(rise == model.release_edge + 2, $sformatf("snp_rsp_ready rose %0d edges after the reset pin", rise - model.release_edge));
+  endtask
+
+  // a register read whose reg_req rises at the falling clk_reg edge fall
+  task automatic read_from(bit [15:0] addr, real fall, output bit [31:0] data, output longint accept);
+    bit  done;
+    real rise = -1.0;
+    if ($realtime >= fall)
+      stop($sformatf("register read planned for %0.3f ns at %0.3f ns", fall, $realtime));
+    while ($realtime < fall - 0.5 * reg_fall_period)
+      step();
+    fork
+      reg_access(1'b0, addr, 32'd0, data, done);
+      begin
+        @(posedge reg_req);
+        rise = $realtime;
+      end
+    join
+    if (rise < fall - 0.01 || rise > fall + 0.01)
+      stop($sformatf("register read started at %0.3f ns, planned for %0.3f ns", rise, fall));
+    model.check(done, $sformatf("register read of %h not done", addr));
+    accept = accept_edge(rise);
+  endtask
+
+  task automatic check_quiet_read(bit [31:0] data, longint accept, string when);
+    int expect_quiet = model.quiet_read(accept);
+    if (model.verbose)
+      $display("STATUS %h %s, accept edge %0d from the end of the quiet time", data, when, accept - model.quiet_edge);
+    if (expect_quiet < 0)
+      stop($sformatf("STATUS read %s planned where the quiet time is unresolved", when));
+    model.check(data[24] == expect_quiet[0], $sformatf("STATUS %h %s, accept edge %0d from the end of the quiet time",
+                                                       data, when, accept - model.quiet_edge));
+  endtask
+
+  // responses to idle snoop entries, one a cycle, sampled from edge due.
+  // Each waits for the one before, so the last one on time puts them all
+  // on time.
+  task automatic respond_at(longint due, bit [6:0] index, int count = 1);
+    if (due <= now() + 1)
+      stop($sformatf("response planned for edge %0d at edge %0d", due, now()));
+    for (int i = 0; i < count; i++) begin
+      bit [23:0] data = '0;
+      data[6:0] = index + 7'(i);
+      push_rsp(due + i, data, 1'b1);
+    end
+    while (now() < due + count - 1)
+      step();
+    if (last_rsp_edge != due + count - 1)
+      stop($sformatf("response planned for edge %0d went at %0d", due + count - 1, last_rsp_edge));
+  endtask
+
+  task automatic run_quiet_time();
+    bit [31:0] data;
+    longint    accept;
+    longint    rise;
+    longint    quiet_end;
+    longint    restart;
+    longint    first;
+    real       fall;
+    real       fall_early;
+    int        quiet_cycles;
+    int        hid;
+    int        hit;
+    int        miss;
+
+    // power-on quiet time, with a collision and a miss waiting for its end
+    ready_after_release(rise);
+    quiet_end = model.quiet_edge;
+    cmp_mode = CMP_HOLD;
+    hid = queue_host(line_at(8'h51, {6'h31, 32'd1}), read_op());
+    miss = queue_bisnp(line_at(8'h52, {6'h31, 32'd2}), 2'd2);
+    wait_forwarded(hid);
+    hit = queue_bisnp(host_of(hid).addr, 2'd1);
+    wait_decided(hit);
+    model.check(bisnp_of(hit).hit, "BISnp to a line in flight did not collide in the quiet time");
+
+    // ID
+    reg_read(16'h0000, data);
+    model.check(data == ID_VALUE, $sformatf("ID %h", data));
+    $display("FIGURE block_id %0d", data);
+
+    // DROP_COUNT holds a response sampled at the read's accept edge and not
+    // one two cycles later, the resolution that the STATUS reads rely on
+    fall = fall_for(now());
+    fork
+      read_from(16'h0014, fall, data, accept);
+      begin
+        respond_at(accept_edge(fall), 7'd120);
+        respond_at(accept_edge(fall) + 2, 7'd121);
+      end
+    join
+    model.check(data == 32'(model.drop_count - 1), $sformatf("DROP_COUNT %0d around two responses, %0d dropped", data, model.drop_count));
+
+    // last quiet cycle and the first one after it
+    respond_at(quiet_end - 1, 7'd122, 2);
+    wait_snooped(hit);
+    wait_snooped(miss);
+    first = bisnp_of(hit).snooped;
+    if (bisnp_of(miss).snooped < first)
+      first = bisnp_of(miss).snooped;
+    model.check(first == quiet_end + 1, $sformatf("first snoop driven %0d edges after the quiet time", first - quiet_end));
+    model.check(host_of(hid).forwarded < quiet_end && bisnp_of(hit).decided < quiet_end,
+                "host request or BIConflict held in the quiet time");
+    model.check(model.drop_count == 3, $sformatf("%0d responses dropped, 3 sent in the quiet time", model.drop_count));
+    reg_check(16'h0014, 32'(model.drop_count));
+    expect_errors(8'h08, {1'b1, 12'd0, 3'd3, 16'd123});
+    clear_errors(8'h08);
+
+    // Quiet time at the ports, from the cycle that first drives
+    // snp_rsp_ready after the release (the first cycle out of reset) to the
+    // one that drives the first snoop, which the miss has waited for.
+    quiet_cycles = int'(first - rise);
+    model.check(quiet_cycles == QUIET_CYCLES, $sformatf("quiet time of %0d cycles", quiet_cycles));
+    $display("FIGURE quiet_cycles %0d", quiet_cycles);
+    drain();
+
+    // core reset in the middle of the quiet time
+    core_reset_assert();
+    step(8);
+    core_reset_release();
+    ready_after_release(rise);
+    miss = queue_bisnp(line_at(8'h53, {6'h31, 32'd3}), 2'd0);
+    respond_at(model.release_edge + 100, 7'd124);
+    reg_check(16'h0014, 32'd1);
+    while (now() < model.release_edge + QUIET_CYCLES / 2)
+      step();
+    quiet_end = model.quiet_edge;
+    core_reset_assert();
+    step(8);
+    restart = release_for(-3, now() + 2, fall);
+    release_at(restart);
+    ready_after_release(rise);
+    miss = queue_bisnp(line_at(8'h54, {6'h31, 32'd4}), 2'd0);
+
+    // the old end passes in the new quiet time
+    fork
+      respond_at(quiet_end - 1, 7'd124, 3);
+      begin
+        read_from(16'h0008, fall_for(quiet_end - 1), data, accept);
+        check_quiet_read(data, accept, "where the quiet time before the reset ended");
+      end
+    join
+
+    // the new end, with STATUS read in its last cycles
+    quiet_end = model.quiet_edge;
+    fork
+      begin
+        read_from(16'h0008, fall, data, accept);
+        check_quiet_read(data, accept, "at the end of the quiet time");
+      end
+      respond_at(quiet_end - 1, 7'd127);
+    join
+    wait_snooped(miss);
+    model.check(bisnp_of(miss).snooped == quiet_end + 1,
+                $sformatf("first snoop driven %0d edges after the restarted quiet time", bisnp_of(miss).snooped - quiet_end));
+    model.check(bisnp_of(miss).snooped - rise == quiet_cycles,
+                $sformatf("restarted quiet time of %0d cycles", bisnp_of(miss).snooped - rise));
+    model.check(model.drop_count == 4, $sformatf("%0d responses dropped, 4 sent in the restarted quiet time", model.drop_count));
+    reg_check(16'h0014, 32'(model.drop_count));
+    drain();
+
+    // STATUS right after the release and right after the quiet time
+    core_reset_assert();
+    step(4);
+    restart = release_for(-1, now() + 30, fall);
+    fall_early = fall;
+    while (accept_edge(fall_early) > restart)
+      fall_early -= reg_fall_period;
+    fork
+      begin
+        read_from(16'h0008, fall_early, data, accept);
+        check_quiet_read(data, accept, "right after the core reset");
+        model.check(data == 32'h0100_0000, $sformatf("STATUS %h right after the core reset", data));
+      end
+      begin
+        release_at(restart);
+        ready_after_release(rise);
+      end
+    join
+    miss = queue_bisnp(line_at(8'h55, {6'h31, 32'd5}), 2'd1);
+    quiet_end = model.quiet_edge;
+    read_from(16'h0008, fall, data, accept);
+    check_quiet_read(data, accept, "right after the quiet time");
+    wait_snooped(miss);
+    model.check(bisnp_of(miss).snooped == quiet_end + 1,
+                $sformatf("first snoop driven %0d edges after the quiet time", bisnp_of(miss).snooped - quiet_end));
+    drain();
+  endtask
+
+  // ------------------------------------------------------------------
   // run
 
   task automatic finish_run();
@@ -3720,6 +4015,7 @@
       "reset_core": run_reset_core();
       "reset_reg":  run_reset_reg();
       "passthru":   run_passthru();
+      "quiet_time": run_quiet_time();
       "mixed": begin
         wait_quiet_over();
         run_mixed(8000, 1'b1);

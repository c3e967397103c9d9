# -----------------------------------------------------------------------------
# eco1_tb.patch : cluster testbench run and assertions of change order 1
# -----------------------------------------------------------------------------
--- a/tb/cluster_tb.sv
+++ b/tb/cluster_tb.sv
@@ -30,6 +30,7 @@
   localparam logic [11:0] REG_PLL_CTRL       = 12'h028;
   localparam logic [11:0] REG_SNAPSHOT       = 12'h02C;
   localparam logic [11:0] REG_CYCLE_COUNT    = 12'h030;
+  localparam logic [11:0] REG_PLL_EVENTS     = 12'h034;
   localparam logic [11:0] REG_STEP_COUNT0    = 12'h040;
 
   localparam logic [31:0] ID_VALUE        = 32'h534D_454D;
@@ -170,6 +171,7 @@
       "pll_change": watchdog_ns = 150000.0;
       "bypass":     watchdog_ns = 200000.0;
       "ahb":        watchdog_ns = 100000.0;
+      "lock_loss":  watchdog_ns = 120000.0;
       default:      watchdog_ns = 60000.0;
     endcase
 
@@ -1532,6 +1534,635 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Lock-loss run
+  // ---------------------------------------------------------------------------
+  localparam logic [31:0] EVENTS_FIELDS = 32'h0000_00F1;
+  localparam realtime     EVENT_DELAY   = 15.0;
+  localparam realtime     LOCK_RETURN   = 300.0;
+
+  // PLL_EVENTS as the bench expects it
+  int unsigned events_count  = 0;
+  bit          events_lost   = 1'b0;
+  string       case_name     = "";
+  int unsigned case_errors   = 0;
+  realtime     case_start    = 0.0;
+  bit          hold_watch    = 1'b0;
+  bit          hold_reported = 1'b0;
+
+  // Ports quiet while a loss of lock holds the core domain
+  always @(posedge fabric_clk) begin
+    if (hold_watch && !hold_reported && (read_in_ready || seed_out_valid)) begin
+      fail("read_in_ready or seed_out_valid high while a loss of lock holds the core domain");
+      hold_reported = 1'b1;
+    end
+  end
+
+  always @(posedge core_clk_out) begin
+    if (hold_watch && !hold_reported && mem_req_valid) begin
+      fail("mem_req_valid high while a loss of lock holds the core domain");
+      hold_reported = 1'b1;
+    end
+  end
+
+  function automatic void events_loss(int unsigned losses);
+    repeat (losses) begin
+      events_lost = 1'b1;
+      if (events_count < 15) events_count++;
+    end
+  endfunction
+
+  function automatic void events_written(logic [31:0] data);
+    events_count = (events_count > 32'(data[7:4])) ? events_count - 32'(data[7:4]) : 0;
+    if (data[0] && events_count == 0) events_lost = 1'b0;
+  endfunction
+
+  function automatic void events_reset();
+    events_count = 0;
+    events_lost  = 1'b0;
+  endfunction
+
+  function automatic logic [31:0] events_value();
+    return {24'd0, 4'(events_count), 3'd0, events_lost};
+  endfunction
+
+  task automatic events_read(output logic [31:0] data);
+    reg_read(REG_PLL_EVENTS, data);
+    if ((data & ~EVENTS_FIELDS) != 32'd0) fail($sformatf("PLL_EVENTS reads %08x, with unused bits set", data));
+  endtask
+
+  task automatic events_check(string what);
+    logic [31:0] data;
+    events_read(data);
+    if (data !== events_value())
+      fail($sformatf("%s: PLL_EVENTS reads %08x, expected %08x", what, data, events_value()));
+  endtask
+
+  task automatic events_write(logic [31:0] data);
+    reg_write(REG_PLL_EVENTS, data);
+    events_written(data);
+  endtask
+
+  function automatic void case_begin(string name);
+    case_name   = name;
+    case_errors = error_count;
+    case_start  = $realtime;
+  endfunction
+
+  function automatic void case_end(string detail);
+    $display("case %-16s %-4s %8.0f to %8.0f ns  %s", case_name, error_count == case_errors ? "pass" : "FAIL",
+             case_start, $realtime, detail);
+  endfunction
+
+  // Lock pulses
+  task automatic lock_low(realtime width);
+    pll_lock_loss = 1'b1;
+    #(width);
+    pll_lock_loss = 1'b0;
+  endtask
+
+  task automatic lock_event(realtime width);
+    lock_low(width);
+    events_loss(1);
+    #(EVENT_DELAY);
+  endtask
+
+  // Two pulses of 1 ns with lock high for the gap between them
+  task automatic lock_pair(realtime gap, realtime phase);
+    @(posedge fabric_clk);
+    #(phase);
+    lock_low(1.0);
+    #(gap);
+    lock_low(1.0);
+    #(EVENT_DELAY);
+  endtask
+
+  // The write's data phase ends 15 ns after a fabric edge, and a pulse of
+  // 1 ns starts at the given offset from that edge
+  task automatic write_across_loss(logic [31:0] data, realtime offset);
+    @(posedge fabric_clk);
+    fork
+      begin
+        #(offset);
+        lock_low(1.0);
+      end
+      begin
+        #(8.0 * FABRIC_HALF + DRIVE);
+        reg_write(REG_PLL_EVENTS, data);
+      end
+    join
+    #(20.0);
+  endtask
+
+  task automatic wait_locked(string what);
+    wait_status((32'h1 << ST_PLL_LOCK) | (32'h1 << ST_CORE_READY), (32'h1 << ST_PLL_LOCK) | (32'h1 << ST_CORE_READY),
+                20000.0, what);
+  endtask
+
+  // Offers three more reads and stops in the middle of the next, so that the
+  // hold that follows finds reads in flight and one cut off
+  task automatic traffic_step();
+    int read;
+    read = (source_beat < beats_limit) ? beat_read[source_beat] : reads_limit;
+    stop_mid_read(read + 3);
+    wait_source_stopped(0);
+    #(400.0);
+  endtask
+
+  task automatic traffic_recover(realtime since, string what);
+    repeat (60) @(posedge core_clk_out);
+    reset_window = 0;
+    wait_core_ready(since, what);
+  endtask
+
+  // A hold by a loss of lock acts as a core reset alone
+  task automatic traffic_loss(realtime width, string what);
+    realtime fall;
+    reset_window = 1;
+    note_reset_begin();
+    mark_old();
+    fall = $realtime;
+    lock_low(width);
+    events_loss(1);
+    note_reset_end(40.0);
+    #(EVENT_DELAY);
+    events_check(what);
+    traffic_recover(fall, what);
+    events_check({what, ", core recovered"});
+  endtask
+
+  // A reset pulse of 1 ns while lock is low. Lock returns 300 ns later, when
+  // the PLL has locked again even after a reset that ended bypass.
+  task automatic reset_pulse(bit power_on, realtime phase);
+    string   what;
+    realtime release_time;
+    realtime due;
+    what = power_on ? "por_rst_n" : "fabric_rst_n";
+    pll_lock_loss = 1'b1;
+    #(20.0);
+    @(posedge ref_clk);
+    #(phase);
+    if (power_on) begin
+      por_rst_n     = 1'b0;
+      rsp_ready_due = 1.0e30;
+    end else begin
+      fabric_rst_n = 1'b0;
+    end
+    #(1.0);
+    por_rst_n    = 1'b1;
+    fabric_rst_n = 1'b1;
+    release_time = $realtime;
+    events_reset();
+    events_check($sformatf("first access after %s at %0.1f ns after a reference edge", what, phase));
+    #(LOCK_RETURN);
+    events_check($sformatf("%s at %0.1f ns, lock still low", what, phase));
+    pll_lock_loss = 1'b0;
+
+    // The response port rises after the first lock that follows the reset
+    if (power_on) begin
+      due = release_time + 22.0 * REF_HALF;
+      if (due < $realtime + 8.0 * REF_HALF) due = $realtime + 8.0 * REF_HALF;
+      rsp_ready_due = due + 2.0 * CORE_PERIOD + 0.5;
+    end
+    wait_locked($sformatf("PLL not locked or core not ready after %s", what));
+    events_check($sformatf("%s at %0.1f ns, lock returned", what, phase));
+  endtask
+
+  task automatic run_lock_loss();
+    logic [31:0] data;
+    logic [31:0] status;
+    realtime     fall;
+    realtime     release_time;
+    int          removed;
+    int          kept;
+    realtime     gaps [6];
+    realtime     phases [3];
+
+    source_gap_pct  = 0;
+    sink_stall_pct  = 10;
+    mem_latency_min = 2;
+    mem_latency_max = 12;
+    drain_watch     = 1;
+    if (!load_case("basic", "")) finish_run();
+
+    case_begin("power_up");
+    power_up();
+    events_check("first access after the power-on reset");
+    source_run = 1;
+    program_config();
+    set_lanes(8'hFF);
+    wait_core_ready(0.0, "the power-on reset");
+    events_check("first lock after the power-on reset");
+    case_end("reads 0 in the first cycle and after the first lock");
+
+    // -------------------------------------------------------------------------
+    // Losses and resets in mid-traffic
+    // -------------------------------------------------------------------------
+    case_begin("long_loss");
+    traffic_step();
+    reset_window = 1;
+    note_reset_begin();
+    mark_old();
+    fall = $realtime;
+    pll_lock_loss = 1'b1;
+    events_loss(1);
+    #(10.0);
+    events_check("10 ns into a loss of lock");
+    #(20.0);
+    hold_watch = 1'b1;
+    reg_read(REG_STATUS, status);
+    if (status[ST_PLL_LOCK] || status[ST_CORE_READY])
+      fail($sformatf("STATUS %08x during a loss of lock, pll_lock and core_ready must be 0", status));
+    #(LOCK_RETURN - 40.0);
+    hold_watch    = 1'b0;
+    pll_lock_loss = 1'b0;
+    note_reset_end(40.0);
+    events_check("end of a loss of lock of 300 ns");
+    traffic_recover(fall, "a loss of lock of 300 ns");
+    events_check("loss of lock of 300 ns, core recovered");
+    events_read(data);
+    events_write(data);
+    events_check("value read written back");
+    case_end($sformatf("300 ns counted once, %0d reads dropped so far", reads_dropped()));
+
+    case_begin("fabric_short");
+    traffic_step();
+    @(posedge fabric_clk);
+    #(DRIVE);
+    traffic_loss(1.0, "loss of lock of 1.0 ns between fabric edges");
+    traffic_step();
+    @(posedge fabric_clk);
+    #(0.5);
+    traffic_loss(0.4, "loss of lock of 0.4 ns");
+    case_end("1.0 ns and 0.4 ns each counted");
+
+    case_begin("ref_short");
+    traffic_step();
+    @(posedge ref_clk);
+    #(0.5);
+    traffic_loss(4.0, "loss of lock of 4 ns between reference edges");
+    traffic_step();
+    @(posedge ref_clk);
+    #(0.5);
+    traffic_loss(9.0, "loss of lock of 9 ns");
+    case_end("4 ns and 9 ns each counted");
+
+    // A loss while core_rst_n is asserted is counted, and the reset keeps the register
+    case_begin("core_reset");
+    traffic_step();
+    core_rst_n = 1'b0;
+    reset_window = 1;
+    note_reset_begin();
+    mark_old();
+    fall = $realtime;
+    #(20.0);
+    events_check("core_rst_n asserted");
+    lock_low(20.0);
+    events_loss(1);
+    #(EVENT_DELAY);
+    events_check("loss of lock while core_rst_n is asserted");
+    @(posedge fabric_clk);
+    #(0.6);
+    core_rst_n = 1'b1;
+    note_reset_end(40.0);
+    events_check("first access after core_rst_n");
+    traffic_recover(fall, "core_rst_n");
+    events_check("core_rst_n, core recovered");
+    case_end($sformatf("kept at %08x", events_value()));
+
+    // The fabric side forgets the cut-off read, so the source goes on at the next header
+    case_begin("fabric_reset");
+    traffic_step();
+    fabric_rst_n = 1'b0;
+    source_skip  = 1;
+    reset_window = 1;
+    note_reset_begin();
+    mark_old();
+    fall = $realtime;
+    #(20.0);
+    lock_low(20.0);
+    #(20.0);
+    @(posedge fabric_clk);
+    #(0.6);
+    fabric_rst_n = 1'b1;
+    note_reset_end(40.0);
+    events_reset();
+    events_check("first access after fabric_rst_n");
+    repeat (60) @(posedge core_clk_out);
+    reset_window = 0;
+    program_config();
+    set_lanes(8'hFF);
+    wait_core_ready(fall, "fabric_rst_n");
+    events_check("fabric_rst_n, core recovered");
+    case_end("cleared, and a loss during the reset not counted");
+
+    case_begin("por_reset");
+    traffic_step();
+    @(posedge fabric_clk);
+    #(DRIVE);
+    traffic_loss(1.0, "loss of lock before por_rst_n");
+    traffic_step();
+    por_rst_n    = 1'b0;
+    source_skip  = 1;
+    reset_window = 1;
+    note_reset_begin();
+    mark_old();
+    fall = $realtime;
+    #(20.0);
+    lock_low(20.0);
+    #(20.0);
+    @(posedge fabric_clk);
+    #(0.6);
+    por_rst_n     = 1'b1;
+    release_time  = $realtime;
+    rsp_ready_due = release_time + 22.0 * REF_HALF + 2.0 * CORE_PERIOD + 0.5;
+    note_reset_end(40.0);
+    events_reset();
+    events_check("first access after por_rst_n");
+    repeat (60) @(posedge core_clk_out);
+    reset_window = 0;
+    program_config();
+    set_lanes(8'hFF);
+    wait_core_ready(release_time, "por_rst_n");
+    events_check("por_rst_n, core recovered");
+    case_end("cleared, and a loss during the reset not counted");
+
+    source_stop = BEATS_MAX;
+    wait_reads_done(40000.0);
+    finish_traffic(zero_steps);
+
+    // -------------------------------------------------------------------------
+    // Register fields, with the lanes idle
+    // -------------------------------------------------------------------------
+    case_begin("write_back");
+    repeat (3) lock_event(1.0);
+    events_check("three losses");
+    events_read(data);
+    events_write(data);
+    events_check("value read written back");
+    repeat (3) lock_event(1.0);
+    events_write(32'h0000_0021);
+    events_check("two of three losses written back");
+    events_write(32'hFFFF_FF0E);
+    events_check("write to the unused bits");
+    events_write(32'h0000_0010);
+    events_check("last loss written back without bit 0");
+    events_write(32'h0000_0001);
+    events_check("bit 0 written back with the count at 0");
+    case_end("both fields cleared, partial write-back keeps lock_lost");
+
+    case_begin("saturation");
+    repeat (14) lock_event(1.0);
+    events_check("14 losses");
+    lock_event(1.0);
+    events_check("15 losses");
+    repeat (2) lock_event(1.0);
+    events_check("17 losses");
+    events_write(32'h0000_0071);
+    events_check("7 taken from a saturated count");
+    case_end("holds at 15");
+
+    case_begin("floor");
+    events_write(32'h0000_0061);
+    events_check("6 taken from 8");
+    events_write(32'h0000_0051);
+    events_check("5 taken from 2");
+    repeat (2) lock_event(1.0);
+    events_write(32'h0000_00F0);
+    events_check("15 taken from 2 with bit 0 clear");
+    events_write(32'h0000_0001);
+    events_check("bit 0 written with the count at 0");
+    case_end("stops at 0");
+
+    // Writes to the other registers carry bits [7:4] and [0], which would clear
+    // the register if they were taken as a PLL_EVENTS write. The PLL_CTRL write
+    // keeps every field and sets the unused bits [7:6], so the PLL does not relock.
+    case_begin("other_writes");
+    repeat (2) lock_event(1.0);
+    set_lanes_applied(8'hF1);
+    events_check("write of 000000f1 to CTRL");
+    set_lanes(8'h00);
+    wait_status(32'hFF | (32'h1 << ST_CFG_PENDING), 32'hFF, 3000.0, "lanes not idle after CTRL = 0");
+    for (logic [11:0] offset = REG_SAMPLE_BASE_LO; offset <= REG_CONTEXT_LIMIT; offset += 12'h004) begin
+      reg_write(offset, 32'h0000_00F1);
+      events_check($sformatf("write of 000000f1 to configuration register %03x", offset));
+    end
+    reg_read(REG_PLL_CTRL, data);
+    reg_write(REG_PLL_CTRL, data | 32'h0000_00C0);
+    events_check($sformatf("write of %08x to PLL_CTRL", data | 32'h0000_00C0));
+    reg_expect(REG_PLL_CTRL, data, "PLL_CTRL after a write of its unused bits");
+    reg_write(REG_SNAPSHOT, 32'h0000_00F1);
+    events_check("write of 000000f1 to SNAPSHOT");
+    wait_status(32'h1 << ST_SNAPSHOT_BUSY, 32'h0, 2000.0, "snapshot_busy never fell");
+
+    // Configuration and lanes as before
+    program_config();
+    set_lanes_applied(8'hFF);
+    events_check("configuration restored");
+    events_write(32'h0000_0021);
+    events_check("both losses written back");
+    case_end("unchanged by writes to the other registers");
+
+    // Software reads, a loss follows, and the write-back takes only what was read
+    case_begin("loss_after_read");
+    lock_event(1.0);
+    events_read(data);
+    if (data !== events_value()) fail($sformatf("PLL_EVENTS reads %08x, expected %08x", data, events_value()));
+    lock_event(1.0);
+    events_write(data);
+    events_check("loss between a read and its write-back");
+    case_end("the later loss stays counted");
+
+    // A pulse at every offset across a write's cycle. Writing back the value
+    // read leaves one loss whatever the order. Writing 15 removes a loss
+    // counted before the write, while one counted in or after the write's
+    // cycle stays. Each offset starts from 0x11.
+    case_begin("loss_in_write");
+    for (int step = 0; step < 24; step++) begin
+      write_across_loss(32'h0000_0011, 0.75 * step);
+      events_read(data);
+      if (data !== 32'h0000_0011)
+        fail($sformatf("write-back of 0x11 with a loss at offset %0.2f ns: PLL_EVENTS reads %08x, expected 00000011",
+                       0.75 * step, data));
+    end
+    removed = 0;
+    kept    = 0;
+    for (int step = 0; step < 24; step++) begin
+      events_read(data);
+      if (data !== 32'h0000_0011) begin
+        events_reset();
+        lock_event(1.0);
+      end
+      write_across_loss(32'h0000_00F1, 0.75 * step);
+      events_read(data);
+      if (data === 32'h0000_0000) begin
+        removed++;
+        if (kept > 0)
+          fail($sformatf("write of 0xF1 with a loss at offset %0.2f ns cleared the loss, which a smaller offset kept",
+                         0.75 * step));
+      end else if (data === 32'h0000_0011) begin
+        kept++;
+      end else begin
+        fail($sformatf("write of 0xF1 with a loss at offset %0.2f ns: PLL_EVENTS reads %08x, expected 0 or 00000011",
+                       0.75 * step, data));
+      end
+    end
+    if (removed == 0 || kept == 0)
+      fail($sformatf("offsets placed %0d losses before the write and %0d in or after it, both must occur", removed, kept));
+    events_reset();
+    events_loss(1);
+    events_write(32'h0000_00F1);
+    events_check("cleared after the offsets");
+    case_end($sformatf("%0d offsets before the write, %0d in or after its cycle", removed, kept));
+
+    // Gaps with lock high between two losses
+    case_begin("merge");
+    gaps   = '{0.5, 1.5, 2.0, 12.5, 15.0, 20.0};
+    phases = '{0.1, 0.9, 1.7};
+    foreach (gaps[g]) begin
+      foreach (phases[p]) begin
+        if (events_count > 12) begin
+          events_read(data);
+          events_write(data);
+        end
+        lock_pair(gaps[g], phases[p]);
+        events_loss(gaps[g] < 2.0 * FABRIC_HALF ? 1 : 2);
+        events_check($sformatf("two losses %0.1f ns apart at phase %0.1f ns", gaps[g], phases[p]));
+      end
+    end
+    case_end("gaps up to 2 ns counted once, from 12.5 ns twice");
+
+    // -------------------------------------------------------------------------
+    // PLL control
+    // -------------------------------------------------------------------------
+    case_begin("pll_change");
+    events_read(data);
+    events_write(data);
+    pll_switch(32'h0000_0110, 1.25);
+    events_check("PLL_CTRL change and relock");
+    case_end("not counted");
+
+    // A loss while the change is still crossing to the reference side
+    case_begin("change_loss");
+    reg_write(REG_PLL_CTRL, PLL_CTRL_RESET);
+    #(2.0 * FABRIC_HALF);
+    lock_low(3.0);
+    wait_locked("PLL not locked or core not ready after a loss during a PLL_CTRL change");
+    events_check("loss of lock while a PLL_CTRL change crosses");
+    case_end("not counted");
+
+    // Lock stays low after the PLL has locked again, so the relock ends late
+    case_begin("late_lock");
+    reg_write(REG_PLL_CTRL, 32'h0000_0110);
+    wait_status(32'h1 << ST_PLL_LOCK, 32'h0, 2000.0, "lock not low after a PLL_CTRL change");
+    pll_lock_loss = 1'b1;
+    @(posedge core_clk_out);
+    #(100.0);
+    pll_lock_loss = 1'b0;
+    wait_locked("PLL not locked or core not ready after a late lock");
+    events_check("lock held low past the end of a relock");
+    case_end("not counted");
+
+    // Lock falls 5 ns after the first reference edge that saw it high again
+    case_begin("relock_loss");
+    reg_write(REG_PLL_CTRL, PLL_CTRL_RESET);
+    wait_status(32'h1 << ST_PLL_LOCK, 32'h0, 2000.0, "lock not low after a PLL_CTRL change");
+    @(posedge core_clk_out);
+    @(posedge ref_clk);
+    #(5.0);
+    pll_lock_loss = 1'b1;
+    events_loss(1);
+    #(100.0);
+    events_check("lock low past the end of a relock");
+    #(100.0);
+    pll_lock_loss = 1'b0;
+    wait_locked("PLL not locked or core not ready after a loss during a relock");
+    events_check("loss of lock during a relock, lock returned");
+    pll_switch(32'h0000_0110, 1.25);
+    events_check("relock after a loss during a relock");
+    case_end("counted once");
+
+    case_begin("pll_disable");
+    events_read(data);
+    events_write(data);
+    reg_write(REG_PLL_CTRL, 32'h0000_0011);
+    wait_status((32'h1 << ST_PLL_LOCK) | (32'h1 << ST_CORE_READY), 32'h0, 20000.0, "PLL still locked when disabled");
+    lock_low(50.0);
+    #(EVENT_DELAY);
+    events_check("PLL disabled");
+    pll_switch(PLL_CTRL_RESET, CORE_PERIOD);
+    events_check("PLL enabled again");
+    case_end("not counted");
+
+    case_begin("bypass");
+    pll_switch(32'h0000_0311, 2.0 * REF_HALF);
+    lock_low(50.0);
+    #(EVENT_DELAY);
+    events_check("bypass");
+    pll_switch(PLL_CTRL_RESET, CORE_PERIOD);
+    events_check("relock after bypass");
+    case_end("not counted");
+
+    // -------------------------------------------------------------------------
+    // Reset pulses of 1 ns during a loss of lock
+    // -------------------------------------------------------------------------
+    case_begin("reset_in_loss");
+    for (int power_on = 0; power_on < 2; power_on++) begin
+      for (int late = 0; late < 2; late++) begin
+        pll_lock_loss = 1'b1;
+        events_loss(1);
+        #(EVENT_DELAY);
+        events_check("loss of lock before a reset pulse");
+        reset_pulse(power_on[0], late == 0 ? 0.5 : 8.7);
+      end
+    end
+    case_end("fabric_rst_n and por_rst_n clear it, the loss is not counted again");
+
+    case_begin("reset_in_bypass");
+    for (int power_on = 0; power_on < 2; power_on++) begin
+      for (int late = 0; late < 2; late++) begin
+        pll_switch(32'h0000_0311, 2.0 * REF_HALF);
+        reset_pulse(power_on[0], late == 0 ? 0.5 : 8.7);
+      end
+    end
+    case_end("stays clear as the reset ends bypass");
+
+    // -------------------------------------------------------------------------
+    // Test mode
+    // -------------------------------------------------------------------------
+    // The register must be reset after a test, so the resets fall while
+    // test_mode is still high, as at power-up
+    case_begin("test_mode");
+    repeat (2) lock_event(1.0);
+    test_mode = 1'b1;
+    #(50.0);
+    lock_low(40.0);
+    #(EVENT_DELAY);
+    events_check("loss of lock in test mode");
+    pll_lock_loss = 1'b1;
+    por_rst_n     = 1'b0;
+    fabric_rst_n  = 1'b0;
+    core_rst_n    = 1'b0;
+    rsp_ready_due = 1.0e30;
+    #(20.0);
+    test_mode = 1'b0;
+    #(20.0);
+    @(posedge fabric_clk);
+    #(0.6);
+    por_rst_n    = 1'b1;
+    fabric_rst_n = 1'b1;
+    core_rst_n   = 1'b1;
+    release_time = $realtime;
+    events_reset();
+    events_check("first access after the reset that ends a test");
+    #(LOCK_RETURN);
+    pll_lock_loss = 1'b0;
+    rsp_ready_due = $realtime + 8.0 * REF_HALF + 2.0 * CORE_PERIOD + 0.5;
+    wait_locked("PLL not locked or core not ready after a test");
+    events_check("after a test");
+    case_end("not counted in test mode, cleared by the reset after it");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Sequence
   // ---------------------------------------------------------------------------
   initial begin
@@ -1550,6 +2181,7 @@
       "reindex":      run_reindex();
       "bypass":       run_bypass();
       "ahb":          run_ahb();
+      "lock_loss":    run_lock_loss();
       default:        fail({"unknown run ", test_name});
     endcase
     finish_run();
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -15,7 +15,7 @@
 THREADS=4
 
 LANE_RUNS="workload basic alias exact reseed fill_offsets reset enable_clear backpressure starvation throughput holder_order holder_replay holder_release"
-CLUSTER_RUNS="workload basic alias exact reseed core_reset fabric_reset por_reset pll_change reindex ahb bypass"
+CLUSTER_RUNS="workload basic alias exact reseed core_reset fabric_reset por_reset pll_change reindex ahb bypass lock_loss"
 LANE_PERIOD=1.1765
 CLUSTER_PERIOD=10
 
--- a/tb/smem_tb_pkg.sv
+++ b/tb/smem_tb_pkg.sv
@@ -55,6 +55,12 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // PLL lock
+  // ---------------------------------------------------------------------------
+  // The PLL model holds its lock output low while this bit is set
+  bit pll_lock_loss = 1'b0;
+
+  // ---------------------------------------------------------------------------
   // Random source (xorshift32), one instance a bus model
   // ---------------------------------------------------------------------------
   class random_source;
--- a/tb/models/clk_pll_model.sv
+++ b/tb/models/clk_pll_model.sv
@@ -59,7 +59,9 @@
   end
   /* verilator lint_on ZERODLY */
 
-  assign lock    = locked;
+  // The testbench forces a loss of lock through its package. Only the lock
+  // output falls, and the oscillator runs on.
+  assign lock    = locked & ~smem_tb_pkg::pll_lock_loss;
   assign clk_out = bypass ? ref_clk : (locked & oscillator);
 
 endmodule
--- a/tb/cluster_tb.f
+++ b/tb/cluster_tb.f
@@ -10,3 +10,4 @@
 tb/smem_tb_pkg.sv
 tb/cluster_tb.sv
 tb/assertions/smem_exception_checks.sv
+tb/assertions/smem_lock_loss_checks.sv
--- /dev/null
+++ b/tb/assertions/smem_lock_loss_checks.sv
@@ -0,0 +1,276 @@
+// -----------------------------------------------------------------------------
+// smem_lock_loss_checks.sv : assertions on lock-loss capture and event count
+// -----------------------------------------------------------------------------
+
+// =============================================================================
+// Lock-loss term and capture
+// =============================================================================
+module smem_lock_capture_checks (
+  input logic fabric_clk,
+  input logic por_rst_n,
+  input logic fabric_rst_n,
+  input logic test_mode,
+  input logic pll_setting_change,
+  input logic pll_relock,
+  input logic pll_lock,
+  input logic pll_enable,
+  input logic pll_bypass,
+  input logic fabric_rst_sync_n,
+  input logic ref_rst_sync_n,
+  input logic lock_loss,
+  input logic lock_loss_n
+);
+
+  localparam int HELD_EDGES = 2;
+  localparam int EDGES_MAX  = 7;
+
+  int unsigned rises        = 0;
+  int unsigned falls        = 0;
+  int unsigned rises_seen   = 0;
+  int unsigned falls_seen   = 0;
+  realtime     fall_time    = 0.0;
+  realtime     edge_time    = 0.0;
+  int          low_edges    = 0;
+  bit          fall_on_edge = 1'b0;
+  logic        rose;
+  logic        fell;
+  int          low_edges_now;
+  int          held_edges;
+
+  // Term edges between fabric edges
+  always @(posedge lock_loss) rises <= rises + 1;
+
+  always @(negedge lock_loss) begin
+    falls     <= falls + 1;
+    fall_time <= $realtime;
+  end
+
+  assign rose = rises != rises_seen;
+  assign fell = falls != falls_seen;
+
+  // Fabric edges since the term last fell, 0 while it is high
+  assign low_edges_now = (lock_loss || (rose && !fell)) ? 0 :
+                         fell                           ? 1 :
+                         (low_edges == 0)               ? 0 :
+                         (low_edges < EDGES_MAX)        ? low_edges + 1 : EDGES_MAX;
+
+  // A fall in the same time step as a fabric edge can reach the pair before
+  // that edge, so only the first edge after such a fall is checked as held.
+  assign held_edges = fall_on_edge ? HELD_EDGES - 1 : HELD_EDGES;
+
+  always @(posedge fabric_clk) begin
+    rises_seen <= rises;
+    falls_seen <= falls;
+    low_edges  <= low_edges_now;
+    edge_time  <= $realtime;
+    if (fell) begin
+      fall_on_edge <= fall_time == edge_time;
+    end
+  end
+
+  term_conditions: assert property (@(posedge fabric_clk)
+      lock_loss == (!pll_lock && pll_enable && !pll_bypass && !pll_setting_change && !pll_relock && !test_mode
+                    && por_rst_n && fabric_rst_n && fabric_rst_sync_n && ref_rst_sync_n))
+    else $error("%m: lock-loss term differs from its conditions");
+
+  capture_low_in_loss: assert property (@(posedge fabric_clk) !test_mode && (lock_loss || rose) |-> !lock_loss_n)
+    else $error("%m: lock-loss capture high after a rise of the term");
+
+  capture_held: assert property (@(posedge fabric_clk)
+      !test_mode && low_edges_now != 0 && low_edges_now <= held_edges |-> !lock_loss_n)
+    else $error("%m: lock-loss capture released %0d fabric edges after the term fell", low_edges_now);
+
+  capture_released: assert property (@(posedge fabric_clk) low_edges_now > HELD_EDGES |-> lock_loss_n)
+    else $error("%m: lock-loss capture still low %0d fabric edges after the term fell", low_edges_now);
+
+  capture_from_term: assert property (@(posedge fabric_clk) $fell(lock_loss_n) |-> rose)
+    else $error("%m: lock-loss capture fell with no rise of the term");
+
+  capture_short_loss_seen: cover property (@(posedge fabric_clk) rose && !lock_loss);
+
+endmodule
+
+bind smem_reset_ctrl smem_lock_capture_checks u_lock_capture_checks (.*);
+
+// =============================================================================
+// Events against rises of the term
+// =============================================================================
+// Gaps are measured in picoseconds, so that a gap of exactly 12.5 ns is not
+// lost to rounding and counts as a separate event.
+module smem_lock_count_checks (
+  input logic fabric_clk,
+  input logic fabric_rst_sync_n,
+  input logic lock_loss,
+  input logic lock_event
+);
+
+  timeunit 1ps;
+  timeprecision 1ps;
+
+  localparam time MERGED_GAP      = 2500;
+  localparam time SEPARATE_GAP    = 12500;
+  localparam int  EVENT_EDGES     = 4;
+  localparam int  SETTLED_PERIODS = 5;
+  localparam int  EDGES_MAX       = 7;
+
+  time         fall_time    = 0;
+  bit          fallen       = 1'b0;
+  int unsigned events_least = 0;
+  int unsigned events_most  = 0;
+  int unsigned events_seen  = 0;
+  int unsigned events_taken;
+  int unsigned rises        = 0;
+  int unsigned falls        = 0;
+  int unsigned rises_seen   = 0;
+  int unsigned falls_seen   = 0;
+  int          rise_edges   = EDGES_MAX;
+  int          low_edges    = 0;
+  int          rise_edges_now;
+  int          low_edges_now;
+
+  // Bounds from the rises since the last fabric reset
+  always @(posedge lock_loss or negedge fabric_rst_sync_n) begin
+    if (!fabric_rst_sync_n) begin
+      events_least <= 0;
+      events_most  <= 0;
+    end else begin
+      rises <= rises + 1;
+      if (!fallen || $time - fall_time >= SEPARATE_GAP) begin
+        events_least <= events_least + 1;
+        events_most  <= events_most + 1;
+      end else if ($time - fall_time >= MERGED_GAP) begin
+        events_most <= events_most + 1;
+      end
+    end
+  end
+
+  always @(negedge lock_loss) begin
+    fall_time = $time;
+    fallen    = 1'b1;
+    falls    <= falls + 1;
+  end
+
+  // Pulses the register has taken, this edge's included
+  always @(posedge fabric_clk) begin
+    if (!fabric_rst_sync_n) begin
+      events_seen <= 0;
+    end else if (lock_event) begin
+      events_seen <= events_seen + 1;
+    end
+  end
+
+  assign events_taken = events_seen + (fabric_rst_sync_n && lock_event);
+
+  // Fabric edges since the last rise, and since the last fall with the term low
+  assign rise_edges_now = (rises != rises_seen) ? 1 : (rise_edges < EDGES_MAX) ? rise_edges + 1 : EDGES_MAX;
+  assign low_edges_now  = lock_loss               ? 0 :
+                          (falls != falls_seen)   ? 1 :
+                          (low_edges == 0)        ? 0 :
+                          (low_edges < EDGES_MAX) ? low_edges + 1 : EDGES_MAX;
+
+  always @(posedge fabric_clk) begin
+    rises_seen <= rises;
+    falls_seen <= falls;
+    rise_edges <= rise_edges_now;
+    low_edges  <= low_edges_now;
+  end
+
+  events_at_most_rises: assert property (@(posedge fabric_clk) fabric_rst_sync_n |-> events_taken <= events_most)
+    else $error("%m: %0d lock-loss events for at most %0d separate rises of the term", events_taken, events_most);
+
+  events_in_time: assert property (@(posedge fabric_clk)
+      fabric_rst_sync_n && rise_edges_now == EVENT_EDGES |-> events_taken >= events_least)
+    else $error("%m: %0d lock-loss events %0d fabric edges after a rise, at least %0d due",
+                events_taken, EVENT_EDGES, events_least);
+
+  events_settled: assert property (@(posedge fabric_clk)
+      fabric_rst_sync_n && low_edges_now > SETTLED_PERIODS |-> events_taken >= events_least && events_taken <= events_most)
+    else $error("%m: %0d lock-loss events with the term low, %0d to %0d due", events_taken, events_least, events_most);
+
+  events_merged_seen: cover property (@(posedge fabric_clk) events_most > events_least);
+
+endmodule
+
+bind smem_cluster smem_lock_count_checks u_lock_count_checks (
+  .fabric_clk        (fabric_clk),
+  .fabric_rst_sync_n (fabric_rst_sync_n),
+  .lock_loss         (u_reset_ctrl.lock_loss),
+  .lock_event        (u_ahb_regs.lock_event)
+);
+
+// =============================================================================
+// PLL_EVENTS register
+// =============================================================================
+module smem_lock_register_checks (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        ahb_hsel,
+  input logic [11:0] ahb_haddr,
+  input logic [1:0]  ahb_htrans,
+  input logic        ahb_hwrite,
+  input logic [2:0]  ahb_hsize,
+  input logic        ahb_hready,
+  input logic [31:0] ahb_hwdata,
+  input logic        lock_loss_n,
+  input logic        lock_loss_seen_n,
+  input logic        lock_event,
+  input logic        lock_lost,
+  input logic [3:0]  loss_count
+);
+
+  localparam logic [11:0] EVENTS_ADDRESS = 12'h034;
+
+  logic       write_phase;
+  logic [3:0] count_left;
+  logic [3:0] count_next;
+  logic       lost_next;
+
+  // Data phase of a write to PLL_EVENTS
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      write_phase <= 1'b0;
+    end else begin
+      write_phase <= ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hwrite & (ahb_hsize == 3'd2)
+                   & (ahb_haddr[11:2] == EVENTS_ADDRESS[11:2]);
+    end
+  end
+
+  // Fields after the write's subtraction, then the event
+  assign count_left = !write_phase ? loss_count :
+                      (ahb_hwdata[7:4] > loss_count) ? 4'd0 : loss_count - ahb_hwdata[7:4];
+  assign count_next = (lock_event && count_left != 4'd15) ? count_left + 4'd1 : count_left;
+  assign lost_next  = lock_event | (lock_lost & ~(write_phase & ahb_hwdata[0] & (count_left == 4'd0)));
+
+  sync_follows_capture: assert property (@(posedge clk)
+      $past(rst_n) && $past(rst_n, 2) |-> lock_loss_seen_n == $past(lock_loss_n, 2))
+    else $error("%m: synchronized lock-loss capture is not the capture two fabric edges back");
+
+  event_on_capture_fall: assert property (@(posedge clk)
+      rst_n && $past(rst_n) |-> lock_event == $fell(lock_loss_seen_n))
+    else $error("%m: lock_event does not mark a fall of the synchronized capture");
+
+  event_single_cycle: assert property (@(posedge clk) $past(lock_event) |-> !lock_event)
+    else $error("%m: lock_event high for more than one fabric cycle");
+
+  count_steady: assert property (@(posedge clk)
+      $past(rst_n) && !$past(write_phase) && !$past(lock_event) |-> $stable(loss_count))
+    else $error("%m: loss_count changed without a write or an event");
+
+  count_update: assert property (@(posedge clk)
+      $past(rst_n) && ($past(write_phase) || $past(lock_event)) |-> loss_count == $past(count_next))
+    else $error("%m: loss_count %0d, expected %0d", loss_count, $past(count_next));
+
+  lost_update: assert property (@(posedge clk) $past(rst_n) |-> lock_lost == $past(lost_next))
+    else $error("%m: lock_lost %0d, expected %0d", lock_lost, $past(lost_next));
+
+  count_implies_lost: assert property (@(posedge clk) rst_n && loss_count != 4'd0 |-> lock_lost)
+    else $error("%m: loss_count %0d with lock_lost clear", loss_count);
+
+  clear_in_reset: assert property (@(posedge clk) !$past(rst_n) |-> loss_count == 4'd0 && !lock_lost)
+    else $error("%m: PLL_EVENTS not clear in the fabric reset");
+
+  event_in_write_seen: cover property (@(posedge clk) rst_n && write_phase && lock_event);
+
+endmodule
+
+bind smem_ahb_regs smem_lock_register_checks u_lock_register_checks (.*);

diff --git a/design.json b/design.json
index a21b411..3a6406c 100644
--- a/design.json
+++ b/design.json
@@ -133,7 +133,8 @@
       "+test=backpressure",
       "+test=lane_drift",
       "+test=lane_slow",
-      "+test=test_mode"
+      "+test=test_mode",
+      "+test=high_water"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/stream.py b/model/stream.py
new file mode 100644
index 0000000..39eb926
--- /dev/null
+++ b/model/stream.py
@@ -0,0 +1,69 @@
+"""Cycle model of the output stream FIFO and the STREAM_STATUS fields, one core_clk edge a step.
+
+Each step takes what the edge sees: push (a sample offered by the engines), ready (m_axis_tready),
+clear (the restarting write of 1 to OVERFLOW acts at this edge) and reset (the synchronized core
+reset is asserted). It returns the fields as they read after the edge.
+"""
+
+DEPTH = 64
+DROPPED_LIMIT = 65535
+
+
+class OutputFifo:
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.fill = 0
+        self.output_valid = False
+        self.dropped = 0
+        self.overflow = False
+        self.high_water = 0
+
+    def step(self, push=False, ready=True, clear=False, reset=False):
+        if reset:
+            self.reset()
+            return self.fields()
+        full = self.fill == DEPTH
+        accept = push and not full
+        drop = push and full
+        take = self.fill > 0 and (not self.output_valid or ready)
+
+        # the high-water mark sees the fill before the edge
+        if clear or self.fill > self.high_water:
+            self.high_water = self.fill
+
+        if clear:
+            self.dropped = 1 if drop else 0
+            self.overflow = drop
+        elif drop:
+            self.overflow = True
+            self.dropped = min(self.dropped + 1, DROPPED_LIMIT)
+
+        if take:
+            self.output_valid = True
+        elif ready:
+            self.output_valid = False
+        self.fill += int(accept) - int(take)
+        return self.fields()
+
+    def fields(self):
+        return {"dropped": self.dropped, "overflow": self.overflow, "high_water": self.high_water,
+                "fill": self.fill, "tvalid": self.output_valid}
+
+    def status(self):
+        """STREAM_STATUS as a read returns it."""
+        return (self.high_water << 17) | (int(self.overflow) << 16) | self.dropped
+
+
+def run(pushes, ready, clears=(), resets=()):
+    """STREAM_STATUS after each edge, for sets (or sequences) of edge numbers."""
+    fifo = OutputFifo()
+    clears = set(clears)
+    resets = set(resets)
+    pushes = set(pushes)
+    status = []
+    for edge in range(len(ready)):
+        fifo.step(edge in pushes, ready[edge], edge in clears, edge in resets)
+        status.append(fifo.status())
+    return status
diff --git a/rtl/frontend.sv b/rtl/frontend.sv
index 1be7752..8b56021 100644
--- a/rtl/frontend.sv
+++ b/rtl/frontend.sv
@@ -11,7 +11,7 @@ module frontend #(
   input  logic [15:0] creq_addr,
   input  logic [31:0] creq_wdata,
   output logic        resp_valid,
-  output logic [31:0] resp_rdata,
+  output logic [31:0] answer_rdata,
   output logic        resp_error,
 
   // link
@@ -282,6 +282,7 @@ module frontend #(
   logic        clear_stream_status;
   logic [15:0] dropped;
   logic        overflow;
+  logic [6:0]  high_water;
 
   stream_out u_stream_out (
     .clk           (clk),
@@ -293,6 +294,7 @@ module frontend #(
     .clear_status  (clear_stream_status),
     .dropped       (dropped),
     .overflow      (overflow),
+    .high_water    (high_water),
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tuser  (m_axis_tuser),
     .m_axis_tvalid (m_axis_tvalid),
@@ -347,6 +349,7 @@ module frontend #(
   logic request_ready;
   logic request_done;
   logic [31:0] request_rdata;
+  logic [31:0] resp_rdata;
 
   assign is_slot_length = creq_addr == 16'h0100;
   assign is_slot_adjust = creq_addr == 16'h0104;
@@ -422,6 +425,13 @@ module frontend #(
     adjust_amount <= 21'($signed(creq_wdata[23:8])) * 21'sd13 + 21'(creq_wdata[3:0]);
   end
 
+  // HIGH_WATER joins the answer after the read data register, whose paths from the correction table
+  // have no room for it; creq_* hold until the answer is taken
+  logic stream_status_answer;
+
+  assign stream_status_answer = resp_valid && is_stream_status && !creq_write;
+  assign answer_rdata = resp_rdata | {8'd0, stream_status_answer ? high_water : 7'd0, 17'd0};
+
   // a window must not open while the other antenna's window is still being dispatched
   assert property (@(posedge clk) disable iff (!rst_n) !(window_start != 2'b00 && dispatching));
 
diff --git a/rtl/julgoldite_ddc.sv b/rtl/julgoldite_ddc.sv
index 51f1b06..89cda6f 100644
--- a/rtl/julgoldite_ddc.sv
+++ b/rtl/julgoldite_ddc.sv
@@ -270,7 +270,7 @@ module julgoldite_ddc #(
     .creq_addr         (creq_addr),
     .creq_wdata        (creq_wdata),
     .resp_valid        (frontend_resp_valid),
-    .resp_rdata        (frontend_resp_rdata),
+    .answer_rdata      (frontend_resp_rdata),
     .resp_error        (frontend_resp_error),
     .sample_tick       (sample_tick),
     .data_start        (data_start),
diff --git a/rtl/stream_out.sv b/rtl/stream_out.sv
index 4e2b689..a660392 100644
--- a/rtl/stream_out.sv
+++ b/rtl/stream_out.sv
@@ -8,6 +8,7 @@ module stream_out (
   input  logic        clear_status,
   output logic [15:0] dropped,
   output logic        overflow,
+  output logic [6:0]  high_water,
   output logic [31:0] m_axis_tdata,
   output logic [5:0]  m_axis_tuser,
   output logic        m_axis_tvalid,
@@ -107,6 +108,14 @@ module stream_out (
     {m_axis_tuser, m_axis_tdata} <= head;
   end
 
+  // largest fill since the reset or the last clear
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      high_water <= '0;
+    else if (clear_status || fill > high_water)
+      high_water <= fill;
+  end
+
   // dropped samples
   logic drop;
 
diff --git a/tb/julgoldite_ddc_tb.sv b/tb/julgoldite_ddc_tb.sv
index 265d58b..b75e772 100644
--- a/tb/julgoldite_ddc_tb.sv
+++ b/tb/julgoldite_ddc_tb.sv
@@ -774,6 +774,8 @@ module julgoldite_ddc_tb;
     apply_lanes();
     show_lanes();
     reset_everything();
+    // no sample yet, so HIGH_WATER reads 0
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, 32'h0);
     configure();
     start_checking();
     link_up(1'b1);
@@ -831,6 +833,9 @@ module julgoldite_ddc_tb;
       strobe_at = strobe_cycles[strobe_count - 1];
       u_axil.write_data_cycle = 0;
       schedule_writes(boundary, count, last_data_cycle);
+      // an always-ready sink holds each sample one cycle in the FIFO, so the fill never passes 1
+      if (u_sink.total > 0)
+        register_expect(STREAM_STATUS, 32'hFFFF_FFFF, 32'h0002_0000);
       if (count > 0) begin
         if (strobe_count > seen + 1)
           fail($sformatf("writes for boundary %0d completed after it", boundary));
@@ -847,6 +852,7 @@ module julgoldite_ddc_tb;
     expect_delivered("workload", carriers_0, carriers_1);
     register_expect(LINK_STATUS, 32'hFFFF_FF7F, 32'h0000_006F);
     register_expect(STREAM_STATUS, 32'h0001_FFFF, 32'h0);
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, 32'h0002_0000);
     if (strobe_count != int'(case_facts[2]))
       fail($sformatf("%0d slot strobes, the model has %0d", strobe_count, case_facts[2]));
     check_strobe_times();
@@ -1428,6 +1434,8 @@ module julgoldite_ddc_tb;
              data, u_sink.skipped, u_sink.ambiguous);
     if (data[16] !== 1'b1)
       fail("overflow flag not set after the stall");
+    if (data[23:17] !== 7'd64)
+      fail($sformatf("HIGH_WATER %0d after the FIFO ran full", data[23:17]));
     if (int'(data[15:0]) < u_sink.skipped || int'(data[15:0]) > u_sink.skipped + u_sink.ambiguous)
       fail($sformatf("drop counter %0d, the checker skipped %0d and found %0d runs of equal samples",
                      data[15:0], u_sink.skipped, u_sink.ambiguous));
@@ -1594,6 +1602,226 @@ module julgoldite_ddc_tb;
     expect_sticky("release without ILAS in test mode", STATUS_ERRORS, 1'b1);
   endtask
 
+  // STREAM_STATUS fields: HIGH_WATER in bits 23:17, OVERFLOW in bit 16, DROPPED in bits 15:0
+  function automatic logic [31:0] stream_status(input int high_water, input bit overflow, input int dropped);
+    return (32'(high_water) << 17) | (32'(overflow) << 16) | 32'(dropped);
+  endfunction
+
+  function automatic int next_window(input int window);
+    for (int later = window + 1; later < 255; later++)
+      if (u_sink.window_count(later) > 0)
+        return later;
+    return 255;
+  endfunction
+
+  function automatic int latest_window();
+    int latest;
+    latest = -1;
+    for (int window = 0; window < 255; window++)
+      if (u_sink.window_count(window) > 0 && u_sink.window_first(window) >= 0)
+        latest = window;
+    return latest;
+  endfunction
+
+  // tready high for exactly the next count rising edges; the sink sets tready on falling edges
+  task automatic release_sink(input int count);
+    @(posedge core_clk);
+    u_sink.stalled = 1'b0;
+    repeat (count) @(posedge core_clk);
+    u_sink.stalled = 1'b1;
+  endtask
+
+  // The sink stalls from the gap before a window to the gap after it, so the window's first sample
+  // moves into the output register and the rest stay in the FIFO. Only a window followed by one
+  // without samples leaves enough time for the partial drain and the sweep before the next.
+  task automatic run_high_water();
+    logic [31:0] data;
+    logic [31:0] full_status;
+    logic [1:0] response;
+    int earlier;
+    int window;
+    int following;
+    int samples;
+    int fill;
+    int taken;
+    int restarted [16];
+    int fills [16];
+    longint pops [16];
+    longint handshakes [16];
+    longint takes [16];
+    longint stall_at;
+    longint drain_at;
+    longint gap_read_at;
+    int step;
+
+    bring_up("steady");
+
+    // sustained traffic with an always-ready sink
+    while (u_sink.total == 0)
+      core_wait(64);
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(1, 0, 0));
+
+    // a window of at least 24 samples followed by an empty one, after the one now arriving
+    earlier = latest_window();
+    window = next_window(earlier);
+    while (window < 255 && !(u_sink.window_count(window) >= 24 && u_sink.window_count(window + 1) == 0)) begin
+      earlier = window;
+      window = next_window(window);
+    end
+    if (window == 255) begin
+      fail("no window of 24 or more samples followed by an empty one");
+      return;
+    end
+    samples = u_sink.window_count(window);
+    following = next_window(window);
+    $display("high water: stall across window %0d of %0d samples, after window %0d", window, samples, earlier);
+    while (u_sink.window_arrived(earlier) < u_sink.window_count(earlier))
+      core_wait(16);
+    core_wait(50);
+
+    // restarting write in the gap: the fill is 0
+    register_write(STREAM_STATUS, 32'h0001_0000);
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(0, 0, 0));
+    stall_at = core_cycle;
+    u_sink.stalled = 1'b1;
+
+    // the window is produced within 420 + 375 cycles of its opening, and its first sample left
+    // at least 46 cycles after the earlier window opened
+    while (core_cycle < u_sink.window_first(earlier) + longint'((window - earlier) * 1328 + 900))
+      core_wait(16);
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(samples - 1, 0, 0));
+
+    // four samples out, then the restarting write takes the fill that is left
+    taken = u_sink.total;
+    release_sink(4);
+    core_wait(2);
+    if (u_sink.total - taken != 4)
+      fail($sformatf("%0d transfers for four cycles of tready", u_sink.total - taken));
+    fill = samples - 1 - (u_sink.total - taken);
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(samples - 1, 0, 0));
+
+    // a write of 0 to OVERFLOW, with every other bit set, changes nothing
+    register_write(STREAM_STATUS, 32'hFFFE_FFFF);
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(samples - 1, 0, 0));
+    register_write(STREAM_STATUS, 32'h0001_0000);
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(fill, 0, 0));
+
+    // restarting writes against one pop at each offset
+    // The write acts at the fourth core edge after the ctrl edge that takes it and HIGH_WATER takes
+    // the fill before that edge, so a pop at the acting edge still counts and one before it does not.
+    for (step = 0; step < 16; step++) begin
+      longint pop_from;
+      longint acting;
+      int expected;
+      @(posedge ctrl_clk);
+      @(negedge core_clk);
+      taken = u_sink.total;
+      fork
+        begin
+          register_write(STREAM_STATUS, 32'h0001_0000);
+          handshakes[step] = u_axil.write_data_cycle;
+          takes[step] = u_axil.write_issue_cycle + 2;
+        end
+        begin
+          core_wait(step);
+          pop_from = core_cycle;
+          release_sink(1);
+          pops[step] = pop_from + 2;
+          if (u_sink.total - taken != 1)
+            fail($sformatf("the pop of trial %0d did not happen at cycle %0d", step, pops[step]));
+        end
+      join
+      register_read(STREAM_STATUS, data);
+      core_wait(2);
+      if (u_sink.total - taken != 1)
+        fail($sformatf("%0d transfers for one cycle of tready", u_sink.total - taken));
+
+      // bus timing with n = 1: AWREADY 3 ctrl edges after the taking edge, seen 1 edge later
+      if (handshakes[step] - takes[step] != 8)
+        fail($sformatf("data handshake %0d cycles after the edge that took the write, expected 8",
+                       handshakes[step] - takes[step]));
+
+      acting = takes[step] + 4;
+      expected = pops[step] < acting ? fill - 1 : fill;
+      fills[step] = fill;
+      restarted[step] = int'(data[23:17]);
+      if (data !== stream_status(expected, 0, 0))
+        fail($sformatf("restarting write with a pop %0d cycles from its acting edge: STREAM_STATUS 0x%08h, expected HIGH_WATER %0d, fill %0d before the pop",
+                       pops[step] - acting, data, expected, fill));
+      fill = fill - (u_sink.total - taken);
+    end
+    for (step = 0; step < 16; step++)
+      $display("restart sweep: pop at %0d cycles from the edge that took the write, %0d from its data handshake, HIGH_WATER %0d with fill %0d before the pop",
+               pops[step] - takes[step], pops[step] - handshakes[step], restarted[step], fills[step]);
+
+    // the sweep must hold a pop just before the acting edge and one at it
+    if (pops[0] >= takes[0] + 3 || pops[15] < takes[15] + 4)
+      fail("restart sweep missed the edges around the acting edge");
+
+    // the rest drains with the window's samples alone
+    drain_at = core_cycle;
+    u_sink.stalled = 1'b0;
+    core_wait(fill + 8);
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(restarted[15], 0, 0));
+    register_write(STREAM_STATUS, 32'h0001_0000);
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(0, 0, 0));
+    gap_read_at = core_cycle;
+
+    if (u_sink.window_last(earlier) >= stall_at || u_sink.window_first(window) <= stall_at)
+      fail($sformatf("window %0d did not meet the stall at cycle %0d alone", window, stall_at));
+    if (u_sink.window_arrived(window) != samples)
+      fail($sformatf("window %0d delivered %0d of %0d samples", window, u_sink.window_arrived(window), samples));
+    if (u_sink.window_last(window) > drain_at + fill + 2)
+      fail($sformatf("window %0d still sent a sample at cycle %0d, drain began at %0d", window, u_sink.window_last(window), drain_at));
+
+    // the next window shows the always-ready fill of 1
+    while (u_sink.window_first(following) < 0)
+      core_wait(16);
+    if (u_sink.window_first(following) <= gap_read_at)
+      fail($sformatf("window %0d began at cycle %0d, before the gap read at %0d", following, u_sink.window_first(following), gap_read_at));
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(1, 0, 0));
+
+    // a long stall runs the FIFO full
+    u_sink.allow_drops = 1'b1;
+    u_sink.stalled = 1'b1;
+    core_wait(6000);
+    register_expect(STREAM_STATUS, 32'hFFFF_0000, stream_status(64, 1, 0));
+    u_sink.stalled = 1'b0;
+    core_wait(6000);
+    register_read(STREAM_STATUS, full_status);
+    $display("after the full stall: STREAM_STATUS 0x%08h", full_status);
+    if (full_status[31:16] !== 16'h0081 || full_status[15:0] == 16'd0)
+      fail($sformatf("STREAM_STATUS 0x%08h after the FIFO ran full", full_status));
+    register_write(STREAM_STATUS, 32'hFFFE_FFFF);
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, full_status);
+
+    // ctrl reset in mid-traffic leaves the core domain alone
+    @(posedge ctrl_clk);
+    @(negedge core_clk);
+    ctrl_rst_n = 1'b0;
+    core_wait(100);
+    @(posedge ctrl_clk);
+    @(negedge core_clk);
+    ctrl_rst_n = 1'b1;
+    u_axil.read(STREAM_STATUS, data, response);
+    if (response !== OKAY || data !== full_status)
+      fail($sformatf("first read after ctrl reset answered %0d with STREAM_STATUS 0x%08h, was 0x%08h", response, data, full_status));
+
+    // core reset in mid-traffic clears every field
+    hold_checking();
+    @(posedge ctrl_clk);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    core_wait(100);
+    @(posedge ctrl_clk);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    u_axil.read(STREAM_STATUS, data, response);
+    if (response !== OKAY || data !== 32'h0)
+      fail($sformatf("first read after core reset answered %0d with STREAM_STATUS 0x%08h", response, data));
+    report_sink("high water");
+  endtask
+
   // watchdog, about twice the longest run
   initial begin
     real limit_us;
@@ -1628,6 +1856,7 @@ module julgoldite_ddc_tb;
       "lane_drift": run_lane_drift();
       "lane_slow": run_lane_slow();
       "test_mode": run_test_mode();
+      "high_water": run_high_water();
       default: fail({"unknown test ", test_name});
     endcase
 
diff --git a/tb/stream_sink.sv b/tb/stream_sink.sv
index 992280b..c5e3688 100644
--- a/tb/stream_sink.sv
+++ b/tb/stream_sink.sv
@@ -111,6 +111,25 @@ module stream_sink #(
     return last;
   endfunction
 
+  // samples of one model window, and how many of them have arrived
+  function automatic int window_count(input int window);
+    int count;
+    count = 0;
+    for (int index = 0; index < 64 * DEPTH; index++)
+      if (expected_window[index] == 8'(window))
+        count++;
+    return count;
+  endfunction
+
+  function automatic int window_arrived(input int window);
+    int count;
+    count = 0;
+    for (int index = 0; index < 64 * DEPTH; index++)
+      if (expected_window[index] == 8'(window) && arrival[index] >= 0)
+        count++;
+    return count;
+  endfunction
+
   function automatic string name_of(input int context_index);
     return $sformatf("antenna %0d carrier %0d", context_index / 32, context_index % 32);
   endfunction
diff --git a/tests/frontend/frontend_tb.sv b/tests/frontend/frontend_tb.sv
index f33a50f..adac804 100644
--- a/tests/frontend/frontend_tb.sv
+++ b/tests/frontend/frontend_tb.sv
@@ -45,7 +45,7 @@ module frontend_tb #(
     .creq_addr      (creq_addr),
     .creq_wdata     (creq_wdata),
     .resp_valid     (resp_valid),
-    .resp_rdata     (resp_rdata),
+    .answer_rdata   (resp_rdata),
     .resp_error     (resp_error),
     .sample_tick    (sample_tick),
     .data_start     (data_start),
diff --git a/tests/stream/test_stream.py b/tests/stream/test_stream.py
new file mode 100644
index 0000000..58e8638
--- /dev/null
+++ b/tests/stream/test_stream.py
@@ -0,0 +1,45 @@
+import os
+import sys
+
+sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
+
+import stream  # noqa: E402
+
+
+def high_water(status):
+    return [word >> 17 for word in status]
+
+
+def check(name, got, expected):
+    if got != expected:
+        raise SystemExit("%s: %s, expected %s" % (name, got, expected))
+    print("%s: pass" % name)
+
+
+# a push is counted one edge after the edge that accepts it, and taken at once into the output register
+check("single push", high_water(stream.run({0}, [True] * 4)), [0, 1, 1, 1])
+
+# a stalled sink: the first sample goes to the output register, the rest stay in the FIFO
+check("stall", high_water(stream.run({0, 1, 2, 3}, [False] * 6)), [0, 1, 1, 2, 3, 3])
+
+# the restarting write takes the fill before its edge; a push at that edge counts one edge later
+ready = [False] * 5 + [True] * 2 + [False] * 4
+check("restart with a push", high_water(stream.run({0, 1, 2, 3, 8}, ready, clears={8})),
+      [0, 1, 1, 2, 3, 3, 3, 3, 1, 2, 2])
+check("restart then drain", high_water(stream.run({0, 1, 2, 3}, [False] * 5 + [True] * 5, clears={7})),
+      [0, 1, 1, 2, 3, 3, 3, 1, 1, 1])
+
+# 65 samples behind a stalled sink fill the FIFO to 64, the 66th is dropped
+status = stream.run(set(range(66)), [False] * 70)
+check("full", (status[-1] >> 17, (status[-1] >> 16) & 1, status[-1] & 65535), (64, 1, 1))
+
+# a push at a full FIFO is dropped although a sample moves out at the same edge
+fifo = stream.OutputFifo()
+for edge in range(66):
+    fifo.step(push=True, ready=False)
+fifo.step(push=True, ready=True)
+check("drop with a pop", (fifo.fill, fifo.dropped, fifo.high_water), (63, 2, 64))
+
+# a core reset clears every field
+check("reset", high_water(stream.run({0, 1}, [False] * 5, resets={3})), [0, 1, 1, 0, 0])
+print("MODEL PASS")

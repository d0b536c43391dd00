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
index 265d58b..bd0d8b4 100644
--- a/tb/julgoldite_ddc_tb.sv
+++ b/tb/julgoldite_ddc_tb.sv
@@ -359,11 +359,26 @@ module julgoldite_ddc_tb;
     end
   end
 
+  // The READY outputs are registers with a synchronous reset, so they are low from the first ctrl_clk
+  // edge of a ctrl reset. Before that edge they may still be high, and those cycles are counted apart.
+  bit ctrl_reset_edge;
+  int ready_before_reset_edge;
+
+  initial
+    ready_before_reset_edge = 0;
+
+  always @(posedge bus_clk)
+    ctrl_reset_edge <= ctrl_rst_n === 1'b0;
+
   always @(negedge core_clk) begin
     if (ctrl_rst_n === 1'b0 && u_sink.monitoring && (awready === 1'b1 || wready === 1'b1 || arready === 1'b1)) begin
-      reset_output_errors++;
-      if (reset_output_errors <= 2)
-        $display("ERROR AXI4-Lite ready high during ctrl reset at cycle %0d", core_cycle);
+      if (!ctrl_reset_edge) begin
+        ready_before_reset_edge++;
+      end else begin
+        reset_output_errors++;
+        if (reset_output_errors <= 2)
+          $display("ERROR AXI4-Lite ready high during ctrl reset at cycle %0d", core_cycle);
+      end
     end
   end
 
@@ -774,6 +789,8 @@ module julgoldite_ddc_tb;
     apply_lanes();
     show_lanes();
     reset_everything();
+    // no sample yet, so HIGH_WATER reads 0
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, 32'h0);
     configure();
     start_checking();
     link_up(1'b1);
@@ -831,6 +848,9 @@ module julgoldite_ddc_tb;
       strobe_at = strobe_cycles[strobe_count - 1];
       u_axil.write_data_cycle = 0;
       schedule_writes(boundary, count, last_data_cycle);
+      // an always-ready sink holds each sample one cycle in the FIFO, so the fill never passes 1
+      if (u_sink.total > 0)
+        register_expect(STREAM_STATUS, 32'hFFFF_FFFF, 32'h0002_0000);
       if (count > 0) begin
         if (strobe_count > seen + 1)
           fail($sformatf("writes for boundary %0d completed after it", boundary));
@@ -847,6 +867,7 @@ module julgoldite_ddc_tb;
     expect_delivered("workload", carriers_0, carriers_1);
     register_expect(LINK_STATUS, 32'hFFFF_FF7F, 32'h0000_006F);
     register_expect(STREAM_STATUS, 32'h0001_FFFF, 32'h0);
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, 32'h0002_0000);
     if (strobe_count != int'(case_facts[2]))
       fail($sformatf("%0d slot strobes, the model has %0d", strobe_count, case_facts[2]));
     check_strobe_times();
@@ -1428,6 +1449,8 @@ module julgoldite_ddc_tb;
              data, u_sink.skipped, u_sink.ambiguous);
     if (data[16] !== 1'b1)
       fail("overflow flag not set after the stall");
+    if (data[23:17] !== 7'd64)
+      fail($sformatf("HIGH_WATER %0d after the FIFO ran full", data[23:17]));
     if (int'(data[15:0]) < u_sink.skipped || int'(data[15:0]) > u_sink.skipped + u_sink.ambiguous)
       fail($sformatf("drop counter %0d, the checker skipped %0d and found %0d runs of equal samples",
                      data[15:0], u_sink.skipped, u_sink.ambiguous));
@@ -1594,6 +1617,755 @@ module julgoldite_ddc_tb;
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
+  // The pushes of a window follow the step schedule, 12 (c / FE_ENGINES) + 4 (c % FE_ENGINES) cycles
+  // for carrier c and 2 more for its second output. A sample pushed at edge n into an empty FIFO
+  // leaves at edge n + 2 with TREADY high, so such a window gives its anchor (arrival less offset).
+  // Lane words are read every 10625/256 cycles, so anchors repeat exactly every eight windows.
+  localparam int     ENGINES = 1;
+  localparam int     FIFO_DEPTH = 64;
+  localparam longint EIGHT_WINDOWS = 10625;
+
+  longint window_anchor [256];
+
+  initial begin
+    for (int window = 0; window < 256; window++)
+      window_anchor[window] = -1;
+  end
+
+  function automatic int push_offset(input int sample);
+    int carrier;
+    carrier = (sample / DEPTH) % 32;
+    return 12 * (carrier / ENGINES) + 4 * (carrier % ENGINES) + 2 * u_sink.window_ordinal(sample);
+  endfunction
+
+  // a window counts when at least four samples arrived, all of them, and all give one anchor
+  task automatic update_anchors();
+    longint anchor [256];
+    int     count [256];
+    bit     usable [256];
+    for (int window = 0; window < 256; window++) begin
+      anchor[window] = -1;
+      count[window] = 0;
+      usable[window] = 1'b1;
+    end
+    for (int sample = 0; sample < 64 * DEPTH; sample++) begin
+      int window;
+      longint own;
+      window = int'(u_sink.expected_window[sample]);
+      if (window == 255 || window_anchor[window] >= 0)
+        continue;
+      if (u_sink.arrival[sample] < 0) begin
+        usable[window] = 1'b0;
+        continue;
+      end
+      own = u_sink.arrival[sample] - longint'(push_offset(sample));
+      if (anchor[window] >= 0 && own != anchor[window])
+        usable[window] = 1'b0;
+      anchor[window] = own;
+      count[window]++;
+    end
+    for (int window = 0; window < 255; window++)
+      if (window_anchor[window] < 0 && usable[window] && count[window] >= 4)
+        window_anchor[window] = anchor[window];
+    for (int window = 0; window + 8 < 255; window++)
+      if (window_anchor[window] >= 0 && window_anchor[window + 8] >= 0 &&
+          window_anchor[window + 8] - window_anchor[window] != EIGHT_WINDOWS)
+        fail($sformatf("windows %0d and %0d have anchors %0d and %0d, not %0d cycles apart",
+                       window, window + 8, window_anchor[window], window_anchor[window + 8], EIGHT_WINDOWS));
+  endtask
+
+  function automatic longint predicted_anchor(input int window);
+    for (int earlier = window - 8; earlier >= 0; earlier -= 8)
+      if (earlier < 255 && window_anchor[earlier] >= 0)
+        return window_anchor[earlier] + longint'((window - earlier) / 8) * EIGHT_WINDOWS;
+    return -1;
+  endfunction
+
+  // at most one cycle off, enough to find a gap
+  function automatic longint approximate_anchor(input int window);
+    for (int earlier = (window < 254 ? window : 254); earlier >= 0; earlier--)
+      if (window_anchor[earlier] >= 0)
+        return window_anchor[earlier] + longint'(window - earlier) * EIGHT_WINDOWS / 8;
+    return -1;
+  endfunction
+
+  // the output FIFO rule of model/stream.py, stepped at every rising edge
+  int          planned_sample [longint];
+  bit          rule_accepted [int];
+  logic [31:0] rule_status [longint];
+  bit          rule_on;
+  bit          rule_watch;
+  int          rule_fill;
+  bit          rule_valid;
+  int          rule_dropped;
+  bit          rule_overflow;
+  int          rule_high_water;
+  longint      rule_clear_at;
+  int          rule_meetings;
+  longint      rule_meeting_at;
+  int          rule_valid_errors;
+
+  initial begin
+    rule_on = 1'b0;
+    rule_watch = 1'b0;
+    rule_valid_errors = 0;
+  end
+
+  always @(posedge core_clk) begin
+    if (rule_on) begin
+      longint edge_number;
+      bit     push;
+      bit     full;
+      bit     take;
+      edge_number = core_cycle + 1;
+      push = planned_sample.exists(edge_number);
+      full = rule_fill == FIFO_DEPTH;
+      take = rule_fill > 0 && (!rule_valid || tready === 1'b1);
+      if (push)
+        rule_accepted[planned_sample[edge_number]] = !full;
+      if (push && full && take) begin
+        rule_meetings++;
+        rule_meeting_at = edge_number;
+      end
+      if (edge_number == rule_clear_at || rule_fill > rule_high_water)
+        rule_high_water = rule_fill;
+      if (edge_number == rule_clear_at) begin
+        rule_dropped = int'(push && full);
+        rule_overflow = push && full;
+      end else if (push && full) begin
+        rule_overflow = 1'b1;
+        if (rule_dropped < 65535)
+          rule_dropped++;
+      end
+      if (take)
+        rule_valid = 1'b1;
+      else if (tready === 1'b1)
+        rule_valid = 1'b0;
+      rule_fill += int'(push && !full) - int'(take);
+      rule_status[edge_number] = stream_status(rule_high_water, rule_overflow, rule_dropped);
+    end
+  end
+
+  always @(negedge core_clk) begin
+    if (rule_on && rule_watch && tvalid !== rule_valid) begin
+      rule_valid_errors++;
+      if (rule_valid_errors <= 4)
+        $display("ERROR m_axis_tvalid %b at cycle %0d, the FIFO rule on the planned pushes gives %b",
+                 tvalid, core_cycle, rule_valid);
+    end
+  end
+
+  task automatic start_rule(input int fill, input bit valid, input int dropped, input bit overflow,
+                            input int high_water, input bit watch);
+    planned_sample.delete();
+    rule_accepted.delete();
+    rule_status.delete();
+    rule_fill = fill;
+    rule_valid = valid;
+    rule_dropped = dropped;
+    rule_overflow = overflow;
+    rule_high_water = high_water;
+    rule_clear_at = -1;
+    rule_meetings = 0;
+    rule_meeting_at = -1;
+    rule_valid_errors = 0;
+    rule_watch = watch;
+    rule_on = 1'b1;
+  endtask
+
+  task automatic plan_window(input int window, input longint anchor);
+    for (int sample = 0; sample < 64 * DEPTH; sample++)
+      if (int'(u_sink.expected_window[sample]) == window)
+        planned_sample[anchor + longint'(push_offset(sample)) - 2] = sample;
+  endtask
+
+  // ARREADY is high for the cycle after the edge that takes a read
+  longint read_taken_at;
+  logic   arready_before;
+
+  initial begin
+    read_taken_at = -1;
+    arready_before = 1'b0;
+  end
+
+  always @(negedge core_clk) begin
+    if (arready === 1'b1 && arready_before !== 1'b1)
+      read_taken_at = core_cycle;
+    arready_before = arready;
+  end
+
+  // DROPPED and OVERFLOW after edge t + 2 of the taking edge, HIGH_WATER after t + 3
+  function automatic logic [31:0] rule_read(input longint taken);
+    if (!rule_status.exists(taken + 2) || !rule_status.exists(taken + 3))
+      return 'x;
+    return {rule_status[taken + 3][31:17], rule_status[taken + 2][16:0]};
+  endfunction
+
+  task automatic expect_rule(input string label, output logic [31:0] data);
+    logic [31:0] expected;
+    register_read(STREAM_STATUS, data);
+    expected = rule_read(read_taken_at);
+    if (data !== expected)
+      fail($sformatf("%s: STREAM_STATUS 0x%08h, the FIFO rule gives 0x%08h for the read taken at cycle %0d",
+                     label, data, expected, read_taken_at));
+  endtask
+
+  // acting edge t + 4
+  task automatic restart_with_rule();
+    longint issued;
+    issued = u_axil.write_issue_cycle;
+    fork
+      register_write(STREAM_STATUS, 32'h0001_0000);
+      begin
+        while (u_axil.write_issue_cycle == issued)
+          core_wait(1);
+        rule_clear_at = u_axil.write_issue_cycle + 2 + 4;
+      end
+    join
+  endtask
+
+  // TREADY high for exactly one rising edge
+  task automatic pop_at(input longint edge_number);
+    if (core_cycle > edge_number - 2)
+      fail($sformatf("pop at cycle %0d asked for at cycle %0d", edge_number, core_cycle));
+    while (core_cycle < edge_number - 2)
+      core_wait(1);
+    @(posedge core_clk);
+    u_sink.stalled = 1'b0;
+    @(posedge core_clk);
+    u_sink.stalled = 1'b1;
+  endtask
+
+  // samples of a window in push order, for a given anchor
+  int     push_order [64];
+  longint push_order_edge [64];
+  int     push_order_count;
+
+  task automatic order_pushes(input int window, input longint anchor);
+    push_order_count = 0;
+    for (int sample = 0; sample < 64 * DEPTH; sample++) begin
+      longint at;
+      int place;
+      if (int'(u_sink.expected_window[sample]) != window)
+        continue;
+      at = anchor + longint'(push_offset(sample)) - 2;
+      place = push_order_count;
+      while (place > 0 && push_order_edge[place - 1] > at) begin
+        push_order[place] = push_order[place - 1];
+        push_order_edge[place] = push_order_edge[place - 1];
+        place--;
+      end
+      push_order[place] = sample;
+      push_order_edge[place] = at;
+      push_order_count++;
+    end
+  endtask
+
+  // A pop one edge before the predicted push of sample a lets a in only if a comes no earlier than
+  // predicted, and a pop at the predicted push of the window's last sample b drops b only if b comes
+  // no later, so the two verdicts prove that the second pop met b. Neither may equal a neighbour of
+  // its context, because the sink cannot tell equal samples apart.
+  task automatic run_full_pop();
+    logic [31:0] before_pop;
+    logic [31:0] after_pop;
+    logic [31:0] restarted;
+    int target;
+    int stall_windows;
+    int current;
+    int ahead;
+    int samples;
+    int calibration;
+    int last;
+    int order [64];
+    longint order_edge [64];
+    longint first_anchor;
+    longint calibration_edge;
+    longint meeting_edge;
+    int mismatches;
+    int unclear;
+
+    // target window, stall length, a and b
+    target = -1;
+    for (int attempt = 0; attempt < 16 && target < 0; attempt++) begin
+      update_anchors();
+      current = latest_window();
+      for (int window = current + 3; window < current + 12 && window < 254 && target < 0; window++) begin
+        for (int stall = 1; stall <= 3 && target < 0; stall++) begin
+          bit known;
+          ahead = 0;
+          known = predicted_anchor(window) >= 0;
+          for (int earlier = window - stall; earlier < window; earlier++) begin
+            ahead += u_sink.window_count(earlier);
+            known &= predicted_anchor(earlier) >= 0;
+          end
+          if (!known || ahead + u_sink.window_count(window) < 69 || predicted_anchor(window - stall) - 300 <= core_cycle + 200)
+            continue;
+
+          // one output register and 64 entries, then at least one drop before a
+          order_pushes(window, predicted_anchor(window));
+          last = push_order_count - 1;
+          calibration = (66 - ahead > 0) ? 66 - ahead : 0;
+          while (calibration <= last - 2 && !u_sink.distinct(push_order[calibration]))
+            calibration++;
+          if (calibration <= last - 2 && u_sink.distinct(push_order[last])) begin
+            target = window;
+            stall_windows = stall;
+            samples = push_order_count;
+            for (int place = 0; place < samples; place++) begin
+              order[place] = push_order[place];
+              order_edge[place] = push_order_edge[place];
+            end
+          end
+        end
+      end
+      if (target < 0)
+        core_wait(1328);
+    end
+    if (target < 0) begin
+      fail("full FIFO with a pop: no window with a predicted push schedule and enough samples");
+      return;
+    end
+    calibration_edge = order_edge[calibration] - 1;
+    meeting_edge = order_edge[last];
+    first_anchor = predicted_anchor(target - stall_windows);
+    $display("full FIFO with a pop: stall over windows %0d to %0d (%0d and %0d samples), pop at cycle %0d before sample a (%s, sample %0d), pop at cycle %0d against sample b (%s, sample %0d)",
+             target - stall_windows, target, ahead, samples, calibration_edge,
+             u_sink.name_of(order[calibration] / DEPTH), order[calibration] % DEPTH, meeting_edge,
+             u_sink.name_of(order[last] / DEPTH), order[last] % DEPTH);
+
+    // restarting write in the gap, with the FIFO empty
+    while (core_cycle < first_anchor - 300)
+      core_wait(16);
+    register_write(STREAM_STATUS, 32'h0001_0000);
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(0, 0, 0));
+    if (tvalid !== 1'b0)
+      fail("full FIFO with a pop: m_axis_tvalid high in the gap before the stall");
+    start_rule(0, 1'b0, 0, 1'b0, 0, 1'b1);
+    for (int window = target - stall_windows; window <= target; window++)
+      plan_window(window, predicted_anchor(window));
+    u_sink.allow_drops = 1'b1;
+    u_sink.stalled = 1'b1;
+
+    pop_at(calibration_edge);
+    if (u_sink.last_transfer != calibration_edge)
+      fail($sformatf("full FIFO with a pop: first pop at cycle %0d, asked for %0d", u_sink.last_transfer, calibration_edge));
+
+    // the pop against b, with a read just before it
+    fork
+      pop_at(meeting_edge);
+      begin
+        while (core_cycle < meeting_edge - 12)
+          core_wait(1);
+        expect_rule("full FIFO before the pop", before_pop);
+      end
+    join
+    if (u_sink.last_transfer != meeting_edge)
+      fail($sformatf("full FIFO with a pop: pop at cycle %0d, asked for %0d", u_sink.last_transfer, meeting_edge));
+
+    // counted and flagged, then a restarting write takes the fill of 63
+    core_wait(8);
+    expect_rule("full FIFO after the pop", after_pop);
+    if (after_pop[23:16] !== 8'h81)
+      fail($sformatf("full FIFO after the pop: STREAM_STATUS 0x%08h, HIGH_WATER 64 and OVERFLOW expected", after_pop));
+    restart_with_rule();
+    expect_rule("restarting write after the pop", restarted);
+    if (restarted !== stream_status(63, 0, 0))
+      fail($sformatf("restarting write after the pop: STREAM_STATUS 0x%08h, the fill is 63", restarted));
+    $display("full FIFO with a pop: STREAM_STATUS 0x%08h before the pop at cycle %0d, 0x%08h after it, 0x%08h after a restarting write",
+             before_pop, meeting_edge, after_pop, restarted);
+
+    // drain, then every planned sample must have come out exactly when the rule accepted it
+    u_sink.stalled = 1'b0;
+    core_wait(80);
+    if (tvalid !== 1'b0)
+      fail("full FIFO with a pop: the FIFO did not drain in the gap");
+    rule_on = 1'b0;
+    if (rule_valid_errors > 0)
+      fail($sformatf("full FIFO with a pop: m_axis_tvalid differed from the FIFO rule at %0d edges", rule_valid_errors));
+    if (rule_meetings != 1 || rule_meeting_at != meeting_edge)
+      fail($sformatf("full FIFO with a pop: the FIFO rule has %0d pushes at a full FIFO against a pop, the last at cycle %0d",
+                     rule_meetings, rule_meeting_at));
+    if (!rule_accepted.exists(order[calibration]) || !rule_accepted[order[calibration]])
+      fail("full FIFO with a pop: the FIFO rule did not accept sample a");
+    if (!rule_accepted.exists(order[last]) || rule_accepted[order[last]])
+      fail("full FIFO with a pop: the FIFO rule did not drop sample b");
+    if (u_sink.arrival[order[calibration]] < 0)
+      fail("full FIFO with a pop: sample a was lost, so it came before its predicted push");
+    if (u_sink.arrival[order[last]] >= 0)
+      fail("full FIFO with a pop: sample b came out, so it came after the pop");
+    mismatches = 0;
+    unclear = 0;
+    foreach (rule_accepted[sample]) begin
+      if (!u_sink.distinct(sample)) begin
+        unclear++;
+      end else if ((u_sink.arrival[sample] >= 0) != rule_accepted[sample]) begin
+        mismatches++;
+        if (mismatches <= 4)
+          $display("ERROR full FIFO with a pop: %s sample %0d %s, the FIFO rule %s it", u_sink.name_of(sample / DEPTH),
+                   sample % DEPTH, u_sink.arrival[sample] >= 0 ? "came out" : "was lost",
+                   rule_accepted[sample] ? "accepted" : "dropped");
+      end
+    end
+    if (mismatches > 0)
+      fail($sformatf("full FIFO with a pop: %0d of %0d samples against the FIFO rule", mismatches, rule_accepted.num()));
+    $display("full FIFO with a pop: %0d samples offered, %0d dropped, %0d equal to a neighbour and not compared, the pop at cycle %0d met the push of sample b",
+             rule_accepted.num(), rule_dropped_count(), unclear, meeting_edge);
+  endtask
+
+  function automatic int rule_dropped_count();
+    int count;
+    count = 0;
+    foreach (rule_accepted[sample])
+      if (!rule_accepted[sample])
+        count++;
+    return count;
+  endfunction
+
+  // ctrl_rst_n falls half a core cycle before edge t + offset, where t takes the restarting write.
+  // Offset 0 keeps the write from being taken. Each trial follows a window that ran the full FIFO over.
+  task automatic run_restart_ctrl_reset();
+    logic [31:0] precondition;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0]  response;
+    longint issued;
+    longint taken;
+    longint released;
+    longint read_at [9];
+    logic [31:0] read_data [9];
+    logic [31:0] read_expected [9];
+    int pops_of [9];
+    int ready_cycles [9];
+    longint taken_at [9];
+    int window;
+    int offset;
+    int windows_used;
+    int transfers;
+
+    hold_checking();
+    u_sink.allow_drops = 1'b1;
+    update_anchors();
+    window = 0;
+    while (approximate_anchor(window) + 500 <= core_cycle)
+      window++;
+    if (approximate_anchor(window) < 0) begin
+      fail("ctrl reset sweep: no window anchor");
+      return;
+    end
+
+    // restart in a gap, then the stall
+    while (core_cycle < approximate_anchor(window) + 500)
+      core_wait(16);
+    window++;
+    register_write(STREAM_STATUS, 32'h0001_0000);
+    register_expect(STREAM_STATUS, 32'hFFFF_FFFF, stream_status(0, 0, 0));
+    u_sink.stalled = 1'b1;
+
+    offset = 0;
+    windows_used = 0;
+    while (offset <= 8 && windows_used < 24) begin
+      while (core_cycle < approximate_anchor(window) + 500)
+        core_wait(16);
+      window++;
+      windows_used++;
+
+      // a drop since the last restart means a full FIFO
+      register_read(STREAM_STATUS, precondition);
+      if (precondition[16] !== 1'b1)
+        continue;
+      if (precondition[23:17] !== 7'd64 || precondition[15:0] == 16'd0) begin
+        fail($sformatf("ctrl reset sweep: STREAM_STATUS 0x%08h with OVERFLOW set", precondition));
+        continue;
+      end
+      start_rule(64, 1'b1, int'(precondition[15:0]), 1'b1, 64, 1'b0);
+      pops_of[offset] = 2 + offset;
+      transfers = u_sink.total;
+      release_sink(pops_of[offset]);
+      core_wait(2);
+      if (u_sink.total - transfers != pops_of[offset])
+        fail($sformatf("ctrl reset sweep: %0d transfers for %0d cycles of tready", u_sink.total - transfers, pops_of[offset]));
+
+      // the write and the reset
+      ready_cycles[offset] = ready_before_reset_edge;
+      issued = u_axil.write_issue_cycle;
+      fork
+        u_axil.write(STREAM_STATUS, 32'h0001_0000, 4'hF, response);
+        begin
+          while (u_axil.write_issue_cycle == issued)
+            core_wait(1);
+          taken = u_axil.write_issue_cycle + 2;
+          if (offset > 0)
+            rule_clear_at = taken + 4;
+          while (core_cycle < taken + offset - 1)
+            core_wait(1);
+          ctrl_rst_n = 1'b0;
+          core_wait(8);
+        end
+      join_any
+      u_axil.abandon();
+
+      // the read in the first cycle after the reset
+      @(posedge ctrl_clk);
+      @(negedge core_clk);
+      ctrl_rst_n = 1'b1;
+      released = core_cycle + 2;
+      u_axil.read(STREAM_STATUS, data, response);
+      read_at[offset] = read_taken_at - released;
+      taken_at[offset] = taken;
+      ready_cycles[offset] = ready_before_reset_edge - ready_cycles[offset];
+      expected = rule_read(read_taken_at);
+      read_data[offset] = data;
+      read_expected[offset] = expected;
+      if (response !== OKAY)
+        fail($sformatf("ctrl reset sweep, offset %0d: read answered %0d", offset, response));
+      if (data !== expected || data !== (offset > 0 ? stream_status(64 - pops_of[offset], 0, 0) : precondition))
+        fail($sformatf("ctrl reset sweep, offset %0d: STREAM_STATUS 0x%08h, the FIFO rule gives 0x%08h",
+                       offset, data, expected));
+      rule_on = 1'b0;
+
+      // the next trial needs OVERFLOW from a drop after a restart
+      if (offset == 0)
+        register_write(STREAM_STATUS, 32'h0001_0000);
+      offset++;
+    end
+    if (offset <= 8)
+      fail($sformatf("ctrl reset sweep: %0d of 9 trials in %0d windows", offset, windows_used));
+
+    $display("ctrl reset sweep: edges from the ctrl_clk edge t that takes the restarting write, launched at t + 1, acting at t + 4");
+    $display("  t      reset from  first ctrl edge  READY high before it  pops  read taken  STREAM_STATUS  expected    HIGH_WATER  OVERFLOW  DROPPED");
+    for (int trial = 0; trial < offset; trial++)
+      $display("  %0d  t + %0d       t + %0d          %0d cycles              %2d    r + %0d       0x%08h     0x%08h  %3d         %0d         %0d",
+               taken_at[trial], trial, 2 * ((trial + 1) / 2), ready_cycles[trial], pops_of[trial], read_at[trial],
+               read_data[trial], read_expected[trial], read_data[trial][23:17], read_data[trial][16], read_data[trial][15:0]);
+    $display("  r is the first ctrl_clk edge after ctrl_rst_n rises; the read is presented from that edge");
+
+    u_sink.stalled = 1'b0;
+    core_wait(80);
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
+    run_full_pop();
+    run_restart_ctrl_reset();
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
@@ -1628,6 +2400,7 @@ module julgoldite_ddc_tb;
       "lane_drift": run_lane_drift();
       "lane_slow": run_lane_slow();
       "test_mode": run_test_mode();
+      "high_water": run_high_water();
       default: fail({"unknown test ", test_name});
     endcase
 
diff --git a/tb/stream_sink.sv b/tb/stream_sink.sv
index 992280b..0c78cc2 100644
--- a/tb/stream_sink.sv
+++ b/tb/stream_sink.sv
@@ -32,6 +32,7 @@ module stream_sink #(
   int     overruns;
   int     protocol_errors;
   int     total;
+  longint last_transfer;
   bit     checking;
   bit     allow_drops;
   int     ready_percent;
@@ -62,6 +63,7 @@ module stream_sink #(
     overruns = 0;
     protocol_errors = 0;
     total = 0;
+    last_transfer = -1;
     held_valid = 1'b0;
     throttled = 1'b0;
     ready_every = 0;
@@ -111,6 +113,43 @@ module stream_sink #(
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
+  // place of a model sample among its context's samples of the same window
+  function automatic int window_ordinal(input int index);
+    int ordinal;
+    ordinal = 0;
+    while ((index - ordinal) % DEPTH > 0 && expected_window[index - ordinal - 1] == expected_window[index])
+      ordinal++;
+    return ordinal;
+  endfunction
+
+  // a sample equal to a neighbour of its context cannot be told apart from it when one is dropped
+  function automatic bit distinct(input int index);
+    if (index % DEPTH > 0 && expected[index - 1] === expected[index])
+      return 1'b0;
+    if (index % DEPTH + 1 < int'(expected_count[index / DEPTH]) && expected[index + 1] === expected[index])
+      return 1'b0;
+    return 1'b1;
+  endfunction
+
   function automatic string name_of(input int context_index);
     return $sformatf("antenna %0d carrier %0d", context_index / 32, context_index % 32);
   endfunction
@@ -147,6 +186,7 @@ module stream_sink #(
     if (monitoring && tvalid && tready) begin
       context_index = int'(tuser);
       total++;
+      last_transfer = core_cycle + 1;
       if (checking) begin
         int  found;
         int  limit;
diff --git a/tests/frontend/frontend_tb.sv b/tests/frontend/frontend_tb.sv
index f33a50f..0a8891c 100644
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
@@ -371,12 +371,14 @@ module frontend_tb #(
     ready_random = 1'b0;
     run_windows(3);
     read_register(16'h0108, status, 1'b0);
-    if (!status[16] || status[15:0] == 16'd0)
+    if (!status[16] || status[15:0] == 16'd0 || status[23:17] != 7'd64)
       fail($sformatf("no overflow seen: %h", status));
     else
       $display("stalled stream dropped %0d samples", status[15:0]);
+
+    // the FIFO is still full, so the restarting write reads HIGH_WATER 64
     write_register(16'h0108, 32'h0001_0000, 1'b0);
-    expect_register(16'h0108, 32'd0);
+    expect_register(16'h0108, 32'h0080_0000);
     ready_random = 1'b1;
 
     // reset in mid-traffic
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

--- a/rtl/isu_ahb_slave.sv
+++ b/rtl/isu_ahb_slave.sv
@@ -22,7 +22,7 @@
   input  logic        core_reset
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4953_5501;
+  localparam logic [31:0] IDENTIFIER = 32'h4953_5502;
 
   typedef enum logic [1:0] {
     STATE_IDLE,
--- a/rtl/isu_control.sv
+++ b/rtl/isu_control.sv
@@ -40,6 +40,7 @@
   logic             request_seen;
   logic             access;
   logic             control_write;
+  logic             counter_freeze;
   logic [7:0]       event_pulse;
   logic [7:0]       counter_write;
   logic [7:0][31:0] count;
@@ -96,15 +97,17 @@
     if (core_reset) begin
       steer_enable <= 1'b1;
       detect_enable <= 1'b1;
+      counter_freeze <= 1'b0;
     end
     else if (control_write) begin
       steer_enable <= request_write_data[0];
       detect_enable <= request_write_data[1];
+      counter_freeze <= request_write_data[2];
     end
   end
 
-  // event counters
-  assign event_pulse = {ev_scalar_result, ev_conflict, ev_affine, ev_uniform, ev_writeback, ev_vector_issue, ev_scalar_issue, ev_issue};
+  // event counters, held while frozen
+  assign event_pulse = {ev_scalar_result, ev_conflict, ev_affine, ev_uniform, ev_writeback, ev_vector_issue, ev_scalar_issue, ev_issue} & {8{!counter_freeze}};
 
   always_comb begin
     for (int i = 0; i < 8; i++) begin
@@ -125,7 +128,7 @@
   always_comb begin
     register_value = 32'd0;
     if (request_address == CONTROL_ADDRESS) begin
-      register_value = {30'd0, detect_enable, steer_enable};
+      register_value = {29'd0, counter_freeze, detect_enable, steer_enable};
     end
     for (int i = 0; i < 8; i++) begin
       if (request_address == COUNTER_ADDRESS + 4'(i)) begin
--- a/model/isu_model.py
+++ b/model/isu_model.py
@@ -239,6 +239,86 @@
     return commit_cycle + SELECT_TO_PORT
 
 
+# control registers
+
+IDENTIFIER = 0x4953_5502
+ADDRESS_ID = 0x000
+ADDRESS_CONTROL = 0x004
+ADDRESS_COUNTERS = 0x010
+CONTROL_RESET = 0x0000_0003
+CONTROL_BITS = 0x0000_0007
+STEER_ENABLE = 0x1
+DETECT_ENABLE = 0x2
+FREEZE = 0x4
+
+COUNTERS = ("ISSUE_COUNT", "SCALAR_ISSUE_COUNT", "VECTOR_ISSUE_COUNT", "WRITEBACK_COUNT", "UNIFORM_COUNT", "AFFINE_COUNT",
+            "CONFLICT_COUNT", "SCALAR_RESULT_COUNT")
+
+
+def register_map_revision(identifier=IDENTIFIER):
+    return identifier & 0xFF
+
+
+class ControlRegisters:
+    def __init__(self):
+        self.control = CONTROL_RESET
+        self.counts = [0] * len(COUNTERS)
+
+    def reset_core(self):
+        self.control = CONTROL_RESET
+        self.counts = [0] * len(COUNTERS)
+
+    def reset_fabric(self):
+        # every register but ID is in the core domain
+        pass
+
+    @property
+    def steering_enable(self):
+        return bool(self.control & STEER_ENABLE)
+
+    @property
+    def detector_enable(self):
+        return bool(self.control & DETECT_ENABLE)
+
+    @property
+    def frozen(self):
+        return bool(self.control & FREEZE)
+
+    def read(self, address):
+        word = address & ~0x3
+        if word == ADDRESS_ID:
+            return IDENTIFIER
+        if word == ADDRESS_CONTROL:
+            return self.control
+        index = (word - ADDRESS_COUNTERS) // 4
+        if word >= ADDRESS_COUNTERS and index < len(COUNTERS):
+            return self.counts[index]
+        return 0
+
+    def cycle(self, events=(), write=None):
+        """One core cycle with the counter events of the cycle, by index, and at most one register write (address, value).
+
+        An event counts as the freeze bit was before a CTRL write in the same cycle, and a counter written in the cycle of
+        its event keeps the written value.
+        """
+        frozen = self.frozen
+        written = None
+        if write is not None:
+            address, value = write
+            word = address & ~0x3
+            index = (word - ADDRESS_COUNTERS) // 4
+            if word == ADDRESS_CONTROL:
+                self.control = value & CONTROL_BITS
+            elif word >= ADDRESS_COUNTERS and index < len(COUNTERS):
+                self.counts[index] = value & WORD
+                written = index
+        if frozen:
+            return
+        for index in set(events):
+            if index != written:
+                self.counts[index] = (self.counts[index] + 1) & WORD
+
+
 # transaction-level issue
 
 @dataclass
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -107,6 +107,35 @@
 oldest.decode(4, instruction((), 2, 0))
 check("oldest first", [oldest.select()[1].warp for _ in range(3)] == [4, 5, 4])
 
+# control registers
+registers = model.ControlRegisters()
+ISSUE, WRITEBACK = model.COUNTERS.index("ISSUE_COUNT"), model.COUNTERS.index("WRITEBACK_COUNT")
+check("identifier", registers.read(model.ADDRESS_ID) == 0x4953_5502 and model.register_map_revision() == 0x02)
+check("release 1.0.1 revision", model.register_map_revision(0x4953_5501) == 0x01)
+check("control reset", registers.read(model.ADDRESS_CONTROL) == 0x0000_0003 and not registers.frozen)
+registers.cycle(write=(model.ADDRESS_CONTROL, model.WORD))
+check("control write of all ones", registers.read(model.ADDRESS_CONTROL) == 0x0000_0007 and registers.frozen)
+registers.cycle(events=[ISSUE, WRITEBACK])
+check("frozen counters hold", registers.counts[ISSUE] == 0 and registers.counts[WRITEBACK] == 0)
+registers.cycle(events=[ISSUE], write=(0x014, 77))
+check("write while frozen", registers.read(0x014) == 77 and registers.counts[ISSUE] == 0)
+registers.cycle(events=[ISSUE], write=(model.ADDRESS_CONTROL, model.CONTROL_RESET))
+check("event in the cycle of the unfreeze", registers.counts[ISSUE] == 0 and not registers.frozen)
+registers.cycle(events=[ISSUE])
+check("event after the unfreeze", registers.counts[ISSUE] == 1)
+registers.cycle(events=[ISSUE], write=(model.ADDRESS_CONTROL, model.CONTROL_RESET | model.FREEZE))
+check("event in the cycle of the freeze", registers.counts[ISSUE] == 2 and registers.frozen)
+registers.reset_fabric()
+check("fabric reset keeps the freeze bit", registers.read(model.ADDRESS_CONTROL) == 0x0000_0007)
+registers.reset_core()
+check("core reset clears the freeze bit", registers.read(model.ADDRESS_CONTROL) == 0x0000_0003 and registers.counts == [0] * 8)
+registers.cycle(events=[WRITEBACK], write=(0x01C, 5))
+check("write and event in one cycle", registers.read(0x01C) == 5)
+registers.cycle(write=(0x010, 0xFFFF_FFFF))
+registers.cycle(events=[ISSUE])
+check("counter wraps", registers.read(0x010) == 0)
+check("unmapped reads zero", registers.read(0x030) == 0 and registers.read(0x008) == 0)
+
 # generated tables are current
 with tempfile.TemporaryDirectory() as folder:
     folder = Path(folder)
--- a/tb/isu_tb.sv
+++ b/tb/isu_tb.sv
@@ -26,6 +26,10 @@
   localparam int DECODE_TO_PORT_LIMIT = 40;
   localparam real ACCESS_MARGIN_NS = 5.0;
 
+  localparam int ACCESS_COUNTER_WRITE = 0;
+  localparam int ACCESS_COUNTER_READ = 1;
+  localparam int ACCESS_CONTROL_WRITE = 2;
+
   localparam int DETECT_CASES = 128;
   localparam int CONFLICT_CASES = 32;
 
@@ -370,6 +374,24 @@
   int          count_slack [COUNTERS];
   logic        conflict_known = 1'b0;
 
+  // changes of the freeze bit, each carried out in some core cycle from start to finish
+  typedef struct {
+    int   start;
+    int   finish;
+    logic value;
+  } freeze_change_t;
+
+  typedef struct {
+    int   counter;
+    int   first;
+    int   last;
+    logic either;
+  } counter_event_t;
+
+  logic           freeze_initial = 1'b0;
+  freeze_change_t freeze_changes [$];
+  counter_event_t events_pending [$];
+
   // count edges of accepted writebacks, kept while a counter access is timed
   logic keep_writeback_edges = 1'b0;
   real  writeback_edges [$];
@@ -472,6 +494,84 @@
       count_slack[index] = 0;
     end
     conflict_known = 1'b0;
+    events_pending.delete();
+  endfunction
+
+  function automatic void freeze_known(input logic value);
+    freeze_initial = value;
+    freeze_changes.delete();
+  endfunction
+
+  // freeze bit in force in core cycle at: 0, 1, or 2 for either. An event in the cycle of the
+  // CTRL write still sees the old value.
+  function automatic int freeze_at(input int at);
+    logic value;
+    value = freeze_initial;
+    foreach (freeze_changes[index]) begin
+      if (at <= freeze_changes[index].start) begin
+        return int'(value);
+      end
+      if (at <= freeze_changes[index].finish && freeze_changes[index].value != value) begin
+        return 2;
+      end
+      value = freeze_changes[index].value;
+    end
+    return int'(value);
+  endfunction
+
+  function automatic int freeze_between(input int first, input int last);
+    int state;
+    int seen;
+    if (freeze_changes.size() == 0) begin
+      return int'(freeze_initial);
+    end
+    seen = -1;
+    for (int at = first; at <= last; at++) begin
+      state = freeze_at(at);
+      if (state == 2 || (seen >= 0 && state != seen)) begin
+        return 2;
+      end
+      seen = state;
+    end
+    return seen;
+  endfunction
+
+  function automatic void settle_event(input counter_event_t item);
+    int state;
+    state = freeze_between(item.first, item.last);
+    if (state == 1) begin
+      return;
+    end
+    if (state == 2 || item.either) begin
+      count_slack[item.counter]++;
+    end
+    else begin
+      count_expected[item.counter]++;
+    end
+  endfunction
+
+  // an event that falls in core cycles first to last is settled once the last has passed
+  function automatic void count_event(input int counter, input int first, input int last, input logic either);
+    counter_event_t item;
+    item.counter = counter;
+    item.first = first;
+    item.last = last;
+    item.either = either;
+    if (last < cycle) begin
+      settle_event(item);
+    end
+    else begin
+      events_pending.push_back(item);
+    end
+  endfunction
+
+  function automatic void settle_events();
+    for (int index = events_pending.size() - 1; index >= 0; index--) begin
+      if (events_pending[index].last < cycle) begin
+        settle_event(events_pending[index]);
+        events_pending.delete(index);
+      end
+    end
   endfunction
 
   // the shader core side is reset with the core domain
@@ -496,6 +596,7 @@
     port_waiting[1] = 1'b0;
     clear_w2();
     clear_counts();
+    freeze_known(1'b0);
     control_value = CTRL_RESET;
     steer_before = 1'b1;
     steer_after = 1'b1;
@@ -748,21 +849,15 @@
       end
     end
 
-    count_expected[COUNT_WRITEBACK]++;
+    count_event(COUNT_WRITEBACK, cycle + 1, cycle + 2, 1'b0);
     writeback_total++;
 
     // the transfer edge comes a quarter period after this sample point, and the count two cycles after it
     if (keep_writeback_edges) begin
       writeback_edges.push_back($realtime + 2.25 * core_period);
     end
-    if (either) begin
-      count_slack[tag == TAG_UNIFORM ? COUNT_UNIFORM : COUNT_AFFINE]++;
-    end
-    else if (tag == TAG_UNIFORM) begin
-      count_expected[COUNT_UNIFORM]++;
-    end
-    else if (tag == TAG_AFFINE) begin
-      count_expected[COUNT_AFFINE]++;
+    if (tag != TAG_VECTOR) begin
+      count_event(tag == TAG_UNIFORM ? COUNT_UNIFORM : COUNT_AFFINE, cycle + 1, cycle + 2, either);
     end
   endfunction
 
@@ -785,7 +880,6 @@
     record_transfer_cycle[id] = cycle;
     t0_valid = 1'b1;
     t0_record = id;
-    count_expected[COUNT_SCALAR_RESULT]++;
   endfunction
 
   // the scalar result in T0 is committed unless W2 writes its bank in this cycle
@@ -800,6 +894,7 @@
     if (!conflict) begin
       record_done[t0_record] = 1'b1;
       record_commit_cycle[t0_record] = cycle;
+      count_event(COUNT_SCALAR_RESULT, cycle, cycle, 1'b0);
       if (record_waits[t0_record] >= 0 && cycle - record_transfer_cycle[t0_record] - 1 != record_waits[t0_record]) begin
         fail($sformatf("conflict case table gives %0d waits for the scalar result of %0d, bench model %0d",
                        record_waits[t0_record], t0_record, cycle - record_transfer_cycle[t0_record] - 1));
@@ -1031,8 +1126,8 @@
     end
     outstanding--;
     issue_total++;
-    count_expected[COUNT_ISSUE]++;
-    count_expected[scalar_port ? COUNT_SCALAR_ISSUE : COUNT_VECTOR_ISSUE]++;
+    count_event(COUNT_ISSUE, record_decode_cycle[id] + 1, show - 2, 1'b0);
+    count_event(scalar_port ? COUNT_SCALAR_ISSUE : COUNT_VECTOR_ISSUE, record_decode_cycle[id] + 1, show - 2, 1'b0);
     if (dst_valid(payload.word)) begin
       if (scalar_port) begin
         create_scalar_result(id, payload);
@@ -1410,6 +1505,7 @@
     if (scan_out !== '0) begin
       fail($sformatf("scan_out %04h while test_mode is low", scan_out));
     end
+    settle_events();
 
     settle = cycle - reset_release_cycle;
     if (settle == SETTLE_CYCLES && (dec_ready !== '1 || wb_ready !== 1'b1 || sp_result_ready !== 1'b1)) begin
@@ -1594,13 +1690,17 @@
     steer_window_end = NEVER;
     detect_window_start = started - 2;
     detect_window_end = NEVER;
+    freeze_changes.push_back('{start: started, finish: NEVER, value: value[2]});
     ahb_write(ADDRESS_CTRL, value, status, waits);
     if (status != AHB_OKAY) begin
       fail($sformatf("CTRL write answered %0d", status));
     end
-    control_value = value & 32'h3;
+    control_value = value & CTRL_BITS;
     steer_window_end = cycle + 8;
     detect_window_end = cycle + 2;
+
+    // the core cycle of the write ends at least ACCESS_MARGIN_NS before the transfer completes
+    freeze_changes[freeze_changes.size() - 1].finish = cycle - int'($floor(ACCESS_MARGIN_NS / core_period));
   endtask
 
   task automatic write_counter(input int counter, input logic [31:0] value);
@@ -1629,11 +1729,19 @@
   endfunction
 
   task automatic check_counters();
+    logic [COUNTERS-1:0][31:0] values;
+    check_counter_values(values);
+  endtask
+
+  // every counter read once and held to its expected value, and the values read returned
+  task automatic check_counter_values(output logic [COUNTERS-1:0][31:0] values);
     logic [31:0] data;
     int status;
     int waits;
+    values = '0;
     for (int counter = 0; counter < COUNTERS; counter++) begin
       ahb_read(ADDRESS_COUNTERS + 12'(4 * counter), data, status, waits);
+      values[counter] = data;
       if (status != AHB_OKAY) begin
         fail($sformatf("%s read answered %0d", register_name(ADDRESS_COUNTERS + 12'(4 * counter)), status));
       end
@@ -2253,7 +2361,7 @@
     write_control(32'h0);
     expect_register(ADDRESS_CTRL, 32'h0);
     write_control(32'hFFFF_FFFF);
-    expect_register(ADDRESS_CTRL, 32'h3);
+    expect_register(ADDRESS_CTRL, 32'h7);
     write_control(32'h1);
     expect_register(ADDRESS_CTRL, 32'h1);
     write_control(32'h2);
@@ -2393,6 +2501,260 @@
                read_value, data, data - 32'h7000_0000, upper_count);
       count_expected[COUNT_WRITEBACK] = data;
     end
+
+    check_freeze();
+  endtask
+
+  task automatic expect_unchanged(input logic [COUNTERS-1:0][31:0] earlier, input logic [COUNTERS-1:0][31:0] later,
+                                  input string when);
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      if (later[counter] !== earlier[counter]) begin
+        fail($sformatf("%s changed from %08h to %08h %s", register_name(ADDRESS_COUNTERS + 12'(4 * counter)), earlier[counter],
+                       later[counter], when));
+      end
+    end
+  endtask
+
+  // counters frozen, cleared, written and released in traffic
+  task automatic check_freeze();
+    logic [COUNTERS-1:0][31:0] frozen;
+    logic [COUNTERS-1:0][31:0] values;
+    logic [COUNTERS-1:0][31:0] again;
+    logic [31:0] data;
+    int status;
+    int waits;
+    real unfreeze_started;
+    real unfreeze_completed;
+    real freeze_started;
+    real freeze_completed;
+    int lower_count;
+    int upper_count;
+
+    // known values, then traffic with every kind of event, bank conflicts included
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      write_counter(counter, 32'h0100_0000 * 32'(counter + 1));
+    end
+    lane_policy = LANES_MIXED;
+    lane_latency_min = 2;
+    lane_latency_max = 12;
+    scalar_latency_min = 2;
+    scalar_latency_max = 8;
+    conflict_known = 1'b0;
+    start_traffic(GENERATOR_RANDOM, 1 << 30);
+    wait_cycles(300);
+
+    // frozen in traffic: each counter within its bound, then unchanged while the traffic goes on
+    write_control(CTRL_RESET | CTRL_FREEZE);
+    check_counter_values(frozen);
+    wait_cycles(300);
+    check_counter_values(again);
+    expect_unchanged(frozen, again, "while frozen in traffic");
+
+    // the three issue counters cleared together and two more written, all while frozen
+    write_counter(COUNT_ISSUE, 32'h0);
+    write_counter(COUNT_SCALAR_ISSUE, 32'h0);
+    write_counter(COUNT_VECTOR_ISSUE, 32'h0);
+    write_counter(COUNT_WRITEBACK, 32'h5A5A_0000);
+    write_counter(COUNT_CONFLICT, 32'h0);
+    wait_cycles(300);
+    check_counter_values(values);
+    frozen[COUNT_ISSUE] = 32'h0;
+    frozen[COUNT_SCALAR_ISSUE] = 32'h0;
+    frozen[COUNT_VECTOR_ISSUE] = 32'h0;
+    frozen[COUNT_WRITEBACK] = 32'h5A5A_0000;
+    frozen[COUNT_CONFLICT] = 32'h0;
+    expect_unchanged(frozen, values, "after a write while frozen in traffic");
+
+    // one stretch of counting between two CTRL writes, read as one set
+    write_control(CTRL_RESET);
+    conflict_known = 1'b0;
+    wait_cycles(400);
+    write_control(CTRL_RESET | CTRL_FREEZE);
+    check_counter_values(frozen);
+    if (frozen[COUNT_ISSUE] !== frozen[COUNT_SCALAR_ISSUE] + frozen[COUNT_VECTOR_ISSUE]) begin
+      fail($sformatf("frozen ISSUE_COUNT %0d, SCALAR_ISSUE_COUNT %0d plus VECTOR_ISSUE_COUNT %0d is %0d", frozen[COUNT_ISSUE],
+                     frozen[COUNT_SCALAR_ISSUE], frozen[COUNT_VECTOR_ISSUE], frozen[COUNT_SCALAR_ISSUE] + frozen[COUNT_VECTOR_ISSUE]));
+    end
+    if (frozen[COUNT_SCALAR_ISSUE] == 0 || frozen[COUNT_VECTOR_ISSUE] == 0 || frozen[COUNT_CONFLICT] == 0) begin
+      fail($sformatf("the counted stretch has %0d scalar issues, %0d vector issues and %0d conflict cycles, and needs some of each",
+                     frozen[COUNT_SCALAR_ISSUE], frozen[COUNT_VECTOR_ISSUE], frozen[COUNT_CONFLICT]));
+    end
+    $display("[%s] frozen after one stretch: %0d issues, %0d scalar, %0d vector, %0d conflict cycles", where(), frozen[COUNT_ISSUE],
+             frozen[COUNT_SCALAR_ISSUE], frozen[COUNT_VECTOR_ISSUE], frozen[COUNT_CONFLICT]);
+    wait_cycles(200);
+    check_counter_values(again);
+    expect_unchanged(frozen, again, "while frozen in traffic");
+    stop_traffic();
+    drain(6000);
+    check_counter_values(again);
+    expect_unchanged(frozen, again, "while the traffic drained");
+
+    // counting resumes after the core cycle of the CTRL write that clears the bit, and stops after the one that sets it.
+    // The bench bounds those cycles by the transfers, as for WRITEBACK_COUNT above, in a stream of one writeback per cycle.
+    write_counter(COUNT_WRITEBACK, 32'h0);
+    writeback_edges.delete();
+    keep_writeback_edges = 1'b1;
+    for (int index = 0; index < 120; index++) begin
+      push_writeback(index % WARPS, 32 + index % 32, '1, random_lanes(), cycle);
+    end
+    wait_cycles(20);
+    unfreeze_started = $realtime;
+    write_control(CTRL_RESET);
+    @(posedge fabric_clk);
+    unfreeze_completed = $realtime;
+    wait_cycles(30);
+    freeze_started = $realtime;
+    write_control(CTRL_RESET | CTRL_FREEZE);
+    @(posedge fabric_clk);
+    freeze_completed = $realtime;
+    wait_results_sent(400);
+    keep_writeback_edges = 1'b0;
+    ahb_read(12'h01C, data, status, waits);
+    lower_count = writebacks_counted_between(unfreeze_completed - ACCESS_MARGIN_NS, freeze_started);
+    upper_count = writebacks_counted_between(unfreeze_started, freeze_completed - ACCESS_MARGIN_NS);
+    if (status != AHB_OKAY || data < 32'(lower_count) || data > 32'(upper_count)) begin
+      fail($sformatf("WRITEBACK_COUNT released and frozen in the stream gives %0d, expected %0d to %0d", data, lower_count,
+                     upper_count));
+    end
+    $display("[%s] WRITEBACK_COUNT released and frozen in the stream: %0d, bound %0d to %0d", where(), data, lower_count,
+             upper_count);
+    check_counters();
+    write_control(CTRL_RESET);
+    check_counters();
+    check_freeze_cycle();
+  endtask
+
+  // One writeback per cycle around a core register access whose address phase falls on the first fabric_clk negedge
+  // after at. The count edges of the stream are left in writeback_edges.
+  task automatic access_in_stream(input int kind, input logic [31:0] value, input real at, output real address_time,
+                                  output logic [31:0] read_value);
+    int status;
+    int waits;
+    address_time = 0.0;
+    read_value = '0;
+    if ($realtime > at - 20.0) begin
+      fail($sformatf("bench fault: access planned for %0.3f ns, now %0.3f ns", at, $realtime));
+      return;
+    end
+    #(at - 20.0 - $realtime);
+    writeback_edges.delete();
+    keep_writeback_edges = 1'b1;
+    for (int index = 0; index < 60; index++) begin
+      push_writeback(index % WARPS, 32 + index % 32, '1, random_lanes(), cycle);
+    end
+    #(at - $realtime);
+    fork
+      begin
+        @(u_ahb.address_phase);
+        address_time = $realtime;
+      end
+      begin
+        case (kind)
+          ACCESS_COUNTER_WRITE: ahb_write(12'h01C, value, status, waits);
+          ACCESS_COUNTER_READ: ahb_read(12'h01C, read_value, status, waits);
+          default: write_control(value);
+        endcase
+      end
+    join
+    wait_results_sent(400);
+    keep_writeback_edges = 1'b0;
+  endtask
+
+  // count edge of the stream's writeback with the given index, which must lie within the stream
+  function automatic real stream_edge(input int index, input string what);
+    if (index < 0 || index >= writeback_edges.size()) begin
+      fail($sformatf("%s: core cycle outside the writeback stream (index %0d of %0d)", what, index, writeback_edges.size()));
+      return 0.0;
+    end
+    return writeback_edges[index];
+  endfunction
+
+  // The freeze bit changes in the core cycle of its CTRL write. That cycle is observed through the handshake: a counter
+  // write, a counter read and a CTRL write whose address phases fall in the same phase of both clocks are carried out
+  // at the same time after their address phase, and the counts of a stream of one writeback per cycle give each one's
+  // cycle. A cleared bit must let through exactly the events that a counter written in that cycle would count, and a set
+  // bit exactly those that a read in that cycle would see, plus the event of the cycle itself.
+  task automatic check_freeze_cycle();
+    real first_edge;
+    real core_ps;
+    int core_step;
+    int fabric_step;
+    int divisor;
+    int remainder;
+    real repeat_ns;
+    real slot_ns;
+    real base;
+    real address_time;
+    real offset [4];
+    logic [31:0] data;
+    logic [31:0] ignored;
+    int status;
+    int waits;
+
+    // clock phases repeat after the least common multiple of the two periods
+    @(posedge core_clk);
+    first_edge = $realtime;
+    @(posedge core_clk);
+    core_ps = ($realtime - first_edge) * 1000.0;
+    core_step = int'(core_ps);
+    fabric_step = 2500;
+    divisor = core_step;
+    remainder = fabric_step;
+    while (remainder != 0) begin
+      int kept;
+      kept = divisor % remainder;
+      divisor = remainder;
+      remainder = kept;
+    end
+    repeat_ns = real'(core_step / divisor) * real'(fabric_step) / 1000.0;
+    if (repeat_ns > 5000.0) begin
+      fail($sformatf("the clock phases repeat only every %0.3f ns, too rarely for the freeze cycle check", repeat_ns));
+      return;
+    end
+    slot_ns = repeat_ns * $ceil(400.0 / repeat_ns);
+
+    for (int phase = 0; phase < 4; phase++) begin
+      @(negedge fabric_clk);
+      base = $realtime + 0.3 + 2.5 * phase + slot_ns;
+
+      // counter write: the events after its cycle are counted
+      write_counter(COUNT_WRITEBACK, 32'h0);
+      access_in_stream(ACCESS_COUNTER_WRITE, 32'h0, base, address_time, ignored);
+      ahb_read(12'h01C, data, status, waits);
+      offset[0] = stream_edge(writeback_edges.size() - 1 - int'(data), "counter write") - address_time;
+
+      // freeze cleared: the same events must be counted
+      write_control(CTRL_RESET | CTRL_FREEZE);
+      write_counter(COUNT_WRITEBACK, 32'h0);
+      access_in_stream(ACCESS_CONTROL_WRITE, CTRL_RESET, base + slot_ns, address_time, ignored);
+      ahb_read(12'h01C, data, status, waits);
+      offset[1] = stream_edge(writeback_edges.size() - 1 - int'(data), "freeze cleared") - address_time;
+
+      // counter read: it returns the events before its cycle
+      write_counter(COUNT_WRITEBACK, 32'h0);
+      access_in_stream(ACCESS_COUNTER_READ, 32'h0, base + 2.0 * slot_ns, address_time, data);
+      offset[2] = stream_edge(int'(data), "counter read") - address_time;
+
+      // freeze set: the counter keeps those and the event of the cycle itself
+      write_counter(COUNT_WRITEBACK, 32'h0);
+      access_in_stream(ACCESS_CONTROL_WRITE, CTRL_RESET | CTRL_FREEZE, base + 3.0 * slot_ns, address_time, ignored);
+      ahb_read(12'h01C, data, status, waits);
+      offset[3] = stream_edge(int'(data) - 1, "freeze set") - address_time;
+
+      $display("[%s] phase %0d: core cycle ends %0.3f ns after the address phase for a counter write, %0.3f ns for the CTRL write that clears the freeze bit, %0.3f ns for a counter read, %0.3f ns for the CTRL write that sets it",
+               where(), phase, offset[0], offset[1], offset[2], offset[3]);
+      if (offset[1] - offset[0] > 0.01 || offset[0] - offset[1] > 0.01) begin
+        fail($sformatf("phase %0d: counting resumed %0.3f ns after the cycle of a counter write in the same phase", phase,
+                       offset[1] - offset[0]));
+      end
+      if (offset[3] - offset[2] > 0.01 || offset[2] - offset[3] > 0.01) begin
+        fail($sformatf("phase %0d: counting stopped %0.3f ns after the cycle of a counter read in the same phase", phase,
+                       offset[3] - offset[2]));
+      end
+      write_control(CTRL_RESET);
+      write_counter(COUNT_WRITEBACK, 32'h0);
+    end
+    check_counters();
   endtask
 
   // a mid-traffic core reset, with accesses on every port as soon as it ends
@@ -2414,6 +2776,11 @@
     start_traffic(GENERATOR_RANDOM, 1 << 30);
     wait_cycles(1200);
 
+    // the counters frozen in traffic; the core reset must clear the freeze bit
+    write_control(32'h1 | CTRL_FREEZE);
+    expect_register(ADDRESS_CTRL, 32'h1 | CTRL_FREEZE);
+    wait_cycles(50);
+
     // core reset in traffic
     core_reset_request = 1'b1;
     wait_fabric_cycles(8);
@@ -2644,6 +3011,120 @@
         end
       end
     end
+
+    // a CTRL write that sets the freeze bit, cut by a reset of one domain in each cycle of the transfer
+    for (int kind = 0; kind < 2; kind++) begin
+      int outcomes [3];
+      outcomes = '{0, 0, 0};
+      core_side = (kind == 0);
+      for (int point = 0; point <= points; point++) begin
+        if (control_value != CTRL_RESET) begin
+          write_control(CTRL_RESET);
+        end
+        fork
+          begin
+            u_ahb.transfer(1'b1, ADDRESS_CTRL, HSIZE_WORD, HTRANS_NONSEQ, CTRL_RESET | CTRL_FREEZE, read_data, transfer_status, waits);
+          end
+          begin
+            @(u_ahb.address_phase);
+            repeat (point) @(negedge fabric_clk);
+            #0.41;
+            if (core_side) begin
+              core_rst_n = 1'b0;
+            end
+            else begin
+              fabric_rst_n = 1'b0;
+            end
+            #40.0;
+            core_rst_n = 1'b1;
+            fabric_rst_n = 1'b1;
+          end
+        join
+        wait_fabric_cycles(4);
+        wait_cycles(SETTLE_CYCLES + 2);
+        ahb_read(ADDRESS_CTRL, data, status, waits);
+        if (status != AHB_OKAY) begin
+          fail($sformatf("%0s reset at point %0d of a CTRL write: next CTRL read answered %0d", core_side ? "core" : "fabric", point,
+                         status));
+        end
+        else if (core_side && data != CTRL_RESET) begin
+          fail($sformatf("core reset at point %0d of a CTRL write: CTRL %08h, expected %08h", point, data, CTRL_RESET));
+        end
+        else if (!core_side && transfer_status == AHB_OKAY && data != (CTRL_RESET | CTRL_FREEZE)) begin
+          fail($sformatf("fabric reset at point %0d: completed CTRL write left %08h", point, data));
+        end
+        else if (!core_side && !(data == CTRL_RESET || (transfer_status == AHB_ABORTED && data == (CTRL_RESET | CTRL_FREEZE)))) begin
+          fail($sformatf("fabric reset at point %0d of a CTRL write: CTRL %08h, expected %08h or the written value", point, data,
+                         CTRL_RESET));
+        end
+        if (transfer_status == AHB_ERROR && !core_side) begin
+          fail($sformatf("fabric reset at point %0d: CTRL write answered ERROR", point));
+        end
+        control_value = data;
+        freeze_known(data[2]);
+        outcomes[transfer_status == AHB_OKAY ? 0 : (data[2] ? 1 : 2)]++;
+      end
+      $display("[%s] %0s resets in a CTRL write: %0d after it completed, %0d after it reached the core, %0d before", where(),
+               core_side ? "core" : "fabric", outcomes[0], outcomes[1], outcomes[2]);
+    end
+
+    check_freeze_resets();
+  endtask
+
+  // the freeze bit through a reset of each domain alone, at the minimum length and in traffic
+  task automatic check_freeze_resets();
+    logic [COUNTERS-1:0][31:0] frozen;
+    logic [COUNTERS-1:0][31:0] values;
+    logic [31:0] data;
+    int status;
+    int waits;
+    int attempts;
+
+    lane_policy = LANES_MIXED;
+    lane_latency_min = 1;
+    lane_latency_max = 20;
+    scalar_latency_min = 1;
+    scalar_latency_max = 10;
+    conflict_known = 1'b0;
+    start_traffic(GENERATOR_RANDOM, 1 << 30);
+    wait_cycles(300);
+    write_control(CTRL_RESET | CTRL_FREEZE);
+    wait_cycles(20);
+    check_counter_values(frozen);
+
+    // fabric reset alone: the bit stays set and the counters stay frozen
+    #0.73;
+    fabric_rst_n = 1'b0;
+    #40.0;
+    fabric_rst_n = 1'b1;
+    wait_fabric_cycles(4);
+    expect_register(ADDRESS_CTRL, CTRL_RESET | CTRL_FREEZE);
+    wait_cycles(100);
+    check_counter_values(values);
+    expect_unchanged(frozen, values, "through a fabric reset in traffic");
+
+    // core reset alone: the bit is cleared and counting starts again from zero
+    #0.29;
+    core_rst_n = 1'b0;
+    #40.0;
+    core_rst_n = 1'b1;
+    wait_fabric_cycles(4);
+    attempts = 0;
+    status = AHB_ERROR;
+    while (status != AHB_OKAY && attempts < 12) begin
+      ahb_read(ADDRESS_CTRL, data, status, waits);
+      attempts++;
+    end
+    if (status != AHB_OKAY || data != CTRL_RESET) begin
+      fail($sformatf("CTRL after a core reset of the minimum length in traffic: %08h, response %0d", data, status));
+    end
+    wait_cycles(300);
+    stop_traffic();
+    drain(6000);
+    check_counter_values(values);
+    if (values[COUNT_ISSUE] == 0 || values[COUNT_WRITEBACK] == 0) begin
+      fail("no issue or writeback counted after the core reset");
+    end
   endtask
 
   task automatic run_shift();
--- a/tb/isu_tb_pkg.sv
+++ b/tb/isu_tb_pkg.sv
@@ -15,8 +15,10 @@
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_CTRL = 12'h004;
   localparam logic [11:0] ADDRESS_COUNTERS = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h4953_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4953_5502;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
+  localparam logic [31:0] CTRL_BITS = 32'h0000_0007;
+  localparam logic [31:0] CTRL_FREEZE = 32'h0000_0004;
   localparam int COUNTERS = 8;
   localparam int COUNT_ISSUE = 0;
   localparam int COUNT_SCALAR_ISSUE = 1;

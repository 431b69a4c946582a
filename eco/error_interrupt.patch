Release 1.2: IRQ_STATUS bit 2 (ERROR) and IRQ_ENABLE bit 2, with their bench tests, applied by 'make eco_sources' to a copy of the sources

--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -214,12 +214,14 @@
     reg  [3:0]  read_offset;
     reg         read_registers;
     reg         read_high_word;
-    reg  [1:0]  irq_enable;
+    reg  [2:0]  irq_enable;
     reg  [8:0]  kept_power;
     reg  [7:0]  kept_summary;
     reg  [31:0] register_value;
 
-    wire [1:0]  irq_status = {irq_report_ready, frozen};
+    // Error interrupt, high while any STATUS error bit is set
+    wire        irq_error = |status_sticky;
+    wire [2:0]  irq_status = {irq_error, irq_report_ready, frozen};
 
     always @(*) begin
         case (read_offset)
@@ -230,8 +232,8 @@
             4'h4:    register_value = {21'd0, preamble_mask};
             4'h5:    register_value = {16'd0, pilot_amplitude};
             4'h6:    register_value = {18'd0, pending_maps, timestamp_valid, frozen, map_current, 4'd0, status_sticky};
-            4'h7:    register_value = {30'd0, irq_status};
-            4'h8:    register_value = {30'd0, irq_enable};
+            4'h7:    register_value = {29'd0, irq_status};
+            4'h8:    register_value = {29'd0, irq_enable};
             4'h9:    register_value = {8'd0, half1_count, half0_count, 6'd0, half_ready};
             4'hA:    register_value = {16'd0, drop_count};
             4'hB:    register_value = {16'd0, overflow_count};
@@ -347,7 +349,7 @@
             symbol_half <= 16'd102;
             preamble_mask <= 11'h5A5;
             pilot_amplitude <= 16'h5A82;
-            irq_enable <= 2'b00;
+            irq_enable <= 3'b000;
             post_toggle <= 1'b0;
             post_offset <= 4'd0;
             post_data <= 4'd0;
@@ -370,7 +372,7 @@
                     pilot_amplitude <= ahb_hwdata[15:0];
                 end
                 OFFSET_IRQ_ENABLE: begin
-                    irq_enable <= ahb_hwdata[1:0];
+                    irq_enable <= ahb_hwdata[2:0];
                 end
                 default: begin
                 end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -83,7 +83,8 @@
        a late map, DROP_COUNT, W1C and clear-on-write, the map RAM kept through rst_core_n, a
        rejected map, a STATUS clear swept over a new error, transfers at the first four clk_fab
        edges after rst_fab_n, and a timestamp restart read back to back, which must not show the
-       new count before the sixth clk_ts edge after ts_sync
+       new count before the sixth clk_ts edge after ts_sync. Then the error interrupt of release
+       1.2 (see below)
    * - ``+test=collide``
      - AHB reads swept over bank write-backs, a modem entry read during its updates, the kept high
        word, report halves filled without release (lost reports, modem table still updated, ready
@@ -213,6 +214,73 @@
 rst_core_n falls three and a half cycles before it, so that the latch is the fourth edge after
 the fall. The bench checks that edge, and that the word holds the new weight afterwards.
 
+Error interrupt
+~~~~~~~~~~~~~~~
+
+The ahb run ends with IRQ_STATUS.ERROR and IRQ_ENABLE bit 2 of release 1.2, after a rst_core_n
+that empties STATUS and the report halves. The bench records ahb_irq at every clk_fab edge and
+polls IRQ_STATUS and STATUS back to back, with an idle cycle after every second read so that the
+reads fall on both clk_fab phases. A register read returns the value that the read data register
+captures at the clk_fab edge before the one that ends the read, and ahb_irq is registered from
+the same bits at that edge. Every read in a poll must therefore match ahb_irq at its edge. With
+IRQ_ENABLE at 4, ahb_irq equals ERROR and is high exactly when STATUS bits 3:0 are not all clear.
+
+Most stages make MAP_REJECTED with a rejected header, a word with the marker and no bursts, which
+the bench can place to one clk_core cycle. A first sweep moves the header across a poll in six
+steps. ahb_irq rises 2 clk_core cycles after a header taken at a clk_fab edge and 3 after one
+taken between, so the STATUS bit is set one clk_core edge after the header, and the meeting
+sweeps below place the error from that.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Stage
+     - What is checked
+   * - Rise
+     - ERROR reads 0 and then 1 in each step of the first sweep, ahb_irq rises once, and in two
+       steps a read samples the edge at which it rises
+   * - Each source
+     - MAP_REJECTED, MAP_LATE (a map 200 counts late), FIFO_OVERFLOW (300 bins with both lanes
+       held, then a new symbol) and REPORT_LOST (a frame with neither half released). Each is made
+       with IRQ_ENABLE at 3 (1 for REPORT_LOST, since REPORT_READY rises too), where ERROR must read
+       1 and ahb_irq stay low. Writes of 4, 3 and 4 to IRQ_ENABLE must move ahb_irq at the clk_fab
+       edge after each write, a W1C clear must drop it at the clk_fab edge after the one that ends
+       the write, and the error made again with IRQ_ENABLE at 4 must raise it once
+   * - Last bit
+     - With MAP_REJECTED and MAP_LATE set and all ones written to IRQ_ENABLE (which reads 7), a
+       write of 0 to STATUS and the clear of MAP_REJECTED leave ahb_irq high, and the clear of
+       MAP_LATE drops it
+   * - Other bits
+     - With IRQ_ENABLE at 4, FREEZE from a probe and REPORT_READY from a closed half leave ahb_irq
+       low. With ERROR and either bit set, writing 4 to IRQ_STATUS changes nothing, and writing all
+       ones clears FREEZE or REPORT_READY but not ERROR or STATUS, while ahb_irq stays high
+   * - STATUS clear against a new error
+     - MAP_REJECTED set and cleared by a W1C write while the next rejected header moves in twelve
+       steps of one clk_core cycle, so that the new error comes from six cycles before the clear's
+       clk_core edge to five after it
+   * - IRQ_ENABLE bit 2 set, and cleared, against a new error
+     - A write of 4 to IRQ_ENABLE, and then of 0, while a rejected header moves in twelve steps of
+       one clk_core cycle, so that ERROR is set from seven cycles before the clk_fab edge that ends
+       the write to four after it
+   * - Resets
+     - Each reset alone at a random time in a symbol of 400 bins, with MAP_REJECTED and MAP_LATE
+       set and IRQ_ENABLE at 4. After rst_core_n, ahb_irq is high at every clk_fab edge up to
+       clk_core edge 4 and low from the next, STATUS and IRQ_STATUS read 0, IRQ_ENABLE keeps 4
+       and a new error raises ahb_irq. After rst_fab_n, ahb_irq is high at clk_fab edges 1 and 2
+       and low from edge 3, IRQ_ENABLE and the configuration read their reset values, ERROR and
+       STATUS are kept, and ahb_irq rises at the edge after IRQ_ENABLE is written again. Through
+       rst_smp_n and rst_ts_n ahb_irq never falls and IRQ_ENABLE and ERROR are kept
+
+In both meeting sweeps the bench works out the level of ahb_irq at every clk_fab edge of the step
+and compares it. A STATUS clear takes effect at the clk_core edge after the clk_fab edge that ends
+the write, so ahb_irq is low from the next clk_fab edge until the first one after the new error,
+and never when the new error comes at the clear's own edge. The run keeps the error in that step
+with ahb_irq high throughout, and shows ahb_irq low for exactly one clk_fab cycle when the error
+comes one or two cycles after the clear. An IRQ_ENABLE write changes the enable at the clk_fab
+edge that ends it, and ahb_irq must be high exactly at the edges that see both the enable and
+ERROR. When bit 2 is cleared, an error set in the last clk_fab cycle of the write gives ahb_irq
+for that one cycle.
+
 Figures
 -------
 
@@ -369,8 +437,10 @@
   minimum rests on the worst-case sum in :doc:`../doc/interface`. With the reset cut to one
   clk_core cycle the stage fails in eight of its ten steps (64 stale bins dropped), which shows
   that it sees a pointer taken before the flush.
-- The cycle in which a W1C write to STATUS meets a new error cannot be told from the ports. The
-  bench checks only that the result steps once from cleared to set as the error moves later.
+- With ERROR masked, the cycle in which a W1C write to STATUS meets a new error cannot be told
+  from the ports. The STATUS clear sweep of the ahb run checks only that the result steps once
+  from cleared to set as the error moves later. The error interrupt stage finds the cycle through
+  ahb_irq (see above).
 - The read of a modem entry that meets its update and a half swap in the cycle of a read are
   exercised without a guarantee that the exact cycle is hit.
 - The counters are not driven to saturation.
--- a/tb/tb_kathakali_eqt.sv
+++ b/tb/tb_kathakali_eqt.sv
@@ -1358,7 +1358,7 @@
       REG_SYMBOL_HALF:     cfg_symbol_half = data & 32'hFFFF;
       REG_PREAMBLE_MASK:   cfg_preamble_mask = data & 32'h7FF;
       REG_PILOT_AMPLITUDE: cfg_pilot = data & 32'hFFFF;
-      REG_IRQ_ENABLE:      cfg_irq_enable = data & 32'h3;
+      REG_IRQ_ENABLE:      cfg_irq_enable = data & 32'h7;
       default: ;
     endcase
   endtask
@@ -2175,7 +2175,7 @@
     begin_stage("register read and write");
     rw_addr = '{REG_CONTROL, REG_INGRESS_LATENCY, REG_SYMBOL_HALF, REG_PREAMBLE_MASK, REG_PILOT_AMPLITUDE,
                 REG_IRQ_ENABLE};
-    rw_mask = '{32'h0000FF0F, 32'hFFFFFFFF, 32'h0000FFFF, 32'h000007FF, 32'h0000FFFF, 32'h00000003};
+    rw_mask = '{32'h0000FF0F, 32'hFFFFFFFF, 32'h0000FFFF, 32'h000007FF, 32'h0000FFFF, 32'h00000007};
     patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A, random32()};
     foreach (rw_addr[r])
       foreach (patterns[p]) begin
@@ -2364,6 +2364,747 @@
       fab_release_access(edge_number, 1);
     end
     expect_reg(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID at the end");
+
+    test_error_interrupt();
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
+  // Error interrupt
+  // ---------------------------------------------------------------------------------------------
+
+  localparam int          IRQ_HISTORY = 4096;
+  localparam logic [31:0] BAD_HEADER = 32'hA5000000;
+
+  real         irq_edge_time [IRQ_HISTORY];
+  logic        irq_level [IRQ_HISTORY];
+  int          irq_edges = 0;
+  int          error_latency [2];
+  int          error_lag;
+  bit          poll_first;
+  bit          poll_last;
+  int          poll_rises;
+  int unsigned frame_due;
+
+  function automatic string source_name(input int source);
+    case (source)
+      0: return "MAP_REJECTED";
+      1: return "MAP_LATE";
+      2: return "FIFO_OVERFLOW";
+      default: return "REPORT_LOST";
+    endcase
+  endfunction
+
+  // Record ahb_irq at each edge
+  task automatic irq_recorder();
+    forever begin
+      @(posedge clk_fab);
+      #(DRIVE);
+      irq_edges++;
+      irq_edge_time[irq_edges % IRQ_HISTORY] = $realtime - DRIVE;
+      irq_level[irq_edges % IRQ_HISTORY] = ahb_irq;
+    end
+  endtask
+
+  // Find a recorded edge
+  function automatic int irq_edge_at(input real at);
+    for (int index = irq_edges; index > 0 && index > irq_edges - IRQ_HISTORY; index--) begin
+      if (irq_edge_time[index % IRQ_HISTORY] < at - 0.01)
+        return -1;
+      if (irq_edge_time[index % IRQ_HISTORY] < at + 0.01)
+        return index;
+    end
+    return -1;
+  endfunction
+
+  function automatic logic irq_at(input int index);
+    return irq_level[index % IRQ_HISTORY];
+  endfunction
+
+  // Find the first edge after a time
+  function automatic int irq_first_edge(input real from);
+    int index;
+    index = irq_edges;
+    while (index > 1 && index > irq_edges - IRQ_HISTORY + 2 &&
+           irq_edge_time[(index - 1) % IRQ_HISTORY] > from - 0.01)
+      index--;
+    return index;
+  endfunction
+
+  // Count edges at a level
+  function automatic int irq_count(input real from, input real stop, input logic level);
+    int count;
+    count = 0;
+    for (int index = irq_first_edge(from); index <= irq_edges; index++) begin
+      real at;
+      at = irq_edge_time[index % IRQ_HISTORY];
+      if (at > from - 0.01 && at < stop + 0.01 && irq_at(index) === level)
+        count++;
+    end
+    return count;
+  endfunction
+
+  // Count rises and falls
+  task automatic irq_steps(input real from, input real stop, output int rises, output int falls,
+                           output real rose);
+    rises = 0;
+    falls = 0;
+    rose = 0.0;
+    for (int index = irq_first_edge(from) + 1; index <= irq_edges; index++) begin
+      real at;
+      at = irq_edge_time[index % IRQ_HISTORY];
+      if (at < from - 0.01 || at > stop + 0.01)
+        continue;
+      if (irq_at(index) === 1'b1 && irq_at(index - 1) === 1'b0) begin
+        rises++;
+        rose = at;
+      end
+      if (irq_at(index) === 1'b0 && irq_at(index - 1) === 1'b1)
+        falls++;
+    end
+  endtask
+
+  // Hold ahb_irq to each register read
+  // A register read returns its value at the clk_fab edge before the one that ends it, and that
+  // edge launches ahb_irq from the same bits. A STATUS read fixes the level only while IRQ_ENABLE
+  // bits 1:0 are clear.
+  task automatic irq_judge(input int count, input logic [2:0] enable, input string when);
+    bit first;
+    #(DRIVE + 0.1);
+    first = 1;
+    poll_rises = 0;
+    for (int n = 0; n < count; n++) begin
+      int    index;
+      logic  error_bit;
+      logic  expected;
+      bit    judged;
+      string name;
+      if (xfer_write[n] || !xfer_trans[n][1])
+        continue;
+      if (xfer_resp[n] !== 1'b0 || xfer_waits[n] != 1)
+        error($sformatf("%s: read of %h got response %b after %0d wait states", when, xfer_addr[n], xfer_resp[n],
+                        xfer_waits[n]));
+      judged = 1;
+      name = "STATUS";
+      if (xfer_addr[n] == REG_IRQ_STATUS) begin
+        name = "IRQ_STATUS";
+        error_bit = xfer_rdata[n][2];
+        expected = |(xfer_rdata[n][2:0] & enable);
+        if (xfer_rdata[n][31:3] !== '0)
+          error($sformatf("%s: IRQ_STATUS reads %h", when, xfer_rdata[n]));
+      end else begin
+        error_bit = |xfer_rdata[n][3:0];
+        expected = error_bit & enable[2];
+        judged = (enable[1:0] == 2'b00);
+      end
+      index = irq_edge_at(xfer_end[n] - 2.0 * core_period);
+      if (index < 1)
+        error($sformatf("%s: no clk_fab edge recorded %0.3f ns before a read ends", when, 2.0 * core_period));
+      else if (judged && irq_at(index) !== expected)
+        error($sformatf("%s: ahb_irq %b at the clk_fab edge at which %s reads %h, with IRQ_ENABLE %h", when,
+                        irq_at(index), name, xfer_rdata[n], enable));
+      else if (judged && expected && irq_at(index - 1) === 1'b0)
+        poll_rises++;
+      if (first)
+        poll_first = error_bit;
+      first = 0;
+      poll_last = error_bit;
+    end
+  endtask
+
+  // Poll IRQ_STATUS and STATUS
+  // An idle cycle after every second read moves the next reads to the other clk_fab phase.
+  task automatic irq_poll(input logic [2:0] enable, input string when);
+    for (int n = 0; n < 14; n++) begin
+      xfer_set(n, n % 3 == 0 ? REG_IRQ_STATUS : REG_STATUS, 0, 0);
+      if (n % 3 == 2)
+        xfer_trans[n] = 2'b00;
+    end
+    ahb_run(14);
+    irq_judge(14, enable, when);
+  endtask
+
+  // Poll until ERROR shows
+  task automatic error_watch(input logic [2:0] enable, input int limit, input string when);
+    int polls;
+    polls = 0;
+    poll_last = 0;
+    while (!poll_last && polls < limit) begin
+      irq_poll(enable, when);
+      polls++;
+    end
+    if (!poll_last)
+      error($sformatf("%s: STATUS bits 3:0 still clear after %0d polls", when, polls));
+  endtask
+
+  // Clear STATUS bits and poll
+  // The clear takes effect at the clk_core edge after the write ends, so ahb_irq falls at the next
+  // clk_fab edge when no error is left.
+  task automatic error_clear(input logic [3:0] bits, input logic [3:0] left, input logic [2:0] enable,
+                             input string when);
+    int  rises;
+    int  falls;
+    real rose;
+    int  index;
+    xfer_set(0, REG_STATUS, 1, 32'(bits));
+    for (int n = 1; n < 6; n++)
+      xfer_set(n, n % 2 == 1 ? REG_IRQ_STATUS : REG_STATUS, 0, 0);
+    ahb_run(6);
+    irq_judge(6, enable, when);
+    if (xfer_rdata[4][3:0] !== left || xfer_rdata[5][2] !== |left)
+      error($sformatf("%s: STATUS %h and IRQ_STATUS %h after writing %h to STATUS", when, xfer_rdata[4],
+                      xfer_rdata[5], bits));
+    index = irq_edge_at(xfer_end[0]);
+    if (index < 1 || irq_at(index) !== 1'b1 || irq_at(index + 1) !== |left)
+      error($sformatf("%s: ahb_irq not high at the end of the STATUS write and %b at the next clk_fab edge", when,
+                      |left));
+    irq_steps(xfer_end[0], xfer_end[5], rises, falls, rose);
+    if (rises != 0 || falls != (left == 4'd0 ? 1 : 0))
+      error($sformatf("%s: ahb_irq rose %0d and fell %0d times after writing %h to STATUS", when, rises, falls,
+                      bits));
+  endtask
+
+  // Write IRQ_ENABLE and check ahb_irq
+  task automatic enable_write(input logic [31:0] value, input logic level, input string when);
+    real written;
+    int  index;
+    reg_write(REG_IRQ_ENABLE, value);
+    written = xfer_end[0];
+    wait_fab(1);
+    #(DRIVE + 0.1);
+    index = irq_edge_at(written);
+    if (index < 1)
+      error($sformatf("%s: no clk_fab edge recorded at the end of the IRQ_ENABLE write", when));
+    else if (irq_at(index) !== !level || irq_at(index + 1) !== level)
+      error($sformatf("%s: ahb_irq %b then %b around the IRQ_ENABLE write of %h, expected %b then %b", when,
+                      irq_at(index), irq_at(index + 1), value, !level, level));
+  endtask
+
+  // Send a small frame
+  // Frames stay 80 clk_ts cycles apart, so that each frame's reports are written before the next
+  // frame starts.
+  task automatic report_frame(input bit probe);
+    int unsigned count;
+    count = frame_due;
+    if (int'(count - ts_count) < 12)
+      count = ts_count + 12;
+    frame_due = count + 80;
+    bins_clear();
+    bins_range(0, 47);
+    simple_frame(count, 0, 3, 1, probe, 63, 0);
+  endtask
+
+  // Make one error
+  task automatic error_make(input int source);
+    case (source)
+      0: map_queue.push_back(BAD_HEADER);
+      1: begin
+        fb_count = 1;
+        burst_set(0, 0, 3, 61, 4, 1, 0);
+        build_map(1, 1, start_for(ts_count - 200));
+        push_map();
+      end
+      2: begin
+        // Overflow the FIFO, then start a symbol
+        ready_mode = 2;
+        ready_manual = 2'b00;
+        bins_clear();
+        bins_range(0, 299);
+        simple_frame(ts_count + 12, 0, 37, 1, 0, 62, 1);
+        ready_manual = 2'b11;
+        ready_mode = 0;
+        bins_clear();
+        bins_range(0, 15);
+        symbol_at(ts_count + 12);
+      end
+      default: report_frame(0);
+    endcase
+  endtask
+
+  // Set two errors
+  task automatic errors_set();
+    logic [31:0] status;
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+    error_make(0);
+    error_make(1);
+    status = 0;
+    for (int tries = 0; tries < 100 && status[1:0] != 2'b11; tries++)
+      ahb_read(REG_STATUS, status);
+    expect_reg(REG_STATUS, 32'hF, 32'h3, "STATUS with MAP_REJECTED and MAP_LATE");
+    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFC, 32'h4, "IRQ_STATUS with MAP_REJECTED and MAP_LATE");
+    if (ahb_irq !== 1'b1)
+      error("ahb_irq low with ERROR set and enabled");
+  endtask
+
+  // Sweep a rejected header across polls
+  task automatic error_rise_sweep();
+    int hits;
+    begin_stage("MAP_REJECTED swept across reads of IRQ_STATUS and STATUS");
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+    error_latency = '{-1, -1};
+    hits = 0;
+    for (int step = 0; step < 6; step++) begin
+      real base;
+      real rose;
+      int  rises;
+      int  falls;
+      int  phase;
+      int  delay;
+      string when;
+      when = $sformatf("rejected header, step %0d", step);
+      @(posedge clk_fab);
+      base = $realtime;
+      fork
+        begin
+          wait_until(base + (real'(18 + step) + 0.25) * core_period);
+          error_make(0);
+        end
+        irq_poll(3'b100, when);
+      join
+      hits += poll_rises;
+      irq_steps(base, $realtime, rises, falls, rose);
+      if (poll_first || !poll_last || rises != 1 || falls != 0) begin
+        error($sformatf("%s: ERROR read %b then %b, ahb_irq rose %0d and fell %0d times", when, poll_first,
+                        poll_last, rises, falls));
+      end else begin
+        // Note the latency by phase
+        phase = irq_edge_at(map_last_transfer) > 0;
+        delay = int'((rose - map_last_transfer) / core_period);
+        if (error_latency[phase] < 0)
+          error_latency[phase] = delay;
+        else if (error_latency[phase] != delay)
+          error($sformatf("%s: ahb_irq rose %0d clk_core cycles after the header, earlier %0d", when, delay,
+                          error_latency[phase]));
+      end
+      error_clear(4'b0001, 4'b0000, 3'b100, when);
+    end
+
+    // Derive the header to ERROR latency
+    // ERROR rises error_lag clk_core edges after the header. The first clk_fab edge after that
+    // comes one clk_core cycle later for one phase of the header and two for the other.
+    progress($sformatf("ahb_irq rises %0d clk_core cycles after a header at a clk_fab edge, %0d after one between",
+                       error_latency[1], error_latency[0]));
+    progress($sformatf("%0d reads sampled the clk_fab edge at which ahb_irq rose", hits));
+    if (hits == 0)
+      error("no read sampled the clk_fab edge at which ahb_irq rose");
+    if (error_latency[0] - error_latency[1] != 1 && error_latency[1] - error_latency[0] != 1)
+      error($sformatf("latencies %0d and %0d from a rejected header to ahb_irq", error_latency[1], error_latency[0]));
+    error_lag = (error_latency[0] < error_latency[1] ? error_latency[0] : error_latency[1]) - 1;
+  endtask
+
+  // Test one error source
+  task automatic error_source(input int source, input logic [2:0] others);
+    string name;
+    real   from;
+    int    rises;
+    int    falls;
+    real   rose;
+    name = source_name(source);
+
+    // Make it with ERROR masked
+    begin_stage({name, " with IRQ_ENABLE bit 2 clear"});
+    reg_write(REG_IRQ_ENABLE, 32'(others));
+    expect_reg(REG_STATUS, 32'hF, 32'h0, {"STATUS before ", name});
+    from = $realtime;
+    fork
+      error_make(source);
+      error_watch(others, 200, {name, " masked"});
+    join
+    expect_reg(REG_STATUS, 32'hF, 32'(1 << source), {"STATUS with ", name});
+    expect_reg(REG_IRQ_STATUS, 32'h4, 32'h4, {"IRQ_STATUS.ERROR with ", name});
+    if (irq_count(from, $realtime, 1'b1) != 0)
+      error($sformatf("%s raised ahb_irq with IRQ_ENABLE %h", name, others));
+
+    // Toggle the enable
+    enable_write(32'h4, 1'b1, {name, " enabled"});
+    enable_write(32'(others), 1'b0, {name, " masked again"});
+    enable_write(32'h4, 1'b1, {name, " enabled again"});
+
+    // Make it with ERROR enabled
+    error_clear(4'(1 << source), 4'b0000, 3'b100, {name, " cleared"});
+    begin_stage({name, " with IRQ_ENABLE bit 2 set"});
+    from = $realtime;
+    fork
+      error_make(source);
+      error_watch(3'b100, 200, name);
+    join
+    irq_steps(from, $realtime, rises, falls, rose);
+    if (rises != 1 || falls != 0)
+      error($sformatf("%s: ahb_irq rose %0d and fell %0d times", name, rises, falls));
+    expect_reg(REG_STATUS, 32'hF, 32'(1 << source), {"STATUS with ", name, " enabled"});
+    error_clear(4'(1 << source), 4'b0000, 3'b100, {name, " cleared"});
+  endtask
+
+  // Clear two errors in turn
+  // All ones in IRQ_ENABLE, as release 1.1 software may write, enable ERROR too.
+  task automatic error_last_bit();
+    begin_stage("IRQ_STATUS.ERROR until the last STATUS error bit is cleared");
+    reg_write(REG_IRQ_STATUS, 32'h3);
+    errors_set();
+    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
+    expect_reg(REG_IRQ_ENABLE, 32'hFFFFFFFF, 32'h7, "IRQ_ENABLE after writing all ones");
+    error_clear(4'b0000, 4'b0011, 3'b111, "STATUS written with 0");
+    error_clear(4'b0001, 4'b0010, 3'b111, "MAP_REJECTED cleared");
+    error_clear(4'b0010, 4'b0000, 3'b111, "MAP_LATE cleared");
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+  endtask
+
+  // Write IRQ_STATUS bit 2
+  task automatic irq_status_write(input logic [31:0] other);
+    real from;
+    string name;
+    name = "REPORT_READY";
+    if (other == 32'h1)
+      name = "FREEZE";
+    begin_stage({"W1C to IRQ_STATUS with ERROR and ", name});
+    fork
+      error_make(0);
+      error_watch(3'b100, 20, {"rejected header with ", name});
+    join
+    from = $realtime;
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, other | 32'h4, {"IRQ_STATUS after writing 4, with ", name});
+    expect_reg(REG_STATUS, 32'hF, 32'h1, {"STATUS after writing 4 to IRQ_STATUS, with ", name});
+    reg_write(REG_IRQ_STATUS, 32'hFFFFFFFF);
+    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h4, {"IRQ_STATUS after writing all ones, with ", name});
+    expect_reg(REG_STATUS, 32'hF, 32'h1, {"STATUS after writing all ones to IRQ_STATUS, with ", name});
+    if (irq_count(from, $realtime, 1'b0) != 0)
+      error($sformatf("ahb_irq fell after a write of IRQ_STATUS with bit 2 set, with %s", name));
+    error_clear(4'b0001, 4'b0000, 3'b100, {"MAP_REJECTED cleared, with ", name});
+  endtask
+
+  // Test FREEZE, REPORT_READY and REPORT_LOST
+  // rst_core_n empties both halves. Frame 1 goes to half 0, frame 2 closes it and goes to half 1,
+  // and every later frame is lost while neither half is released.
+  task automatic error_reports();
+    real from;
+    logic [31:0] value;
+    begin_stage("FREEZE with IRQ_ENABLE bit 2 alone");
+    pulse_reset(0, reset_minimum(0) + 0.1);
+    wait_core(20);
+    timestamp_settle("after rst_core_n");
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+    frame_due = ts_count + 20;
+
+    // Freeze the banks
+    from = $realtime;
+    report_frame(1);
+    value = 0;
+    for (int tries = 0; tries < 200 && !value[0]; tries++)
+      ahb_read(REG_IRQ_STATUS, value);
+    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h1, "IRQ_STATUS with the banks frozen");
+    if (irq_count(from, $realtime, 1'b1) != 0)
+      error("FREEZE raised ahb_irq with IRQ_ENABLE 4");
+    irq_status_write(32'h1);
+    expect_reg(REG_STATUS, 32'h200, 32'h0, "STATUS.FROZEN after writing all ones to IRQ_STATUS");
+
+    // Close half 0
+    begin_stage("REPORT_READY with IRQ_ENABLE bit 2 alone");
+    from = $realtime;
+    report_frame(0);
+    value = 0;
+    for (int tries = 0; tries < 400 && !value[1]; tries++)
+      ahb_read(REG_IRQ_STATUS, value);
+    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h2, "IRQ_STATUS with half 0 ready");
+    if (irq_count(from, $realtime, 1'b1) != 0)
+      error("REPORT_READY raised ahb_irq with IRQ_ENABLE 4");
+    irq_status_write(32'h2);
+
+    error_source(3, 3'b001);
+    reg_write(REG_REPORT_STATUS, 32'h3);
+    reg_write(REG_IRQ_STATUS, 32'h3);
+    lanes_drain(3000);
+  endtask
+
+  // Sweep a STATUS clear over a new error
+  // The clear takes effect at the clk_core edge after the write ends, and the new error is set
+  // error_lag clk_core edges after its header, which moves by one clk_core cycle a step. ahb_irq
+  // must be low exactly at the clk_fab edges after the clear that do not yet see the new error.
+  task automatic clear_meet_sweep();
+    int outcomes [3];
+    int gaps;
+    begin_stage("STATUS clear against a new error, with ERROR enabled");
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+    outcomes = '{0, 0, 0};
+    gaps = 0;
+    for (int step = 0; step < 12; step++) begin
+      real  base;
+      real  written;
+      real  cleared;
+      real  raised;
+      int   offset;
+      int   low;
+      logic [31:0] status;
+      logic [31:0] irq_status;
+
+      // Set MAP_REJECTED
+      error_make(0);
+      wait_core(12);
+      expect_reg(REG_STATUS, 32'hF, 32'h1, "STATUS before the clear");
+      if (ahb_irq !== 1'b1)
+        error("ahb_irq low before the clear");
+
+      // Clear it near the next header
+      @(posedge clk_fab);
+      base = $realtime;
+      fork
+        begin
+          wait_until(base + (real'(step + 2) + 0.25) * core_period);
+          error_make(0);
+        end
+        begin
+          wait_until(base + 4.0 * core_period + DRIVE);
+          reg_write(REG_STATUS, 32'h1);
+          written = xfer_end[0];
+        end
+      join
+      wait_core(16);
+      ahb_read(REG_STATUS, status);
+      ahb_read(REG_IRQ_STATUS, irq_status);
+      #(DRIVE + 0.1);
+
+      // Compare every clk_fab edge with the two clk_core edges
+      cleared = written + core_period;
+      raised = map_last_transfer + real'(error_lag) * core_period;
+      offset = int'((raised - cleared) / core_period);
+      low = 0;
+      for (int index = irq_first_edge(base); index <= irq_edges; index++) begin
+        real  at;
+        logic expected;
+        at = irq_edge_time[index % IRQ_HISTORY];
+        expected = !(at > cleared + 0.5 && (offset < 0 || at < raised + 0.5));
+        if (!expected)
+          low++;
+        if (irq_at(index) !== expected)
+          error($sformatf("error %0d cycles after the clear: ahb_irq %b at the clk_fab edge %0.0f cycles after it",
+                          offset, irq_at(index), (at - cleared) / core_period));
+      end
+      if (status[0] !== (offset >= 0) || irq_status[2] !== (offset >= 0))
+        error($sformatf("new error %0d clk_core cycles after the clear: STATUS %h and IRQ_STATUS %h", offset, status,
+                        irq_status));
+      outcomes[offset < 0 ? 0 : offset == 0 ? 1 : 2]++;
+      if (offset > 0 && offset <= 2 && low == 1)
+        gaps++;
+      if (status[0])
+        error_clear(4'b0001, 4'b0000, 3'b100, "MAP_REJECTED kept by the sweep");
+    end
+    progress($sformatf("new error before the clear %0d times, at its clk_core edge %0d times, after it %0d times",
+                       outcomes[0], outcomes[1], outcomes[2]));
+    progress($sformatf("ahb_irq low for exactly one clk_fab cycle %0d times", gaps));
+    if (outcomes[0] == 0 || outcomes[1] == 0 || gaps == 0)
+      error("the STATUS clear sweep does not bracket the clear");
+  endtask
+
+  // Sweep an IRQ_ENABLE write over a new error
+  // The enable takes its new value at the clk_fab edge that ends the write, and ERROR is set
+  // error_lag clk_core edges after its header, which moves by one clk_core cycle a step. ahb_irq
+  // must be high exactly at the clk_fab edges that see both.
+  task automatic enable_meet_sweep(input bit setting);
+    int outcomes [3];
+    int pulses;
+    string name;
+    name = "IRQ_ENABLE bit 2 set against a new error";
+    if (!setting)
+      name = "IRQ_ENABLE bit 2 cleared against a new error";
+    begin_stage(name);
+    outcomes = '{0, 0, 0};
+    pulses = 0;
+    for (int step = 0; step < 12; step++) begin
+      real base;
+      real written;
+      real raised;
+      int  offset;
+      int  high;
+      reg_write(REG_IRQ_ENABLE, setting ? 32'h0 : 32'h4);
+      @(posedge clk_fab);
+      base = $realtime;
+      fork
+        begin
+          wait_until(base + (real'(step) + 0.25) * core_period);
+          error_make(0);
+        end
+        begin
+          wait_until(base + 4.0 * core_period + DRIVE);
+          reg_write(REG_IRQ_ENABLE, setting ? 32'h4 : 32'h0);
+          written = xfer_end[0];
+        end
+      join
+      wait_fab(3);
+      #(DRIVE + 0.1);
+
+      // Compare every clk_fab edge with the write and the error
+      raised = map_last_transfer + real'(error_lag) * core_period;
+      offset = int'((raised - written) / core_period);
+      high = 0;
+      for (int index = irq_first_edge(base); index <= irq_edges; index++) begin
+        real  at;
+        logic expected;
+        at = irq_edge_time[index % IRQ_HISTORY];
+        expected = at > raised + 0.5 && (setting ? at > written + 0.5 : at < written + 0.5);
+        if (expected)
+          high++;
+        if (irq_at(index) !== expected)
+          error($sformatf("ERROR %0d cycles after the IRQ_ENABLE write: ahb_irq %b at the edge %0.0f cycles after it",
+                          offset, irq_at(index), (at - written) / core_period));
+      end
+      outcomes[offset < -1 ? 0 : offset <= 0 ? 1 : 2]++;
+      if (!setting && high == 1)
+        pulses++;
+
+      // Clear the error with ERROR enabled
+      if (!setting)
+        reg_write(REG_IRQ_ENABLE, 32'h4);
+      error_clear(4'b0001, 4'b0000, 3'b100, $sformatf("IRQ_ENABLE sweep step %0d", step));
+    end
+    progress($sformatf("ERROR set before the write %0d times, in its last clk_fab cycle %0d times, after it %0d times",
+                       outcomes[0], outcomes[1], outcomes[2]));
+    if (!setting)
+      progress($sformatf("ahb_irq high for exactly one clk_fab cycle %0d times", pulses));
+    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0 || (!setting && pulses == 0))
+      error("the IRQ_ENABLE sweep does not bracket the write");
+  endtask
+
+  // Start a symbol of 400 bins
+  task automatic traffic_start(input bit lossy, input int modem);
+    int unsigned count;
+    count = ts_count + 20;
+    sequencer_done = 0;
+    fork
+      begin
+        bins_clear();
+        bins_range(0, 399);
+        simple_frame(count, 0, 49, 1, 0, modem, lossy);
+        sequencer_done = 1;
+      end
+    join_none
+    wait_play(play_serial + 1, 150);
+  endtask
+
+  task automatic traffic_end();
+    while (!sequencer_done)
+      @(posedge clk_core);
+    lanes_drain(4000);
+  endtask
+
+  // Reset clk_core in traffic
+  task automatic error_reset_core();
+    real edge4;
+    begin_stage("rst_core_n with ERROR set, in traffic");
+    errors_set();
+    traffic_start(1, 64);
+    #(real'(random32() % 12000) / 1000.0);
+    drive_reset(0, 0);
+    map_flush();
+    wait_until(rst_core_fall + reset_minimum(0) + 0.1);
+    drive_reset(0, 1);
+    wait_fab(2);
+    #(DRIVE + 0.1);
+
+    // Check the fall after edge 4
+    // ERROR takes its reset value with STATUS at clk_core edge 4, so ahb_irq falls at the next
+    // clk_fab edge.
+    edge4 = core_edge_before_fall + 4.0 * core_period;
+    for (int index = irq_first_edge(rst_core_fall - 4.0 * core_period); index <= irq_edges; index++)
+      if (irq_at(index) !== (irq_edge_time[index % IRQ_HISTORY] < edge4 + 0.01))
+        error($sformatf("ahb_irq %b at the clk_fab edge %0.1f clk_core cycles after edge 4 of rst_core_n",
+                        irq_at(index), (irq_edge_time[index % IRQ_HISTORY] - edge4) / core_period));
+    expect_reg(REG_STATUS, 32'hF, 32'h0, "STATUS after rst_core_n");
+    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0, "IRQ_STATUS after rst_core_n");
+    expect_reg(REG_IRQ_ENABLE, 32'hFFFFFFFF, 32'h4, "IRQ_ENABLE after rst_core_n");
+    traffic_end();
+    timestamp_settle("after rst_core_n");
+
+    // Raise ERROR again
+    fork
+      error_make(0);
+      error_watch(3'b100, 20, "rejected header after rst_core_n");
+    join
+    error_clear(4'b0001, 4'b0000, 3'b100, "after rst_core_n");
+  endtask
+
+  // Reset clk_fab in traffic
+  task automatic error_reset_fab();
+    begin_stage("rst_fab_n with ERROR set, in traffic");
+    errors_set();
+    traffic_start(0, 65);
+    @(posedge clk_fab);
+    #(real'(random32() % 24000) / 1000.0);
+    drive_reset(2, 0);
+    wait_until(rst_fab_fall + reset_minimum(2) + 0.1);
+    drive_reset(2, 1);
+    wait_fab(3);
+
+    // Check ERROR and IRQ_ENABLE
+    config_defaults();
+    config_check("after rst_fab_n");
+    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFC, 32'h4, "IRQ_STATUS after rst_fab_n");
+    expect_reg(REG_STATUS, 32'hF, 32'h3, "STATUS after rst_fab_n");
+    #(DRIVE + 0.1);
+
+    // Check ahb_irq from edge 3
+    for (int index = irq_first_edge(rst_fab_fall - 4.0 * core_period); index <= irq_edges; index++) begin
+      int edge_number;
+      edge_number = int'((irq_edge_time[index % IRQ_HISTORY] - fab_edge_before_fall) / (2.0 * core_period));
+      if (irq_at(index) !== (edge_number <= 2))
+        error($sformatf("ahb_irq %b at clk_fab edge %0d after rst_fab_n falls", irq_at(index), edge_number));
+    end
+
+    // Enable ERROR again
+    enable_write(32'h4, 1'b1, "ERROR enabled after rst_fab_n");
+    config_write(REG_SYMBOL_HALF, 16);
+    traffic_end();
+    error_clear(4'b0011, 4'b0000, 3'b100, "after rst_fab_n");
+  endtask
+
+  // Reset clk_smp or clk_ts in traffic
+  task automatic error_reset_kept(input int domain);
+    real   from;
+    string name;
+    name = domain == 1 ? "rst_smp_n" : "rst_ts_n";
+    begin_stage({name, " with ERROR set, in traffic"});
+    errors_set();
+    from = $realtime;
+    traffic_start(domain == 1, 65 + domain);
+    #(real'(random32() % 10000) / 1000.0);
+    pulse_reset(domain, reset_minimum(domain) + 0.1);
+    wait_core(20);
+    expect_reg(REG_IRQ_ENABLE, 32'hFFFFFFFF, 32'h4, {"IRQ_ENABLE after ", name});
+    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFC, 32'h4, {"IRQ_STATUS after ", name});
+    expect_reg(REG_STATUS, 32'h3, 32'h3, {"STATUS after ", name});
+    #(DRIVE + 0.1);
+    if (irq_count(from, $realtime, 1'b0) != 0)
+      error($sformatf("ahb_irq fell in %s", name));
+    traffic_end();
+    if (domain == 3) begin
+      pulse_ts_sync();
+      timestamp_lock();
+    end
+    error_clear(4'b1111, 4'b0000, 3'b100, {"after ", name});
+  endtask
+
+  task automatic test_error_interrupt();
+    begin_stage("error interrupt");
+    fork
+      irq_recorder();
+    join_none
+    pulse_reset(0, reset_minimum(0) + 0.1);
+    wait_core(20);
+    config_write(REG_SYMBOL_HALF, 16);
+    timestamp_lock();
+    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0, "IRQ_STATUS before the errors");
+    error_rise_sweep();
+    error_source(0, 3'b011);
+    error_source(1, 3'b011);
+    error_source(2, 3'b011);
+    error_last_bit();
+    error_reports();
+    clear_meet_sweep();
+    enable_meet_sweep(1);
+    enable_meet_sweep(0);
+    error_reset_core();
+    error_reset_fab();
+    error_reset_kept(1);
+    error_reset_kept(3);
+    config_write(REG_IRQ_ENABLE, 0);
   endtask
 
   // ---------------------------------------------------------------------------------------------

// Reset unknown-value testbench
`timescale 1ns/1fs

module tb_reset_xcheck;

  localparam real CORE_PERIOD = 12.20703125;
  localparam real SMP_PERIOD = 9.765625;
  localparam real FAB_PERIOD = 2.0 * CORE_PERIOD;
  localparam real TS_PERIOD = 97.65625;

  // Minimum reset lengths
  localparam real CORE_RESET = 6.0 * CORE_PERIOD;
  localparam real SMP_RESET = 5.0 * SMP_PERIOD;
  localparam real FAB_RESET = 4.0 * FAB_PERIOD;
  localparam real TS_RESET = 4.0 * TS_PERIOD;

  localparam integer SETTLE_CYCLES = 400;
  localparam integer ALONE_CYCLES = 100;

  reg clk_core = 1'b0;
  reg clk_smp = 1'b0;
  reg clk_fab = 1'b0;
  reg clk_ts = 1'b0;
  reg rst_core_n;
  reg rst_smp_n;
  reg rst_fab_n;
  reg rst_ts_n;

  reg ahb_hsel = 1'b0;
  reg [15:0] ahb_haddr = 16'd0;
  reg [1:0] ahb_htrans = 2'b00;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd2;

  wire [1:0] dm_valid;
  wire [95:0] dm_data;
  wire map_ready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  wire [7:0] scan_out;

  // Idle, defined inputs in functional mode
  kathakali_eqt dut (
    .clk_core(clk_core),
    .clk_smp(clk_smp),
    .clk_fab(clk_fab),
    .clk_ts(clk_ts),
    .rst_core_n(rst_core_n),
    .rst_smp_n(rst_smp_n),
    .rst_fab_n(rst_fab_n),
    .rst_ts_n(rst_ts_n),
    .fft_valid(1'b0),
    .fft_i(16'd0),
    .fft_q(16'd0),
    .fft_index(11'd0),
    .dm_valid(dm_valid),
    .dm_data(dm_data),
    .dm_ready(2'b11),
    .map_valid(1'b0),
    .map_data(32'd0),
    .map_ready(map_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .ts_sync(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks
  // clk_fab toggles on clk_core's rising edge in the same time step, so its
  // rising edges fall on every other clk_core rising edge. clk_smp and clk_ts
  // start at odd offsets, since they are asynchronous.
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_fab = ~clk_fab;
  end

  initial begin
    #2.3;
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #7.1;
    forever #(TS_PERIOD / 2.0) clk_ts = ~clk_ts;
  end

  // Reset state of the clk_core and clk_fab ports
  // Their synchronizers take the pins on the clock, so the ports show reset values from the third
  // rising edge after the pin falls up to the third (clk_core) or second (clk_fab) after it rises.
  integer core_after_fall = 1000;
  integer core_after_rise = 1000;
  integer fab_after_fall = 1000;
  integer fab_after_rise = 1000;
  reg core_in_reset = 1'b0;
  reg fab_in_reset = 1'b0;

  always @(negedge rst_core_n) core_after_fall = 0;
  always @(posedge rst_core_n) core_after_rise = 0;
  always @(negedge rst_fab_n) fab_after_fall = 0;
  always @(posedge rst_fab_n) fab_after_rise = 0;

  always @(posedge clk_core) begin
    core_after_fall = core_after_fall + 1;
    core_after_rise = core_after_rise + 1;
  end

  always @(posedge clk_fab) begin
    fab_after_fall = fab_after_fall + 1;
    fab_after_rise = fab_after_rise + 1;
  end

  always @(negedge clk_core) begin
    core_in_reset = rst_core_n === 1'b1 ? core_after_rise <= 3 && core_after_fall - core_after_rise >= 3
                                        : core_after_fall >= 3;
    fab_in_reset = rst_fab_n === 1'b1 ? fab_after_rise <= 2 && fab_after_fall - fab_after_rise >= 3
                                      : fab_after_fall >= 3;
  end

  // Checks
  integer errors = 0;
  integer samples = 0;
  integer reads = 0;
  reg checking = 1'b0;
  reg read_pending = 1'b0;
  reg [15:0] read_address;

  task report(input [8*48-1:0] what, input [95:0] value);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("reset_xcheck: error at %0.3f ns: %0s is %0b", $realtime, what, value);
      end
    end
  endtask

  function known(input [95:0] value);
    known = (^value !== 1'bx);
  endfunction

  // Sample every output in the middle of each clk_core cycle
  // dm_data may be unknown in a lane whose dm_valid is low, and ahb_hrdata
  // everywhere except in the cycle that ends a read's data phase, since the
  // receiver ignores them then.
  task sample;
    integer lane;
    begin
      samples = samples + 1;
      if (!known(dm_valid)) report("dm_valid", dm_valid);
      if (!known(map_ready)) report("map_ready", map_ready);
      if (!known(ahb_hreadyout)) report("ahb_hreadyout", ahb_hreadyout);
      if (!known(ahb_hresp)) report("ahb_hresp", ahb_hresp);
      if (!known(ahb_irq)) report("ahb_irq", ahb_irq);
      if (scan_out !== 8'd0) report("scan_out", scan_out);
      for (lane = 0; lane < 2; lane = lane + 1) begin
        if (dm_valid[lane] === 1'b1 && !known(dm_data[48*lane +: 48])) begin
          report("dm_data of a valid lane", dm_data[48*lane +: 48]);
        end
      end

      // Reset values
      if (core_in_reset && dm_valid !== 2'b00) report("dm_valid in rst_core_n", dm_valid);
      if (core_in_reset && map_ready !== 1'b0) report("map_ready in rst_core_n", map_ready);
      if (fab_in_reset && ahb_irq !== 1'b0) report("ahb_irq in rst_fab_n", ahb_irq);
      if (fab_in_reset && ahb_hreadyout !== 1'b1) report("ahb_hreadyout in rst_fab_n", ahb_hreadyout);
      if (fab_in_reset && ahb_hresp !== 1'b0) report("ahb_hresp in rst_fab_n", ahb_hresp);

      // Follow reads at the sample before each clk_fab rising edge
      if (clk_fab === 1'b0) begin
        if (read_pending && ahb_hreadyout === 1'b1) begin
          reads = reads + 1;
          read_pending = 1'b0;
          $display("reset_xcheck: read 0x%04h gives %h", read_address, ahb_hrdata);
          if (!known(ahb_hrdata)) report("ahb_hrdata of a read", ahb_hrdata);
        end
        if (ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_hreadyout === 1'b1) begin
          read_pending = 1'b1;
          read_address = ahb_haddr;
        end
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      sample;
    end
  end

  // Assert one reset between two clock edges and check once it has taken effect
  // clk_core and clk_fab show it after the third edge of their clock, and the check comes 0.5 ns
  // after that edge. clk_smp and clk_ts reach no output.
  task pulse(input integer which);
    begin
      @(negedge clk_core);
      #0.5;
      case (which)
        0: rst_core_n = 1'b0;
        1: rst_smp_n = 1'b0;
        2: rst_fab_n = 1'b0;
        default: rst_ts_n = 1'b0;
      endcase
      if (which == 0) repeat (3) @(posedge clk_core);
      if (which == 2) repeat (3) @(posedge clk_fab);
      #0.5;
      sample;
      case (which)
        0: #(CORE_RESET - 2.0 * CORE_PERIOD) rst_core_n = 1'b1;
        1: #(SMP_RESET - 0.5) rst_smp_n = 1'b1;
        2: #(FAB_RESET - 2.0 * FAB_PERIOD) rst_fab_n = 1'b1;
        default: #(TS_RESET - 0.5) rst_ts_n = 1'b1;
      endcase
    end
  endtask

  // Read one register over AHB
  task read_register(input [15:0] address);
    begin
      @(posedge clk_fab);
      #1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      @(posedge clk_fab);
      #1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      repeat (4) @(posedge clk_fab);
    end
  endtask

  integer which;
  integer offset;

  initial begin
    // Assert every reset from the unknown start state, with the clocks running
    #0.5;
    $display("reset_xcheck: before reset dm_valid %b, map_ready %b, ahb_hreadyout %b, ahb_hresp %b, ahb_irq %b, scan_out %b",
      dm_valid, map_ready, ahb_hreadyout, ahb_hresp, ahb_irq, scan_out);
    $display("reset_xcheck: all four resets at their minimum lengths");
    #0.5;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ts_n = 1'b0;

    // Release each after its minimum length, and judge the outputs from the third clk_fab edge
    // on, when both clocked resets have acted
    fork
      #(CORE_RESET) rst_core_n = 1'b1;
      #(SMP_RESET) rst_smp_n = 1'b1;
      #(FAB_RESET) rst_fab_n = 1'b1;
      #(TS_RESET) rst_ts_n = 1'b1;
      begin
        repeat (3) @(posedge clk_fab);
        #0.5;
        checking = 1'b1;
        sample;
      end
    join
    $display("reset_xcheck: released at %0.1f ns, %0d errors", $realtime, errors);

    // Run idle
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    $display("reset_xcheck: %0d idle clk_core cycles, %0d samples, %0d errors", SETTLE_CYCLES, samples, errors);

    // Each reset alone
    for (which = 0; which < 4; which = which + 1) begin
      pulse(which);
      repeat (ALONE_CYCLES) @(posedge clk_core);
      $display("reset_xcheck: %0s alone, %0d errors", which == 0 ? "rst_core_n" : which == 1 ? "rst_smp_n" :
        which == 2 ? "rst_fab_n" : "rst_ts_n", errors);
    end

    // Read every register
    for (offset = 0; offset <= 16'h34; offset = offset + 4) begin
      read_register(offset);
    end
    $display("reset_xcheck: %0d register reads, %0d errors", reads, errors);
    if (reads != 14) begin
      report("register reads completed", reads);
    end

    $display("reset_xcheck: %0d samples at %0.1f ns", samples, $realtime);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000;
    $display("XCHECK FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule

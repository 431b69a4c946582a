// Kathakali-EQT top-level testbench
`timescale 1ns/1ps

module tb_kathakali_eqt;

  localparam int LANES = 2;

  // Register offsets
  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_CONTROL         = 16'h0004;
  localparam logic [15:0] REG_INGRESS_LATENCY = 16'h0008;
  localparam logic [15:0] REG_SYMBOL_HALF     = 16'h000C;
  localparam logic [15:0] REG_PREAMBLE_MASK   = 16'h0010;
  localparam logic [15:0] REG_PILOT_AMPLITUDE = 16'h0014;
  localparam logic [15:0] REG_STATUS          = 16'h0018;
  localparam logic [15:0] REG_IRQ_STATUS      = 16'h001C;
  localparam logic [15:0] REG_IRQ_ENABLE      = 16'h0020;
  localparam logic [15:0] REG_REPORT_STATUS   = 16'h0024;
  localparam logic [15:0] REG_DROP_COUNT      = 16'h0028;
  localparam logic [15:0] REG_OVERFLOW_COUNT  = 16'h002C;
  localparam logic [15:0] REG_REPORT_LOST     = 16'h0030;
  localparam logic [15:0] REG_TIMESTAMP       = 16'h0034;

  // Memory windows
  localparam logic [15:0] MEM_COEF    = 16'h2000;
  localparam logic [15:0] MEM_MODEM   = 16'h4000;
  localparam logic [15:0] MEM_MAP     = 16'h5000;
  localparam logic [15:0] MEM_REPORT0 = 16'h6000;
  localparam logic [15:0] MEM_REPORT1 = 16'h6400;

  localparam logic [31:0] ID_VALUE = 32'h4B455131;

  // ---------------------------------------------------------------------------------------------
  // Ports and the design
  // ---------------------------------------------------------------------------------------------

  logic                  clk_core;
  logic                  clk_smp;
  logic                  clk_fab;
  logic                  clk_ts;
  logic                  rst_core_n;
  logic                  rst_smp_n;
  logic                  rst_fab_n;
  logic                  rst_ts_n;
  logic                  fft_valid;
  logic [15:0]           fft_i;
  logic [15:0]           fft_q;
  logic [10:0]           fft_index;
  logic [LANES-1:0]      dm_valid;
  logic [48*LANES-1:0]   dm_data;
  logic [LANES-1:0]      dm_ready;
  logic                  map_valid;
  logic [31:0]           map_data;
  logic                  map_ready;
  logic                  ahb_hsel;
  logic [15:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [31:0]           ahb_hwdata;
  logic                  ahb_hready;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_irq;
  logic                  ts_sync;
  logic                  test_mode;
  logic                  scan_en;
  logic [7:0]            scan_in;
  logic [7:0]            scan_out;

  kathakali_eqt dut (
    .clk_core      (clk_core),
    .clk_smp       (clk_smp),
    .clk_fab       (clk_fab),
    .clk_ts        (clk_ts),
    .rst_core_n    (rst_core_n),
    .rst_smp_n     (rst_smp_n),
    .rst_fab_n     (rst_fab_n),
    .rst_ts_n      (rst_ts_n),
    .fft_valid     (fft_valid),
    .fft_i         (fft_i),
    .fft_q         (fft_q),
    .fft_index     (fft_index),
    .dm_valid      (dm_valid),
    .dm_data       (dm_data),
    .dm_ready      (dm_ready),
    .map_valid     (map_valid),
    .map_data      (map_data),
    .map_ready     (map_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .ts_sync       (ts_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int lane0_errors;
  int lane1_errors;
  int ahb_errors;
  int edge_errors;
  bit power_up = 1;
  bit core_ports_reset;
  bit fab_ports_reset;

  tb_lane_monitor u_lane0_monitor (
    .lane       (0),
    .clk_core   (clk_core),
    .reset      (core_ports_reset),
    .dm_valid   (dm_valid[0]),
    .dm_data    (dm_data[47:0]),
    .dm_ready   (dm_ready[0]),
    .active     (test_mode === 1'b0 && !power_up),
    .errors     (lane0_errors)
  );

  tb_lane_monitor u_lane1_monitor (
    .lane       (1),
    .clk_core   (clk_core),
    .reset      (core_ports_reset),
    .dm_valid   (dm_valid[1]),
    .dm_data    (dm_data[95:48]),
    .dm_ready   (dm_ready[1]),
    .active     (test_mode === 1'b0 && !power_up),
    .errors     (lane1_errors)
  );

  tb_ahb_monitor u_ahb_monitor (
    .clk_fab   (clk_fab),
    .reset     (fab_ports_reset),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .irq       (ahb_irq),
    .active    (test_mode === 1'b0 && !power_up),
    .errors    (ahb_errors)
  );

  tb_edge_monitor u_edge_monitor (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .dm_valid      (dm_valid),
    .dm_data       (dm_data),
    .map_ready     (map_ready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .active        (test_mode === 1'b0 && !power_up),
    .errors        (edge_errors)
  );

  // ---------------------------------------------------------------------------------------------
  // Run state, errors and random numbers
  // ---------------------------------------------------------------------------------------------

  string       test_name;
  string       case_dir;
  string       stage;
  int          seed;
  int unsigned rng_state;
  int          errors;
  int          error_limit;
  string       first_error;
  real         watchdog_us;
  bit          tests_start = 0;

  function automatic string now_us();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  task automatic progress(input string message);
    $display("[%s] %s", now_us(), message);
  endtask

  task automatic finish_run();
    int total;
    total = errors + lane0_errors + lane1_errors + ahb_errors + edge_errors;
    progress($sformatf("errors: bench %0d, lane 0 %0d, lane 1 %0d, ahb %0d, edges %0d",
                       errors, lane0_errors, lane1_errors, ahb_errors, edge_errors));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_error == "")
        first_error = "protocol monitor errors (see ERROR lines)";
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  task automatic begin_stage(input string name);
    stage = name;
    progress(name);
  endtask

  task automatic error(input string message);
    errors++;
    if (first_error == "")
      first_error = {stage, ": ", message};
    if (errors <= 30 || errors <= error_limit)
      $display("[%0.3f us] ERROR %s: %s", $realtime / 1000.0, stage, message);
  endtask

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Print the AHB bus at every clk_fab edge with +trace_ahb
  initial begin
    if ($test$plusargs("trace_ahb"))
      forever begin
        @(posedge clk_fab);
        $display("[%0.3f] fab rst %b sel %b trans %b write %b addr %h size %0d ready %b | readyout %b resp %b rdata %h",
                 $realtime, rst_fab_n, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hsize, ahb_hready,
                 ahb_hreadyout, ahb_hresp, ahb_hrdata);
      end
  end

  // Stop a run that hangs
  initial begin
    forever begin
      #1000.0;
      if ($realtime / 1000.0 > watchdog_us) begin
        error($sformatf("watchdog expired after %0.0f us", watchdog_us));
        finish_run();
      end
      if (lane0_errors + lane1_errors + ahb_errors + edge_errors >= 10 || errors >= error_limit)
        finish_run();
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------------------------

  real    core_period;
  real    smp_period;
  real    ts_period;
  real    scan_period;
  logic   clk_core_gen;
  logic   clk_fab_gen;
  logic   clk_smp_gen;
  logic   clk_ts_gen;
  logic   clk_scan_gen;
  logic   scan_clocking;
  longint core_edges;
  real    core_edge_time [1024];
  int     core_after_fall;
  int     core_after_rise;
  int     fab_after_fall;
  int     fab_after_rise;
  real    fab_edge_last;

  assign clk_core = scan_clocking ? clk_scan_gen : clk_core_gen;
  assign clk_fab  = scan_clocking ? clk_scan_gen : clk_fab_gen;
  assign clk_smp  = scan_clocking ? clk_scan_gen : clk_smp_gen;
  assign clk_ts   = scan_clocking ? clk_scan_gen : clk_ts_gen;

  // Inputs change this long after the edge that samples them
  localparam real DRIVE = 1.0;

  // Generate clk_core and clk_fab from one process so that their edges coincide
  task automatic core_clock();
    real next_edge;
    next_edge = 2.0;
    forever begin
      #(next_edge - $realtime);
      clk_core_gen = 1;
      clk_fab_gen = ~clk_fab_gen;
      core_edges++;
      core_edge_time[core_edges % 1024] = $realtime;
      core_after_fall++;
      core_after_rise++;
      if (clk_fab_gen) begin
        fab_after_fall++;
        fab_after_rise++;
        fab_edge_last = $realtime;
      end
      next_edge += core_period / 2.0;
      #(next_edge - $realtime);
      clk_core_gen = 0;
      next_edge += core_period / 2.0;
    end
  endtask

  task automatic smp_clock(input real phase);
    real next_edge;
    next_edge = phase;
    forever begin
      #(next_edge - $realtime);
      clk_smp_gen = ~clk_smp_gen;
      next_edge += smp_period / 2.0;
    end
  endtask

  task automatic ts_clock(input real phase);
    real next_edge;
    next_edge = phase;
    forever begin
      #(next_edge - $realtime);
      clk_ts_gen = ~clk_ts_gen;
      next_edge += ts_period / 2.0;
    end
  endtask

  task automatic scan_clock();
    forever begin
      #(scan_period / 2.0);
      if (scan_clocking)
        clk_scan_gen = ~clk_scan_gen;
      else
        clk_scan_gen = 0;
    end
  endtask

  // Count the clk_core edges after a time, the time excluded
  function automatic int core_edges_after(input real since, input longint upto);
    int count;
    longint index;
    count = 0;
    index = upto;
    while (index > 0 && count < 1000 && core_edge_time[index % 1024] > since + 0.0005) begin
      count++;
      index--;
    end
    return count;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Timestamp model
  // ---------------------------------------------------------------------------------------------

  int unsigned ts_count;
  bit          ts_known;
  int          ts_offset;
  bit          ts_ignore_sync;

  // Count clk_ts edges from the last sync pulse
  task automatic ts_counter();
    forever begin
      @(posedge clk_ts);
      if (rst_ts_n !== 1'b1) begin
        ts_known = 0;
        ts_count++;
      end else if (ts_sync === 1'b1 && !ts_ignore_sync) begin
        ts_count = 0;
        ts_known = 1;
      end else begin
        ts_count++;
      end
    end
  endtask

  // Pulse ts_sync for exactly one clk_ts edge
  task automatic pulse_ts_sync();
    @(posedge clk_ts);
    #(DRIVE);
    ts_sync = 1;
    @(posedge clk_ts);
    #(DRIVE);
    ts_sync = 0;
  endtask

  task automatic wait_ts_count(input int unsigned count);
    while (ts_count != count) begin
      @(posedge clk_ts);
      #0.001;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------------------------

  real  rst_core_fall;
  real  core_edge_before_fall;
  real  rst_fab_fall;
  real  rst_fab_rise;
  real  fab_edge_before_fall;

  // rst_core_n must outlast the FIFO flush that it starts, and rst_smp_n must last four clk_core
  // cycles, since the read side must see the flush
  function automatic real reset_minimum(input int domain);
    case (domain)
      0: return 6.0 * core_period;
      1: return 5.0 * smp_period;
      2: return 8.0 * core_period;
      default: return 4.0 * ts_period;
    endcase
  endfunction

  // Move a clk_core or clk_fab reset pin clear of a rising edge, so that the edge that first
  // samples it is known
  task automatic drive_reset(input int domain, input logic level);
    if (domain == 0 || domain == 2) begin
      real last;
      last = core_edge_time[core_edges % 1024];
      if ($realtime - last < 0.05)
        #(0.1);
      else if (last + core_period - $realtime < 0.05)
        #(last + core_period - $realtime + 0.1);
    end
    case (domain)
      0: begin
        rst_core_n = level;
        if (!level) begin
          rst_core_fall = $realtime;
          core_edge_before_fall = core_edge_time[core_edges % 1024];
          core_after_fall = 0;
        end else begin
          core_after_rise = 0;
        end
      end
      1: rst_smp_n = level;
      2: begin
        rst_fab_n = level;
        if (!level) begin
          rst_fab_fall = $realtime;
          fab_edge_before_fall = fab_edge_last;
          fab_after_fall = 0;
        end else begin
          rst_fab_rise = $realtime;
          fab_after_rise = 0;
        end
      end
      default: begin
        rst_ts_n = level;
        if (!level)
          ts_known = 0;
      end
    endcase
  endtask

  // Ports in reset, for the values launched at the last rising edge
  // The clk_core ports take reset values at the third clk_core edge after rst_core_n falls and
  // keep them up to the third edge after it rises. The clk_fab ports take them at the third
  // clk_fab edge after rst_fab_n falls and keep them up to the second edge after it rises.
  function automatic bit ports_reset(input logic pin, input int after_fall, input int after_rise,
                                     input int release_edges);
    if (pin !== 1'b1)
      return after_fall >= 3;
    return after_rise <= release_edges && after_fall - after_rise >= 3;
  endfunction

  always @(negedge clk_core) begin
    core_ports_reset = ports_reset(rst_core_n, core_after_fall, core_after_rise, 3);
    fab_ports_reset = ports_reset(rst_fab_n, fab_after_fall, fab_after_rise, 2);
  end

  // Pulse one reset for a length in ns, starting clear of any clock edge
  task automatic pulse_reset(input int domain, input real length);
    #0.37;
    drive_reset(domain, 0);
    #(length);
    drive_reset(domain, 1);
  endtask

  // Check map_ready over the first five clk_core edges after rst_core_n rises
  task automatic watch_core_release();
    logic [4:0] ready_seen;
    logic [4:0] valid_seen;
    forever begin
      @(posedge rst_core_n);
      if (scan_clocking || test_mode)
        continue;
      for (int edge_index = 0; edge_index < 5; edge_index++) begin
        @(posedge clk_core);
        ready_seen[edge_index] = map_ready;
        valid_seen[edge_index] = map_valid;
        if (dm_valid !== '0)
          error($sformatf("dm_valid high at clk_core edge %0d after rst_core_n", edge_index + 1));
        if (rst_core_n !== 1'b1)
          break;
      end
      if (rst_core_n === 1'b1) begin
        progress($sformatf("map_ready over the first five clk_core edges after rst_core_n: %b%b%b%b%b",
                           ready_seen[0], ready_seen[1], ready_seen[2], ready_seen[3], ready_seen[4]));
        if (ready_seen[3:0] !== 4'b0000)
          error($sformatf("map_ready high in the first four cycles after rst_core_n (%b)", ready_seen));
        else if (valid_seen[4] && ready_seen[4] !== 1'b1)
          error($sformatf("map_ready not high in the fifth cycle after rst_core_n (%b)", ready_seen));
      end
    end
  endtask

  // Check that scan_out stays low in functional mode
  task automatic watch_scan_out();
    forever begin
      @(posedge clk_core);
      if (test_mode === 1'b0 && scan_out !== 8'h00)
        error($sformatf("scan_out %h while test_mode is low", scan_out));
    end
  endtask

  // Apply every reset at a random phase and release them in random order
  task automatic reset_all();
    real release_time [4];
    real start;
    stage = "reset";

    // Assert the resets by an edge, so that asynchronous resets act from any start state
    #0.5;
    for (int domain = 0; domain < 4; domain++)
      drive_reset(domain, 0);
    start = $realtime;
    for (int domain = 0; domain < 4; domain++)
      release_time[domain] = start + reset_minimum(3) + 10.0 + real'(random32() % 100000) / 1000.0;
    for (int step = 0; step < 4; step++) begin
      int first;
      first = -1;
      for (int domain = 0; domain < 4; domain++)
        if (release_time[domain] > 0.0 && (first < 0 || release_time[domain] < release_time[first]))
          first = domain;
      wait_until(release_time[first]);
      drive_reset(first, 1);
      release_time[first] = -1.0;
    end

    // Judge outputs in reset only from here on, since a random start state may stand until a clock edge
    power_up = 0;
    wait_fab(4);
    wait_ts(3);
  endtask

  task automatic wait_ts(input int cycles);
    repeat (cycles) @(posedge clk_ts);
  endtask

  // ---------------------------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------------------------

  localparam int XFER_MAX = 16;

  logic [15:0] xfer_addr   [XFER_MAX];
  logic        xfer_write  [XFER_MAX];
  logic [2:0]  xfer_size   [XFER_MAX];
  logic [1:0]  xfer_trans  [XFER_MAX];
  logic [31:0] xfer_wdata  [XFER_MAX];
  logic        xfer_other  [XFER_MAX];
  int          xfer_other_waits [XFER_MAX];
  logic [31:0] xfer_rdata  [XFER_MAX];
  logic        xfer_resp   [XFER_MAX];
  int          xfer_waits  [XFER_MAX];
  real         xfer_time   [XFER_MAX];
  real         xfer_end    [XFER_MAX];
  logic        other_phase;
  logic        other_ready;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  function automatic void xfer_set(input int index, input logic [15:0] addr, input logic write,
                                   input logic [31:0] wdata);
    xfer_addr[index] = addr;
    xfer_write[index] = write;
    xfer_size[index] = 3'd2;
    xfer_trans[index] = 2'b10;
    xfer_wdata[index] = wdata;
    xfer_other[index] = 0;
    xfer_other_waits[index] = 0;
  endfunction

  task automatic ahb_address(input int index);
    ahb_hsel = !xfer_other[index];
    ahb_haddr = xfer_addr[index];
    ahb_htrans = xfer_trans[index];
    ahb_hwrite = xfer_write[index];
    ahb_hsize = xfer_size[index];
  endtask

  task automatic ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
  endtask

  bit          ahb_request;
  int          ahb_request_kind;
  int          ahb_request_count;
  logic [15:0] ahb_request_addr;
  logic [31:0] ahb_request_data;
  logic [2:0]  ahb_request_size;
  logic [31:0] ahb_result;

  // Serve every AHB request from one process, so that the engine and its checks exist once
  task automatic ahb_server();
    forever begin
      wait (ahb_request);
      case (ahb_request_kind)
        0: ahb_engine(ahb_request_count);
        1: checked_read();
        2: checked_write();
        5: checked_compare();
        default: begin
          xfer_set(0, ahb_request_addr, ahb_request_kind == 4, ahb_request_data);
          xfer_size[0] = ahb_request_size;
          ahb_engine(1);
        end
      endcase
      ahb_request = 0;
    end
  endtask

  // Hand one request to the server and wait for it. Only one process at a time may use the bus.
  task automatic ahb_call(input int kind, input int count, input logic [15:0] addr, input logic [31:0] data,
                          input logic [2:0] size);
    ahb_request_kind = kind;
    ahb_request_count = count;
    ahb_request_addr = addr;
    ahb_request_data = data;
    ahb_request_size = size;
    ahb_request = 1;
    wait (!ahb_request);
  endtask

  task automatic ahb_run(input int count);
    ahb_call(0, count, 0, 0, 3'd2);
  endtask

  // Run a list of transfers back to back with pipelined address phases
  task automatic ahb_engine(input int count);
    int  issue;
    int  data;
    int  done;
    int  other_left;
    logic bus_ready;
    for (int index = 0; index < count; index++) begin
      xfer_waits[index] = 0;
      xfer_rdata[index] = 'x;
      xfer_resp[index] = 0;
    end
    @(posedge clk_fab);
    #(DRIVE);
    ahb_address(0);
    issue = 0;
    data = -1;
    done = 0;
    other_left = 0;
    while (done < count) begin
      @(posedge clk_fab);
      bus_ready = ahb_hready;

      // Complete or extend the data phase
      if (data >= 0) begin
        if (bus_ready === 1'b1) begin
          xfer_rdata[data] = ahb_hrdata;
          xfer_resp[data] = xfer_other[data] ? 1'b0 : ahb_hresp;
          xfer_end[data] = $realtime;
          done++;
        end else begin
          xfer_waits[data]++;
          if (xfer_waits[data] > 64) begin
            error($sformatf("AHB transfer to %h never completes", xfer_addr[data]));
            return;
          end
        end
      end

      // Move the next transfer into its data phase
      #(DRIVE);
      if (bus_ready === 1'b1) begin
        if (issue < count) begin
          data = issue;
          xfer_time[data] = $realtime;
          issue++;
          if (!xfer_trans[data][1])
            done++;
          if (!xfer_trans[data][1])
            data = -1;
        end else begin
          data = -1;
        end
        if (data >= 0)
          ahb_hwdata = xfer_write[data] ? xfer_wdata[data] : 32'h0;
        if (issue < count)
          ahb_address(issue);
        else
          ahb_idle();
        if (data >= 0 && xfer_other[data]) begin
          other_left = xfer_other_waits[data];
          other_phase = 1;
          other_ready = (other_left == 0);
        end else begin
          other_phase = 0;
          other_ready = 1;
        end
      end else if (data >= 0 && xfer_other[data]) begin
        other_left--;
        other_ready = (other_left <= 0);
      end
    end
  endtask

  task automatic ahb_single(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic resp,
                            output int waits);
    ahb_call(write ? 4 : 3, 1, addr, wdata, size);
    rdata = xfer_rdata[0];
    resp = xfer_resp[0];
    waits = xfer_waits[0];
  endtask

  function automatic bit is_register(input logic [15:0] addr);
    return addr <= REG_TIMESTAMP;
  endfunction

  function automatic bit is_memory(input logic [15:0] addr);
    return (addr >= 16'h2000 && addr <= 16'h4FFF) || (addr >= 16'h5000 && addr <= 16'h53FF) ||
           (addr >= 16'h6000 && addr <= 16'h67FF);
  endfunction

  bit mem_wait_exact;

  // Write a register: OKAY with no wait state
  task automatic checked_write();
    logic [15:0] addr;
    logic resp;
    int waits;
    addr = ahb_request_addr;
    xfer_set(0, addr, 1, ahb_request_data);
    ahb_engine(1);
    resp = xfer_resp[0];
    waits = xfer_waits[0];
    if (resp !== 1'b0)
      error($sformatf("register write to %h got ERROR", addr));
    else if (is_register(addr) && waits != 0)
      error($sformatf("register write to %h took %0d wait states", addr, waits));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    ahb_call(2, 1, addr, data, 3'd2);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    ahb_call(1, 1, addr, 0, 3'd2);
    data = ahb_result;
  endtask

  // Read a register or memory word and check the response and its wait states
  task automatic checked_read();
    logic [15:0] addr;
    logic [31:0] data;
    logic resp;
    int waits;
    addr = ahb_request_addr;
    xfer_set(0, addr, 0, 0);
    ahb_engine(1);
    data = xfer_rdata[0];
    resp = xfer_resp[0];
    waits = xfer_waits[0];
    ahb_result = data;
    if (resp !== 1'b0)
      error($sformatf("read of %h got ERROR", addr));
    else if (is_register(addr) && waits != 1)
      error($sformatf("register read of %h took %0d wait states", addr, waits));
    else if (addr >= MEM_MODEM && addr <= 16'h4FFF && addr[2])
      begin
        if (waits != 1)
          error($sformatf("modem high word read at %h took %0d wait states", addr, waits));
      end
    else if (is_memory(addr) && mem_wait_exact && waits != 3)
      error($sformatf("memory read of %h took %0d wait states", addr, waits));
    else if (is_memory(addr) && (waits < 3 || waits > 8))
      error($sformatf("memory read of %h took %0d wait states", addr, waits));
  endtask

  string       ahb_request_name;
  logic [31:0] ahb_request_mask;

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string name);
    ahb_request_name = name;
    ahb_request_mask = mask;
    ahb_call(5, 1, addr, value, 3'd2);
  endtask

  // Read a register and compare it under a mask
  task automatic checked_compare();
    checked_read();
    if ((ahb_result & ahb_request_mask) !== (ahb_request_data & ahb_request_mask))
      error($sformatf("%s reads %h, expected %h (mask %h)", ahb_request_name, ahb_result, ahb_request_data,
                      ahb_request_mask));
  endtask

  function automatic logic [31:0] field(input logic [31:0] word, input int low, input int width);
    return (word >> low) & ((32'h1 << width) - 1);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // MAP stream
  // ---------------------------------------------------------------------------------------------

  logic [31:0] map_queue [$];
  bit          map_bubbles;
  int          map_words_sent;
  real         map_last_transfer;
  int          map_ready_low_cycles;

  // Offer queued words back to back
  task automatic map_driver();
    forever begin
      @(posedge clk_core);
      if (map_valid === 1'b1 && map_ready === 1'b1) begin
        map_words_sent++;
        map_last_transfer = $realtime;
        if (map_queue.size() > 0)
          void'(map_queue.pop_front());
      end
      if (map_valid === 1'b1 && map_ready !== 1'b1)
        map_ready_low_cycles++;
      if (core_ports_reset && map_ready !== 1'b0 && !scan_clocking && !test_mode && !power_up)
        error("map_ready not low while the MAP loader is in reset");
      #(DRIVE);
      if (map_queue.size() > 0 && !(map_bubbles && random32() % 4 == 0)) begin
        map_valid = 1;
        map_data = map_queue[0];
      end else begin
        map_valid = 0;
      end
    end
  endtask

  // Drop queued words at once, for a reset of the stream
  task automatic map_flush();
    map_queue.delete();
    map_valid = 0;
  endtask

  logic [31:0] read_value;
  int          read_waits;

  // Bench-built maps: bursts of consecutive minislots
  int          fb_count;
  int          fb_first [16];
  int          fb_last  [16];
  int          fb_modem [16];
  int          fb_bits  [16];
  int          fb_preamble [16];
  bit          fb_probe [16];
  logic [31:0] map_words [64];
  int          map_length;
  int          context_words;

  function automatic void burst_set(input int index, input int first_ms, input int last_ms,
                                    input int modem, input int bits, input int preamble,
                                    input bit probe);
    fb_first[index] = first_ms;
    fb_last[index] = last_ms;
    fb_modem[index] = modem;
    fb_bits[index] = bits;
    fb_preamble[index] = preamble;
    fb_probe[index] = probe;
  endfunction

  // Build one map: header, start, descriptors, 43 context words, check
  function automatic void build_map(input int bursts, input int frames, input logic [31:0] start);
    logic [31:0] check;
    map_words[0] = {8'hA5, 3'b000, 5'(bursts), 8'(frames), 8'h00};
    map_words[1] = start;
    for (int b = 0; b < bursts; b++)
      map_words[2 + b] = {16'h0, fb_probe[b], 2'(fb_preamble[b]), 4'(fb_bits[b]), 9'(fb_modem[b])};
    for (int w = 0; w < context_words; w++) begin
      logic [31:0] word;
      word = 0;
      for (int j = 0; j < 6; j++) begin
        int ms;
        ms = 6 * w + j;
        for (int b = 0; b < bursts; b++)
          if (ms < 256 && ms >= fb_first[b] && ms <= fb_last[b])
            word |= 32'(5'h10 | 5'(b)) << (5 * j);
      end
      map_words[2 + bursts + w] = word;
    end
    map_length = 2 + bursts + context_words;
    check = 0;
    for (int w = 0; w < map_length; w++)
      check ^= map_words[w];
    map_words[map_length] = check;
    map_length++;
  endfunction

  task automatic push_map();
    for (int w = 0; w < map_length; w++)
      map_queue.push_back(map_words[w]);
  endtask

  // Offset of a map word in its slot
  function automatic int slot_offset(input int word, input int bursts);
    if (word < 2 + bursts)
      return word;
    if (word < 2 + bursts + 43)
      return 18 + word - 2 - bursts;
    return 61;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Expected demapper words
  // ---------------------------------------------------------------------------------------------

  // Each entry holds {lossy, first of its symbol, compare mask, word}
  localparam int LOSSY = 97;
  localparam int FIRST = 96;

  logic [97:0] lane0_queue [$];
  logic [97:0] lane1_queue [$];
  int          lane_words [2];
  bit          compare_off;

  function automatic string word_text(input logic [47:0] word);
    return $sformatf("I %0d Q %0d k %0d code %0d start %0d", $signed(word[47:32]), $signed(word[31:16]),
                     word[15:5], word[4:1], word[0]);
  endfunction

  function automatic void expect_push(input int lane, input logic [47:0] word, input logic [47:0] mask,
                                      input bit lossy, input bit first);
    if (lane == 0)
      lane0_queue.push_back({lossy, first, mask, word});
    else
      lane1_queue.push_back({lossy, first, mask, word});
  endfunction

  function automatic int queue_size(input int lane);
    return lane == 0 ? lane0_queue.size() : lane1_queue.size();
  endfunction

  function automatic logic [97:0] queue_head(input int lane);
    return lane == 0 ? lane0_queue[0] : lane1_queue[0];
  endfunction

  function automatic void queue_pop(input int lane);
    if (lane == 0)
      void'(lane0_queue.pop_front());
    else
      void'(lane1_queue.pop_front());
  endfunction

  function automatic int exact_left(input int lane);
    logic [97:0] entry;
    int count;
    count = 0;
    for (int index = 0; index < queue_size(lane); index++) begin
      entry = lane == 0 ? lane0_queue[index] : lane1_queue[index];
      if (!entry[LOSSY])
        count++;
    end
    return count;
  endfunction

  // Drop what is left of lossy symbols once the lanes are idle
  function automatic void drop_lossy();
    logic [97:0] entry;
    for (int lane = 0; lane < 2; lane++) begin
      entry = queue_head(lane);
      while (queue_size(lane) > 0 && entry[LOSSY]) begin
        queue_pop(lane);
        entry = queue_head(lane);
      end
    end
  endfunction

  // Compare one taken word with the head of its lane's queue
  task automatic compare_word(input int lane, input logic [47:0] word);
    logic [97:0] head;
    bit done;
    done = 0;
    while (!done) begin
      if (queue_size(lane) == 0) begin
        error($sformatf("lane %0d unexpected word %s", lane, word_text(word)));
        done = 1;
      end else begin
        head = queue_head(lane);
        if (((word ^ head[47:0]) & head[95:48]) == 0) begin
          queue_pop(lane);
          done = 1;
        end else if (head[LOSSY]) begin
          // Skip the rest of a truncated symbol
          queue_pop(lane);
          head = queue_head(lane);
          while (queue_size(lane) > 0 && !head[FIRST]) begin
            queue_pop(lane);
            head = queue_head(lane);
          end
        end else if (word[0] && !head[0]) begin
          int skipped;
          // Resynchronize on a symbol start, so that one short symbol gives one error
            error($sformatf("lane %0d word %0d: got %s, expected %s; symbol cut short", lane, lane_words[lane],
                          word_text(word), word_text(head[47:0])));
          skipped = 0;
          while (queue_size(lane) > 0 && !head[0]) begin
            queue_pop(lane);
            head = queue_head(lane);
            skipped++;
          end
          progress($sformatf("lane %0d: %0d expected words skipped to the next symbol start", lane, skipped));
        end else begin
            error($sformatf("lane %0d word %0d: got %s, expected %s", lane, lane_words[lane],
                          word_text(word), word_text(head[47:0])));
          queue_pop(lane);
          done = 1;
        end
      end
    end
  endtask

  // Latency bookkeeping: closing edge of each full pair, by odd index
  int  pair_index_queue [$];
  real pair_time_queue  [$];
  bit  latency_on;
  int  latency_max;
  int  latency_min;
  int  latency_count;
  real latency_max_time;
  int  latency_max_index;
  real last_stall;

  // Throughput bookkeeping
  bit  stretch_on;
  int  stretch_written;
  int  stretch_taken;
  int  stretch_pairs;
  real stretch_first;
  real stretch_last;
  bit  stretch_closed;

  task automatic latency_sample(input logic [10:0] index, input longint rise_edge);
    int found;
    int edges;
    while (pair_time_queue.size() > 0 && pair_time_queue[0] < $realtime - 2000.0) begin
      void'(pair_time_queue.pop_front());
      void'(pair_index_queue.pop_front());
    end
    found = -1;
    foreach (pair_index_queue[position])
      if (found < 0 && pair_index_queue[position] == index)
        found = position;
    if (found < 0)
      return;
    // Start cycle 0 three clk_core edges after the clk_smp edge that writes the entry
    edges = core_edges_after(pair_time_queue[found] + smp_period, rise_edge);
    if (pair_time_queue[found] > last_stall + 50.0 * core_period) begin
      if (edges - 3 > latency_max) begin
        latency_max = edges - 3;
        latency_max_time = $realtime;
        latency_max_index = index;
      end
      if (edges - 3 < latency_min)
        latency_min = edges - 3;
      latency_count++;
    end
    for (int drop = 0; drop <= found; drop++) begin
      void'(pair_time_queue.pop_front());
      void'(pair_index_queue.pop_front());
    end
  endtask

  // Take words from one lane and check them
  task automatic lane_checker(input int lane);
    logic        pending;
    longint      rise_edge;
    logic [47:0] word;
    pending = 0;
    rise_edge = 0;
    forever begin
      @(posedge clk_core);
      if (core_ports_reset || test_mode || power_up) begin
        pending = 0;
        continue;
      end
      word = dm_data[48 * lane +: 48];
      if (dm_valid[lane] === 1'b1 && !pending) begin
        pending = 1;
        rise_edge = core_edges - 1;
      end
      if (dm_ready[lane] !== 1'b1)
        last_stall = $realtime;
      if (dm_valid[lane] === 1'b1 && dm_ready[lane] === 1'b1) begin
        pending = 0;
        if (!compare_off)
          compare_word(lane, word);
        lane_words[lane]++;
        if (lane == 1 && latency_on)
          latency_sample(word[15:5], rise_edge);
        if (lane == 1 && stretch_on)
          stretch_sample();
      end
    end
  endtask

  // Time the stretch in which the FIFO cannot be empty
  task automatic stretch_sample();
    stretch_taken++;
    if (stretch_closed)
      return;
    if (stretch_written - stretch_taken >= 18) begin
      if (stretch_pairs == 0)
        stretch_first = $realtime;
      stretch_last = $realtime;
      stretch_pairs++;
    end else if (stretch_pairs > 0) begin
      stretch_closed = 1;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Demapper ready
  // ---------------------------------------------------------------------------------------------

  int       ready_mode;
  logic [1:0] ready_manual;

  // Drive dm_ready: always high, random short stalls, or by hand
  task automatic ready_driver();
    int low_left [2];
    int high_left [2];
    low_left[0] = 0;
    low_left[1] = 0;
    high_left[0] = 0;
    high_left[1] = 0;
    forever begin
      @(posedge clk_core);
      #(DRIVE);
      for (int lane = 0; lane < 2; lane++) begin
        logic level;
        if (ready_mode == 0) begin
          level = 1;
        end else if (ready_mode == 2) begin
          level = ready_manual[lane];
        end else if (low_left[lane] > 0) begin
          low_left[lane]--;
          level = 0;
          if (low_left[lane] == 0)
            high_left[lane] = 3 * random_range(1, 6);
        end else if (high_left[lane] > 0) begin
          high_left[lane]--;
          level = 1;
        end else if (random32() % 8 == 0) begin
          low_left[lane] = random_range(1, 6) - 1;
          level = 0;
          if (low_left[lane] == 0)
            high_left[lane] = 3;
        end else begin
          level = 1;
        end
        dm_ready[lane] = level;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // FFT input
  // ---------------------------------------------------------------------------------------------

  localparam int BIN_MAX = 4096;

  int          bin_count;
  logic [10:0] bin_index [BIN_MAX];
  logic [15:0] bin_i     [BIN_MAX];
  logic [15:0] bin_q     [BIN_MAX];
  int          bin_gap   [BIN_MAX];
  real         bin_time  [BIN_MAX];

  function automatic void bins_clear();
    bin_count = 0;
  endfunction

  function automatic void bin_add(input int index, input int gap);
    bin_index[bin_count] = 11'(index);
    bin_i[bin_count] = 16'(random32());
    bin_q[bin_count] = 16'(random32());
    bin_gap[bin_count] = gap;
    bin_count++;
  endfunction

  // Add a run of consecutive subcarriers
  function automatic void bins_range(input int first, input int last);
    for (int k = first; k <= last; k++)
      bin_add(k, 0);
  endfunction

  // Send one bin in this clk_smp cycle and note the edge that samples it
  task automatic send_bin(input logic [10:0] index, input logic [15:0] value_i, input logic [15:0] value_q,
                          output real sampled);
    fft_valid = 1;
    fft_index = index;
    fft_i = value_i;
    fft_q = value_q;
    @(posedge clk_smp);
    sampled = $realtime;
    #(DRIVE);
    fft_valid = 0;
  endtask

  // Idle the FFT port for one clk_smp cycle
  task automatic idle_cycle();
    fft_valid = 0;
    @(posedge clk_smp);
    #(DRIVE);
  endtask

  // Track full pairs for the latency and throughput figures
  logic [10:0] previous_index;
  real         previous_time;

  function automatic void note_bin(input logic [10:0] index, input real sampled);
    if (index[0] && previous_index == index - 1 && sampled - previous_time < smp_period * 1.5) begin
      if (latency_on) begin
        pair_index_queue.push_back(index);
        pair_time_queue.push_back(sampled);
      end
      if (stretch_on)
        stretch_written++;
    end
    previous_index = index;
    previous_time = sampled;
  endfunction

  // Play the bin list from the next clk_smp edge
  int bins_played;
  int play_serial;
  bit playing;

  task automatic play_bins();
    real sampled;
    while (playing)
      @(posedge clk_smp);
    playing = 1;
    play_serial++;
    bins_played = 0;
    @(posedge clk_smp);
    #(DRIVE);
    for (int n = 0; n < bin_count; n++) begin
      repeat (bin_gap[n])
        idle_cycle();
      send_bin(bin_index[n], bin_i[n], bin_q[n], sampled);
      bin_time[n] = sampled;
      note_bin(bin_index[n], sampled);
      bins_played = n + 1;
    end
    playing = 0;
  endtask

  task automatic wait_bins_played(input int count);
    while (bins_played < count)
      @(posedge clk_smp);
    #0.001;
  endtask

  // Expect the words of a preamble symbol (P = 1) or data symbol for a bench map
  function automatic void expect_bins(input int bursts, input int symbol, input bit lossy);
    bit first_word [2];
    first_word[0] = 1;
    first_word[1] = 1;
    for (int n = 0; n < bin_count; n++) begin
      int ms;
      int burst;
      int lane;
      logic [47:0] word;
      logic [47:0] mask;
      logic [3:0] code;
      ms = bin_index[n] / 8;
      burst = -1;
      for (int b = 0; b < bursts; b++)
        if (ms >= fb_first[b] && ms <= fb_last[b])
          burst = b;
      if (burst < 0)
        continue;
      lane = bin_index[n] % 2;
      mask = {48{1'b1}};
      if (symbol < fb_preamble[burst]) begin
        code = 4'd14;
      end else begin
        // Data symbols carry z, so only the tag fields are compared
        mask[47:16] = '0;
        if ((symbol - fb_preamble[burst]) % 4 == 0 && bin_index[n] % 8 == 0)
          code = 4'd13;
        else
          code = 4'(fb_bits[burst]);
      end
      word = {bin_i[n], bin_q[n], bin_index[n], code, first_word[lane]};
      expect_push(lane, word, mask, lossy, first_word[lane]);
      first_word[lane] = 0;
    end
  endfunction

  function automatic int assigned_bins(input int bursts);
    int count;
    count = 0;
    for (int n = 0; n < bin_count; n++)
      for (int b = 0; b < bursts; b++)
        if (bin_index[n] / 8 >= fb_first[b] && bin_index[n] / 8 <= fb_last[b])
          count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Configuration shadow
  // ---------------------------------------------------------------------------------------------

  logic [31:0] cfg_control;
  logic [31:0] cfg_ingress;
  logic [31:0] cfg_symbol_half;
  logic [31:0] cfg_preamble_mask;
  logic [31:0] cfg_pilot;
  logic [31:0] cfg_irq_enable;

  function automatic void config_defaults();
    cfg_control = 32'h0104;
    cfg_ingress = 0;
    cfg_symbol_half = 102;
    cfg_preamble_mask = 32'h5A5;
    cfg_pilot = 32'h5A82;
    cfg_irq_enable = 0;
  endfunction

  task automatic config_write(input logic [15:0] addr, input logic [31:0] data);
    reg_write(addr, data);
    case (addr)
      REG_CONTROL:         cfg_control = data & 32'h0000FF0F;
      REG_INGRESS_LATENCY: cfg_ingress = data;
      REG_SYMBOL_HALF:     cfg_symbol_half = data & 32'hFFFF;
      REG_PREAMBLE_MASK:   cfg_preamble_mask = data & 32'h7FF;
      REG_PILOT_AMPLITUDE: cfg_pilot = data & 32'h7FFF;
      REG_IRQ_ENABLE:      cfg_irq_enable = data & 32'h7;
      default: ;
    endcase
  endtask

  task automatic config_restore();
    config_write(REG_CONTROL, cfg_control);
    config_write(REG_INGRESS_LATENCY, cfg_ingress);
    config_write(REG_SYMBOL_HALF, cfg_symbol_half);
    config_write(REG_PREAMBLE_MASK, cfg_preamble_mask);
    config_write(REG_PILOT_AMPLITUDE, cfg_pilot);
    config_write(REG_IRQ_ENABLE, cfg_irq_enable);
  endtask

  task automatic config_check(input string when);
    expect_reg(REG_CONTROL, 32'hFFFFFFFF, cfg_control, {"CONTROL ", when});
    expect_reg(REG_INGRESS_LATENCY, 32'hFFFFFFFF, cfg_ingress, {"INGRESS_LATENCY ", when});
    expect_reg(REG_SYMBOL_HALF, 32'hFFFFFFFF, cfg_symbol_half, {"SYMBOL_HALF ", when});
    expect_reg(REG_PREAMBLE_MASK, 32'hFFFFFFFF, cfg_preamble_mask, {"PREAMBLE_MASK ", when});
    expect_reg(REG_PILOT_AMPLITUDE, 32'hFFFFFFFF, cfg_pilot, {"PILOT_AMPLITUDE ", when});
    expect_reg(REG_IRQ_ENABLE, 32'hFFFFFFFF, cfg_irq_enable, {"IRQ_ENABLE ", when});
  endtask

  // ---------------------------------------------------------------------------------------------
  // Bench frames
  // ---------------------------------------------------------------------------------------------

  // Wait for a valid timestamp and measure how far TIMESTAMP lags the bench count
  task automatic timestamp_lock();
    logic [31:0] status;
    logic [31:0] stamp;
    int unsigned count;
    int          tries;
    tries = 0;
    status = 0;
    while (!status[10] && tries < 200) begin
      ahb_read(REG_STATUS, status);
      tries++;
    end
    if (!status[10]) begin
      error("STATUS.TIMESTAMP_VALID never rises after ts_sync");
      return;
    end
    ahb_read(REG_TIMESTAMP, stamp);
    count = ts_count;
    ts_offset = int'(count - stamp);
    if (ts_offset < 0 || ts_offset > 5)
      error($sformatf("TIMESTAMP %0d lags the clk_ts count since ts_sync (%0d) by %0d", stamp, count,
                      ts_offset));
  endtask

  // Read TIMESTAMP and compare it with the bench count
  task automatic timestamp_check(input string when);
    logic [31:0] stamp;
    int unsigned count;
    int          lag;
    ahb_read(REG_TIMESTAMP, stamp);
    count = ts_count;
    lag = int'(count - stamp);
    if (lag < ts_offset - 1 || lag > ts_offset + 1)
      error($sformatf("TIMESTAMP %0d %s, expected about %0d", stamp, when, count - ts_offset));
  endtask

  // The start time that matches a symbol sent at a bench count
  function automatic logic [31:0] start_for(input int unsigned count);
    return count - ts_offset - cfg_ingress;
  endfunction

  // Send the bin list at a bench count, after its map
  task automatic symbol_at(input int unsigned count);
    if (int'(count - ts_count) <= 0)
      error($sformatf("symbol scheduled at count %0d, but the count is already %0d", count, ts_count));
    else
      wait_ts_count(count);
    play_bins();
  endtask

  // Set up a run that builds its own frames
  task automatic bench_setup();
    reset_all();
    config_defaults();
    begin_stage("setup");
    config_write(REG_SYMBOL_HALF, 16);
    config_write(REG_IRQ_ENABLE, 3);
    pulse_ts_sync();
    timestamp_lock();
    progress($sformatf("timestamp valid, TIMESTAMP lags the clk_ts count by %0d", ts_offset));
  endtask

  // Wait until the lanes have delivered every exact word
  task automatic lanes_drain(input int limit_cycles);
    int waited;
    waited = 0;
    while ((exact_left(0) > 0 || exact_left(1) > 0) && waited < limit_cycles) begin
      wait_core(16);
      waited += 16;
    end
    if (exact_left(0) > 0 || exact_left(1) > 0) begin
      logic [97:0] head;
      head = exact_left(0) > 0 ? queue_head(0) : queue_head(1);
      error($sformatf("missing words: lane 0 %0d, lane 1 %0d; next %s", exact_left(0), exact_left(1),
                      word_text(head[47:0])));
      lane0_queue.delete();
      lane1_queue.delete();
    end
    wait_core(40);
    drop_lossy();
    progress($sformatf("lane words checked: %0d and %0d in all", lane_words[0], lane_words[1]));
  endtask

  // One frame of one burst, K symbols, all on the bins in the list
  task automatic simple_frame(input int unsigned count, input int first_ms, input int last_ms,
                              input int frames, input bit probe, input int modem, input bit lossy);
    fb_count = 1;
    burst_set(0, first_ms, last_ms, modem, 6, 1, probe);
    build_map(1, frames, start_for(count));
    push_map();
    expect_bins(1, 0, lossy);
    symbol_at(count);
  endtask


  // ---------------------------------------------------------------------------------------------
  // Model cases
  // ---------------------------------------------------------------------------------------------

  logic [63:0] case_fft     [0:131071];
  logic [51:0] case_lane0   [0:65535];
  logic [51:0] case_lane1   [0:65535];
  logic [35:0] case_map     [0:8191];
  logic [67:0] case_reports [0:4095];
  logic [83:0] case_modems  [0:1023];
  logic [35:0] case_banks   [0:2048];
  logic [31:0] case_actions [0:255];
  logic [31:0] case_words   [0:63];
  logic [47:0] case_config  [0:255];

  int  report_count;
  int  report_next;
  int  fill_half;
  bit  player_done;
  bit  pause_request;
  int  pause_kind;
  int  pause_argument;
  int  action_next;
  int  ts_release_edges;
  bit  freeze_seen;

  // Check that a case file can be opened
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic case_load(input string dir);
    string names [10];
    names = '{"config", "fft", "map", "lane0", "lane1", "reports", "modems", "banks", "actions", "case"};
    foreach (names[n])
      if (!file_exists({dir, "/", names[n], ".memh"})) begin
        error($sformatf("case file %s/%s.memh is missing", dir, names[n]));
        finish_run();
      end
    $readmemh({dir, "/config.memh"}, case_config);
    $readmemh({dir, "/fft.memh"}, case_fft);
    $readmemh({dir, "/map.memh"}, case_map);
    $readmemh({dir, "/lane0.memh"}, case_lane0);
    $readmemh({dir, "/lane1.memh"}, case_lane1);
    $readmemh({dir, "/reports.memh"}, case_reports);
    $readmemh({dir, "/modems.memh"}, case_modems);
    $readmemh({dir, "/banks.memh"}, case_banks);
    $readmemh({dir, "/actions.memh"}, case_actions);
    $readmemh({dir, "/case.memh"}, case_words);
  endtask

  // Count ts edges after rst_ts_n rises
  task automatic ts_release_counter();
    forever begin
      @(posedge clk_ts);
      if (rst_ts_n !== 1'b1)
        ts_release_edges = 0;
      else
        ts_release_edges++;
    end
  endtask

  // Pulse ts_sync at a clk_ts edge counted from the release of rst_ts_n
  task automatic ts_sync_at_edge(input int edge_number);
    if (ts_release_edges >= edge_number - 1)
      error($sformatf("ts_sync is due %0d clk_ts cycles after reset, too early for the bench", edge_number));
    while (ts_release_edges < edge_number - 1)
      @(posedge clk_ts);
    #(DRIVE);
    ts_sync = 1;
    @(posedge clk_ts);
    #(DRIVE);
    ts_sync = 0;
  endtask

  // Play the case's bins on their timeline, with pauses
  task automatic case_player();
    longint nominal;
    longint cycle;
    int     record;
    real    sampled;
    longint overrun;
    stage = "stimulus";
    while (!ts_known || ts_count < case_words[5])
      @(posedge clk_ts);
    progress($sformatf("timestamp at T0 = %0d, stimulus starts", case_words[5]));
    @(posedge clk_smp);
    #(DRIVE);
    nominal = 0;
    cycle = 0;
    record = 0;
    while (case_fft[record] !== {64{1'b1}}) begin
      logic [63:0] entry;
      entry = case_fft[record];
      nominal += entry[63:48];

      // Perform the pause action while the gap runs
      if (entry[47]) begin
        fft_valid = 0;
        pause_kind = case_actions[action_next][31:24];
        pause_argument = case_actions[action_next][23:0];
        action_next++;
        pause_request = 1;
        while (pause_request) begin
          idle_cycle();
          cycle++;
        end
        if (cycle > nominal) begin
          overrun = cycle - nominal;
          progress($sformatf("pause action ran %0d clk_smp cycles past the gap, so the timeline moves", overrun));
          nominal = cycle;
        end
      end
      while (cycle < nominal) begin
        idle_cycle();
        cycle++;
      end
      send_bin(entry[42:32], entry[31:16], entry[15:0], sampled);
      note_bin(entry[42:32], sampled);
      cycle++;
      nominal++;
      record++;
      if (record % 8192 == 0)
        progress($sformatf("%0d bins sent, lane words %0d and %0d", record, lane_words[0], lane_words[1]));
    end
    progress($sformatf("all %0d bins sent", record));
    player_done = 1;
  endtask

  // Compare one report with the next expected one
  task automatic report_check(input int half, input int position);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [15:0] base;
    base = (half == 0 ? MEM_REPORT0 : MEM_REPORT1) + 16'(8 * position);
    ahb_read(base, word0);
    ahb_read(base + 4, word1);
    if (report_next >= report_count) begin
      error($sformatf("extra report in half %0d at %0d: %h %h", half, position, word1, word0));
    end else if ({word1, word0} !== case_reports[report_next][63:0]) begin
      error($sformatf("report %0d (half %0d, %0d): got %h %h, expected %h %h", report_next, half, position,
                      word1, word0, case_reports[report_next][63:32], case_reports[report_next][31:0]));
    end
    report_next++;
  endtask

  // Read and release every ready half, oldest first
  task automatic reports_service();
    logic [31:0] status;
    bit again;
    again = 1;
    while (again) begin
      again = 0;
      reg_write(REG_IRQ_STATUS, 32'h2);
      ahb_read(REG_REPORT_STATUS, status);
      if (status[1:0] == 2'b00)
        break;
      if (!status[fill_half]) begin
        error($sformatf("half %0d is ready before half %0d (REPORT_STATUS %h)", 1 - fill_half, fill_half,
                        status));
        fill_half = 1 - fill_half;
      end
      begin
        int count;
        count = fill_half == 0 ? int'(status[15:8]) : int'(status[23:16]);
        progress($sformatf("half %0d ready with %0d reports", fill_half, count));
        for (int position = 0; position < count; position++)
          report_check(fill_half, position);
        reg_write(REG_REPORT_STATUS, 32'(1 << fill_half));
        fill_half = 1 - fill_half;
        again = 1;
      end
    end
  endtask

  // Probe action: wait for the freeze, read every bank word, clear the freeze
  task automatic probe_action();
    logic [31:0] value;
    int waited;
    int checked;
    begin_stage("probe action");
    waited = 0;
    value = 0;
    while (!value[0] && waited < 20000) begin
      if (ahb_irq === 1'b1 || waited % 64 == 0)
        ahb_read(REG_IRQ_STATUS, value);
      if (value[1])
        reports_service();
      if (!value[0]) begin
        wait_fab(4);
        waited += 4;
      end
    end
    if (!value[0]) begin
      error("IRQ_STATUS.FREEZE never set for the probe");
      return;
    end
    expect_reg(REG_STATUS, 32'h200, 32'h200, "STATUS.FROZEN while frozen");
    progress("banks frozen, reading all 2048 coefficient words");
    checked = 0;
    for (int k = 0; k < 2048; k++) begin
      ahb_read(MEM_COEF + 16'(4 * k), value);
      if (case_banks[k][35:32] == 4'h1) begin
        checked++;
        if (value !== case_banks[k][31:0])
          error($sformatf("bank word %0d: got %h, expected %h", k, value, case_banks[k][31:0]));
      end
    end
    progress($sformatf("bank words checked: %0d", checked));
    reg_write(REG_IRQ_STATUS, 32'h1);
    expect_reg(REG_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS.FREEZE after clearing");
    expect_reg(REG_STATUS, 32'h200, 32'h0, "STATUS.FROZEN after clearing");
  endtask

  // Run a model case
  task automatic case_run(input string name);
    string dir;
    int    lane0_count;
    int    lane1_count;
    int    map_count;
    logic [31:0] value;
    int    idle;
    if (case_dir != "")
      dir = case_dir;
    else
      dir = {"tests/cases/", name};
    stage = "load";
    case_load(dir);
    lane0_count = 0;
    while (case_lane0[lane0_count] !== {52{1'b1}})
      lane0_count++;
    lane1_count = 0;
    while (case_lane1[lane1_count] !== {52{1'b1}})
      lane1_count++;
    map_count = 0;
    while (case_map[map_count] !== {36{1'b1}})
      map_count++;
    report_count = 0;
    while (case_reports[report_count] !== {68{1'b1}})
      report_count++;
    progress($sformatf("case %s: %0d + %0d lane words, %0d map words, %0d reports", dir, lane0_count,
                       lane1_count, map_count, report_count));

    reset_all();

    // Restart the timestamp when the case says
    fork
      ts_sync_at_edge(case_words[1]);
    join_none

    // Write the configuration
    begin_stage("config");
    wait_fab(3);
    for (int n = 0; case_config[n] !== {48{1'b1}}; n++)
      config_write(case_config[n][47:32], case_config[n][31:0]);
    config_write(REG_IRQ_ENABLE, cfg_irq_enable | 32'h3);

    // Queue the MAP stream and the expected words
    for (int n = 0; n < map_count; n++)
      map_queue.push_back(case_map[n][31:0]);
    for (int n = 0; n < lane0_count; n++)
      expect_push(0, case_lane0[n][47:0], {48{1'b1}}, 0, 0);
    for (int n = 0; n < lane1_count; n++)
      expect_push(1, case_lane1[n][47:0], {48{1'b1}}, 0, 0);

    report_next = 0;
    fill_half = 0;
    player_done = 0;
    pause_request = 0;
    action_next = 0;
    fork
      case_player();
    join_none

    // Serve interrupts and pause actions until the stimulus ends
    stage = "service";
    idle = 0;
    while (!player_done) begin
      @(posedge clk_fab);
      idle++;
      if (pause_request) begin
        if (pause_kind == 1) begin
          probe_action();
          freeze_seen = 0;
        end else if (pause_kind == 2) begin
          wait_core(pause_argument);
        end else begin
          error($sformatf("unknown pause action kind %0d", pause_kind));
        end
        stage = "service";
        pause_request = 0;
      end else if ((ahb_irq === 1'b1 && !freeze_seen) || idle >= 400) begin
        idle = 0;
        ahb_read(REG_IRQ_STATUS, value);
        freeze_seen = value[0];
        if (value[1]) begin
          if (ahb_irq !== 1'b1)
            error("IRQ_STATUS.REPORT_READY set and enabled, but ahb_irq is low");
          reports_service();
        end
      end
    end

    // Let the last words and reports out
    begin_stage("drain");
    lanes_drain(40000);
    wait_core(1500);
    ahb_read(REG_IRQ_STATUS, value);
    if (value[1])
      reports_service();
    if (report_next < report_count) begin
      ahb_read(REG_REPORT_STATUS, value);
      begin
        int count;
        count = fill_half == 0 ? int'(value[15:8]) : int'(value[23:16]);
        if (count != report_count - report_next)
          error($sformatf("REPORT_STATUS shows %0d reports in half %0d, expected %0d", count, fill_half,
                          report_count - report_next));
        progress($sformatf("reading the last %0d reports from half %0d", report_count - report_next,
                           fill_half));
        for (int position = 0; report_next < report_count; position++)
          report_check(fill_half, position);
      end
    end

    // Check the modem table
    begin_stage("modem table");
    for (int n = 0; case_modems[n] !== {84{1'b1}}; n++) begin
      logic [31:0] low;
      logic [31:0] high;
      logic [15:0] addr;
      addr = MEM_MODEM + 16'(8 * case_modems[n][79:64]);
      ahb_read(addr, low);
      ahb_read(addr + 4, high);
      if (low !== case_modems[n][31:0] || high !== case_modems[n][63:32])
        error($sformatf("modem %0d: got %h %h, expected %h %h", case_modems[n][79:64], high, low,
                        case_modems[n][63:32], case_modems[n][31:0]));
    end

    // Check the counts and sticky bits
    begin_stage("counts");
    expect_reg(REG_DROP_COUNT, 32'hFFFF, case_words[2], "DROP_COUNT");
    expect_reg(REG_OVERFLOW_COUNT, 32'hFFFF, case_words[3], "OVERFLOW_COUNT");
    expect_reg(REG_STATUS, 32'hF, case_words[4], "STATUS sticky bits");
    expect_reg(REG_REPORT_LOST, 32'hFFFF, 0, "REPORT_LOST_COUNT");
    progress($sformatf("case %s done: lane words %0d and %0d, reports %0d", name, lane_words[0],
                       lane_words[1], report_next));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Model case runs and the workload figures
  // ---------------------------------------------------------------------------------------------

  // A run plays the model cases that +test names, separated by commas (mapcases,pilot)
  string case_names [$];

  function automatic bit is_case(input string name);
    return name == "workload" || name == "probe" || name == "mapcases" || name == "smallsym" || name == "pilot";
  endfunction

  // Split +test into model cases, or leave the list empty for any other test
  function automatic void cases_from_test();
    int first;
    bit all_cases;
    case_names.delete();
    first = 0;
    for (int n = 0; n <= test_name.len(); n++)
      if (n == test_name.len() || test_name[n] == ",") begin
        case_names.push_back(test_name.substr(first, n - 1));
        first = n + 1;
      end
    all_cases = 1;
    foreach (case_names[n])
      if (!is_case(case_names[n]))
        all_cases = 0;
    if (!all_cases)
      case_names.delete();
  endfunction

  // Measure throughput over one long preamble symbol fed faster than the lanes take it
  task automatic throughput_stretch();
    int unsigned count;
    real rate;
    logic [31:0] earlier;
    begin_stage("throughput");
    latency_on = 0;
    ahb_read(REG_OVERFLOW_COUNT, earlier);
    config_write(REG_SYMBOL_HALF, 16);
    timestamp_lock();

    // Map one burst over subcarriers 0 to 1903
    bins_clear();
    bins_range(0, 1903);
    fb_count = 1;
    burst_set(0, 0, 237, 500, 6, 1, 0);
    count = ts_count + 30;
    build_map(1, 1, start_for(count));
    push_map();
    expect_bins(1, 0, 0);

    // Feed 1.01 pairs a core cycle, so the FIFO fills slowly without overflowing
    wait_ts_count(count - 2);
    smp_period = core_period / 2.0 / 1.01;
    stretch_on = 1;
    stretch_written = 0;
    stretch_taken = 0;
    stretch_pairs = 0;
    stretch_closed = 0;
    progress($sformatf("stretch: 1904 bins at a clk_smp period of %0.4f ns", smp_period));
    symbol_at(count);
    lanes_drain(4000);
    stretch_on = 0;
    smp_period = core_period * 0.8;
    expect_reg(REG_OVERFLOW_COUNT, 32'hFFFF, earlier, "OVERFLOW_COUNT after the stretch");
    if (stretch_pairs < 200) begin
      error($sformatf("no stretch with a full FIFO (%0d pairs)", stretch_pairs));
      return;
    end
    rate = 2.0 * real'(stretch_pairs) / (stretch_last - stretch_first + core_period) * 1000.0;
    progress($sformatf("stretch of %0d pairs from %0.3f us to %0.3f us", stretch_pairs,
                       stretch_first / 1000.0, stretch_last / 1000.0));
    $display("FIGURE throughput_mbins %0.3f", rate);
    if (rate < 163.8)
      error($sformatf("throughput %0.3f M bins/s is below 163.8", rate));
  endtask

  task automatic test_case_run(input string name);
    int stall;
    watchdog_us = $realtime / 1000.0 + (name == "workload" ? 1500.0 : 800.0);
    if ($value$plusargs("stall=%d", stall) && stall != 0) begin
      ready_mode = 1;
      map_bubbles = 1;
      progress("random dm_ready stalls and MAP valid gaps");
    end
    latency_on = (ready_mode == 0);
    case_run(name);
    if (latency_on) begin
      if (latency_count == 0) begin
        error("no pair was timed for the latency figure");
      end else begin
        progress($sformatf("latency over %0d pairs: %0d to %0d clk_core cycles, the largest for k = %0d at %0.3f us",
                           latency_count, latency_min, latency_max, latency_max_index, latency_max_time / 1000.0));
        if (name == "workload") begin
          $display("FIGURE latency_cycles %0d", latency_max);
          if (latency_max > 12)
            error($sformatf("latency %0d cycles is above 12", latency_max));
        end
      end
    end
    if (name == "workload") begin
      throughput_stretch();
      $display("FIGURE cycles %0d", core_edges);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // AHB: registers, memories, errors, wait states, first access after rst_fab_n
  // ---------------------------------------------------------------------------------------------

  // Load a map and wait until every word has been taken
  task automatic load_map_now();
    int target;
    int waited;
    target = map_words_sent + map_length;
    push_map();
    waited = 0;
    while (map_words_sent < target && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (map_words_sent < target)
      error("map words not taken");
  endtask

  // Find a stored map by its header and start word and compare every word it defines
  logic [31:0] stored_maps [4][64];
  int          stored_lengths [4];

  task automatic map_readback(input int index, input int bursts, output int slot);
    logic [31:0] header;
    logic [31:0] start;
    slot = -1;
    for (int s = 0; s < 4; s++) begin
      ahb_read(MEM_MAP + 16'(256 * s), header);
      ahb_read(MEM_MAP + 16'(256 * s + 4), start);
      if (header === stored_maps[index][0] && start === stored_maps[index][1])
        slot = s;
    end
    if (slot < 0) begin
      error($sformatf("map with start %h not found in the map RAM", stored_maps[index][1]));
      return;
    end
    for (int w = 0; w < stored_lengths[index]; w++) begin
      logic [31:0] value;
      ahb_read(MEM_MAP + 16'(256 * slot + 4 * slot_offset(w, bursts)), value);
      if (value !== stored_maps[index][w])
        error($sformatf("map slot %0d offset %0d: got %h, expected %h", slot, slot_offset(w, bursts), value,
                        stored_maps[index][w]));
    end
  endtask

  // First transfers after rst_fab_n: address sampled at edge 1 to 4 after the port rises
  task automatic fab_release_access(input int edge_number, input bit write);
    real  base;
    logic [31:0] rdata;
    logic resp;
    int   waits;
    logic [31:0] control;
    @(posedge clk_fab);
    base = $realtime;
    fork
      begin
        #1.0;
        drive_reset(2, 0);
        wait_until(base + 4.0 * 2.0 * core_period + 5.0);
        drive_reset(2, 1);
      end
    join_none

    // Start the call one clk_fab cycle before the edge that drives the address
    wait_until(base + real'(edge_number + 2) * 2.0 * core_period + 1.0);
    ahb_single(write ? REG_CONTROL : REG_ID, write, 32'h00000A0B, 3'd2, rdata, resp, waits);
    if (xfer_time[0] < rst_fab_rise || xfer_time[0] > rst_fab_rise + real'(edge_number) * 2.0 * core_period)
      error($sformatf("transfer sampled at %0.3f ns, not at edge %0d after %0.3f ns", xfer_time[0],
                      edge_number, rst_fab_rise));
    if (resp !== 1'b0)
      error($sformatf("%s in cycle %0d after rst_fab_n got ERROR", write ? "write" : "read", edge_number));
    wait_fab(4);
    ahb_read(REG_CONTROL, control);
    if (!write) begin
      if (edge_number <= 2 && rdata !== 32'h0)
        error($sformatf("read in cycle %0d after rst_fab_n returned %h, not 0", edge_number, rdata));
      if (edge_number >= 4 && rdata !== ID_VALUE)
        error($sformatf("read in cycle %0d after rst_fab_n returned %h", edge_number, rdata));
      if (edge_number == 3)
        progress($sformatf("read sampled at the third edge after rst_fab_n returns %h", rdata));
    end else begin
      if (edge_number <= 2 && control !== 32'h0104)
        error($sformatf("write in cycle %0d after rst_fab_n took effect (CONTROL %h)", edge_number, control));
      if (edge_number >= 4 && control !== 32'h0A0B)
        error($sformatf("write in cycle %0d after rst_fab_n lost (CONTROL %h)", edge_number, control));
      if (edge_number == 3)
        progress($sformatf("write sampled at the third edge after rst_fab_n gives CONTROL %h", control));
    end
    config_defaults();
    config_restore();
  endtask

  // Clear STATUS.MAP_REJECTED at a fixed edge while a rejected map's check word arrives nearby
  task automatic reject_clear_sweep();
    int  result [23];
    int  first_one;
    bit  monotonic;
    begin_stage("STATUS clear against a new error");
    for (int step = 0; step < 23; step++) begin
      int  offset;
      real base;
      logic [31:0] status;
      offset = step - 16;
      fb_count = 1;
      burst_set(0, 0, 3, 7, 4, 1, 0);
      build_map(1, 1, 32'h00100000 + step);
      map_words[map_length - 1] ^= 32'h00000100;

      // Send all but the check word
      for (int w = 0; w < map_length - 1; w++)
        map_queue.push_back(map_words[w]);
      while (map_queue.size() > 0)
        @(posedge clk_core);
      wait_core(8);
      @(posedge clk_fab);
      base = $realtime;
      fork
        begin
          // The check word is taken two clk_core edges after it is queued
          wait_until(base + (real'(16 + offset) + 0.25) * core_period);
          map_queue.push_back(map_words[map_length - 1]);
        end
      join_none

      // The write's data phase ends at base + 3 clk_fab cycles after six idle cycles
      wait_fab(6);
      reg_write(REG_STATUS, 32'h1);
      wait_core(60);
      ahb_read(REG_STATUS, status);
      result[step] = status[0];
      if (map_last_transfer - base < real'(18 + offset) * core_period - 1.0 ||
          map_last_transfer - base > real'(18 + offset) * core_period + 1.0)
        error($sformatf("check word taken at %0.3f ns after the base, not at the planned edge",
                        map_last_transfer - base));
      if (status[0])
        reg_write(REG_STATUS, 32'h1);
    end
    first_one = -1;
    monotonic = 1;
    for (int step = 0; step < 23; step++) begin
      if (result[step] && first_one < 0)
        first_one = step;
      if (!result[step] && first_one >= 0)
        monotonic = 0;
    end
    if (!monotonic || first_one <= 0) begin
      string pattern;
      pattern = "";
      for (int step = 0; step < 23; step++)
        pattern = {pattern, result[step] ? "1" : "0"};
      error($sformatf("STATUS.MAP_REJECTED after a clear does not step once from 0 to 1 over the sweep (%s)",
                      pattern));
    end
    else
      progress($sformatf("MAP_REJECTED survives a clear from check word offset %0d clk_core cycles",
                         first_one - 16));
  endtask

  // Restart the timestamp and read TIMESTAMP back to back until the new count shows
  task automatic timestamp_restart();
    logic [31:0] held;
    logic [31:0] stamp;
    logic [31:0] previous;
    bit          restarted;
    begin_stage("timestamp restart");
    while (ts_count < 40)
      @(posedge clk_ts);
    ahb_read(REG_TIMESTAMP, held);
    pulse_ts_sync();

    // Cover the six clk_ts edges after the restart and the crossing behind them
    restarted = 0;
    previous = 0;
    for (int batch = 0; batch < 2 && !restarted; batch++) begin
      for (int n = 0; n < XFER_MAX; n++)
        xfer_set(n, REG_TIMESTAMP, 0, 0);
      ahb_run(XFER_MAX);
      for (int n = 0; n < XFER_MAX; n++) begin
        stamp = xfer_rdata[n];
        if (xfer_resp[n] !== 1'b0)
          error("TIMESTAMP read got ERROR");
        else if (!restarted && stamp >= held)
          continue;
        else if (!restarted && stamp < 6)
          error($sformatf("TIMESTAMP reads %0d after ts_sync, but the count may show only from six clk_ts edges on",
                          stamp));
        else if (restarted && stamp < previous)
          error($sformatf("TIMESTAMP steps back from %0d to %0d after ts_sync", previous, stamp));
        if (!restarted)
          progress($sformatf("TIMESTAMP restarts at %0d, read %0d after ts_sync", stamp, batch * XFER_MAX + n + 1));
        restarted = 1;
        previous = stamp;
      end
    end
    if (!restarted)
      error($sformatf("TIMESTAMP still at %0d or above %0d reads after ts_sync", held, 2 * XFER_MAX));
    timestamp_lock();
    timestamp_check("after the restart");
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] status;
    logic resp;
    int   waits;
    int   slot;
    logic [15:0] unmapped [10];
    logic [15:0] windows [10];
    logic [15:0] rw_addr [6];
    logic [31:0] rw_mask [6];
    logic [31:0] patterns [5];
    int unsigned count;
    watchdog_us = 1500.0;
    reset_all();
    config_defaults();
    wait_fab(3);

    // Reset values
    begin_stage("register reset values");
    ahb_read(REG_STATUS, status);
    expect_reg(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    expect_reg(REG_CONTROL, 32'hFFFFFFFF, 32'h0104, "CONTROL");
    expect_reg(REG_INGRESS_LATENCY, 32'hFFFFFFFF, 0, "INGRESS_LATENCY");
    expect_reg(REG_SYMBOL_HALF, 32'hFFFFFFFF, 102, "SYMBOL_HALF");
    expect_reg(REG_PREAMBLE_MASK, 32'hFFFFFFFF, 32'h5A5, "PREAMBLE_MASK");
    expect_reg(REG_PILOT_AMPLITUDE, 32'hFFFFFFFF, 32'h5A82, "PILOT_AMPLITUDE");
    expect_reg(REG_STATUS, 32'hFFFFFBFF, 0, "STATUS");
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 0, "IRQ_STATUS");
    expect_reg(REG_IRQ_ENABLE, 32'hFFFFFFFF, 0, "IRQ_ENABLE");
    expect_reg(REG_REPORT_STATUS, 32'hFFFFFFFF, 0, "REPORT_STATUS");
    expect_reg(REG_DROP_COUNT, 32'hFFFFFFFF, 0, "DROP_COUNT");
    expect_reg(REG_OVERFLOW_COUNT, 32'hFFFFFFFF, 0, "OVERFLOW_COUNT");
    expect_reg(REG_REPORT_LOST, 32'hFFFFFFFF, 0, "REPORT_LOST_COUNT");
    begin
      logic [31:0] stamp;
      logic [31:0] status_later;
      ahb_read(REG_STATUS, status);
      ahb_read(REG_TIMESTAMP, stamp);
      ahb_read(REG_STATUS, status_later);
      if (!status[10] && !status_later[10] && stamp !== 32'h0)
        error($sformatf("TIMESTAMP %0d with STATUS.TIMESTAMP_VALID low since reset", stamp));
      progress($sformatf("before the first ts_sync: TIMESTAMP_VALID %b, TIMESTAMP %0d", status_later[10], stamp));
    end
    if (ahb_irq !== 1'b0)
      error("ahb_irq high after reset");

    // Unmapped addresses
    begin_stage("unmapped reads");
    unmapped = '{16'h0038, 16'h003C, 16'h0040, 16'h0100, 16'h1FFC, 16'h5400, 16'h5FFC, 16'h6800, 16'h7000,
                 16'hFFFC};
    foreach (unmapped[n]) begin
      ahb_single(unmapped[n], 0, 0, 3'd2, value, resp, waits);
      if (resp !== 1'b0 || value !== 32'h0)
        error($sformatf("read of unmapped %h gave %h, response %b", unmapped[n], value, resp));
    end

    // Read and write every configuration register
    begin_stage("register read and write");
    rw_addr = '{REG_CONTROL, REG_INGRESS_LATENCY, REG_SYMBOL_HALF, REG_PREAMBLE_MASK, REG_PILOT_AMPLITUDE,
                REG_IRQ_ENABLE};
    rw_mask = '{32'h0000FF0F, 32'hFFFFFFFF, 32'h0000FFFF, 32'h000007FF, 32'h00007FFF, 32'h00000007};
    patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A, random32()};
    foreach (rw_addr[r])
      foreach (patterns[p]) begin
        reg_write(rw_addr[r], patterns[p]);
        expect_reg(rw_addr[r], 32'hFFFFFFFF, patterns[p] & rw_mask[r],
                   $sformatf("register %h after writing %h", rw_addr[r], patterns[p]));
      end
    if (ahb_irq !== 1'b0)
      error("ahb_irq high with IRQ_STATUS clear");
    config_defaults();
    config_restore();

    // Pipelined write then read, read then write then read
    xfer_set(0, REG_CONTROL, 1, 32'h00003307);
    xfer_set(1, REG_CONTROL, 0, 0);
    xfer_set(2, REG_PILOT_AMPLITUDE, 1, 32'h00001234);
    xfer_set(3, REG_PILOT_AMPLITUDE, 0, 0);
    xfer_set(4, REG_ID, 0, 0);
    xfer_set(5, REG_PILOT_AMPLITUDE, 1, 32'h00005A82);
    xfer_set(6, REG_CONTROL, 1, 32'h00000104);
    xfer_set(7, REG_PILOT_AMPLITUDE, 0, 0);
    ahb_run(8);
    if (xfer_rdata[1] !== 32'h3307 || xfer_rdata[3] !== 32'h1234 || xfer_rdata[4] !== ID_VALUE ||
        xfer_rdata[7] !== 32'h5A82)
      error($sformatf("pipelined transfers read %h %h %h %h", xfer_rdata[1], xfer_rdata[3], xfer_rdata[4],
                      xfer_rdata[7]));
    for (int n = 0; n < 8; n++)
      if (xfer_resp[n] !== 1'b0 || xfer_waits[n] != (xfer_write[n] ? 0 : 1))
        error($sformatf("pipelined transfer %0d: response %b after %0d wait states", n, xfer_resp[n],
                        xfer_waits[n]));

    // Read-only and clear-on-write registers
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    reg_write(REG_REPORT_STATUS, 32'h0);
    expect_reg(REG_REPORT_STATUS, 32'hFFFFFFFF, 0, "REPORT_STATUS after a write");
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    expect_reg(REG_STATUS, 32'hFFFFFBFF, 0, "STATUS after a write");

    // IDLE and BUSY transfers, other slaves and their wait states
    begin_stage("idle, busy and other slaves");
    xfer_set(0, REG_CONTROL, 1, 32'h00000F0F);
    xfer_trans[0] = 2'b00;
    xfer_set(1, REG_CONTROL, 1, 32'h00000E0E);
    xfer_trans[1] = 2'b01;
    xfer_set(2, REG_CONTROL, 1, 32'h00000D0D);
    xfer_other[2] = 1;
    xfer_set(3, REG_ID, 0, 0);
    xfer_other[3] = 1;
    xfer_other_waits[3] = 3;
    xfer_set(4, REG_CONTROL, 1, 32'h00000203);
    xfer_set(5, REG_IRQ_ENABLE, 0, 0);
    xfer_other[5] = 1;
    xfer_other_waits[5] = 2;
    xfer_set(6, REG_CONTROL, 0, 0);
    ahb_run(7);
    if (xfer_rdata[6] !== 32'h0203 || xfer_waits[4] != 0 || xfer_waits[6] != 1 || xfer_waits[3] != 3)
      error($sformatf("transfers around other slaves: CONTROL %h, wait states %0d %0d %0d", xfer_rdata[6],
                      xfer_waits[3], xfer_waits[4], xfer_waits[6]));
    config_restore();
    expect_reg(REG_CONTROL, 32'hFFFFFFFF, 32'h0104, "CONTROL after restore");

    // ERROR responses for other sizes and for writes to memories
    begin_stage("error responses");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_single(REG_CONTROL, 1, 32'h00000F0F, 3'(size), value, resp, waits);
      if (resp !== 1'b1)
        error($sformatf("write of size %0d got OKAY", size));
      ahb_single(REG_CONTROL, 0, 0, 3'(size), value, resp, waits);
      if (resp !== 1'b1)
        error($sformatf("read of size %0d got OKAY", size));
      ahb_single(MEM_MAP + 16'h10, 0, 0, 3'(size), value, resp, waits);
      if (resp !== 1'b1)
        error($sformatf("memory read of size %0d got OKAY", size));
    end
    expect_reg(REG_CONTROL, 32'hFFFFFFFF, 32'h0104, "CONTROL after ERROR writes");
    windows = '{MEM_COEF, 16'h3FFC, MEM_MODEM, 16'h4FFC, MEM_MAP, 16'h53FC, MEM_REPORT0, 16'h63FC, MEM_REPORT1,
                16'h67FC};

    // Memory wait states
    begin_stage("memory wait states");
    foreach (windows[n])
      ahb_read(windows[n], value);
    ahb_read(MEM_MODEM, value);
    ahb_read(MEM_MODEM + 4, value);
    ahb_read(MEM_MODEM + 16'h0FF8, value);
    ahb_read(MEM_MODEM + 16'h0FFC, value);

    // Timestamp
    begin_stage("timestamp");
    config_write(REG_SYMBOL_HALF, 16);
    pulse_ts_sync();
    timestamp_lock();
    timestamp_check("after lock");
    timestamp_restart();

    // Four maps: one already late, three far ahead
    begin_stage("map store");
    count = ts_count;
    for (int m = 0; m < 4; m++) begin
      fb_count = 1;
      burst_set(0, 10 * m, 10 * m + 5, 20 + m, m + 3, 1 + m % 2, 0);
      build_map(1, 2, m == 0 ? start_for(count - 200) : start_for(count + 100000 + m));
      for (int w = 0; w < map_length; w++)
        stored_maps[m][w] = map_words[w];
      stored_lengths[m] = map_length;
      load_map_now();
    end

    // The late map is discarded at once, with no symbol, and frees its slot
    wait_core(20);
    expect_reg(REG_STATUS, 32'h3802, 32'h1802, "STATUS.MAP_LATE and three pending maps");
    for (int m = 1; m < 4; m++)
      map_readback(m, 1, slot);

    // Writes to memory windows are refused
    foreach (windows[n]) begin
      ahb_single(windows[n], 1, 32'hDEADBEEF, 3'd2, value, resp, waits);
      if (resp !== 1'b1)
        error($sformatf("write to memory %h got OKAY", windows[n]));
    end
    for (int m = 1; m < 4; m++)
      map_readback(m, 1, slot);

    // A fifth map takes the freed slot, and a sixth waits for one
    fb_count = 1;
    burst_set(0, 50, 60, 99, 5, 1, 0);
    build_map(1, 1, start_for(count + 200000));
    load_map_now();
    expect_reg(REG_STATUS, 32'h3800, 32'h2000, "STATUS pending maps with every slot full");
    build_map(1, 1, start_for(count + 300000));
    begin
      int earlier;
      earlier = map_words_sent;
      push_map();
      wait_core(300);
      if (map_words_sent != earlier)
        error($sformatf("map words taken with every slot full (%0d)", map_words_sent - earlier));
    end
    map_flush();

    // A symbol with no current map: dropped and counted
    begin_stage("late map");
    bins_clear();
    bins_range(0, 63);
    symbol_at(ts_count + 5);
    wait_core(400);
    expect_reg(REG_DROP_COUNT, 32'hFFFF, 64, "DROP_COUNT after 64 bins with no map");
    expect_reg(REG_STATUS, 32'h3802, 32'h2002, "STATUS.MAP_LATE and four pending maps");
    reg_write(REG_DROP_COUNT, 32'h1234);
    expect_reg(REG_DROP_COUNT, 32'hFFFF, 0, "DROP_COUNT after a write");
    reg_write(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, 32'h2, 32'h2, "STATUS.MAP_LATE after writing 0");
    reg_write(REG_STATUS, 32'h2);
    expect_reg(REG_STATUS, 32'h2, 32'h0, "STATUS.MAP_LATE after writing 1");

    // The map RAM keeps its words through rst_core_n
    begin_stage("map RAM through rst_core_n");
    pulse_reset(0, reset_minimum(0) + 0.1);
    wait_core(10);
    expect_reg(REG_STATUS, 32'h3800, 32'h0000, "STATUS pending maps after rst_core_n");
    for (int m = 1; m < 4; m++)
      map_readback(m, 1, slot);
    for (int w = 0; w < 256; w++)
      ahb_read(MEM_MAP + 16'(4 * w), value);

    // A rejected map
    begin_stage("rejected map");
    fb_count = 1;
    burst_set(0, 0, 3, 7, 13, 1, 0);
    build_map(1, 1, start_for(ts_count + 100000));
    load_map_now();
    wait_core(60);
    expect_reg(REG_STATUS, 32'h3801, 32'h0001, "STATUS after a map with b = 13");
    reg_write(REG_STATUS, 32'h1);
    expect_reg(REG_STATUS, 32'h1, 32'h0, "STATUS.MAP_REJECTED after clearing");

    reject_clear_sweep();

    // First transfers after rst_fab_n
    begin_stage("first access after rst_fab_n");
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      fab_release_access(edge_number, 0);
      fab_release_access(edge_number, 1);
    end
    expect_reg(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID at the end");

    test_error_interrupt();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Error interrupt
  // ---------------------------------------------------------------------------------------------

  localparam int          IRQ_HISTORY = 4096;
  localparam logic [31:0] BAD_HEADER = 32'hA5000000;

  real         irq_edge_time [IRQ_HISTORY];
  logic        irq_level [IRQ_HISTORY];
  int          irq_edges = 0;
  int          error_latency [2];
  int          error_lag;
  bit          poll_first;
  bit          poll_last;
  int          poll_rises;
  int unsigned frame_due;

  function automatic string source_name(input int source);
    case (source)
      0: return "MAP_REJECTED";
      1: return "MAP_LATE";
      2: return "FIFO_OVERFLOW";
      default: return "REPORT_LOST";
    endcase
  endfunction

  // Record ahb_irq at each edge
  task automatic irq_recorder();
    forever begin
      @(posedge clk_fab);
      #(DRIVE);
      irq_edges++;
      irq_edge_time[irq_edges % IRQ_HISTORY] = $realtime - DRIVE;
      irq_level[irq_edges % IRQ_HISTORY] = ahb_irq;
    end
  endtask

  // Find a recorded edge
  function automatic int irq_edge_at(input real at);
    for (int index = irq_edges; index > 0 && index > irq_edges - IRQ_HISTORY; index--) begin
      if (irq_edge_time[index % IRQ_HISTORY] < at - 0.01)
        return -1;
      if (irq_edge_time[index % IRQ_HISTORY] < at + 0.01)
        return index;
    end
    return -1;
  endfunction

  function automatic logic irq_at(input int index);
    return irq_level[index % IRQ_HISTORY];
  endfunction

  // Find the first edge after a time
  function automatic int irq_first_edge(input real from);
    int index;
    index = irq_edges;
    while (index > 1 && index > irq_edges - IRQ_HISTORY + 2 &&
           irq_edge_time[(index - 1) % IRQ_HISTORY] > from - 0.01)
      index--;
    return index;
  endfunction

  // Count edges at a level
  function automatic int irq_count(input real from, input real stop, input logic level);
    int count;
    count = 0;
    for (int index = irq_first_edge(from); index <= irq_edges; index++) begin
      real at;
      at = irq_edge_time[index % IRQ_HISTORY];
      if (at > from - 0.01 && at < stop + 0.01 && irq_at(index) === level)
        count++;
    end
    return count;
  endfunction

  // Count rises and falls
  task automatic irq_steps(input real from, input real stop, output int rises, output int falls,
                           output real rose);
    rises = 0;
    falls = 0;
    rose = 0.0;
    for (int index = irq_first_edge(from) + 1; index <= irq_edges; index++) begin
      real at;
      at = irq_edge_time[index % IRQ_HISTORY];
      if (at < from - 0.01 || at > stop + 0.01)
        continue;
      if (irq_at(index) === 1'b1 && irq_at(index - 1) === 1'b0) begin
        rises++;
        rose = at;
      end
      if (irq_at(index) === 1'b0 && irq_at(index - 1) === 1'b1)
        falls++;
    end
  endtask

  // Hold ahb_irq to each register read
  // A register read returns its value at the clk_fab edge before the one that ends it, and that
  // edge launches ahb_irq from the same bits. A STATUS read fixes the level only while IRQ_ENABLE
  // bits 1:0 are clear.
  task automatic irq_judge(input int count, input logic [2:0] enable, input string when);
    bit first;
    #(DRIVE + 0.1);
    first = 1;
    poll_rises = 0;
    for (int n = 0; n < count; n++) begin
      int    index;
      logic  error_bit;
      logic  expected;
      bit    judged;
      string name;
      if (xfer_write[n] || !xfer_trans[n][1])
        continue;
      if (xfer_resp[n] !== 1'b0 || xfer_waits[n] != 1)
        error($sformatf("%s: read of %h got response %b after %0d wait states", when, xfer_addr[n], xfer_resp[n],
                        xfer_waits[n]));
      judged = 1;
      name = "STATUS";
      if (xfer_addr[n] == REG_IRQ_STATUS) begin
        name = "IRQ_STATUS";
        error_bit = xfer_rdata[n][2];
        expected = |(xfer_rdata[n][2:0] & enable);
        if (xfer_rdata[n][31:3] !== '0)
          error($sformatf("%s: IRQ_STATUS reads %h", when, xfer_rdata[n]));
      end else begin
        error_bit = |xfer_rdata[n][3:0];
        expected = error_bit & enable[2];
        judged = (enable[1:0] == 2'b00);
      end
      index = irq_edge_at(xfer_end[n] - 2.0 * core_period);
      if (index < 1)
        error($sformatf("%s: no clk_fab edge recorded %0.3f ns before a read ends", when, 2.0 * core_period));
      else if (judged && irq_at(index) !== expected)
        error($sformatf("%s: ahb_irq %b at the clk_fab edge at which %s reads %h, with IRQ_ENABLE %h", when,
                        irq_at(index), name, xfer_rdata[n], enable));
      else if (judged && expected && irq_at(index - 1) === 1'b0)
        poll_rises++;
      if (first)
        poll_first = error_bit;
      first = 0;
      poll_last = error_bit;
    end
  endtask

  // Poll IRQ_STATUS and STATUS
  // An idle cycle after every second read moves the next reads to the other clk_fab phase.
  task automatic irq_poll(input logic [2:0] enable, input string when);
    for (int n = 0; n < 14; n++) begin
      xfer_set(n, n % 3 == 0 ? REG_IRQ_STATUS : REG_STATUS, 0, 0);
      if (n % 3 == 2)
        xfer_trans[n] = 2'b00;
    end
    ahb_run(14);
    irq_judge(14, enable, when);
  endtask

  // Poll until ERROR shows
  task automatic error_watch(input logic [2:0] enable, input int limit, input string when);
    int polls;
    polls = 0;
    poll_last = 0;
    while (!poll_last && polls < limit) begin
      irq_poll(enable, when);
      polls++;
    end
    if (!poll_last)
      error($sformatf("%s: STATUS bits 3:0 still clear after %0d polls", when, polls));
  endtask

  // Clear STATUS bits and poll
  // The clear takes effect at the clk_core edge after the write ends, so ahb_irq falls at the next
  // clk_fab edge when no error is left.
  task automatic error_clear(input logic [3:0] bits, input logic [3:0] left, input logic [2:0] enable,
                             input string when);
    int  rises;
    int  falls;
    real rose;
    int  index;
    xfer_set(0, REG_STATUS, 1, 32'(bits));
    for (int n = 1; n < 6; n++)
      xfer_set(n, n % 2 == 1 ? REG_IRQ_STATUS : REG_STATUS, 0, 0);
    ahb_run(6);
    irq_judge(6, enable, when);
    if (xfer_rdata[4][3:0] !== left || xfer_rdata[5][2] !== |left)
      error($sformatf("%s: STATUS %h and IRQ_STATUS %h after writing %h to STATUS", when, xfer_rdata[4],
                      xfer_rdata[5], bits));
    index = irq_edge_at(xfer_end[0]);
    if (index < 1 || irq_at(index) !== 1'b1 || irq_at(index + 1) !== |left)
      error($sformatf("%s: ahb_irq not high at the end of the STATUS write and %b at the next clk_fab edge", when,
                      |left));
    irq_steps(xfer_end[0], xfer_end[5], rises, falls, rose);
    if (rises != 0 || falls != (left == 4'd0 ? 1 : 0))
      error($sformatf("%s: ahb_irq rose %0d and fell %0d times after writing %h to STATUS", when, rises, falls,
                      bits));
  endtask

  // Write IRQ_ENABLE and check ahb_irq
  task automatic enable_write(input logic [31:0] value, input logic level, input string when);
    real written;
    int  index;
    reg_write(REG_IRQ_ENABLE, value);
    written = xfer_end[0];
    wait_fab(1);
    #(DRIVE + 0.1);
    index = irq_edge_at(written);
    if (index < 1)
      error($sformatf("%s: no clk_fab edge recorded at the end of the IRQ_ENABLE write", when));
    else if (irq_at(index) !== !level || irq_at(index + 1) !== level)
      error($sformatf("%s: ahb_irq %b then %b around the IRQ_ENABLE write of %h, expected %b then %b", when,
                      irq_at(index), irq_at(index + 1), value, !level, level));
  endtask

  // Send a small frame
  // Frames stay 80 clk_ts cycles apart, so that each frame's reports are written before the next
  // frame starts.
  task automatic report_frame(input bit probe);
    int unsigned count;
    count = frame_due;
    if (int'(count - ts_count) < 12)
      count = ts_count + 12;
    frame_due = count + 80;
    bins_clear();
    bins_range(0, 47);
    simple_frame(count, 0, 3, 1, probe, 63, 0);
  endtask

  // Make one error
  task automatic error_make(input int source);
    case (source)
      0: map_queue.push_back(BAD_HEADER);
      1: begin
        fb_count = 1;
        burst_set(0, 0, 3, 61, 4, 1, 0);
        build_map(1, 1, start_for(ts_count - 200));
        push_map();
      end
      2: begin
        // Overflow the FIFO, then start a symbol
        ready_mode = 2;
        ready_manual = 2'b00;
        bins_clear();
        bins_range(0, 299);
        simple_frame(ts_count + 12, 0, 37, 1, 0, 62, 1);
        ready_manual = 2'b11;
        ready_mode = 0;
        bins_clear();
        bins_range(0, 15);
        symbol_at(ts_count + 12);
      end
      default: report_frame(0);
    endcase
  endtask

  // Set two errors
  task automatic errors_set();
    logic [31:0] status;
    reg_write(REG_IRQ_ENABLE, 32'h4);
    error_make(0);
    error_make(1);
    status = 0;
    for (int tries = 0; tries < 100 && status[1:0] != 2'b11; tries++)
      ahb_read(REG_STATUS, status);
    expect_reg(REG_STATUS, 32'hF, 32'h3, "STATUS with MAP_REJECTED and MAP_LATE");
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFC, 32'h4, "IRQ_STATUS with MAP_REJECTED and MAP_LATE");
    if (ahb_irq !== 1'b1)
      error("ahb_irq low with ERROR set and enabled");
  endtask

  // Sweep a rejected header across polls
  task automatic error_rise_sweep();
    int hits;
    begin_stage("MAP_REJECTED swept across reads of IRQ_STATUS and STATUS");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    error_latency = '{-1, -1};
    hits = 0;
    for (int step = 0; step < 6; step++) begin
      real base;
      real rose;
      int  rises;
      int  falls;
      int  phase;
      int  delay;
      string when;
      when = $sformatf("rejected header, step %0d", step);
      @(posedge clk_fab);
      base = $realtime;
      fork
        begin
          wait_until(base + (real'(18 + step) + 0.25) * core_period);
          error_make(0);
        end
        irq_poll(3'b100, when);
      join
      hits += poll_rises;
      irq_steps(base, $realtime, rises, falls, rose);
      if (poll_first || !poll_last || rises != 1 || falls != 0) begin
        error($sformatf("%s: ERROR read %b then %b, ahb_irq rose %0d and fell %0d times", when, poll_first,
                        poll_last, rises, falls));
      end else begin
        // Note the latency by phase
        phase = irq_edge_at(map_last_transfer) > 0;
        delay = int'((rose - map_last_transfer) / core_period);
        if (error_latency[phase] < 0)
          error_latency[phase] = delay;
        else if (error_latency[phase] != delay)
          error($sformatf("%s: ahb_irq rose %0d clk_core cycles after the header, earlier %0d", when, delay,
                          error_latency[phase]));
      end
      error_clear(4'b0001, 4'b0000, 3'b100, when);
    end

    // Derive the header to ERROR latency
    // ERROR rises error_lag clk_core edges after the header. The first clk_fab edge after that
    // comes one clk_core cycle later for one phase of the header and two for the other.
    progress($sformatf("ahb_irq rises %0d clk_core cycles after a header at a clk_fab edge, %0d after one between",
                       error_latency[1], error_latency[0]));
    progress($sformatf("%0d reads sampled the clk_fab edge at which ahb_irq rose", hits));
    if (hits == 0)
      error("no read sampled the clk_fab edge at which ahb_irq rose");
    if (error_latency[0] - error_latency[1] != 1 && error_latency[1] - error_latency[0] != 1)
      error($sformatf("latencies %0d and %0d from a rejected header to ahb_irq", error_latency[1], error_latency[0]));
    error_lag = (error_latency[0] < error_latency[1] ? error_latency[0] : error_latency[1]) - 1;
  endtask

  // Test one error source
  task automatic error_source(input int source, input logic [2:0] others);
    string name;
    real   from;
    int    rises;
    int    falls;
    real   rose;
    name = source_name(source);

    // Make it with ERROR masked
    begin_stage({name, " with IRQ_ENABLE bit 2 clear"});
    reg_write(REG_IRQ_ENABLE, 32'(others));
    expect_reg(REG_STATUS, 32'hF, 32'h0, {"STATUS before ", name});
    from = $realtime;
    fork
      error_make(source);
      error_watch(others, 200, {name, " masked"});
    join
    expect_reg(REG_STATUS, 32'hF, 32'(1 << source), {"STATUS with ", name});
    expect_reg(REG_IRQ_STATUS, 32'h4, 32'h4, {"IRQ_STATUS.ERROR with ", name});
    if (irq_count(from, $realtime, 1'b1) != 0)
      error($sformatf("%s raised ahb_irq with IRQ_ENABLE %h", name, others));

    // Toggle the enable
    enable_write(32'h4, 1'b1, {name, " enabled"});
    enable_write(32'(others), 1'b0, {name, " masked again"});
    enable_write(32'h4, 1'b1, {name, " enabled again"});

    // Make it with ERROR enabled
    error_clear(4'(1 << source), 4'b0000, 3'b100, {name, " cleared"});
    begin_stage({name, " with IRQ_ENABLE bit 2 set"});
    from = $realtime;
    fork
      error_make(source);
      error_watch(3'b100, 200, name);
    join
    irq_steps(from, $realtime, rises, falls, rose);
    if (rises != 1 || falls != 0)
      error($sformatf("%s: ahb_irq rose %0d and fell %0d times", name, rises, falls));
    expect_reg(REG_STATUS, 32'hF, 32'(1 << source), {"STATUS with ", name, " enabled"});
    error_clear(4'(1 << source), 4'b0000, 3'b100, {name, " cleared"});
  endtask

  // Clear two errors in turn
  // All ones in IRQ_ENABLE, as release 1.1 software may write, enable ERROR too.
  task automatic error_last_bit();
    begin_stage("IRQ_STATUS.ERROR until the last STATUS error bit is cleared");
    reg_write(REG_IRQ_STATUS, 32'h3);
    errors_set();
    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    expect_reg(REG_IRQ_ENABLE, 32'hFFFFFFFF, 32'h7, "IRQ_ENABLE after writing all ones");
    error_clear(4'b0000, 4'b0011, 3'b111, "STATUS written with 0");
    error_clear(4'b0001, 4'b0010, 3'b111, "MAP_REJECTED cleared");
    error_clear(4'b0010, 4'b0000, 3'b111, "MAP_LATE cleared");
    reg_write(REG_IRQ_ENABLE, 32'h4);
  endtask

  // Write IRQ_STATUS bit 2
  task automatic irq_status_write(input logic [31:0] other);
    real from;
    string name;
    name = "REPORT_READY";
    if (other == 32'h1)
      name = "FREEZE";
    begin_stage({"W1C to IRQ_STATUS with ERROR and ", name});
    fork
      error_make(0);
      error_watch(3'b100, 20, {"rejected header with ", name});
    join
    from = $realtime;
    reg_write(REG_IRQ_STATUS, 32'h4);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, other | 32'h4, {"IRQ_STATUS after writing 4, with ", name});
    expect_reg(REG_STATUS, 32'hF, 32'h1, {"STATUS after writing 4 to IRQ_STATUS, with ", name});
    reg_write(REG_IRQ_STATUS, 32'hFFFFFFFF);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h4, {"IRQ_STATUS after writing all ones, with ", name});
    expect_reg(REG_STATUS, 32'hF, 32'h1, {"STATUS after writing all ones to IRQ_STATUS, with ", name});
    if (irq_count(from, $realtime, 1'b0) != 0)
      error($sformatf("ahb_irq fell after a write of IRQ_STATUS with bit 2 set, with %s", name));
    error_clear(4'b0001, 4'b0000, 3'b100, {"MAP_REJECTED cleared, with ", name});
  endtask

  // Test FREEZE, REPORT_READY and REPORT_LOST
  // rst_core_n empties both halves. Frame 1 goes to half 0, frame 2 closes it and goes to half 1,
  // and every later frame is lost while neither half is released.
  task automatic error_reports();
    real from;
    logic [31:0] value;
    begin_stage("FREEZE with IRQ_ENABLE bit 2 alone");
    pulse_reset(0, reset_minimum(0) + 0.1);
    wait_core(20);
    timestamp_settle("after rst_core_n");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    frame_due = ts_count + 20;

    // Freeze the banks
    from = $realtime;
    report_frame(1);
    value = 0;
    for (int tries = 0; tries < 200 && !value[0]; tries++)
      ahb_read(REG_IRQ_STATUS, value);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h1, "IRQ_STATUS with the banks frozen");
    if (irq_count(from, $realtime, 1'b1) != 0)
      error("FREEZE raised ahb_irq with IRQ_ENABLE 4");
    irq_status_write(32'h1);
    expect_reg(REG_STATUS, 32'h200, 32'h0, "STATUS.FROZEN after writing all ones to IRQ_STATUS");

    // Close half 0
    begin_stage("REPORT_READY with IRQ_ENABLE bit 2 alone");
    from = $realtime;
    report_frame(0);
    value = 0;
    for (int tries = 0; tries < 400 && !value[1]; tries++)
      ahb_read(REG_IRQ_STATUS, value);
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h2, "IRQ_STATUS with half 0 ready");
    if (irq_count(from, $realtime, 1'b1) != 0)
      error("REPORT_READY raised ahb_irq with IRQ_ENABLE 4");
    irq_status_write(32'h2);

    error_source(3, 3'b001);
    reg_write(REG_REPORT_STATUS, 32'h3);
    reg_write(REG_IRQ_STATUS, 32'h3);
    lanes_drain(3000);
  endtask

  // Sweep a STATUS clear over a new error
  // The clear takes effect at the clk_core edge after the write ends, and the new error is set
  // error_lag clk_core edges after its header, which moves by one clk_core cycle a step. ahb_irq
  // must be low exactly at the clk_fab edges after the clear that do not yet see the new error.
  task automatic clear_meet_sweep();
    int outcomes [3];
    int gaps;
    begin_stage("STATUS clear against a new error, with ERROR enabled");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    outcomes = '{0, 0, 0};
    gaps = 0;
    for (int step = 0; step < 12; step++) begin
      real  base;
      real  written;
      real  cleared;
      real  raised;
      int   offset;
      int   low;
      logic [31:0] status;
      logic [31:0] irq_status;

      // Set MAP_REJECTED
      error_make(0);
      wait_core(12);
      expect_reg(REG_STATUS, 32'hF, 32'h1, "STATUS before the clear");
      if (ahb_irq !== 1'b1)
        error("ahb_irq low before the clear");

      // Clear it near the next header
      @(posedge clk_fab);
      base = $realtime;
      fork
        begin
          wait_until(base + (real'(step + 2) + 0.25) * core_period);
          error_make(0);
        end
        begin
          wait_until(base + 4.0 * core_period + DRIVE);
          reg_write(REG_STATUS, 32'h1);
          written = xfer_end[0];
        end
      join
      wait_core(16);
      ahb_read(REG_STATUS, status);
      ahb_read(REG_IRQ_STATUS, irq_status);
      #(DRIVE + 0.1);

      // Compare every clk_fab edge with the two clk_core edges
      cleared = written + core_period;
      raised = map_last_transfer + real'(error_lag) * core_period;
      offset = int'((raised - cleared) / core_period);
      low = 0;
      for (int index = irq_first_edge(base); index <= irq_edges; index++) begin
        real  at;
        logic expected;
        at = irq_edge_time[index % IRQ_HISTORY];
        expected = !(at > cleared + 0.5 && (offset < 0 || at < raised + 0.5));
        if (!expected)
          low++;
        if (irq_at(index) !== expected)
          error($sformatf("error %0d cycles after the clear: ahb_irq %b at the clk_fab edge %0.0f cycles after it",
                          offset, irq_at(index), (at - cleared) / core_period));
      end
      if (status[0] !== (offset >= 0) || irq_status[2] !== (offset >= 0))
        error($sformatf("new error %0d clk_core cycles after the clear: STATUS %h and IRQ_STATUS %h", offset, status,
                        irq_status));
      outcomes[offset < 0 ? 0 : offset == 0 ? 1 : 2]++;
      if (offset > 0 && offset <= 2 && low == 1)
        gaps++;
      if (status[0])
        error_clear(4'b0001, 4'b0000, 3'b100, "MAP_REJECTED kept by the sweep");
    end
    progress($sformatf("new error before the clear %0d times, at its clk_core edge %0d times, after it %0d times",
                       outcomes[0], outcomes[1], outcomes[2]));
    progress($sformatf("ahb_irq low for exactly one clk_fab cycle %0d times", gaps));
    if (outcomes[0] == 0 || outcomes[1] == 0 || gaps == 0)
      error("the STATUS clear sweep does not bracket the clear");
  endtask

  // Sweep an IRQ_ENABLE write over a new error
  // The enable takes its new value at the clk_fab edge that ends the write, and ERROR is set
  // error_lag clk_core edges after its header, which moves by one clk_core cycle a step. ahb_irq
  // must be high exactly at the clk_fab edges that see both.
  task automatic enable_meet_sweep(input bit setting);
    int outcomes [3];
    int pulses;
    string name;
    name = "IRQ_ENABLE bit 2 set against a new error";
    if (!setting)
      name = "IRQ_ENABLE bit 2 cleared against a new error";
    begin_stage(name);
    outcomes = '{0, 0, 0};
    pulses = 0;
    for (int step = 0; step < 12; step++) begin
      real base;
      real written;
      real raised;
      int  offset;
      int  high;
      reg_write(REG_IRQ_ENABLE, setting ? 32'h0 : 32'h4);
      @(posedge clk_fab);
      base = $realtime;
      fork
        begin
          wait_until(base + (real'(step) + 0.25) * core_period);
          error_make(0);
        end
        begin
          wait_until(base + 4.0 * core_period + DRIVE);
          reg_write(REG_IRQ_ENABLE, setting ? 32'h4 : 32'h0);
          written = xfer_end[0];
        end
      join
      wait_fab(3);
      #(DRIVE + 0.1);

      // Compare every clk_fab edge with the write and the error
      raised = map_last_transfer + real'(error_lag) * core_period;
      offset = int'((raised - written) / core_period);
      high = 0;
      for (int index = irq_first_edge(base); index <= irq_edges; index++) begin
        real  at;
        logic expected;
        at = irq_edge_time[index % IRQ_HISTORY];
        expected = at > raised + 0.5 && (setting ? at > written + 0.5 : at < written + 0.5);
        if (expected)
          high++;
        if (irq_at(index) !== expected)
          error($sformatf("ERROR %0d cycles after the IRQ_ENABLE write: ahb_irq %b at the edge %0.0f cycles after it",
                          offset, irq_at(index), (at - written) / core_period));
      end
      outcomes[offset < -1 ? 0 : offset <= 0 ? 1 : 2]++;
      if (!setting && high == 1)
        pulses++;

      // Clear the error with ERROR enabled
      if (!setting)
        reg_write(REG_IRQ_ENABLE, 32'h4);
      error_clear(4'b0001, 4'b0000, 3'b100, $sformatf("IRQ_ENABLE sweep step %0d", step));
    end
    progress($sformatf("ERROR set before the write %0d times, in its last clk_fab cycle %0d times, after it %0d times",
                       outcomes[0], outcomes[1], outcomes[2]));
    if (!setting)
      progress($sformatf("ahb_irq high for exactly one clk_fab cycle %0d times", pulses));
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0 || (!setting && pulses == 0))
      error("the IRQ_ENABLE sweep does not bracket the write");
  endtask

  // Start a symbol of 400 bins
  task automatic traffic_start(input bit lossy, input int modem);
    int unsigned count;
    count = ts_count + 20;
    sequencer_done = 0;
    fork
      begin
        bins_clear();
        bins_range(0, 399);
        simple_frame(count, 0, 49, 1, 0, modem, lossy);
        sequencer_done = 1;
      end
    join_none
    wait_play(play_serial + 1, 150);
  endtask

  task automatic traffic_end();
    while (!sequencer_done)
      @(posedge clk_core);
    lanes_drain(4000);
  endtask

  // Reset clk_core in traffic
  task automatic error_reset_core();
    real edge4;
    begin_stage("rst_core_n with ERROR set, in traffic");
    errors_set();
    traffic_start(1, 64);
    #(real'(random32() % 12000) / 1000.0);
    drive_reset(0, 0);
    map_flush();
    wait_until(rst_core_fall + reset_minimum(0) + 0.1);
    drive_reset(0, 1);
    wait_fab(2);
    #(DRIVE + 0.1);

    // Check the fall after edge 4
    // ERROR takes its reset value with STATUS at clk_core edge 4, so ahb_irq falls at the next
    // clk_fab edge.
    edge4 = core_edge_before_fall + 4.0 * core_period;
    for (int index = irq_first_edge(rst_core_fall - 4.0 * core_period); index <= irq_edges; index++)
      if (irq_at(index) !== (irq_edge_time[index % IRQ_HISTORY] < edge4 + 0.01))
        error($sformatf("ahb_irq %b at the clk_fab edge %0.1f clk_core cycles after edge 4 of rst_core_n",
                        irq_at(index), (irq_edge_time[index % IRQ_HISTORY] - edge4) / core_period));
    expect_reg(REG_STATUS, 32'hF, 32'h0, "STATUS after rst_core_n");
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0, "IRQ_STATUS after rst_core_n");
    expect_reg(REG_IRQ_ENABLE, 32'hFFFFFFFF, 32'h4, "IRQ_ENABLE after rst_core_n");
    traffic_end();
    timestamp_settle("after rst_core_n");

    // Raise ERROR again
    fork
      error_make(0);
      error_watch(3'b100, 20, "rejected header after rst_core_n");
    join
    error_clear(4'b0001, 4'b0000, 3'b100, "after rst_core_n");
  endtask

  // Reset clk_fab in traffic
  task automatic error_reset_fab();
    begin_stage("rst_fab_n with ERROR set, in traffic");
    errors_set();
    traffic_start(0, 65);
    @(posedge clk_fab);
    #(real'(random32() % 24000) / 1000.0);
    drive_reset(2, 0);
    wait_until(rst_fab_fall + reset_minimum(2) + 0.1);
    drive_reset(2, 1);
    wait_fab(3);

    // Check ERROR and IRQ_ENABLE
    config_defaults();
    config_check("after rst_fab_n");
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFC, 32'h4, "IRQ_STATUS after rst_fab_n");
    expect_reg(REG_STATUS, 32'hF, 32'h3, "STATUS after rst_fab_n");
    #(DRIVE + 0.1);

    // Check ahb_irq from edge 3
    for (int index = irq_first_edge(rst_fab_fall - 4.0 * core_period); index <= irq_edges; index++) begin
      int edge_number;
      edge_number = int'((irq_edge_time[index % IRQ_HISTORY] - fab_edge_before_fall) / (2.0 * core_period));
      if (irq_at(index) !== (edge_number <= 2))
        error($sformatf("ahb_irq %b at clk_fab edge %0d after rst_fab_n falls", irq_at(index), edge_number));
    end

    // Enable ERROR again
    enable_write(32'h4, 1'b1, "ERROR enabled after rst_fab_n");
    config_write(REG_SYMBOL_HALF, 16);
    traffic_end();
    error_clear(4'b0011, 4'b0000, 3'b100, "after rst_fab_n");
  endtask

  // Reset clk_smp or clk_ts in traffic
  task automatic error_reset_kept(input int domain);
    real   from;
    string name;
    name = domain == 1 ? "rst_smp_n" : "rst_ts_n";
    begin_stage({name, " with ERROR set, in traffic"});
    errors_set();
    from = $realtime;
    traffic_start(domain == 1, 65 + domain);
    #(real'(random32() % 10000) / 1000.0);
    pulse_reset(domain, reset_minimum(domain) + 0.1);
    wait_core(20);
    expect_reg(REG_IRQ_ENABLE, 32'hFFFFFFFF, 32'h4, {"IRQ_ENABLE after ", name});
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFC, 32'h4, {"IRQ_STATUS after ", name});
    expect_reg(REG_STATUS, 32'h3, 32'h3, {"STATUS after ", name});
    #(DRIVE + 0.1);
    if (irq_count(from, $realtime, 1'b0) != 0)
      error($sformatf("ahb_irq fell in %s", name));
    traffic_end();
    if (domain == 3) begin
      pulse_ts_sync();
      timestamp_lock();
    end
    error_clear(4'b1111, 4'b0000, 3'b100, {"after ", name});
  endtask

  task automatic test_error_interrupt();
    begin_stage("error interrupt");
    fork
      irq_recorder();
    join_none
    pulse_reset(0, reset_minimum(0) + 0.1);
    wait_core(20);
    config_write(REG_SYMBOL_HALF, 16);
    timestamp_lock();
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 32'h0, "IRQ_STATUS before the errors");
    error_rise_sweep();
    error_source(0, 3'b011);
    error_source(1, 3'b011);
    error_source(2, 3'b011);
    error_last_bit();
    error_reports();
    clear_meet_sweep();
    enable_meet_sweep(1);
    enable_meet_sweep(0);
    error_reset_core();
    error_reset_fab();
    error_reset_kept(1);
    error_reset_kept(3);
    config_write(REG_IRQ_ENABLE, 0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Collisions
  // ---------------------------------------------------------------------------------------------

  bit irq_seen;

  task automatic irq_watch();
    forever begin
      @(posedge clk_fab);
      if (ahb_irq === 1'b1)
        irq_seen = 1;
    end
  endtask

  // Read AHB words of coefficient banks while single preamble bins write them
  logic [31:0] earlier [48];
  logic [31:0] during [48];
  logic [31:0] later [48];
  int          during_waits [48];

  task automatic bank_collision_sweep();
    int          hits;
    int unsigned count;
    begin_stage("AHB read against a bank write");
    for (int n = 0; n < 48; n++) begin
      ahb_read(MEM_COEF + 16'(4 * (16 * n + 4)), read_value);
      earlier[n] = read_value;
    end
    bins_clear();
    for (int n = 0; n < 48; n++)
      bin_add(16 * n + 4, n == 0 ? 0 : 120);
    fb_count = 1;
    burst_set(0, 0, 95, 100, 6, 1, 0);
    count = ts_count + 20;
    build_map(1, 1, start_for(count));
    push_map();
    expect_bins(1, 0, 0);
    bins_played = 0;
    fork
      symbol_at(count);
    join_none

    // Sweep the read over the write-back of each bin
    mem_wait_exact = 0;
    for (int n = 0; n < 48; n++) begin
      logic resp;
      wait_bins_played(n + 1);
      wait_until(bin_time[n] + real'(8 + n % 24) * core_period);
      ahb_single(MEM_COEF + 16'(4 * (16 * n + 4)), 0, 0, 3'd2, read_value, resp, read_waits);
      during[n] = read_value;
      during_waits[n] = read_waits;
      if (resp !== 1'b0)
        error("bank read got ERROR");
    end
    mem_wait_exact = 1;
    lanes_drain(4000);
    hits = 0;
    for (int n = 0; n < 48; n++) begin
      ahb_read(MEM_COEF + 16'(4 * (16 * n + 4)), read_value);
      later[n] = read_value;
      if (during_waits[n] == 4) begin
        hits++;
        if (during[n] !== later[n])
          error($sformatf("bank word %0d read with the extra wait state gave %h, not the new %h", 16 * n + 4,
                          during[n], later[n]));
      end else if (during_waits[n] != 3) begin
        error($sformatf("bank read took %0d wait states", during_waits[n]));
      end
      if (during[n] !== earlier[n] && during[n] !== later[n])
        error($sformatf("bank word %0d read during its write gave %h, neither %h nor %h", 16 * n + 4, during[n],
                        earlier[n], later[n]));
    end
    progress($sformatf("bank reads that met a write: %0d of 48", hits));
    if (hits == 0)
      error("no AHB read met a bank write in the sweep");
  endtask

  logic [31:0] modem_low;
  logic [31:0] modem_high;

  task automatic modem_read(input int modem);
    ahb_read(MEM_MODEM + 16'(8 * modem), modem_low);
    ahb_read(MEM_MODEM + 16'(8 * modem + 4), modem_high);
  endtask

  // Check the fixed fields of a report word 1
  task automatic report_fields(input logic [31:0] word1, input int modem, input string where);
    if (word1[31:23] != 9'(modem) || word1[22] !== 1'b0 || word1[2:0] !== 3'b000)
      error($sformatf("%s: report word 1 %h, expected modem %0d, no probe", where, word1, modem));
  endtask

  logic [63:0] polls [$];

  // Frames that fill both halves without release, and a modem entry read during its updates
  logic [31:0] half0 [4];
  logic [31:0] half1 [4];
  logic [63:0] lost_entry [7];

  task automatic report_ownership();
    int unsigned base;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    int          polls_old;
    int          polls_new;
    logic [31:0] value;
    begin_stage("report halves");

    // Start from empty halves: rst_core_n clears the queue ownership
    pulse_reset(0, reset_minimum(0) + 0.1);
    wait_core(20);
    expect_reg(REG_REPORT_STATUS, 32'hFFFFFFFF, 0, "REPORT_STATUS after rst_core_n");
    base = ts_count + 30;
    polls_old = 0;
    polls_new = 0;
    for (int f = 1; f <= 7; f++) begin
      int unsigned count;
      count = base + 250 * (f - 1);

      // Frame f: burst 0 on modem 200 for every frame, burst 1 on modem 300 + f
      modem_read(200);
      old_entry = {modem_high, modem_low};
      modem_read(300 + f - 1);
      lost_entry[f - 1] = {modem_high, modem_low};
      bins_clear();
      bins_range(0, f == 7 ? 15 : 127);
      if (f < 7) begin
        fb_count = 2;
        burst_set(0, 0, 7, 200, 4, 1, 0);
        burst_set(1, 8, 15, 300 + f, 8, 1, 0);
        build_map(2, 1, start_for(count));
        push_map();
        expect_bins(2, 0, 0);
      end
      if (f == 5)
        reg_write(REG_REPORT_STATUS, 32'h1);
      bins_played = 0;
      fork
        symbol_at(count);
      join_none
      wait_bins_played(1);

      // Poll modem 200 while the previous frame's end is written
      mem_wait_exact = 0;
      polls.delete();
      for (int poll = 0; poll < 40 && f > 1; poll++) begin
        modem_read(200);
        polls.push_back({modem_high, modem_low});
      end
      mem_wait_exact = 1;
      wait_core(300);
      modem_read(200);
      new_entry = {modem_high, modem_low};
      // Frames 3, 4 and 6 lose their reports and leave the modem table alone
      if (f > 1 && f - 1 != 3 && f - 1 != 4 && f - 1 != 6 && new_entry === old_entry)
        error($sformatf("modem 200 not updated by frame %0d", f - 1));
      if ((f - 1 == 3 || f - 1 == 4 || f - 1 == 6) && new_entry !== old_entry)
        error($sformatf("modem 200 updated by frame %0d, whose reports were lost", f - 1));

      // Every read of the entry gives one whole update, before or after
      foreach (polls[n]) begin
        if (polls[n] === old_entry)
          polls_old++;
        else if (polls[n] === new_entry)
          polls_new++;
        else
          error($sformatf("modem 200 read as %h during its update, neither %h nor %h", polls[n], old_entry,
                          new_entry));
      end
      lanes_drain(3000);

      // Check the halves as they fill
      ahb_read(REG_REPORT_STATUS, value);
      case (f)
        2: begin
          if (value[1:0] != 2'b01 || value[15:8] != 2)
            error($sformatf("REPORT_STATUS %h after frame 1, expected half 0 ready with 2", value));
          for (int w = 0; w < 4; w++) begin
            ahb_read(MEM_REPORT0 + 16'(4 * w), read_value);
            half0[w] = read_value;
          end
          report_fields(half0[1], 200, "frame 1 burst 0");
          report_fields(half0[3], 301, "frame 1 burst 1");
          expect_reg(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.REPORT_READY");
          if (ahb_irq !== 1'b1)
            error("ahb_irq low with REPORT_READY set and enabled");
          reg_write(REG_IRQ_STATUS, 32'h2);
        end
        3: begin
          if (value[1:0] != 2'b11 || value[23:16] != 2)
            error($sformatf("REPORT_STATUS %h after frame 2, expected both halves ready", value));
          for (int w = 0; w < 4; w++) begin
            ahb_read(MEM_REPORT1 + 16'(4 * w), read_value);
            half1[w] = read_value;
          end
          report_fields(half1[1], 200, "frame 2 burst 0");
          report_fields(half1[3], 302, "frame 2 burst 1");
        end
        4, 5: begin
          for (int w = 0; w < 4; w++) begin
            ahb_read(MEM_REPORT1 + 16'(4 * w), value);
            if (value !== half1[w])
              error($sformatf("ready half 1 word %0d changed to %h", w, value));
          end
          if (f == 4)
            for (int w = 0; w < 4; w++) begin
              ahb_read(MEM_REPORT0 + 16'(4 * w), value);
              if (value !== half0[w])
                error($sformatf("ready half 0 word %0d changed to %h", w, value));
            end
          modem_read(300 + f - 1);
          if ({modem_high, modem_low} !== lost_entry[f - 1])
            error($sformatf("modem %0d updated although its report was lost", 300 + f - 1));
          ahb_read(REG_REPORT_STATUS, value);
          if (f == 5 && value[1:0] != 2'b10)
            error($sformatf("REPORT_STATUS %h with frame 5 open in the released half 0", value));
        end
        6, 7: begin
          if (value[1:0] != 2'b11 || value[15:8] != 2)
            error($sformatf("REPORT_STATUS %h after frame 5, expected both halves ready", value));
          ahb_read(MEM_REPORT0 + 4, value);
          report_fields(value, 200, "frame 5 burst 0");
          ahb_read(MEM_REPORT0 + 12, value);
          report_fields(value, 305, "frame 5 burst 1");
        end
        default: ;
      endcase
    end

    // Frame 6 ends at the trailing symbol and is lost as well
    wait_core(800);
    modem_read(306);
    if ({modem_high, modem_low} !== lost_entry[6])
      error("modem 306 updated although its report was lost");
    expect_reg(REG_REPORT_LOST, 32'hFFFF, 6, "REPORT_LOST_COUNT");
    expect_reg(REG_STATUS, 32'h8, 32'h8, "STATUS.REPORT_LOST");
    reg_write(REG_STATUS, 32'h8);
    expect_reg(REG_STATUS, 32'h8, 32'h0, "STATUS.REPORT_LOST after clearing");
    reg_write(REG_REPORT_LOST, 32'h0);
    expect_reg(REG_REPORT_LOST, 32'hFFFF, 0, "REPORT_LOST_COUNT after a write");
    reg_write(REG_REPORT_STATUS, 32'h3);
    expect_reg(REG_REPORT_STATUS, 32'h3, 32'h0, "REPORT_STATUS after releasing both halves");
    reg_write(REG_IRQ_STATUS, 32'h2);
    progress($sformatf("modem 200 polls during its updates: %0d before, %0d after", polls_old, polls_new));

    // The high word comes from the last low-word read
    begin_stage("kept modem high word");
    begin
      logic [31:0] high301;
      logic [31:0] high302;
      modem_read(301);
      high301 = modem_high;
      modem_read(302);
      high302 = modem_high;
      ahb_read(MEM_MODEM + 16'(8 * 301), value);
      ahb_read(MEM_MODEM + 16'(8 * 302 + 4), value);
      if (high301 === high302)
        progress("modems 301 and 302 share a high word, so the kept-word check is skipped");
      else if (value !== high301)
        error($sformatf("high word read after modem 301's low word gave %h, not the kept %h", value, high301));
    end
  endtask

  // REPORT_THRESHOLD 0 from reset, which must act as 1
  logic [63:0] threshold_entry [5];

  // Send the map of the bursts set so far and start its symbol
  task automatic threshold_frame(input int bursts);
    int unsigned count;
    count = ts_count + 30;
    build_map(bursts, 1, start_for(count));
    push_map();
    expect_bins(bursts, 0, 0);
    bins_played = 0;
    fork
      symbol_at(count);
    join_none
    wait_bins_played(32);
    wait_core(30);
  endtask

  task automatic report_threshold_zero();
    logic [31:0] word0;
    logic [31:0] word1;
    reset_all();
    config_defaults();
    begin_stage("REPORT_THRESHOLD 0 from reset");
    pulse_ts_sync();
    timestamp_lock();

    // Set REPORT_THRESHOLD 0 and keep each burst's modem entry from before
    config_write(REG_CONTROL, 32'h00000004);
    for (int m = 0; m < 5; m++) begin
      modem_read(450 + m);
      threshold_entry[m] = {modem_high, modem_low};
    end

    // Place a frame of two bursts in the empty half 0, which must stay open
    bins_clear();
    bins_range(0, 2047);
    fb_count = 2;
    burst_set(0, 0, 7, 450, 4, 1, 0);
    burst_set(1, 8, 15, 451, 6, 1, 0);
    threshold_frame(2);
    expect_reg(REG_REPORT_STATUS, 32'hFFFFFFFF, 32'h00000200, "REPORT_STATUS at the first frame");
    expect_reg(REG_IRQ_STATUS, 32'h2, 32'h0, "IRQ_STATUS.REPORT_READY at the first frame");
    wait_bins_played(bin_count);
    lanes_drain(4000);

    // Close half 0 with a frame of three bursts, which must go to the released half 1
    bins_clear();
    bins_range(0, 2047);
    fb_count = 3;
    burst_set(0, 16, 23, 452, 2, 1, 0);
    burst_set(1, 24, 31, 453, 8, 1, 0);
    burst_set(2, 32, 39, 454, 5, 1, 0);
    threshold_frame(3);
    expect_reg(REG_REPORT_STATUS, 32'h00FFFF02, 32'h00030200, "REPORT_STATUS at the second frame");
    wait_bins_played(bin_count);
    lanes_drain(4000);

    // End the second frame with a symbol that has no map
    bins_clear();
    bins_range(0, 15);
    symbol_at(ts_count + 30);
    wait_core(800);
    expect_reg(REG_REPORT_STATUS, 32'hFFFFFFFF, 32'h00030201, "REPORT_STATUS after the second frame");
    expect_reg(REG_IRQ_STATUS, 32'h7, 32'h2, "IRQ_STATUS after the second frame");
    expect_reg(REG_REPORT_LOST, 32'hFFFF, 0, "REPORT_LOST_COUNT");
    expect_reg(REG_STATUS, 32'h40F, 32'h400, "STATUS");

    // Check the first frame's reports in half 0 and every burst's modem entry
    for (int r = 0; r < 2; r++) begin
      ahb_read(MEM_REPORT0 + 16'(8 * r), word0);
      ahb_read(MEM_REPORT0 + 16'(8 * r + 4), word1);
      report_fields(word1, 450 + r, $sformatf("half 0 report %0d", r));
      modem_read(450 + r);
      if (modem_low !== word0 || modem_high[24:16] !== word1[20:12])
        error($sformatf("modem %0d holds %h %h, not report %0d (%h %h)", 450 + r, modem_high, modem_low, r,
                        word1, word0));
    end
    for (int m = 0; m < 5; m++) begin
      modem_read(450 + m);
      if ({modem_high, modem_low} === threshold_entry[m])
        error($sformatf("modem %0d not updated by its frame", 450 + m));
    end
  endtask

  // Send the frame set up so far and wait until the lanes have delivered its words
  task automatic frame_played(input int bursts);
    threshold_frame(bursts);
    wait_bins_played(bin_count);
    wait_core(400);
    lanes_drain(3000);
  endtask

  // Check that half h is ready with frame f's reports, count of them
  task automatic half_ready_check(input int f, input int h, input int count);
    logic [31:0] value;
    ahb_read(REG_REPORT_STATUS, value);
    if (value[h] !== 1'b1 || (h == 0 ? value[15:8] : value[23:16]) != 8'(count))
      error($sformatf("REPORT_STATUS %h after frame %0d, expected half %0d ready with %0d", value, f, h, count));
  endtask

  // Release half h and clear IRQ_STATUS.REPORT_READY
  task automatic half_release(input int h);
    reg_write(REG_REPORT_STATUS, 32'(1 << h));
    reg_write(REG_IRQ_STATUS, 32'h2);
  endtask

  // Check a report of a burst without a final-preamble bin: modem 0, probe 0, angles and power
  // 0, MER 48
  task automatic unseen_report(input int f, input int b, input logic [31:0] word0, input logic [31:0] word1);
    if (word0 !== 32'h0 || word1 !== 32'h0000_0180)
      error($sformatf("frame %0d burst %0d has no final-preamble bin: report %h %h, expected 00000180 00000000",
                      f, b, word1, word0));
  endtask

  // Bursts without a final-preamble bin, in frames of both parities
  // Frames 1 and 2 after reset report three bursts, each with its preamble bins. Frames 3 and 4
  // take the same report slots and the report unit's per-frame flags of the same frame parity
  // (the unit keeps two copies, which frames take in turn). Their burst 1 owns no minislot and
  // their burst 2 owns minislots 16 to 23, whose bins are not sent. Each of those bursts must
  // report modem 0, probe 0, angles and power 0 and MER 48, and leave the modem table alone
  // (modem 0's entry included), whatever the earlier frame of its parity reported in its slot.
  logic [63:0] unseen_entry [6][3];
  logic [63:0] unseen_kept [6][3];

  // Frame 1's burst 0 reports on modem 0, the entry that a burst without a final-preamble bin
  // would write
  function automatic int unseen_modem(input int f, input int b);
    return f == 1 && b == 0 ? 0 : 460 + 10 * f + b;
  endfunction

  // Check the three reports of frame f in half h, then release the half
  task automatic unseen_half(input int f, input int h);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [15:0] base;
    half_ready_check(f, h, 3);
    base = h == 0 ? MEM_REPORT0 : MEM_REPORT1;
    for (int b = 0; b < 3; b++) begin
      ahb_read(base + 16'(8 * b), word0);
      ahb_read(base + 16'(8 * b + 4), word1);
      if (f <= 2 || b == 0)
        report_fields(word1, unseen_modem(f, b), $sformatf("frame %0d burst %0d", f, b));
      else
        unseen_report(f, b, word0, word1);
    end
    if (f <= 2)
      for (int b = 0; b < 3; b++) begin
        modem_read(unseen_modem(f, b));
        unseen_kept[f][b] = {modem_high, modem_low};
      end
    half_release(h);
  endtask

  task automatic unseen_bursts();
    logic [63:0] entry;
    logic [63:0] after;
    begin_stage("bursts without a final-preamble bin");
    for (int f = 1; f <= 4; f++)
      for (int b = 0; b < 3; b++) begin
        modem_read(unseen_modem(f, b));
        unseen_entry[f][b] = {modem_high, modem_low};
      end
    for (int f = 1; f <= 5; f++) begin
      bins_clear();
      fb_count = 3;
      // From frame 3 on, burst 1 owns no minislot and burst 2's bins are not sent
      bins_range(0, f <= 2 ? 191 : 63);
      burst_set(0, 0, 7, unseen_modem(f, 0), 4, 1, 0);
      burst_set(1, f <= 2 ? 8 : 300, f <= 2 ? 15 : 300, unseen_modem(f, 1), 6, 1, 0);
      burst_set(2, 16, 23, unseen_modem(f, 2), 8, 1, 0);
      frame_played(3);

      // Frame f - 1 ended at this frame's symbol; frames 1 and 3 go to half 0, 2 and 4 to half 1
      if (f >= 2)
        unseen_half(f - 1, (f - 2) % 2);
    end

    // Every burst with preamble bins updated its entry, and no later frame wrote it again; the
    // bursts without one left their entries alone
    for (int f = 1; f <= 4; f++)
      for (int b = 0; b < 3; b++) begin
        modem_read(unseen_modem(f, b));
        entry = {modem_high, modem_low};
        // Frames 1 and 2 are judged by the entry read when their half was checked
        after = f <= 2 ? unseen_kept[f][b] : entry;
        if ((f <= 2 || b == 0) && after === unseen_entry[f][b])
          error($sformatf("modem %0d not updated by frame %0d burst %0d", unseen_modem(f, b), f, b));
        if (f <= 2 && entry !== unseen_kept[f][b])
          error($sformatf("modem %0d written again after frame %0d: %h, was %h", unseen_modem(f, b), f,
                          entry, unseen_kept[f][b]));
        if (f > 2 && b > 0 && entry !== unseen_entry[f][b])
          error($sformatf("modem %0d updated by frame %0d burst %0d, which has no final-preamble bin",
                          unseen_modem(f, b), f, b));
      end
    progress("four bursts without a final-preamble bin checked, two in each parity");
  endtask

  // Frozen flags in frames of both parities
  // Frames 1 and 2 after reset hold a probe as burst 0 and bursts 1 and 2 after it, whose bins are
  // processed while the banks are frozen; the freeze is cleared after each frame. Frames 3 and 4
  // take the same report slots and the report unit's per-frame flags of the same frame parity,
  // with no probe: burst 1 sends its preamble bins and burst 2's bins are not sent. No burst of
  // frames 3 and 4 may report frozen, whatever the earlier frame of its parity reported.
  function automatic int frozen_modem(input int f, input int b);
    return 100 + 10 * f + b;
  endfunction

  // Check the three reports of frame f in half h, then release the half
  task automatic frozen_half(input int f, input int h);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [15:0] base;
    bit          probe;
    bit          frozen;
    half_ready_check(f, h, 3);
    base = h == 0 ? MEM_REPORT0 : MEM_REPORT1;
    for (int b = 0; b < 3; b++) begin
      ahb_read(base + 16'(8 * b), word0);
      ahb_read(base + 16'(8 * b + 4), word1);
      probe = f <= 2 && b == 0;
      frozen = f <= 2 && b > 0;
      if (f > 2 && b == 2)
        unseen_report(f, b, word0, word1);
      else if (word1[31:23] != 9'(frozen_modem(f, b)) || word1[22] !== probe || word1[21] !== frozen ||
                   word1[2:0] !== 3'b000)
        error($sformatf("frame %0d burst %0d: report word 1 %h, expected modem %0d, probe %0d, frozen %0d", f, b,
                        word1, frozen_modem(f, b), probe, frozen));
    end
    half_release(h);
  endtask

  task automatic frozen_bursts();
    begin_stage("frozen flags in later frames of the same parity");
    for (int f = 1; f <= 5; f++) begin
      bins_clear();
      fb_count = 3;
      // From frame 3 on, burst 0 is no probe and burst 2's bins are not sent
      bins_range(0, f <= 2 ? 191 : 127);
      burst_set(0, 0, 7, frozen_modem(f, 0), 4, 1, f <= 2);
      burst_set(1, 8, 15, frozen_modem(f, 1), 6, 1, 0);
      burst_set(2, 16, 23, frozen_modem(f, 2), 8, 1, 0);
      frame_played(3);

      // The probe froze the banks; clear the freeze before the next frame
      if (f <= 2) begin
        expect_reg(REG_IRQ_STATUS, 32'h1, 32'h1, $sformatf("IRQ_STATUS.FREEZE after frame %0d's probe", f));
        reg_write(REG_IRQ_STATUS, 32'h1);
        expect_reg(REG_STATUS, 32'h200, 32'h0, "STATUS.FROZEN after clearing");
      end else begin
        expect_reg(REG_IRQ_STATUS, 32'h1, 32'h0, $sformatf("IRQ_STATUS.FREEZE in frame %0d, which has no probe", f));
      end

      // Frame f - 1 ended at this frame's symbol; frames 1 and 3 go to half 0, 2 and 4 to half 1
      if (f >= 2)
        frozen_half(f - 1, (f - 2) % 2);
    end
    progress("frozen flags checked: set in frames 1 and 2, clear in frames 3 and 4");
  endtask

  // The running summary across a frame without summary taps
  // The report unit keeps the largest summary of the burst whose taps arrive as a run, and drops
  // that run at the start of the next frame of its parity. Frame 1 after reset ends with a run of
  // burst 1 with large weights (bins of small amplitude); frame 2 has no final-preamble bin, so no
  // summary tap; frame 3 begins with a run of burst 1 with small weights. Frame 3's burst 1 must
  // write its own summary to its modem entry, not frame 1's.
  function automatic int running_modem(input int f, input int b);
    return 150 + 10 * f + b;
  endfunction

  // Give the bins of minislots first to last components of amplitude low to high, either sign
  function automatic void bins_scale(input int first_ms, input int last_ms, input int low, input int high);
    for (int n = 0; n < bin_count; n++)
      if (bin_index[n] / 8 >= first_ms && bin_index[n] / 8 <= last_ms) begin
        bin_i[n] = 16'(random32() % 2 == 0 ? random_range(low, high) : -random_range(low, high));
        bin_q[n] = 16'(random32() % 2 == 0 ? random_range(low, high) : -random_range(low, high));
      end
  endfunction

  // Largest (|wi| + |wq|) >> 9 of the weights of the preamble bins of minislots first to last
  function automatic int summary_of(input int first_ms, input int last_ms);
    int largest;
    largest = 0;
    for (int n = 0; n < bin_count; n++)
      if (bin_index[n] / 8 >= first_ms && bin_index[n] / 8 <= last_ms) begin
        logic [31:0] weight;
        int          wi;
        int          wq;
        weight = preamble_weight(bin_index[n], bin_i[n], bin_q[n]);
        wi = int'($signed(weight[31:16]));
        wq = int'($signed(weight[15:0]));
        wi = wi < 0 ? -wi : wi;
        wq = wq < 0 ? -wq : wq;
        if ((wi + wq) >> 9 > largest)
          largest = (wi + wq) >> 9;
      end
    return largest;
  endfunction

  task automatic running_summary();
    int expected [4];
    begin_stage("running summary across a frame without summary taps");
    for (int f = 1; f <= 4; f++) begin
      bins_clear();
      fb_count = 2;
      // Frames 2 and 4 send only bins of minislots 0 to 3, which no burst owns; frame 3's burst 0
      // owns no minislot
      if (f == 2 || f == 4) begin
        bins_range(0, 31);
        burst_set(0, 100, 107, running_modem(f, 0), 4, 1, 0);
        burst_set(1, 108, 115, running_modem(f, 1), 6, 1, 0);
      end else begin
        bins_range(0, 127);
        burst_set(0, f == 3 ? 300 : 0, f == 3 ? 300 : 7, running_modem(f, 0), 4, 1, 0);
        burst_set(1, 8, 15, running_modem(f, 1), 6, 1, 0);
      end
      if (f == 1)
        bins_scale(8, 15, 1000, 2000);
      if (f == 3)
        bins_scale(8, 15, 16000, 30000);
      expected[f - 1] = summary_of(8, 15);
      frame_played(2);

      // Frame f - 1 ended at this frame's symbol; frames 1 and 3 go to half 0, 2 to half 1
      if (f >= 2) begin
        half_ready_check(f - 1, (f - 2) % 2, 2);
        half_release((f - 2) % 2);
      end
    end

    // The stage needs frame 1's summary above frame 3's
    if (expected[0] <= expected[2])
      error($sformatf("summaries %0d and %0d do not order frames 1 and 3", expected[0], expected[2]));
    for (int f = 1; f <= 3; f += 2) begin
      modem_read(running_modem(f, 1));
      if (modem_high[7:0] != 8'(expected[f - 1]))
        error($sformatf("modem %0d (frame %0d burst 1) holds summary %0d, expected %0d", running_modem(f, 1), f,
                        modem_high[7:0], expected[f - 1]));
    end
    progress($sformatf("running summary checked: %0d in frame 1, %0d in frame 3", expected[0], expected[2]));
  endtask

  // Clear IRQ_STATUS.FREEZE around the moment a probe sets it
  task automatic freeze_clear_sweep();
    int  stuck;
    int  lost;
    begin_stage("freeze clear against a new freeze");
    stuck = 0;
    lost = 0;
    for (int step = 0; step < 21; step++) begin
      int unsigned count;
      int  offset;
      real trigger;
      logic [31:0] value;
      offset = 2 * step - 20;
      bins_clear();
      bins_range(0, 47);
      fb_count = 1;
      burst_set(0, 0, 3, 400 + step, 2, 1, 1);
      count = ts_count + 12;
      build_map(1, 1, start_for(count));
      push_map();
      expect_bins(1, 0, 0);
      bins_played = 0;
      irq_seen = 0;
      fork
        symbol_at(count);
      join_none
      wait_bins_played(1);

      // Bin 32 is the first one after the probe. The clear lands about two clk_fab cycles after the call.
      trigger = bin_time[0] + 32.0 * smp_period;
      wait_until(trigger + real'(offset) * core_period - 4.0 * core_period);
      reg_write(REG_IRQ_STATUS, 32'h1);
      wait_core(200);
      ahb_read(REG_IRQ_STATUS, value);
      if (!value[0] && !irq_seen)
        error($sformatf("freeze lost when cleared %0d clk_core cycles from its trigger", offset));
      if (offset <= -16 && !value[0])
        error($sformatf("freeze cleared during the probe's preamble (%0d) was not set again", offset));
      if (value[0]) begin
        stuck++;
        reg_write(REG_IRQ_STATUS, 32'h1);
        expect_reg(REG_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS.FREEZE after clearing");
      end else begin
        lost++;
      end
      expect_reg(REG_STATUS, 32'h200, 32'h0, "STATUS.FROZEN after clearing");
      lanes_drain(2000);
      wait_ts(40);
    end
    progress($sformatf("freeze sweep: set after the clear %0d times, cleared %0d times", stuck, lost));
    if (stuck == 0 || lost == 0)
      error("the freeze sweep did not bracket the trigger");
  endtask

  // Stream a map while the classifier reads the map RAM every cycle
  task automatic map_write_against_lookups();
    int unsigned count;
    int          low_before;
    int          slot;
    begin_stage("map write against look-ups");
    bins_clear();
    bins_range(0, 1023);
    fb_count = 1;
    burst_set(0, 0, 127, 120, 6, 1, 0);
    count = ts_count + 12;
    build_map(1, 1, start_for(count));
    push_map();
    expect_bins(1, 0, 0);
    bins_played = 0;
    fork
      symbol_at(count);
    join_none

    // Stall both lanes, then let the backlog drain at one pair a cycle
    wait_bins_played(300);
    ready_mode = 2;
    ready_manual = 2'b00;
    wait_core(20);
    fb_count = 1;
    burst_set(0, 0, 63, 121, 3, 1, 0);
    build_map(1, 1, start_for(count + 250));
    for (int w = 0; w < map_length; w++)
      stored_maps[0][w] = map_words[w];
    stored_lengths[0] = map_length;
    low_before = map_ready_low_cycles;
    ready_manual = 2'b11;
    push_map();
    wait_core(200);
    ready_mode = 0;
    progress($sformatf("map_ready low for %0d cycles while the backlog drained",
                       map_ready_low_cycles - low_before));
    lanes_drain(4000);
    map_readback(0, 1, slot);

    // The map works at its symbol
    bins_clear();
    bins_range(0, 511);
    expect_bins(1, 0, 0);
    symbol_at(count + 250);
    lanes_drain(4000);
  endtask

  // Stream a map while a draining backlog looks up a new context word at every other pair and
  // then at every pair, so that the loader writes only between look-ups and its buffer fills
  task automatic map_write_between_lookups();
    int unsigned count;
    int          low_before;
    int          slot;
    begin_stage("map write between look-ups");

    // Two pairs of each context word's first minislot, then one
    bins_clear();
    for (int word = 0; word < 43; word++) begin
      bin_add(48 * word, 0);
      bin_add(48 * word + 1, 0);
      if (word < 22) begin
        bin_add(48 * word + 2, 0);
        bin_add(48 * word + 3, 0);
      end
    end
    fb_count = 1;
    burst_set(0, 0, 255, 122, 4, 1, 0);
    count = ts_count + 12;
    build_map(1, 1, start_for(count));
    push_map();
    expect_bins(1, 0, 0);

    // Hold both lanes until about 12 pairs wait in the FIFO
    ready_mode = 2;
    ready_manual = 2'b00;
    bins_played = 0;
    fork
      symbol_at(count);
    join_none
    wait_bins_played(44);

    // Release the lanes and stream the next map into the look-ups
    fb_count = 1;
    burst_set(0, 0, 63, 123, 5, 1, 0);
    build_map(1, 1, start_for(count + 250));
    for (int w = 0; w < map_length; w++)
      stored_maps[0][w] = map_words[w];
    stored_lengths[0] = map_length;
    low_before = map_ready_low_cycles;
    ready_manual = 2'b11;
    push_map();
    wait_core(200);
    ready_mode = 0;
    progress($sformatf("map_ready low for %0d cycles while the look-ups held the map RAM",
                       map_ready_low_cycles - low_before));
    if (map_ready_low_cycles == low_before)
      error("map_ready never fell, so the look-ups did not fill the loader's buffer");
    lanes_drain(4000);
    map_readback(0, 1, slot);

    // The map works at its symbol
    bins_clear();
    bins_range(0, 511);
    expect_bins(1, 0, 0);
    symbol_at(count + 250);
    lanes_drain(4000);
  endtask

  // A map completes just before its symbol while more maps stream behind it, so that its
  // descriptors must be loaded ahead of the loader's writes
  int  check_target;
  real check_taken;

  task automatic map_activation_race();
    int unsigned count;
    logic [31:0] status;
    begin_stage("map activation against a streaming map");
    count = ts_count + 40;
    bins_clear();
    bins_range(0, 599);
    fb_count = 16;
    for (int b = 0; b < 16; b++)
      burst_set(b, 4 * b, b == 15 ? 74 : 4 * b + 3, 200 + b, 1 + b % 12, 1, 0);
    build_map(16, 1, start_for(count));
    expect_bins(16, 0, 0);

    // Start the stream so that the check word arrives about ten cycles before the first bin
    while (ts_count < count - 9)
      @(posedge clk_ts);
    check_target = map_words_sent + map_length;
    check_taken = 0.0;
    fork
      begin
        while (map_words_sent < check_target)
          @(posedge clk_core);
        check_taken = $realtime;
      end
    join_none
    push_map();
    fb_count = 1;
    burst_set(0, 0, 7, 220, 4, 1, 0);
    build_map(1, 1, start_for(count + 100));
    push_map();
    burst_set(0, 0, 7, 221, 5, 1, 0);
    build_map(1, 1, start_for(count + 200));
    push_map();
    symbol_at(count);
    lanes_drain(4000);
    expect_reg(REG_OVERFLOW_COUNT, 32'hFFFF, 0, "OVERFLOW_COUNT after the map activation");

    // Check that the race took place
    progress($sformatf("check word taken %0.1f ns before the first bin, last map word %0.1f ns after it",
                       bin_time[0] - check_taken, map_last_transfer - bin_time[0]));
    if (check_taken == 0.0 || check_taken > bin_time[0] || map_last_transfer < bin_time[0] + 20.0 * core_period)
      error("the map did not complete just before its symbol with more maps streaming");

    // The maps behind it work at their symbols
    for (int m = 1; m <= 2; m++) begin
      bins_clear();
      bins_range(0, 63);
      burst_set(0, 0, 7, 219 + m, 3 + m, 1, 0);
      expect_bins(1, 0, 0);
      symbol_at(count + 100 * m);
      lanes_drain(4000);
    end
    ahb_read(REG_STATUS, status);
    if (status[1])
      error("STATUS.MAP_LATE set by the maps behind the race");
  endtask

  task automatic test_collide();
    watchdog_us = 3000.0;
    fork
      irq_watch();
    join_none
    report_threshold_zero();
    bench_setup();
    unseen_bursts();
    bench_setup();
    frozen_bursts();
    bench_setup();
    running_summary();
    bench_setup();
    bank_collision_sweep();
    report_ownership();
    freeze_clear_sweep();
    map_write_against_lookups();
    map_write_between_lookups();
    map_activation_race();
  endtask

  // ---------------------------------------------------------------------------------------------
  // AHB reads that meet a port-0 write, in every SRAM that port 0 writes
  // ---------------------------------------------------------------------------------------------

  // Each sweep moves a read over a write in 16 steps of one clk_core cycle, across eight clk_fab
  // cycles. The reads latched at exactly one clk_fab edge meet the write, and two steps reach
  // that edge, so a sweep over one write must see exactly two reads with the extra wait state.
  localparam int SWEEP_STEPS = 16;
  localparam int SWEEP_HITS = 2;

  logic [31:0] poll_values [$];
  int          poll_waits [$];

  // Read one memory word every 16 clk_core cycles from a time until another
  // The fixed spacing keeps every later read at its step after one that met a write.
  task automatic poll_word(input logic [15:0] addr, input real from_ns, input real until_ns);
    logic [31:0] value;
    logic        resp;
    int          waits;
    real         next;
    poll_values.delete();
    poll_waits.delete();
    next = from_ns;
    while (next < until_ns) begin
      wait_until(next);
      ahb_single(addr, 0, 0, 3'd2, value, resp, waits);
      if (resp !== 1'b0)
        error($sformatf("read of %h got ERROR", addr));
      poll_values.push_back(value);
      poll_waits.push_back(waits);
      next += 16.0 * core_period;
    end
  endtask

  // Check a poll over one write and count its reads with the extra wait state
  task automatic poll_judge(input string name, input logic [31:0] old_value, input logic [31:0] new_value,
                            output int hits);
    bit seen_new;
    seen_new = 0;
    hits = 0;
    foreach (poll_values[n]) begin
      if (poll_waits[n] == 4) begin
        hits++;
        if (poll_values[n] !== new_value)
          error($sformatf("%s read with the extra wait state gave %h, not the new %h", name, poll_values[n],
                          new_value));
      end else if (poll_waits[n] != 3) begin
        error($sformatf("%s read took %0d wait states", name, poll_waits[n]));
      end
      if (poll_values[n] === new_value)
        seen_new = 1;
      else if (poll_values[n] !== old_value)
        error($sformatf("%s read as %h, neither %h nor %h", name, poll_values[n], old_value, new_value));
      else if (seen_new)
        error($sformatf("%s read as the old %h after the new %h", name, old_value, new_value));
    end
    if (!seen_new)
      error($sformatf("%s never read as the new %h during the poll", name, new_value));
  endtask

  // Count the reads with the extra wait state in a poll of a word that hardware owns
  task automatic poll_owned(input string name, output int hits);
    hits = 0;
    foreach (poll_waits[n]) begin
      if (poll_waits[n] == 4)
        hits++;
      else if (poll_waits[n] != 3)
        error($sformatf("%s read took %0d wait states", name, poll_waits[n]));
    end
  endtask

  task automatic sweep_result(input string name, input int hits, input int expected);
    progress($sformatf("%s: %0d reads with the extra wait state", name, hits));
    if (expected > 0 && hits != expected)
      error($sformatf("%s: %0d reads met a write in the sweep, expected %0d", name, hits, expected));
    if (hits == 0)
      error($sformatf("%s: no read met a write in the sweep", name));
  endtask

  // Sweep a read over the write-back of single preamble bins in each of the four banks
  task automatic bank_compare();
    logic [31:0] earlier [4 * SWEEP_STEPS];
    logic [31:0] during [4 * SWEEP_STEPS];
    int          during_waits [4 * SWEEP_STEPS];
    int          hits [4];
    int unsigned count;
    begin_stage("AHB reads against write-backs in each bank");

    // Subcarrier 8n + 4 + n % 4 sits in bank n % 4 and is read n / 4 steps after its bin. The
    // bins are 120 clk_smp cycles (96 clk_core cycles) apart, so each meets the clocks alike.
    bins_clear();
    for (int n = 0; n < 4 * SWEEP_STEPS; n++)
      bin_add(8 * n + 4 + n % 4, n == 0 ? 0 : 119);
    for (int n = 0; n < 4 * SWEEP_STEPS; n++) begin
      ahb_read(MEM_COEF + 16'(4 * bin_index[n]), read_value);
      earlier[n] = read_value;
    end
    fb_count = 1;
    burst_set(0, 0, 95, 110, 6, 1, 0);
    count = ts_count + 20;
    build_map(1, 1, start_for(count));
    push_map();
    expect_bins(1, 0, 0);
    bins_played = 0;
    fork
      symbol_at(count);
    join_none
    mem_wait_exact = 0;
    for (int n = 0; n < 4 * SWEEP_STEPS; n++) begin
      logic resp;
      wait_bins_played(n + 1);
      wait_until(bin_time[n] + real'(12 + n / 4) * core_period);
      ahb_single(MEM_COEF + 16'(4 * bin_index[n]), 0, 0, 3'd2, read_value, resp, read_waits);
      during[n] = read_value;
      during_waits[n] = read_waits;
      if (resp !== 1'b0)
        error("bank read got ERROR");
    end
    mem_wait_exact = 1;
    lanes_drain(4000);

    // Judge each read against the word before and after its write-back
    hits = '{0, 0, 0, 0};
    for (int n = 0; n < 4 * SWEEP_STEPS; n++) begin
      int bank;
      bank = 2 * bin_index[n][0] + bin_index[n][1];
      ahb_read(MEM_COEF + 16'(4 * bin_index[n]), read_value);
      if (during_waits[n] == 4) begin
        hits[bank]++;
        if (during[n] !== read_value)
          error($sformatf("bank %0d word %0d read with the extra wait state gave %h, not the new %h", bank,
                          bin_index[n], during[n], read_value));
      end else if (during_waits[n] != 3) begin
        error($sformatf("bank %0d read took %0d wait states", bank, during_waits[n]));
      end
      if (during[n] !== earlier[n] && during[n] !== read_value)
        error($sformatf("bank %0d word %0d read during its write-back gave %h, neither %h nor %h", bank,
                        bin_index[n], during[n], earlier[n], read_value));
    end
    for (int bank = 0; bank < 4; bank++)
      sweep_result($sformatf("coefficient bank %0d", bank), hits[bank], SWEEP_HITS);
  endtask

  // Sweep a read of a slot's start word over the loader's write of it
  task automatic map_compare();
    int          hits;
    int          poll_hits;
    logic [31:0] old_value;
    logic [31:0] new_value;
    begin_stage("AHB reads against map RAM writes");
    hits = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      real first;

      // rst_core_n frees every slot, so the map goes to slot 0
      pulse_reset(0, reset_minimum(0) + 0.1);
      wait_core(20);
      ahb_read(MEM_MAP + 16'h4, old_value);
      fb_count = 1;
      burst_set(0, 0, 7, 140, 4, 1, 0);
      build_map(1, 1, start_for(ts_count + 100000 + 37 * step));
      @(posedge clk_fab);
      first = $realtime + DRIVE;
      fork
        poll_word(MEM_MAP + 16'h4, first, first + 80.0 * core_period);
        begin
          wait_core(4 + step);
          push_map();
        end
      join
      wait_core(40);
      ahb_read(MEM_MAP + 16'h4, new_value);
      if (new_value !== map_words[1])
        error($sformatf("map slot 0 start word reads %h, expected %h", new_value, map_words[1]));
      poll_judge("map slot 0 start word", old_value, new_value, poll_hits);
      hits += poll_hits;
    end
    sweep_result("map RAM", hits, SWEEP_HITS);

    // Drop the waiting map
    pulse_reset(0, reset_minimum(0) + 0.1);
    wait_core(20);
  endtask

  // Sweep reads of report word 1 and of a modem entry over the writes after each frame's end
  task automatic report_compare();
    int unsigned base;
    int          hits [3];
    string       names [3];
    begin_stage("AHB reads against report and modem-table writes");
    names = '{"report half 0", "report half 1", "modem table"};
    hits = '{0, 0, 0};
    base = ts_count + 30;

    // Frame t + 1 ends at frame t + 2's symbol, and its report goes to half t % 2
    for (int t = -1; t < 3 * SWEEP_STEPS; t++) begin
      int unsigned count;
      int          target;
      int          step;
      int          poll_hits;
      logic [15:0] addr;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      target = t >= 2 * SWEEP_STEPS ? 2 : t % 2;
      step = t >= 2 * SWEEP_STEPS ? t - 2 * SWEEP_STEPS : t / 2;
      addr = target == 2 ? MEM_MODEM + 16'(8 * 150) : target == 1 ? MEM_REPORT1 + 16'h4 : MEM_REPORT0 + 16'h4;
      if (t >= 0)
        ahb_read(addr, old_value);
      count = base + 150 * (t + 1);
      bins_clear();
      bins_range(0, 15);
      fb_count = 1;
      burst_set(0, 0, 1, 150, 4, 1, 0);
      build_map(1, 1, start_for(count));
      push_map();
      expect_bins(1, 0, 0);
      bins_played = 0;
      fork
        symbol_at(count);
      join_none
      wait_bins_played(1);
      if (t < 0) begin
        while (playing)
          @(posedge clk_smp);
        continue;
      end

      // Poll from a step after the symbol's first bin until the writes are done
      // Hardware owns the half until it is ready, so only the wait states of its reads are judged.
      @(posedge clk_fab);
      mem_wait_exact = 0;
      poll_word(addr, $realtime + DRIVE + real'(step) * core_period, bin_time[0] + 700.0 * core_period);
      mem_wait_exact = 1;
      ahb_read(addr, new_value);
      if (target == 2) begin
        poll_judge(names[target], old_value, new_value, poll_hits);
      end else begin
        poll_owned(names[target], poll_hits);
        report_fields(new_value, 150, names[target]);
      end
      hits[target] += poll_hits;

      // Hand the half back for the frame after next
      ahb_read(REG_REPORT_STATUS, value);
      if (value[1:0] != 2'(1 << (t % 2)))
        error($sformatf("REPORT_STATUS %h after frame %0d, expected half %0d ready", value, t + 1, t % 2));
      reg_write(REG_REPORT_STATUS, 32'(1 << (t % 2)));
      while (playing)
        @(posedge clk_smp);
    end
    lanes_drain(2000);
    sweep_result(names[0], hits[0], 0);
    sweep_result(names[1], hits[1], 0);
    sweep_result(names[2], hits[2], SWEEP_HITS);
  endtask

  // Sweep a read over the write-back that rst_core_n lets through last
  // A preamble bin's write-back is latched nine clk_core edges after its word is taken, and the
  // reset falls so that this is edge 4, where the SRAM controls take their reset values. The
  // collision compare works on copies of the port-0 writes, which must still hold that write.
  // The read moves in 8 steps of one clk_core cycle, so exactly two reads meet the write.
  task automatic bank_reset_compare();
    int hits;
    begin_stage("AHB reads against the last write-back before rst_core_n");
    hits = 0;
    for (int step = 0; step < 8; step++) begin
      int          k;
      int unsigned count;
      int          waits;
      logic        resp;
      logic [31:0] old_value;
      logic [31:0] weight;
      logic [31:0] value;
      logic [31:0] final_value;
      real         taken;
      real         written;
      k = 4 * (200 + 3 * step) + step % 4;
      ahb_read(MEM_COEF + 16'(4 * k), old_value);

      // One preamble bin behind an unassigned bin that starts the symbol
      count = ts_count + 12;
      bins_clear();
      bin_add(0, 0);
      bin_add(k, 0);
      weight = preamble_weight(k, bin_i[1], bin_q[1]);
      fb_count = 1;
      burst_set(0, k / 8, k / 8, 188, 6, 1, 0);
      build_map(1, 1, start_for(count));
      push_map();
      expect_bins(1, 0, 1);
      fork
        symbol_at(count);
      join_none
      taken = 0.0;
      while (taken == 0.0) begin
        @(posedge clk_core);
        if (dm_valid[k % 2] === 1'b1 && dm_ready[k % 2] === 1'b1 && dm_data[48 * (k % 2) + 5 +: 11] === 11'(k))
          taken = $realtime;
      end

      // Reset so that the write-back falls at edge 4, and read across it
      written = taken + 9.0 * core_period;
      fork
        begin
          wait_until(written - 3.5 * core_period);
          drive_reset(0, 0);
          map_flush();
          wait_until(rst_core_fall + reset_minimum(0) + 0.1);
          drive_reset(0, 1);
        end
        begin
          wait_until(written - (8.5 - real'(step)) * core_period);
          ahb_single(MEM_COEF + 16'(4 * k), 0, 0, 3'd2, value, resp, waits);
        end
      join
      if (core_edge_before_fall + 4.0 * core_period - written > 0.01 ||
          written - core_edge_before_fall - 4.0 * core_period > 0.01)
        error("the write-back is not at the fourth clk_core edge after rst_core_n");
      wait_core(20);
      drop_lossy();
      timestamp_settle("after rst_core_n");
      ahb_read(MEM_COEF + 16'(4 * k), final_value);
      if (final_value !== weight)
        error($sformatf("bank word %0d holds %h after its write-back at edge 4 of rst_core_n, not %h", k,
                        final_value, weight));
      if (resp !== 1'b0)
        error("bank read got ERROR");
      if (waits == 4) begin
        hits++;
        if (value !== weight)
          error($sformatf("bank word %0d read with the extra wait state gave %h, not the new %h", k, value, weight));
      end else if (waits != 3) begin
        error($sformatf("bank word %0d read took %0d wait states", k, waits));
      end else if (value !== old_value && value !== weight) begin
        error($sformatf("bank word %0d read as %h, neither %h nor %h", k, value, old_value, weight));
      end
    end
    sweep_result("write-back at edge 4 of rst_core_n", hits, SWEEP_HITS);
  endtask

  task automatic test_compare();
    watchdog_us = 3000.0;
    bench_setup();
    bank_compare();
    map_compare();
    report_compare();
    bank_reset_compare();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Back-pressure and FIFO overflow
  // ---------------------------------------------------------------------------------------------

  // Send a 1000-bin preamble symbol and hold dm_ready low for a while after a given bin
  task automatic stalled_symbol(input int unsigned count, input int after_bin, input logic [1:0] stalled,
                                input int cycles, input bit lossy, output real stall_start);
    bins_clear();
    bins_range(0, 999);
    fb_count = 1;
    burst_set(0, 0, 124, 130, 5, 1, 0);
    build_map(1, 1, start_for(count));
    push_map();
    expect_bins(1, 0, lossy);
    bins_played = 0;
    fork
      symbol_at(count);
    join_none
    wait_bins_played(after_bin);
    @(posedge clk_core);
    stall_start = $realtime;
    ready_mode = 2;
    ready_manual = ~stalled;
    wait_core(cycles);
    ready_manual = 2'b11;
    ready_mode = 0;
    while (playing)
      @(posedge clk_smp);
  endtask

  task automatic test_overflow();
    int unsigned base;
    real  stall_start;
    int   words_before;
    int   words_after;
    int   kept;
    logic [31:0] value;
    watchdog_us = 1500.0;
    bench_setup();
    base = ts_count + 20;

    // Twenty cycles with both lanes stalled lose nothing
    begin_stage("dm_ready low for 20 cycles");
    stalled_symbol(base, 200, 2'b11, 20, 0, stall_start);
    lanes_drain(4000);

    // Twenty cycles with lane 1 alone stalled
    begin_stage("lane 1 stalled for 20 cycles");
    stalled_symbol(base + 200, 300, 2'b10, 20, 0, stall_start);
    lanes_drain(4000);
    expect_reg(REG_OVERFLOW_COUNT, 32'hFFFF, 0, "OVERFLOW_COUNT after tolerated stalls");

    // Hold dm_ready low until the FIFO overflows
    begin_stage("overflow");
    words_before = lane_words[0] + lane_words[1];
    stalled_symbol(base + 400, 200, 2'b11, 300, 1, stall_start);
    lanes_drain(4000);
    words_after = lane_words[0] + lane_words[1];
    kept = 0;
    for (int n = 0; n < bin_count; n++)
      if (bin_time[n] <= stall_start + 20.0 * core_period)
        kept++;
    progress($sformatf("overflowed symbol: %0d of 1000 words, %0d bins had arrived by 20 stalled cycles",
                       words_after - words_before, kept));
    if (words_after - words_before >= 1000)
      error("the FIFO never overflowed");
    if (words_after - words_before < kept - 1)
      error($sformatf("only %0d words before the overflow; 20 stalled cycles must lose nothing (%0d bins)",
                      words_after - words_before, kept));
    expect_reg(REG_OVERFLOW_COUNT, 32'hFFFF, 0, "OVERFLOW_COUNT before the next symbol");
    expect_reg(REG_STATUS, 32'h4, 32'h0, "STATUS.FIFO_OVERFLOW before the next symbol");

    // The next symbol is whole and carries the count
    begin_stage("after overflow");
    bins_clear();
    bins_range(0, 511);
    fb_count = 1;
    burst_set(0, 0, 63, 131, 5, 1, 0);
    build_map(1, 1, start_for(base + 600));
    push_map();
    expect_bins(1, 0, 0);
    symbol_at(base + 600);
    lanes_drain(4000);
    expect_reg(REG_OVERFLOW_COUNT, 32'hFFFF, 1, "OVERFLOW_COUNT after the next symbol");
    expect_reg(REG_STATUS, 32'h4, 32'h4, "STATUS.FIFO_OVERFLOW");
    reg_write(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, 32'h4, 32'h4, "STATUS.FIFO_OVERFLOW after writing 0");
    reg_write(REG_STATUS, 32'h4);
    expect_reg(REG_STATUS, 32'h4, 32'h0, "STATUS.FIFO_OVERFLOW after writing 1");
    reg_write(REG_OVERFLOW_COUNT, 32'h0);
    expect_reg(REG_OVERFLOW_COUNT, 32'hFFFF, 0, "OVERFLOW_COUNT after a write");

    // A second overflow, then a symbol with no map that ends it
    begin_stage("second overflow");
    stalled_symbol(base + 800, 50, 2'b11, 400, 1, stall_start);
    lanes_drain(4000);
    bins_clear();
    bins_range(0, 99);
    symbol_at(base + 1000);
    wait_core(300);
    expect_reg(REG_OVERFLOW_COUNT, 32'hFFFF, 1, "OVERFLOW_COUNT after the second overflow");
    expect_reg(REG_DROP_COUNT, 32'hFFFF, 100, "DROP_COUNT for the symbol with no map");
    expect_reg(REG_STATUS, 32'h7, 32'h4, "STATUS sticky bits at the end");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Each reset alone in traffic
  // ---------------------------------------------------------------------------------------------

  bit sequencer_done;

  // The configuration the reset runs work with
  task automatic bench_config();
    config_write(REG_CONTROL, 32'h0203);
    config_write(REG_INGRESS_LATENCY, 5);
    config_write(REG_SYMBOL_HALF, 16);
    config_write(REG_PREAMBLE_MASK, 32'h123);
    config_write(REG_PILOT_AMPLITUDE, 32'h4000);
    config_write(REG_IRQ_ENABLE, 3);
  endtask

  task automatic wait_play(input int serial, input int count);
    while (play_serial < serial || (play_serial == serial && bins_played < count))
      @(posedge clk_smp);
    #0.001;
  endtask

  logic [15:0] status_addr [6];
  logic [31:0] status_saved [6];

  task automatic status_snapshot();
    status_addr = '{REG_STATUS, REG_IRQ_STATUS, REG_REPORT_STATUS, REG_DROP_COUNT, REG_OVERFLOW_COUNT,
                    REG_REPORT_LOST};
    for (int n = 0; n < 6; n++) begin
      logic [31:0] value;
      ahb_read(status_addr[n], value);
      status_saved[n] = value;
    end
  endtask

  // Compare status and counts with the snapshot
  task automatic status_compare(input string when);
    logic [31:0] value;
    for (int n = 0; n < 6; n++) begin
      ahb_read(status_addr[n], value);
      if (n == 0)
        value = (value & 32'h020F) | (status_saved[0] & ~32'h020F);
      if (value !== status_saved[n])
        error($sformatf("register %h reads %h %s, was %h", status_addr[n], value, when, status_saved[n]));
    end
  endtask

  // Wait for TIMESTAMP_VALID and compare TIMESTAMP with the bench count
  task automatic timestamp_settle(input string when);
    logic [31:0] status;
    int tries;
    tries = 0;
    status = 0;
    while (!status[10] && tries < 100) begin
      ahb_read(REG_STATUS, status);
      tries++;
    end
    if (!status[10])
      error($sformatf("STATUS.TIMESTAMP_VALID low %s", when));
    else
      timestamp_check(when);
  endtask

  task automatic reset_core_in_traffic();
    int unsigned base;
    logic [31:0] value;
    begin_stage("rst_core_n in traffic");
    base = ts_count + 20;
    sequencer_done = 0;
    fork
      begin
        bins_clear();
        bins_range(0, 399);
        simple_frame(base, 0, 49, 1, 0, 140, 0);
        bins_clear();
        bins_range(0, 399);
        simple_frame(base + 60, 0, 49, 1, 0, 141, 1);
        bins_clear();
        bins_range(0, 399);
        symbol_at(base + 120);
        sequencer_done = 1;
      end
    join_none
    wait_play(play_serial + 2, 151);
    #(real'(random32() % 12000) / 1000.0);

    // Stop the stream at the reset, and offer the next map once the loader is in reset, so that
    // it is refused there and taken in the first cycle after the reset
    drive_reset(0, 0);
    map_flush();
    wait (core_ports_reset);
    fb_count = 1;
    burst_set(0, 0, 31, 142, 6, 1, 0);
    build_map(1, 1, start_for(base + 180));
    push_map();
    wait_until(rst_core_fall + reset_minimum(0) + 0.1);
    drive_reset(0, 1);
    wait_core(12);

    // Check status and counts cleared, configuration and timestamp kept
    expect_reg(REG_STATUS, 32'h030F, 0, "STATUS after rst_core_n");
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 0, "IRQ_STATUS after rst_core_n");
    expect_reg(REG_REPORT_STATUS, 32'hFFFFFFFF, 0, "REPORT_STATUS after rst_core_n");
    expect_reg(REG_DROP_COUNT, 32'hFFFFFFFF, 0, "DROP_COUNT after rst_core_n");
    expect_reg(REG_OVERFLOW_COUNT, 32'hFFFFFFFF, 0, "OVERFLOW_COUNT after rst_core_n");
    expect_reg(REG_REPORT_LOST, 32'hFFFFFFFF, 0, "REPORT_LOST_COUNT after rst_core_n");
    config_check("after rst_core_n");
    timestamp_settle("after rst_core_n");
    while (!sequencer_done)
      @(posedge clk_core);

    // The next map works, and the symbol without one was counted
    bins_clear();
    bins_range(0, 255);
    fb_count = 1;
    burst_set(0, 0, 31, 142, 6, 1, 0);
    expect_bins(1, 0, 0);
    symbol_at(base + 180);
    lanes_drain(4000);
    expect_reg(REG_DROP_COUNT, 32'hFFFF, 400, "DROP_COUNT for the symbol after rst_core_n");
  endtask

  // rst_core_n while both lanes offer a word that the demapper does not take
  // dm_valid holds with its word at the first two clk_core edges after the fall and falls at the
  // third, without a transfer, because the lanes are in reset from there.
  task automatic reset_core_words_waiting();
    logic [1:0] seen [3];
    begin_stage("rst_core_n with words waiting");
    ready_mode = 2;
    ready_manual = 2'b00;
    bins_clear();
    bins_range(0, 15);
    simple_frame(ts_count + 12, 0, 1, 1, 0, 143, 1);
    while (dm_valid !== 2'b11)
      @(posedge clk_core);
    wait_core(3);
    drive_reset(0, 0);
    map_flush();
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      seen[edge_index] = dm_valid;
    end
    progress($sformatf("dm_valid launched at clk_core edges 1 to 3 after rst_core_n: %b %b %b", seen[0], seen[1],
                       seen[2]));
    if (seen[0] !== 2'b11 || seen[1] !== 2'b11 || seen[2] !== 2'b00)
      error($sformatf("dm_valid %b %b %b at edges 1 to 3 after rst_core_n with dm_ready low, expected 11 11 00",
                      seen[0], seen[1], seen[2]));
    wait_until(rst_core_fall + reset_minimum(0) + 0.1);
    drive_reset(0, 1);
    ready_mode = 0;
    wait_core(40);
    if (dm_valid !== 2'b00)
      error("a lane offers a word from before rst_core_n");
    timestamp_settle("after rst_core_n");
    lanes_drain(2000);
    check_frame(ts_count + 12, 144);
  endtask

  logic [15:0] kept_addr [$];
  logic [31:0] kept_value [$];

  task automatic reset_core_quiet();
    logic [31:0] value;
    logic [15:0] where;
    begin_stage("rst_core_n keeps the memories");
    for (int w = 0; w < 256; w++)
      kept_addr.push_back(MEM_MAP + 16'(4 * w));
    for (int w = 0; w < 8; w++) begin
      kept_addr.push_back(MEM_REPORT0 + 16'(4 * w));
      kept_addr.push_back(MEM_REPORT1 + 16'(4 * w));
    end
    for (int w = 0; w < 16; w++)
      kept_addr.push_back(MEM_MODEM + 16'(8 * 140) + 16'(4 * w));
    for (int w = 0; w < 32; w++)
      kept_addr.push_back(MEM_COEF + 16'(4 * (w * 7)));
    foreach (kept_addr[n]) begin
      where = kept_addr[n];
      if (where >= MEM_MODEM && where < MEM_MAP && where[2])
        ahb_read(where - 4, value);
      ahb_read(where, value);
      kept_value.push_back(value);
    end
    pulse_reset(0, reset_minimum(0) + 0.1);
    wait_core(12);
    foreach (kept_addr[n]) begin
      where = kept_addr[n];
      if (where >= MEM_MODEM && where < MEM_MAP && where[2])
        ahb_read(where - 4, value);
      ahb_read(where, value);
      if (value !== kept_value[n])
        error($sformatf("memory word %h changed to %h through rst_core_n (was %h)", where, value, kept_value[n]));
    end
    progress($sformatf("%0d memory words kept through rst_core_n", kept_addr.size()));
  endtask

  task automatic reset_smp_in_traffic();
    int unsigned base;
    logic [31:0] drops;
    logic [31:0] value;
    real  first_cut;
    begin_stage("rst_smp_n in traffic");
    ahb_read(REG_DROP_COUNT, drops);
    base = ts_count + 20;
    sequencer_done = 0;
    fork
      begin
        bins_clear();
        bins_range(0, 399);
        simple_frame(base, 0, 49, 1, 0, 150, 0);

        // The second half of this list starts a symbol in the first cycle after the reset
        bins_clear();
        bins_range(0, 199);
        bins_range(0, 199);
        fb_count = 1;
        burst_set(0, 0, 24, 152, 6, 1, 0);
        build_map(1, 1, start_for(base + 60));
        push_map();
        burst_set(0, 0, 24, 151, 6, 1, 0);
        build_map(1, 1, start_for(base + 80));
        push_map();
        bin_count = 200;
        expect_bins(1, 0, 1);
        bin_count = 400;
        symbol_at(base + 60);

        // The next symbol is whole, and the map of the dropped one is late there
        bins_clear();
        bins_range(0, 255);
        burst_set(0, 0, 31, 153, 6, 1, 0);
        build_map(1, 1, start_for(base + 140));
        push_map();
        expect_bins(1, 0, 0);
        symbol_at(base + 140);
        sequencer_done = 1;
      end
    join_none
    wait_play(play_serial + 2, 151);
    first_cut = bin_time[150] + 50.0 * smp_period;
    #(1.0 + real'(random32() % 5000) / 1000.0);
    drive_reset(1, 0);
    wait_until(first_cut - 1.0);
    drive_reset(1, 1);
    while (!sequencer_done)
      @(posedge clk_core);
    lanes_drain(4000);
    expect_reg(REG_DROP_COUNT, 32'hFFFF, drops, "DROP_COUNT after rst_smp_n");
    expect_reg(REG_STATUS, 32'h2, 32'h2, "STATUS.MAP_LATE for the map of the dropped symbol");
    reg_write(REG_STATUS, 32'h2);
    config_check("after rst_smp_n");
  endtask

  task automatic reset_fab_in_traffic();
    int unsigned base;
    logic [31:0] value;
    logic resp;
    int   waits;
    real  asserted;
    begin_stage("rst_fab_n in traffic");

    // Freeze the banks with a probe
    base = ts_count + 20;
    bins_clear();
    bins_range(0, 47);
    simple_frame(base, 0, 3, 1, 1, 170, 0);
    value = 0;
    for (int tries = 0; tries < 200 && !value[0]; tries++)
      ahb_read(REG_IRQ_STATUS, value);
    if (!value[0])
      error("the probe did not freeze the banks");

    // Traffic on the lanes while the AHB slave is reset in the middle of a read
    sequencer_done = 0;
    fork
      begin
        bins_clear();
        bins_range(0, 999);
        simple_frame(base + 60, 0, 124, 1, 0, 171, 0);
        bins_clear();
        bins_range(0, 399);
        simple_frame(base + 200, 0, 49, 1, 0, 172, 0);
        sequencer_done = 1;
      end
    join_none
    wait_play(play_serial + 1, 780);
    status_snapshot();
    @(posedge clk_fab);
    asserted = $realtime + 5.0 * core_period + 1.0;
    fork
      begin
        wait_until(asserted);
        drive_reset(2, 0);
      end
    join_none
    ahb_single(MEM_COEF + 16'h100, 0, 0, 3'd2, value, resp, waits);

    // Release, and read in the first cycle after the release
    wait_until(asserted + reset_minimum(2) + 0.1);
    @(posedge clk_fab);
    fork
      begin
        #(2.0 * core_period + 5.0);
        drive_reset(2, 1);
      end
    join_none
    ahb_single(REG_ID, 0, 0, 3'd2, value, resp, waits);
    if (resp !== 1'b0 || value !== 32'h0)
      error($sformatf("read in the first cycle after rst_fab_n gave %h, response %b", value, resp));
    wait_fab(3);

    // Check reset values of configuration, and status, counts and the freeze kept
    config_defaults();
    config_check("after rst_fab_n");
    if (ahb_irq !== 1'b0)
      error("ahb_irq high after rst_fab_n cleared IRQ_ENABLE");
    expect_reg(REG_STATUS, 32'h200, 32'h200, "STATUS.FROZEN after rst_fab_n");
    status_compare("after rst_fab_n");
    bench_config();
    wait_fab(4);
    if (ahb_irq !== 1'b1)
      error("ahb_irq low with the freeze kept and IRQ_ENABLE written again");
    reg_write(REG_IRQ_STATUS, 32'h1);
    expect_reg(REG_STATUS, 32'h200, 32'h0, "STATUS.FROZEN after clearing");
    while (!sequencer_done)
      @(posedge clk_core);
    lanes_drain(4000);
  endtask

  task automatic reset_ts_in_traffic();
    int unsigned base;
    int unsigned held_count;
    real  asserted;
    logic [31:0] drops;
    logic [31:0] first_stamp;
    logic [31:0] second_stamp;
    logic [31:0] value;
    begin_stage("rst_ts_n in traffic");
    pulse_ts_sync();
    timestamp_lock();
    ahb_read(REG_DROP_COUNT, drops);
    base = ts_count + 20;
    sequencer_done = 0;
    fork
      begin
        // A frame of three symbols, and a map that waits behind it
        fb_count = 1;
        burst_set(0, 0, 49, 160, 6, 1, 0);
        build_map(1, 3, start_for(base));
        push_map();
        burst_set(0, 0, 31, 161, 6, 1, 0);
        build_map(1, 1, start_for(base + 180));
        push_map();
        burst_set(0, 0, 49, 160, 6, 1, 0);
        for (int symbol = 0; symbol < 3; symbol++) begin
          bins_clear();
          bins_range(0, 399);
          expect_bins(1, symbol, 0);
          symbol_at(base + 60 * symbol);
        end

        // No map may become current while the timestamp is invalid
        bins_clear();
        bins_range(0, 399);
        symbol_at(base + 180);
        sequencer_done = 1;
      end
    join_none
    wait_play(play_serial + 2, 151);

    // Reset the timestamp in the second symbol of the frame
    held_count = ts_count;
    asserted = $realtime;
    drive_reset(3, 0);
    wait_core(8);
    expect_reg(REG_STATUS, 32'h400, 32'h0, "STATUS.TIMESTAMP_VALID in rst_ts_n");
    ahb_read(REG_TIMESTAMP, first_stamp);
    wait_core(8);
    ahb_read(REG_TIMESTAMP, second_stamp);
    if (first_stamp !== second_stamp)
      error($sformatf("TIMESTAMP moved from %0d to %0d in rst_ts_n", first_stamp, second_stamp));
    if (int'(held_count - ts_offset - first_stamp) < -1 || int'(held_count - ts_offset - first_stamp) > 2)
      error($sformatf("TIMESTAMP held at %0d in rst_ts_n, expected about %0d", first_stamp,
                      held_count - ts_offset));
    wait_until(asserted + reset_minimum(3) + 0.1);
    @(posedge clk_ts);
    #(ts_period / 3.0);

    // Pulse ts_sync in the first cycle after the release, keeping the bench's own count
    ts_ignore_sync = 1;
    drive_reset(3, 1);
    ts_sync = 1;
    @(posedge clk_ts);
    #(DRIVE);
    ts_sync = 0;
    @(posedge clk_ts);
    ts_ignore_sync = 0;
    while (!sequencer_done)
      @(posedge clk_core);
    wait_core(400);
    expect_reg(REG_DROP_COUNT, 32'hFFFF, drops + 400, "DROP_COUNT for the symbol with an invalid timestamp");

    // Restart the timestamp so that the waiting map becomes current at its start
    pulse_ts_sync();
    timestamp_lock();
    bins_clear();
    bins_range(0, 255);
    fb_count = 1;
    burst_set(0, 0, 31, 161, 6, 1, 0);
    expect_bins(1, 0, 0);
    symbol_at(base + 180);
    lanes_drain(4000);
    config_check("after rst_ts_n");
  endtask

  // rst_ts_n with no ts_sync after it
  // The count restarts from 0, which is not system time, so the flag must stay low until the next
  // ts_sync. A map just under 2**31 counts ahead of system time waits, but on the restarted count
  // it would wrap and be discarded as late.
  task automatic reset_ts_without_sync();
    logic [31:0] held;
    logic [31:0] stamp;
    begin_stage("rst_ts_n without ts_sync");
    while (ts_count < 400)
      wait_ts(1);
    fb_count = 1;
    burst_set(0, 0, 3, 162, 6, 1, 0);
    build_map(1, 1, start_for(ts_count) + 32'h7FFF_FF9C);
    push_map();
    wait_core(120);
    expect_reg(REG_STATUS, 32'h3C02, 32'h0C00, "STATUS with a map waiting before rst_ts_n");
    ahb_read(REG_TIMESTAMP, held);
    pulse_reset(3, reset_minimum(3) + 0.1);
    wait_ts(40);
    expect_reg(REG_STATUS, 32'h3C02, 32'h0800, "STATUS 40 clk_ts cycles after rst_ts_n without ts_sync");
    ahb_read(REG_TIMESTAMP, stamp);
    if (stamp - held > 8)
      error($sformatf("TIMESTAMP moved from %0d to %0d after rst_ts_n without ts_sync", held, stamp));

    // ts_sync makes the count valid again, and rst_core_n drops the map
    pulse_ts_sync();
    timestamp_lock();
    pulse_reset(0, reset_minimum(0) + 0.1);
    wait_core(20);
    reg_write(REG_STATUS, 32'hF);
    timestamp_settle("after rst_core_n");
    check_frame(ts_count + 12, 163);
  endtask

  // rst_core_n at eight phases of a clk_core cycle in a MAP stream
  // The loader takes the words of the first three edges after the fall and refuses every later
  // one, whatever the phase. A reset that reached the loader between edges would stop it early.
  task automatic reset_core_phases();
    for (int step = 0; step < 8; step++) begin
      int  sent;
      real asserted;
      begin_stage($sformatf("rst_core_n at phase %0d/8 in a MAP stream", step));
      fb_count = 1;
      burst_set(0, 0, 3, 183, 6, 1, 0);
      build_map(1, 1, start_for(ts_count + 400));
      sent = map_words_sent;
      push_map();
      while (map_words_sent < sent + 12)
        @(posedge clk_core);
      asserted = $realtime + real'(step) * core_period / 8.0 + 0.137;
      wait_until(asserted);
      sent = map_words_sent;
      drive_reset(0, 0);
      wait (core_ports_reset);
      sent = map_words_sent - sent;
      map_flush();
      if (sent != 3)
        error($sformatf("the MAP loader took %0d words after rst_core_n fell, not 3", sent));
      wait_until(rst_core_fall + reset_minimum(0) + 0.1);
      drive_reset(0, 1);
      wait_core(10);
      expect_reg(REG_STATUS, 32'h1, 32'h0, "STATUS.MAP_REJECTED after a map cut by rst_core_n");
      timestamp_settle("after rst_core_n");
    end
    check_frame(ts_count + 12, 184);
  endtask

  // rst_fab_n at eight phases of a clk_fab cycle in back-to-back ID reads
  // A read that completes by the third clk_fab edge after the fall returns the ID; every later one
  // completes with OKAY and returns 0.
  task automatic reset_fab_phases();
    for (int step = 0; step < 8; step++) begin
      real base;
      int  caught;
      begin_stage($sformatf("rst_fab_n at phase %0d/8 in AHB reads", step));
      @(posedge clk_fab);
      base = $realtime;
      for (int n = 0; n < 8; n++)
        xfer_set(n, REG_ID, 0, 0);
      fork
        begin
          wait_until(base + (5.0 + real'(step) / 4.0) * 2.0 * core_period + 0.137);
          drive_reset(2, 0);
        end
        ahb_run(8);
      join
      caught = 0;
      for (int n = 0; n < 8; n++) begin
        int edge_number;
        logic [31:0] expected;
        edge_number = int'((xfer_end[n] - fab_edge_before_fall) / (2.0 * core_period));
        if (xfer_end[n] < rst_fab_fall)
          edge_number = 0;
        expected = edge_number <= 3 ? ID_VALUE : 32'h0;
        if (edge_number > 3)
          caught++;
        if (xfer_resp[n] !== 1'b0 || xfer_rdata[n] !== expected)
          error($sformatf("read %0d completing at clk_fab edge %0d after rst_fab_n gave %h, response %b, not %h",
                          n, edge_number, xfer_rdata[n], xfer_resp[n], expected));
      end
      if (caught == 0)
        error("no read completed in rst_fab_n");
      wait_until(rst_fab_fall + reset_minimum(2) + 0.1);
      drive_reset(2, 1);
      wait_fab(4);
      bench_config();
    end
  endtask

  // rst_fab_n at eight phases of a clk_fab cycle in back-to-back halfword reads
  // Each takes the two-cycle ERROR response. A read whose address phase the slave samples by the
  // second clk_fab edge after the fall gets the whole ERROR response, even when its second cycle
  // falls at the third edge, where the slave enters reset. Every later one completes with OKAY.
  task automatic reset_fab_error_phases();
    int cut;
    cut = 0;
    for (int step = 0; step < 8; step++) begin
      real base;
      int  caught;
      begin_stage($sformatf("rst_fab_n at phase %0d/8 in ERROR responses", step));
      @(posedge clk_fab);
      base = $realtime;
      for (int n = 0; n < 8; n++) begin
        xfer_set(n, REG_ID, 0, 0);
        xfer_size[n] = 3'd1;
      end
      fork
        begin
          wait_until(base + (7.0 + real'(step) / 4.0) * 2.0 * core_period + 0.137);
          drive_reset(2, 0);
        end
        ahb_run(8);
      join
      caught = 0;
      for (int n = 0; n < 8; n++) begin
        int   edge_number;
        logic expected;
        edge_number = int'((xfer_time[n] - DRIVE - fab_edge_before_fall) / (2.0 * core_period));
        if (xfer_time[n] < rst_fab_fall)
          edge_number = 0;
        expected = edge_number <= 2;
        if (edge_number == 2)
          cut++;
        if (edge_number > 2)
          caught++;
        if (xfer_resp[n] !== expected || (!expected && xfer_rdata[n] !== 32'h0))
          error($sformatf("halfword read %0d sampled at clk_fab edge %0d after rst_fab_n gave %h, response %b",
                          n, edge_number, xfer_rdata[n], xfer_resp[n]));
      end
      if (caught == 0)
        error("no halfword read was sampled in rst_fab_n");
      wait_until(rst_fab_fall + reset_minimum(2) + 0.1);
      drive_reset(2, 1);
      wait_fab(4);
      bench_config();
    end
    progress($sformatf("%0d ERROR responses had their second cycle at the edge that resets the slave", cut));
    if (cut == 0)
      error("no ERROR response met the edge that resets the slave");
  endtask

  task automatic test_resets();
    watchdog_us = 3000.0;
    bench_setup();
    bench_config();
    config_write(REG_SYMBOL_HALF, 16);
    reset_core_in_traffic();
    reset_core_words_waiting();
    reset_core_quiet();
    reset_smp_in_traffic();
    reset_fab_in_traffic();
    reset_ts_in_traffic();
    reset_ts_without_sync();
    reset_core_phases();
    reset_fab_phases();
    reset_fab_error_phases();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets at their minimum length: crossings and random states
  // ---------------------------------------------------------------------------------------------

  // A short preamble symbol with its own map, checked exactly
  task automatic check_frame(input int unsigned count, input int modem);
    bins_clear();
    bins_range(0, 127);
    simple_frame(count, 0, 15, 1, 0, modem, 0);
    lanes_drain(3000);
  endtask

  // Reset clk_core or clk_smp at each half cycle around the write of the first FIFO entry
  task automatic fifo_crossing_sweep();
    for (int domain = 0; domain < 2; domain++)
      for (int step = 0; step < 14; step++) begin
        int unsigned count;
        real write_edge;
        string name;
        name = domain == 0 ? "rst_core_n" : "rst_smp_n";
        begin_stage($sformatf("%s across a FIFO entry, step %0d", name, step));
        count = ts_count + 12;
        bins_clear();
        bins_range(0, 31);
        fb_count = 1;
        burst_set(0, 0, 3, 180, 6, 1, 0);
        build_map(1, 1, start_for(count));
        push_map();
        expect_bins(1, 0, 1);
        fork
          symbol_at(count);
        join_none
        wait_play(play_serial + 1, 2);

        // The pair is written at the clk_smp edge after its odd bin
        write_edge = bin_time[1] + smp_period;
        wait_until(write_edge - core_period + real'(step) * core_period / 2.0 + 0.137);
        drive_reset(domain, 0);
        if (domain == 0)
          map_flush();
        #(reset_minimum(domain) + 0.1);
        drive_reset(domain, 1);
        while (playing)
          @(posedge clk_smp);
        wait_core(40);
        if (domain == 0)
          expect_reg(REG_DROP_COUNT, 32'hFFFF, 0, "DROP_COUNT after rst_core_n");
        check_frame(count + 30, 181);
        expect_reg(REG_STATUS, 32'h5, 32'h0, "STATUS sticky bits");
        reg_write(REG_STATUS, 32'hF);
      end
  endtask

  // rst_core_n at its minimum length with the FIFO empty and both pointers at 5
  // The read side leaves reset with its pointer at 0. Had it sampled the write pointer before the
  // write side's flush arrived, it would deliver five old pairs and then run through stale rows
  // until the pointers met. Each step moves the reset by a tenth of a clk_smp cycle, and its
  // frame of 69 pairs after the flush brings both pointers back to 5.
  task automatic fifo_flush_sweep();
    begin_stage("FIFO pointers to 5");
    pulse_reset(0, reset_minimum(0) + 0.1);
    map_flush();
    wait_core(20);
    timestamp_settle("after rst_core_n");
    bins_clear();
    bins_range(0, 9);
    simple_frame(ts_count + 12, 0, 1, 1, 0, 186, 0);
    lanes_drain(2000);
    for (int step = 0; step < 10; step++) begin
      begin_stage($sformatf("rst_core_n with the FIFO pointers at 5, step %0d", step));
      @(posedge clk_smp);
      #(real'(step) * smp_period / 10.0 + 0.137);
      drive_reset(0, 0);
      map_flush();
      wait_until(rst_core_fall + reset_minimum(0) + 0.1);
      drive_reset(0, 1);
      wait_core(60);
      expect_reg(REG_DROP_COUNT, 32'hFFFF, 0, "DROP_COUNT after rst_core_n with an empty FIFO");
      timestamp_settle("after rst_core_n");
      bins_clear();
      bins_range(0, 137);
      simple_frame(ts_count + 12, 0, 17, 1, 0, 187, 0);
      lanes_drain(3000);
    end
  endtask

  // Reset clk_ts or clk_core at each half cycle around a timestamp change
  task automatic timestamp_crossing_sweep();
    for (int pass = 0; pass < 2; pass++)
      for (int step = 0; step < 14; step++) begin
        int  domain;
        real ts_edge;
        real asserted;
        int unsigned held_count;
        int  held_offset;
        logic [31:0] stamp;
        string name;
        domain = pass == 0 ? 3 : 0;
        name = domain == 3 ? "rst_ts_n" : "rst_core_n";
        begin_stage($sformatf("%s across a timestamp change, step %0d", name, step));
        @(posedge clk_ts);
        ts_edge = $realtime + ts_period;
        wait_until(ts_edge - core_period + real'(step) * core_period / 2.0 + 0.137);
        held_count = ts_count;
        asserted = $realtime;
        drive_reset(domain, 0);
        if (domain == 0)
          map_flush();
        if (domain == 3) begin
          wait_core(6);
          expect_reg(REG_STATUS, 32'h400, 32'h0, "STATUS.TIMESTAMP_VALID in rst_ts_n");
          ahb_read(REG_TIMESTAMP, stamp);
          if (int'(held_count - ts_offset - stamp) < -2 || int'(held_count - ts_offset - stamp) > 2)
            error($sformatf("TIMESTAMP %0d in rst_ts_n, expected about %0d", stamp, held_count - ts_offset));
        end
        wait_until(asserted + reset_minimum(domain) + 0.1);
        drive_reset(domain, 1);
        if (domain == 3) begin
          held_offset = ts_offset;
          wait_ts(2);
          pulse_ts_sync();
          timestamp_lock();
          if (ts_offset < held_offset - 1 || ts_offset > held_offset + 1)
            error($sformatf("TIMESTAMP lag changed from %0d to %0d", held_offset, ts_offset));
        end else begin
          wait_core(10);
          timestamp_settle("after rst_core_n");
        end
        if (step % 7 == 6)
          check_frame(ts_count + 12, 182);
      end
  endtask

  // Fill DROP_COUNT with a symbol that no map covers
  task automatic drops_fill(output logic [31:0] count);
    bins_clear();
    bins_range(0, 15);
    symbol_at(ts_count + 12);
    wait_core(80);
    ahb_read(REG_DROP_COUNT, count);
    if (count == 0)
      error("DROP_COUNT still 0 after a symbol without a map");
  endtask

  // rst_fab_n across a write posted to clk_core, and rst_core_n across a read of a clk_core
  // register, at every quarter clk_fab cycle
  // A write takes effect if it completes by the second clk_fab edge after rst_fab_n falls. A
  // register read that samples its value at or after the fourth clk_core edge after rst_core_n
  // falls returns the reset value, an earlier one the old value.
  task automatic fab_core_crossing_sweep();
    int          outcomes [2];
    logic [31:0] held;
    logic [31:0] cleared;
    outcomes = '{0, 0};
    for (int step = 0; step < 12; step++) begin
      real base;
      int  edge_number;
      begin_stage($sformatf("rst_fab_n across a posted DROP_COUNT clear, step %0d", step));
      drops_fill(held);
      @(posedge clk_fab);
      base = $realtime;
      xfer_set(0, REG_DROP_COUNT, 1, 0);
      fork
        begin
          wait_until(base + (1.5 + real'(step) / 4.0) * 2.0 * core_period + 0.137);
          drive_reset(2, 0);
        end
        begin
          wait_until(base + 4.0 * core_period + 0.5);
          ahb_run(1);
        end
      join
      edge_number = int'((xfer_end[0] - fab_edge_before_fall) / (2.0 * core_period));
      wait_until(rst_fab_fall + reset_minimum(2) + 0.1);
      drive_reset(2, 1);
      wait_fab(4);
      bench_config();
      ahb_read(REG_DROP_COUNT, cleared);
      outcomes[edge_number <= 2]++;
      if (xfer_resp[0] !== 1'b0)
        error("the DROP_COUNT write got ERROR");
      if (cleared !== (edge_number <= 2 ? 32'h0 : held))
        error($sformatf("DROP_COUNT %h after a clear that completed at clk_fab edge %0d of rst_fab_n (was %h)",
                        cleared, edge_number, held));
    end
    if (outcomes[0] == 0 || outcomes[1] == 0)
      error($sformatf("the write sweep saw %0d lost and %0d kept clears", outcomes[0], outcomes[1]));

    outcomes = '{0, 0};
    for (int step = 0; step < 12; step++) begin
      real base;
      real sampled;
      int  edges_before;
      begin_stage($sformatf("rst_core_n across a DROP_COUNT read, step %0d", step));
      drops_fill(held);
      @(posedge clk_fab);
      base = $realtime;
      xfer_set(0, REG_DROP_COUNT, 0, 0);
      fork
        begin
          wait_until(base + real'(4 + step) * core_period / 2.0 + 0.137);
          drive_reset(0, 0);
          map_flush();
        end
        begin
          wait_until(base + 4.0 * core_period + 0.5);
          ahb_run(1);
        end
      join
      sampled = xfer_end[0] - 2.0 * core_period;
      edges_before = int'((sampled - core_edge_before_fall) / core_period) - 1;
      outcomes[edges_before >= 4]++;
      if (xfer_resp[0] !== 1'b0 || xfer_rdata[0] !== (edges_before >= 4 ? 32'h0 : held))
        error($sformatf("DROP_COUNT read %h with %0d clk_core edges of rst_core_n before its sample (was %h)",
                        xfer_rdata[0], edges_before, held));
      wait_until(rst_core_fall + reset_minimum(0) + 0.1);
      drive_reset(0, 1);
      wait_core(10);
      timestamp_settle("after rst_core_n");
    end
    if (outcomes[0] == 0 || outcomes[1] == 0)
      error($sformatf("the read sweep saw %0d old and %0d reset values", outcomes[0], outcomes[1]));
  endtask

  // The weight that a P = 1 preamble bin writes, as a bank word
  function automatic logic [31:0] preamble_weight(input int k, input logic [15:0] yi, input logic [15:0] yq);
    longint hi;
    longint hq;
    longint power;
    longint normal;
    longint inverse;
    longint weight [2];
    int     shift;
    hi = longint'($signed(yi));
    hq = longint'($signed(yq));
    if (^(11'(k) & cfg_preamble_mask[10:0])) begin
      hi = -hi;
      hq = -hq;
    end
    hi = hi > 32767 ? 32767 : hi;
    hq = hq > 32767 ? 32767 : hq;
    power = hi * hi + hq * hq;
    if (power == 0)
      return 32'h0;
    shift = 0;
    while (((power << shift) & 64'h80000000) == 0)
      shift++;
    normal = ((power << shift) & 64'hFFFFFFFF) >> 22;
    inverse = (64'd1 << 19) / normal;
    weight[0] = hi * inverse;
    weight[1] = -hq * inverse;
    for (int n = 0; n < 2; n++) begin
      if (shift >= 14)
        weight[n] = weight[n] <<< (shift - 14);
      else
        weight[n] = (weight[n] + (64'sd1 <<< (13 - shift))) >>> (14 - shift);
      weight[n] = weight[n] > 32767 ? 32767 : weight[n] < -32768 ? -32768 : weight[n];
    end
    return {16'(weight[0]), 16'(weight[1])};
  endfunction

  // rst_core_n at every half clk_core cycle across the write-back of one preamble bin
  // The bin's own bank word holds its old value or its new weight. Every word whose address
  // clears some of the written address bits, where a half-cleared address would write, and the
  // same address in the other three banks, keep their values.
  task automatic bank_write_sweep();
    int outcomes [2];
    outcomes = '{0, 0};
    for (int step = 0; step < 24; step++) begin
      int          k;
      int          address;
      int unsigned count;
      logic [15:0] places [$];
      logic [31:0] saved [$];
      logic [31:0] weight;
      logic [31:0] value;
      real         taken;
      begin_stage($sformatf("rst_core_n across a bank write-back, step %0d", step));
      address = (9'h111 << (step % 3)) & 9'h1FF;
      address = address | (9'h100 >> (step % 5));
      k = 4 * address + step % 4;
      places.delete();
      saved.delete();
      for (int sub = 0; sub < 512; sub++)
        if ((sub & ~address) == 0)
          places.push_back(MEM_COEF + 16'(4 * (4 * sub + step % 4)));
      for (int bank = 0; bank < 4; bank++)
        if (bank != step % 4)
          places.push_back(MEM_COEF + 16'(4 * (4 * address + bank)));
      foreach (places[n]) begin
        ahb_read(places[n], value);
        saved.push_back(value);
      end

      // One preamble bin behind an unassigned bin that starts the symbol, its map, and the reset
      // swept over its write-back
      count = ts_count + 12;
      bins_clear();
      bin_add(0, 0);
      bin_add(k, 0);
      weight = preamble_weight(k, bin_i[1], bin_q[1]);
      fb_count = 1;
      burst_set(0, k / 8, k / 8, 185, 6, 1, 0);
      build_map(1, 1, start_for(count));
      push_map();
      expect_bins(1, 0, 1);
      fork
        symbol_at(count);
      join_none
      taken = 0.0;
      while (taken == 0.0) begin
        @(posedge clk_core);
        if (dm_valid[k % 2] === 1'b1 && dm_ready[k % 2] === 1'b1 && dm_data[48 * (k % 2) + 5 +: 11] === 11'(k))
          taken = $realtime;
      end
      wait_until(taken + (1.0 + real'(step) / 2.0) * core_period + 0.137);
      drive_reset(0, 0);
      map_flush();
      wait_until(rst_core_fall + reset_minimum(0) + 0.1);
      drive_reset(0, 1);
      wait_core(20);
      drop_lossy();
      foreach (places[n]) begin
        ahb_read(places[n], value);
        if (places[n] == MEM_COEF + 16'(4 * k)) begin
          if (value === weight)
            outcomes[1]++;
          else if (value === saved[n])
            outcomes[0]++;
          else
            error($sformatf("bank word %0d holds %h, neither its old %h nor its weight %h", k, value, saved[n],
                            weight));
        end else if (value !== saved[n]) begin
          error($sformatf("bank word at %h changed from %h to %h in a write-back of subcarrier %0d", places[n],
                          saved[n], value, k));
        end
      end
      timestamp_settle("after rst_core_n");
    end
    progress($sformatf("bank words kept %0d times and written %0d times", outcomes[0], outcomes[1]));
    if (outcomes[0] == 0 || outcomes[1] == 0)
      error("the write-back sweep did not reach both sides of the write");
  endtask

  bit noise_stop;
  bit noise_running;

  // Random AHB reads while resets come and go
  task automatic ahb_noise();
    logic [15:0] places [8];
    places = '{REG_ID, REG_STATUS, REG_TIMESTAMP, REG_CONTROL, MEM_COEF + 16'h40, MEM_MODEM + 16'h80,
               MEM_MAP + 16'h8, MEM_REPORT1 + 16'h10};
    noise_running = 1;
    while (!noise_stop) begin
      logic [31:0] value;
      logic resp;
      int waits;
      ahb_single(places[random32() % 8], 0, 0, 3'd2, value, resp, waits);
      wait_fab(random_range(0, 3));
    end
    noise_running = 0;
  endtask

  task automatic reset_one(input int domain, input real at, input real length);
    wait_until(at);
    drive_reset(domain, 0);
    if (domain == 0)
      map_flush();
    #(length);
    drive_reset(domain, 1);
  endtask

  // Random traffic, then a random set of resets at random times, then a full check
  task automatic random_resets(input int iterations);
    for (int iteration = 0; iteration < iterations; iteration++) begin
      int  mask;
      int  first;
      int  last;
      int  band;
      real start;
      real at [4];
      real length [4];
      int unsigned count;
      mask = iteration < 2 ? 15 : random_range(1, 15);
      begin_stage($sformatf("random resets %0d (mask %b)", iteration, 4'(mask)));

      // A symbol with gaps, a band and an odd first index, and a missed map streamed behind it
      count = ts_count + 12;
      bins_clear();
      first = random_range(0, 40);
      last = first + random_range(100, 600);
      band = random_range(first + 20, last - 20);
      for (int k = first; k <= last; k++)
        if (k < band || k > band + random_range(0, 9))
          bin_add(k, random32() % 16 == 0 ? random_range(1, 3) : 0);
      fb_count = 1;
      burst_set(0, first / 8, last / 8, 190, random_range(1, 12), 1, 0);
      build_map(1, 1, start_for(count));
      push_map();
      expect_bins(1, 0, 1);
      burst_set(0, 0, 3, 191, 2, 1, 0);
      build_map(1, 1, start_for(count) - 100000);
      ready_mode = 1;
      map_bubbles = 1;
      noise_stop = 0;
      fork
        symbol_at(count);
        ahb_noise();
      join_none
      wait_play(play_serial + 1, 1);
      push_map();

      // Assert the chosen resets together or spread over three microseconds
      start = $realtime + 300.0;
      for (int domain = 0; domain < 4; domain++) begin
        at[domain] = start + (iteration == 0 ? 0.0 : real'(random32() % 3000000) / 1000.0);
        length[domain] = reset_minimum(domain) + 0.1;
        if (iteration >= 2 && random32() % 2 == 0)
          length[domain] += real'(random32() % 200000) / 1000.0;
      end
      fork
        if (mask & 1)
          reset_one(0, at[0], length[0]);
        if (mask & 2)
          reset_one(1, at[1], length[1]);
        if (mask & 4)
          reset_one(2, at[2], length[2]);
        if (mask & 8)
          reset_one(3, at[3], length[3]);
      join
      noise_stop = 1;
      while (noise_running || playing)
        @(posedge clk_fab);
      ready_mode = 0;
      map_bubbles = 0;
      wait_core(300);
      lanes_drain(2000);
      while (map_queue.size() > 0)
        @(posedge clk_core);

      // Recover and check
      if (mask & 8) begin
        pulse_ts_sync();
        timestamp_lock();
      end else begin
        timestamp_settle("after the resets");
      end
      if (mask & 4) begin
        config_defaults();
        config_check("after rst_fab_n");
        bench_config();
      end else begin
        config_check("after the resets");
      end
      check_frame(ts_count + 12, 192);
      expect_reg(REG_STATUS, 32'h200, 32'h0, "STATUS.FROZEN after the resets");
      reg_write(REG_STATUS, 32'hF);
    end
  endtask

  task automatic test_sweep();
    watchdog_us = 3000.0;
    bench_setup();
    bench_config();
    if (seed % 2 == 1) begin
      fifo_crossing_sweep();
      fifo_flush_sweep();
      bank_write_sweep();
    end else begin
      timestamp_crossing_sweep();
      fab_core_crossing_sweep();
    end
    random_resets(8);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test mode, then all four resets
  // ---------------------------------------------------------------------------------------------

  // The stitched chains hold about 1,400 flops and the RTL's none, so 2,048 cycles of one value
  // fill every chain in both.
  localparam int SCAN_FLUSH = 2048;
  localparam int SCAN_WATCH = 64;

  // Shift one value into every chain and check that scan_out shows it
  task automatic scan_flush(input logic [7:0] fill);
    int wrong;
    wrong = 0;
    for (int cycle = 0; cycle < SCAN_FLUSH + SCAN_WATCH; cycle++) begin
      @(posedge clk_scan_gen);
      #(DRIVE);
      scan_in = fill;
      @(negedge clk_scan_gen);
      if (cycle >= SCAN_FLUSH && scan_out !== fill) begin
        if (wrong == 0)
          error($sformatf("scan_out %h after %0d shift cycles of scan_in %h", scan_out, cycle + 1, fill));
        wrong++;
      end
    end
    progress($sformatf("scan flush %h: scan_out wrong in %0d of the last %0d cycles", fill, wrong, SCAN_WATCH));
  endtask

  task automatic test_testmode();
    watchdog_us = 1500.0;
    bench_setup();
    bench_config();
    check_frame(ts_count + 12, 193);

    // Shift random data with one tester clock on all four clock ports
    begin_stage("test mode");
    compare_off = 1;
    test_mode = 1;
    wait_core(4);
    scan_en = 1;
    wait_core(2);
    scan_clocking = 1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clk_scan_gen);
      #(DRIVE);
      scan_in = 8'(random32());
    end
    scan_flush(8'h55);
    scan_flush(8'hAA);
    scan_en = 0;
    wait_core(4);
    scan_clocking = 0;
    wait_core(4);
    test_mode = 0;

    // Apply all four resets
    begin_stage("resets after test mode");
    #(DRIVE);
    for (int domain = 0; domain < 4; domain++)
      drive_reset(domain, 0);
    map_flush();
    #(reset_minimum(3) + 0.1);
    for (int domain = 0; domain < 4; domain++) begin
      drive_reset(domain, 1);
      #(real'(random32() % 30000) / 1000.0);
    end
    wait_fab(4);
    lane0_queue.delete();
    lane1_queue.delete();
    compare_off = 0;
    config_defaults();
    config_check("after test mode and resets");
    expect_reg(REG_STATUS, 32'hFFFFFBFF, 0, "STATUS after test mode and resets");
    expect_reg(REG_IRQ_STATUS, 32'hFFFFFFFF, 0, "IRQ_STATUS after test mode and resets");
    expect_reg(REG_REPORT_STATUS, 32'hFFFFFFFF, 0, "REPORT_STATUS after test mode and resets");
    expect_reg(REG_DROP_COUNT, 32'hFFFFFFFF, 0, "DROP_COUNT after test mode and resets");
    expect_reg(REG_OVERFLOW_COUNT, 32'hFFFFFFFF, 0, "OVERFLOW_COUNT after test mode and resets");
    expect_reg(REG_REPORT_LOST, 32'hFFFFFFFF, 0, "REPORT_LOST_COUNT after test mode and resets");
    if (ahb_irq !== 1'b0)
      error("ahb_irq high after test mode and resets");

    // The block works again
    begin_stage("traffic after test mode");
    bench_config();
    pulse_ts_sync();
    timestamp_lock();
    check_frame(ts_count + 12, 194);
    check_frame(ts_count + 40, 195);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------------------------

  initial begin
    real period_ns;
    errors = 0;
    first_error = "";
    begin_stage("start");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", error_limit))
      error_limit = 30;
    if (!$value$plusargs("casedir=%s", case_dir))
      case_dir = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.20703125;
    rng_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    void'(random32());

    // Derive every clock from the clk_core period
    core_period = period_ns;
    smp_period = period_ns * 0.8;
    ts_period = period_ns * 8.0;
    scan_period = 40.0;
    watchdog_us = 5000.0;
    progress($sformatf("test %s, seed %0d, clk_core %0.8f ns, clk_smp %0.8f ns, clk_ts %0.8f ns",
                       test_name, seed, core_period, smp_period, ts_period));

    // Idle every input
    clk_core_gen = 0;
    clk_fab_gen = 0;
    clk_smp_gen = 0;
    clk_ts_gen = 0;
    clk_scan_gen = 0;
    scan_clocking = 0;
    core_edges = 0;
    rst_core_n = 1;
    rst_core_fall = 0.0;
    rst_fab_rise = 0.0;
    rst_fab_fall = 0.0;
    fab_edge_before_fall = 0.0;
    fab_edge_last = 0.0;
    core_ports_reset = 0;
    fab_ports_reset = 0;
    core_after_fall = 1 << 20;
    core_after_rise = 1 << 20;
    fab_after_fall = 1 << 20;
    fab_after_rise = 1 << 20;
    rst_smp_n = 1;
    rst_fab_n = 1;
    rst_ts_n = 1;
    fft_valid = 0;
    fft_i = 0;
    fft_q = 0;
    fft_index = 0;
    dm_ready = '1;
    map_valid = 0;
    map_data = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
    other_phase = 0;
    other_ready = 1;
    ts_sync = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    ts_count = 0;
    ts_known = 0;
    ts_offset = 0;
    mem_wait_exact = 1;
    map_bubbles = 0;
    ready_mode = 0;
    ready_manual = 2'b11;
    compare_off = 0;
    latency_on = 0;
    latency_max = 0;
    latency_min = 1000;
    latency_count = 0;
    last_stall = -1.0e9;
    stretch_on = 0;
    previous_index = 0;
    previous_time = -1.0e9;
    noise_running = 0;
    ahb_request = 0;
    context_words = 43;
    ts_ignore_sync = 0;
    ts_release_edges = 0;
    play_serial = 0;
    playing = 0;
    bins_played = 0;
    noise_stop = 0;
    sequencer_done = 0;
    pause_request = 0;
    player_done = 0;
    freeze_seen = 0;
    irq_seen = 0;
    map_words_sent = 0;
    map_ready_low_cycles = 0;
    map_last_transfer = 0.0;
    lane_words[0] = 0;
    lane_words[1] = 0;
    stretch_written = 0;
    stretch_taken = 0;
    stretch_pairs = 0;
    stretch_closed = 0;
    config_defaults();

    fork
      core_clock();
      smp_clock(1.0 + real'(random32() % 9000) / 1000.0);
      ts_clock(3.0 + real'(random32() % 90000) / 1000.0);
      scan_clock();
      ts_counter();
      ts_release_counter();
      ahb_server();
      watch_core_release();
      watch_scan_out();
      map_driver();
      ready_driver();
      lane_checker(0);
      lane_checker(1);
    join_none

    tests_start = 1;
    cases_from_test();
    if (!(case_names.size() > 0 ||
          test_name == "ahb" || test_name == "collide" || test_name == "compare" || test_name == "overflow" ||
          test_name == "resets" || test_name == "sweep" || test_name == "testmode")) begin
      error($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Run the chosen test; each test has its own process, which keeps the generated code small

  initial begin
    wait (tests_start);
    if (case_names.size() > 0) begin
      foreach (case_names[n])
        test_case_run(case_names[n]);
      finish_run();
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "ahb") begin
      test_ahb();
      finish_run();
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "collide") begin
      test_collide();
      finish_run();
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "compare") begin
      test_compare();
      finish_run();
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "overflow") begin
      test_overflow();
      finish_run();
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "sweep") begin
      test_sweep();
      finish_run();
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "testmode") begin
      test_testmode();
      finish_run();
    end
  end

endmodule

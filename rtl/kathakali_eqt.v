// Kathakali-EQT top level

module kathakali_eqt #(
    parameter LANES = 2
) (
    // Clocks and resets
    input  wire               clk_core,
    input  wire               clk_smp,
    input  wire               clk_fab,
    input  wire               clk_ts,
    input  wire               rst_core_n,
    input  wire               rst_smp_n,
    input  wire               rst_fab_n,
    input  wire               rst_ts_n,

    // FFT bins
    input  wire               fft_valid,
    input  wire [15:0]        fft_i,
    input  wire [15:0]        fft_q,
    input  wire [10:0]        fft_index,

    // Demapper lanes
    output wire [LANES-1:0]   dm_valid,
    output wire [48*LANES-1:0] dm_data,
    input  wire [LANES-1:0]   dm_ready,

    // MAP stream
    input  wire               map_valid,
    input  wire [31:0]        map_data,
    output wire               map_ready,

    // AHB-Lite slave
    input  wire               ahb_hsel,
    input  wire [15:0]        ahb_haddr,
    input  wire [1:0]         ahb_htrans,
    input  wire               ahb_hwrite,
    input  wire [2:0]         ahb_hsize,
    input  wire [31:0]        ahb_hwdata,
    input  wire               ahb_hready,
    output wire               ahb_hreadyout,
    output wire               ahb_hresp,
    output wire [31:0]        ahb_hrdata,
    output wire               ahb_irq,

    // Timestamp
    input  wire               ts_sync,

    // Test
    input  wire               test_mode,
    input  wire               scan_en,
    input  wire [7:0]         scan_in,
    output wire [7:0]         scan_out
);

    // Stop elaboration unless LANES is 2
    // Only a missing module stops Verilator under -Wno-fatal, which lets its $error warning
    // pass.
    generate
        if (LANES != 2) begin : lanes_check
            $error("kathakali_eqt: LANES = %0d is not supported, only 2", LANES);
            kathakali_eqt_lanes_must_be_2 u_stop ();
        end
    endgenerate

    // Reset synchronizers
    // clk_core and clk_fab take both edges of their resets on the clock, because their
    // registers drive SRAM controls, ports and each other without synchronizers. clk_smp and
    // clk_ts reach other logic only through synchronizers, so they assert at once.
    wire core_reset_n;
    wire core_port_reset_n;
    wire smp_reset_n;
    wire fab_reset_n;
    wire ts_reset_n;

    reset_sync_clocked #(
        .EARLY (1)
    ) u_reset_core (
        .clk          (clk_core),
        .reset_in_n   (rst_core_n),
        .test_mode    (test_mode),
        .reset_out_n  (core_reset_n),
        .port_reset_n (core_port_reset_n)
    );

    reset_sync u_reset_smp (
        .clk         (clk_smp),
        .reset_in_n  (rst_smp_n),
        .test_mode   (test_mode),
        .reset_out_n (smp_reset_n)
    );

    reset_sync_clocked u_reset_fab (
        .clk          (clk_fab),
        .reset_in_n   (rst_fab_n),
        .test_mode    (test_mode),
        .reset_out_n  (fab_reset_n),
        .port_reset_n ()
    );

    reset_sync u_reset_ts (
        .clk         (clk_ts),
        .reset_in_n  (rst_ts_n),
        .test_mode   (test_mode),
        .reset_out_n (ts_reset_n)
    );

    // Scan chain ends
    // The flow stitches the chains and moves each AND input to its chain's last register.
    assign scan_out = {8{test_mode}} & scan_in;

    // Configuration from the AHB slave
    wire [3:0]  mu_shift;
    wire [7:0]  report_threshold;
    wire [31:0] ingress_latency;
    wire [15:0] symbol_half;
    wire [10:0] preamble_mask;
    wire [14:0] pilot_amplitude;

    // Ingress FIFO
    wire        fifo_valid;
    wire [77:0] fifo_entry;
    wire        fifo_pop;
    wire        fifo_overflow;

    ingress_fifo u_ingress (
        .clk_smp              (clk_smp),
        .smp_reset_n          (smp_reset_n),
        .fft_valid            (fft_valid),
        .fft_i                (fft_i),
        .fft_q                (fft_q),
        .fft_index            (fft_index),
        .scan_en              (scan_en),
        .clk_core             (clk_core),
        .core_reset_n         (core_reset_n),
        .fifo_valid           (fifo_valid),
        .fifo_entry           (fifo_entry),
        .fifo_pop             (fifo_pop),
        .fifo_overflow_symbol (fifo_overflow)
    );

    // Timestamp
    wire [31:0] timestamp_value;
    wire        timestamp_valid;

    timestamp u_timestamp (
        .clk_ts          (clk_ts),
        .ts_reset_n      (ts_reset_n),
        .ts_sync         (ts_sync),
        .clk_core        (clk_core),
        .core_reset_n    (core_reset_n),
        .timestamp_value (timestamp_value),
        .timestamp_valid (timestamp_valid)
    );

    // MAP loader
    wire        map_write_valid;
    wire [7:0]  map_write_address;
    wire [31:0] map_write_data;
    wire        map_write_done;
    wire        pending_valid;
    wire [1:0]  pending_slot;
    wire [31:0] pending_start;
    wire [7:0]  pending_frames;
    wire [4:0]  pending_bursts;
    wire        pending_take;
    wire        pending_drop;
    wire        current_release;
    wire        map_rejected;
    wire [2:0]  pending_count;

    map_loader u_map_loader (
        .clk               (clk_core),
        .reset_n           (core_reset_n),
        .port_reset_n      (core_port_reset_n),
        .scan_en           (scan_en),
        .map_valid         (map_valid),
        .map_data          (map_data),
        .map_ready         (map_ready),
        .map_write_valid   (map_write_valid),
        .map_write_address (map_write_address),
        .map_write_data    (map_write_data),
        .map_write_done    (map_write_done),
        .pending_valid     (pending_valid),
        .pending_slot      (pending_slot),
        .pending_start     (pending_start),
        .pending_frames    (pending_frames),
        .pending_bursts    (pending_bursts),
        .pending_take      (pending_take),
        .pending_drop      (pending_drop),
        .current_release   (current_release),
        .map_rejected      (map_rejected),
        .pending_count     (pending_count)
    );

    // Classifier
    wire        map_csb;
    wire        map_web;
    wire [3:0]  map_wmask;
    wire [7:0]  map_address;
    wire [31:0] map_din;
    wire [31:0] map_dout;
    wire [1:0]  lane_sent;
    wire [1:0]  bank_hold0;
    wire [1:0]  bank_hold1;
    wire [1:0]  bin_valid;
    wire [21:0] bin_index;
    wire [31:0] bin_i;
    wire [31:0] bin_q;
    wire [5:0]  bin_role;
    wire [7:0]  bin_bits;
    wire [1:0]  bin_probe;
    wire [1:0]  bin_write;
    wire [1:0]  bin_negate;
    wire [1:0]  bin_start;
    wire [7:0]  bin_burst;
    wire        event_burst_valid;
    wire [8:0]  event_modem;
    wire        event_probe;
    wire [3:0]  event_burst;
    wire        event_frame_end;
    wire        event_frame_start;
    wire [4:0]  event_frame_bursts;
    wire        event_frozen;
    wire [3:0]  event_frozen_burst;
    wire        unfreeze;
    wire        frozen;
    wire        map_current;
    wire        map_late;
    wire [1:0]  drop_bins;

    classifier u_classifier (
        .clk                  (clk_core),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
        .fifo_valid           (fifo_valid),
        .fifo_entry           (fifo_entry),
        .fifo_pop             (fifo_pop),
        .map_ram_csb          (map_csb),
        .map_ram_web          (map_web),
        .map_ram_wmask        (map_wmask),
        .map_ram_addr         (map_address),
        .map_ram_din          (map_din),
        .map_ram_dout         (map_dout),
        .map_write_valid      (map_write_valid),
        .map_write_address    (map_write_address),
        .map_write_data       (map_write_data),
        .map_write_done       (map_write_done),
        .pending_valid        (pending_valid),
        .pending_slot         (pending_slot),
        .pending_start        (pending_start),
        .pending_frames       (pending_frames),
        .pending_bursts       (pending_bursts),
        .pending_take         (pending_take),
        .pending_drop         (pending_drop),
        .current_release      (current_release),
        .ingress_latency      (ingress_latency),
        .symbol_half          (symbol_half),
        .preamble_mask        (preamble_mask),
        .timestamp_value      (timestamp_value),
        .timestamp_valid      (timestamp_valid),
        .lane_sent            (lane_sent),
        .bank_hold            (bank_hold0 | bank_hold1),
        .bin_valid            (bin_valid),
        .bin_index            (bin_index),
        .bin_i                (bin_i),
        .bin_q                (bin_q),
        .bin_role             (bin_role),
        .bin_bits             (bin_bits),
        .bin_probe            (bin_probe),
        .bin_write            (bin_write),
        .bin_negate           (bin_negate),
        .bin_start            (bin_start),
        .bin_burst            (bin_burst),
        .event_burst_valid    (event_burst_valid),
        .event_modem          (event_modem),
        .event_probe          (event_probe),
        .event_burst          (event_burst),
        .event_frame_end      (event_frame_end),
        .event_frame_start    (event_frame_start),
        .event_frame_bursts   (event_frame_bursts),
        .event_frozen         (event_frozen),
        .event_frozen_burst   (event_frozen_burst),
        .unfreeze             (unfreeze),
        .frozen               (frozen),
        .map_current          (map_current),
        .map_late             (map_late),
        .drop_count_increment (drop_bins)
    );

    // Issued pairs for the lanes' bank read plans
    reg [1:0] issued_valid;
    reg       issued_bank;

    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            issued_valid <= 2'b00;
            issued_bank <= 1'b0;
        end else begin
            issued_valid <= {2{fifo_pop}} & {fifo_entry[64], fifo_entry[65]};
            issued_bank <= fifo_entry[66];
        end
    end

    // Coefficient bank ports
    wire [3:0]   coef_csb;
    wire [3:0]   coef_web;
    wire [15:0]  coef_wmask;
    wire [35:0]  coef_address;
    wire [127:0] coef_din;
    wire [127:0] coef_dout;

    // Estimator taps, lane n in slice n
    wire [1:0]  est_valid;
    wire [21:0] est_index;
    wire [7:0]  est_burst;
    wire [31:0] est_h_i;
    wire [31:0] est_h_q;
    wire [1:0]  est_rotation;
    wire [15:0] est_first_i;
    wire [15:0] est_first_q;
    wire [15:0] est_second_i;
    wire [15:0] est_second_q;
    wire [1:0]  err_valid;
    wire [7:0]  err_burst;
    wire [15:0] err_e_i;
    wire [15:0] err_e_q;
    wire [15:0] err_d_i;
    wire [15:0] err_d_q;
    wire [1:0]  sum_valid;
    wire [7:0]  sum_burst;
    wire [15:0] sum_value;

    // Lanes
    eq_lane u_lane0 (
        .clk             (clk_core),
        .reset_n         (core_reset_n),
        .port_reset_n    (core_port_reset_n),
        .scan_en         (scan_en),
        .mu_shift        (mu_shift),
        .pilot_amplitude (pilot_amplitude),
        .bin_valid       (bin_valid[0]),
        .bin_index       (bin_index[10:0]),
        .bin_i           (bin_i[15:0]),
        .bin_q           (bin_q[15:0]),
        .bin_role        (bin_role[2:0]),
        .bin_bits        (bin_bits[3:0]),
        .bin_probe       (bin_probe[0]),
        .bin_write       (bin_write[0]),
        .bin_negate      (bin_negate[0]),
        .bin_start       (bin_start[0]),
        .bin_burst       (bin_burst[3:0]),
        .issued_valid    (issued_valid[0]),
        .issued_bank     (issued_bank),
        .bank_hold       (bank_hold0),
        .bank0_csb       (coef_csb[0]),
        .bank0_web       (coef_web[0]),
        .bank0_wmask     (coef_wmask[3:0]),
        .bank0_addr      (coef_address[8:0]),
        .bank0_din       (coef_din[31:0]),
        .bank0_dout      (coef_dout[31:0]),
        .bank1_csb       (coef_csb[1]),
        .bank1_web       (coef_web[1]),
        .bank1_wmask     (coef_wmask[7:4]),
        .bank1_addr      (coef_address[17:9]),
        .bank1_din       (coef_din[63:32]),
        .bank1_dout      (coef_dout[63:32]),
        .dm_valid        (dm_valid[0]),
        .dm_data         (dm_data[47:0]),
        .dm_ready        (dm_ready[0]),
        .lane_sent       (lane_sent[0]),
        .est_valid       (est_valid[0]),
        .est_index       (est_index[10:0]),
        .est_burst       (est_burst[3:0]),
        .est_h_i         (est_h_i[15:0]),
        .est_h_q         (est_h_q[15:0]),
        .est_rotation    (est_rotation[0]),
        .est_first_i     (est_first_i[7:0]),
        .est_first_q     (est_first_q[7:0]),
        .est_second_i    (est_second_i[7:0]),
        .est_second_q    (est_second_q[7:0]),
        .err_valid       (err_valid[0]),
        .err_burst       (err_burst[3:0]),
        .err_e_i         (err_e_i[7:0]),
        .err_e_q         (err_e_q[7:0]),
        .err_d_i         (err_d_i[7:0]),
        .err_d_q         (err_d_q[7:0]),
        .sum_valid       (sum_valid[0]),
        .sum_burst       (sum_burst[3:0]),
        .sum_value       (sum_value[7:0])
    );

    eq_lane u_lane1 (
        .clk             (clk_core),
        .reset_n         (core_reset_n),
        .port_reset_n    (core_port_reset_n),
        .scan_en         (scan_en),
        .mu_shift        (mu_shift),
        .pilot_amplitude (pilot_amplitude),
        .bin_valid       (bin_valid[1]),
        .bin_index       (bin_index[21:11]),
        .bin_i           (bin_i[31:16]),
        .bin_q           (bin_q[31:16]),
        .bin_role        (bin_role[5:3]),
        .bin_bits        (bin_bits[7:4]),
        .bin_probe       (bin_probe[1]),
        .bin_write       (bin_write[1]),
        .bin_negate      (bin_negate[1]),
        .bin_start       (bin_start[1]),
        .bin_burst       (bin_burst[7:4]),
        .issued_valid    (issued_valid[1]),
        .issued_bank     (issued_bank),
        .bank_hold       (bank_hold1),
        .bank0_csb       (coef_csb[2]),
        .bank0_web       (coef_web[2]),
        .bank0_wmask     (coef_wmask[11:8]),
        .bank0_addr      (coef_address[26:18]),
        .bank0_din       (coef_din[95:64]),
        .bank0_dout      (coef_dout[95:64]),
        .bank1_csb       (coef_csb[3]),
        .bank1_web       (coef_web[3]),
        .bank1_wmask     (coef_wmask[15:12]),
        .bank1_addr      (coef_address[35:27]),
        .bank1_din       (coef_din[127:96]),
        .bank1_dout      (coef_dout[127:96]),
        .dm_valid        (dm_valid[1]),
        .dm_data         (dm_data[95:48]),
        .dm_ready        (dm_ready[1]),
        .lane_sent       (lane_sent[1]),
        .est_valid       (est_valid[1]),
        .est_index       (est_index[21:11]),
        .est_burst       (est_burst[7:4]),
        .est_h_i         (est_h_i[31:16]),
        .est_h_q         (est_h_q[31:16]),
        .est_rotation    (est_rotation[1]),
        .est_first_i     (est_first_i[15:8]),
        .est_first_q     (est_first_q[15:8]),
        .est_second_i    (est_second_i[15:8]),
        .est_second_q    (est_second_q[15:8]),
        .err_valid       (err_valid[1]),
        .err_burst       (err_burst[7:4]),
        .err_e_i         (err_e_i[15:8]),
        .err_e_q         (err_e_q[15:8]),
        .err_d_i         (err_d_i[15:8]),
        .err_d_q         (err_d_q[15:8]),
        .sum_valid       (sum_valid[1]),
        .sum_burst       (sum_burst[7:4]),
        .sum_value       (sum_value[15:8])
    );

    // Preamble estimator
    wire        record_valid;
    wire        record_ready;
    wire        record_parity;
    wire [3:0]  record_burst;
    wire [8:0]  record_modem;
    wire        record_probe;
    wire [10:0] record_slope_i;
    wire [10:0] record_slope_q;
    wire [10:0] record_rotation_i;
    wire [10:0] record_rotation_q;
    wire [8:0]  record_power;
    wire        error_valid;
    wire [3:0]  error_burst;
    wire [16:0] error_term;
    wire [10:0] reference_term;
    wire        summary_valid;
    wire        summary_parity;
    wire [3:0]  summary_burst;
    wire [7:0]  summary_value;

    preamble_estimator u_estimator (
        .clk               (clk_core),
        .reset_n           (core_reset_n),
        .est_valid         (est_valid),
        .est_index         (est_index),
        .est_burst         (est_burst),
        .est_h_i           (est_h_i),
        .est_h_q           (est_h_q),
        .est_rotation      (est_rotation),
        .est_first_i       (est_first_i),
        .est_first_q       (est_first_q),
        .est_second_i      (est_second_i),
        .est_second_q      (est_second_q),
        .err_valid         (err_valid),
        .err_burst         (err_burst),
        .err_e_i           (err_e_i),
        .err_e_q           (err_e_q),
        .err_d_i           (err_d_i),
        .err_d_q           (err_d_q),
        .sum_valid         (sum_valid),
        .sum_burst         (sum_burst),
        .sum_value         (sum_value),
        .event_burst_valid (event_burst_valid),
        .event_modem       (event_modem),
        .event_probe       (event_probe),
        .event_burst       (event_burst),
        .event_frame_end   (event_frame_end),
        .event_frame_start (event_frame_start),
        .record_valid      (record_valid),
        .record_ready      (record_ready),
        .record_parity     (record_parity),
        .record_burst      (record_burst),
        .record_modem      (record_modem),
        .record_probe      (record_probe),
        .record_slope_i    (record_slope_i),
        .record_slope_q    (record_slope_q),
        .record_rotation_i (record_rotation_i),
        .record_rotation_q (record_rotation_q),
        .record_power      (record_power),
        .error_valid       (error_valid),
        .error_burst       (error_burst),
        .error_term        (error_term),
        .reference_term    (reference_term),
        .summary_valid     (summary_valid),
        .summary_parity    (summary_parity),
        .summary_burst     (summary_burst),
        .summary_value     (summary_value)
    );

    // CORDIC
    wire        cordic_start;
    wire [10:0] cordic_x;
    wire [10:0] cordic_y;
    wire        cordic_busy;
    wire        cordic_done;
    wire [15:0] cordic_angle;

    cordic u_cordic (
        .clk     (clk_core),
        .reset_n (core_reset_n),
        .start   (cordic_start),
        .x_in    (cordic_x),
        .y_in    (cordic_y),
        .busy    (cordic_busy),
        .done    (cordic_done),
        .angle   (cordic_angle)
    );

    // Report unit
    wire [1:0]  report_release;
    wire [1:0]  half_ready;
    wire [7:0]  half0_count;
    wire [7:0]  half1_count;
    wire        report_ready;
    wire        report_lost;
    wire [4:0]  report_lost_bursts;
    wire [1:0]  report_csb;
    wire        report_web;
    wire [7:0]  report_address;
    wire [31:0] report_din;
    wire [31:0] report0_dout;
    wire [31:0] report1_dout;
    wire        modem_csb;
    wire [8:0]  modem_address;
    wire [31:0] modem_low_din;
    wire [31:0] modem_high_din;

    report_unit u_report (
        .clk                (clk_core),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .event_frame_start  (event_frame_start),
        .event_frame_bursts (event_frame_bursts),
        .event_frame_end    (event_frame_end),
        .event_frozen       (event_frozen),
        .event_frozen_burst (event_frozen_burst),
        .record_valid       (record_valid),
        .record_ready       (record_ready),
        .record_parity      (record_parity),
        .record_burst       (record_burst),
        .record_modem       (record_modem),
        .record_probe       (record_probe),
        .record_slope_i     (record_slope_i),
        .record_slope_q     (record_slope_q),
        .record_rotation_i  (record_rotation_i),
        .record_rotation_q  (record_rotation_q),
        .record_power       (record_power),
        .error_valid        (error_valid),
        .error_burst        (error_burst),
        .error_term         (error_term),
        .reference_term     (reference_term),
        .summary_valid      (summary_valid),
        .summary_parity     (summary_parity),
        .summary_burst      (summary_burst),
        .summary_value      (summary_value),
        .cordic_start       (cordic_start),
        .cordic_x           (cordic_x),
        .cordic_y           (cordic_y),
        .cordic_done        (cordic_done),
        .cordic_angle       (cordic_angle),
        .report_threshold   (report_threshold),
        .report_release     (report_release),
        .half_ready         (half_ready),
        .half0_count        (half0_count),
        .half1_count        (half1_count),
        .report_ready       (report_ready),
        .report_lost        (report_lost),
        .report_lost_bursts (report_lost_bursts),
        .report_csb         (report_csb),
        .report_web         (report_web),
        .report_address     (report_address),
        .report_data        (report_din),
        .report0_read       (report0_dout),
        .report1_read       (report1_dout),
        .modem_csb          (modem_csb),
        .modem_address      (modem_address),
        .modem_low_data     (modem_low_din),
        .modem_high_data    (modem_high_din)
    );

    // Port 1 of every SRAM, in the order coefficient banks 0 to 3, modem low, modem high, map,
    // report halves 0 and 1
    wire [8:0]   sram_csb1;
    wire [8:0]   sram_address1;
    wire [8:0]   sram_select1;

    // The read bus runs through the macros' wrappers in their order along the die, from the
    // east end of the north row, along the south row from east to west, to the burst map SRAM
    // and the AHB slave at the west end: modem low, coefficient banks 3 to 0, report halves 1
    // and 0, map. Each link is the bus that the macro passes on. A read of the modem table
    // selects only the low word's macro onto the bus; the AHB slave keeps fields of the high
    // word from modem_high_read, so modem high stays off the chain.
    wire [31:0]  read_chain_modem_low;
    wire [31:0]  read_chain_coef [0:3];
    wire [31:0]  read_chain_report1;
    wire [31:0]  read_chain_report0;
    wire [31:0]  read_bus;
    wire [31:0]  modem_high_read;

    // Port 0 writes, in the order coefficient banks 0 to 3, modem table, map, report halves 0 and 1
    wire [7:0]   sram_write0 = {~report_csb & {2{~report_web}}, ~map_csb & ~map_web, ~modem_csb,
                                ~coef_csb & ~coef_web};

    // AHB slave
    ahb_slave u_ahb (
        .clk_fab            (clk_fab),
        .fab_reset_n        (fab_reset_n),
        .clk_core           (clk_core),
        .core_reset_n       (core_reset_n),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_irq            (ahb_irq),
        .mu_shift           (mu_shift),
        .report_threshold   (report_threshold),
        .ingress_latency    (ingress_latency),
        .symbol_half        (symbol_half),
        .preamble_mask      (preamble_mask),
        .pilot_amplitude    (pilot_amplitude),
        .map_rejected       (map_rejected),
        .map_late           (map_late),
        .fifo_overflow      (fifo_overflow),
        .drop_bins          (drop_bins),
        .report_lost        (report_lost),
        .report_lost_bursts (report_lost_bursts),
        .report_ready       (report_ready),
        .map_current        (map_current),
        .frozen             (frozen),
        .timestamp_valid    (timestamp_valid),
        .pending_maps       (pending_count),
        .timestamp          (timestamp_value),
        .half_ready         (half_ready),
        .half0_count        (half0_count),
        .half1_count        (half1_count),
        .unfreeze           (unfreeze),
        .report_release     (report_release),
        .sram_csb1          (sram_csb1),
        .sram_address1      (sram_address1),
        .sram_select1       (sram_select1),
        .read_bus           (read_bus),
        .modem_high_kept    ({modem_high_read[24:16], modem_high_read[7:0]}),
        .sram_write0        (sram_write0),
        .coef_address0      (coef_address),
        .modem_address0     (modem_address),
        .map_address0       (map_address),
        .report_address0    (report_address)
    );

    // Coefficient banks, lane l bank b in u_coef_bank{2l+b}
    sram_512x32 u_coef_bank0 (
        .clk0   (clk_core),
        .csb0   (coef_csb[0]),
        .web0   (coef_web[0]),
        .wmask0 (coef_wmask[3:0]),
        .addr0  (coef_address[8:0]),
        .din0   (coef_din[31:0]),
        .dout0  (coef_dout[31:0]),
        .clk1   (clk_fab),
        .csb1   (sram_csb1[0]),
        .addr1  (sram_address1),
        .dout1  (),
        .select1 (sram_select1[0]),
        .bus_in1 (read_chain_coef[1]),
        .bus_out1 (read_chain_coef[0])
    );

    sram_512x32 u_coef_bank1 (
        .clk0   (clk_core),
        .csb0   (coef_csb[1]),
        .web0   (coef_web[1]),
        .wmask0 (coef_wmask[7:4]),
        .addr0  (coef_address[17:9]),
        .din0   (coef_din[63:32]),
        .dout0  (coef_dout[63:32]),
        .clk1   (clk_fab),
        .csb1   (sram_csb1[1]),
        .addr1  (sram_address1),
        .dout1  (),
        .select1 (sram_select1[1]),
        .bus_in1 (read_chain_coef[2]),
        .bus_out1 (read_chain_coef[1])
    );

    sram_512x32 u_coef_bank2 (
        .clk0   (clk_core),
        .csb0   (coef_csb[2]),
        .web0   (coef_web[2]),
        .wmask0 (coef_wmask[11:8]),
        .addr0  (coef_address[26:18]),
        .din0   (coef_din[95:64]),
        .dout0  (coef_dout[95:64]),
        .clk1   (clk_fab),
        .csb1   (sram_csb1[2]),
        .addr1  (sram_address1),
        .dout1  (),
        .select1 (sram_select1[2]),
        .bus_in1 (read_chain_coef[3]),
        .bus_out1 (read_chain_coef[2])
    );

    sram_512x32 u_coef_bank3 (
        .clk0   (clk_core),
        .csb0   (coef_csb[3]),
        .web0   (coef_web[3]),
        .wmask0 (coef_wmask[15:12]),
        .addr0  (coef_address[35:27]),
        .din0   (coef_din[127:96]),
        .dout0  (coef_dout[127:96]),
        .clk1   (clk_fab),
        .csb1   (sram_csb1[3]),
        .addr1  (sram_address1),
        .dout1  (),
        .select1 (sram_select1[3]),
        .bus_in1 (read_chain_modem_low),
        .bus_out1 (read_chain_coef[3])
    );

    // Modem table; port 0 only writes, so its read data is left open
    wire [31:0] modem_low_dout;
    wire [31:0] modem_high_dout;

    sram_512x32 #(.READ_CHAIN(1)) u_modem_low (
        .clk0   (clk_core),
        .csb0   (modem_csb),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (modem_address),
        .din0   (modem_low_din),
        .dout0  (modem_low_dout),
        .clk1   (clk_fab),
        .csb1   (sram_csb1[4]),
        .addr1  (sram_address1),
        .dout1  (),
        .select1 (sram_select1[4]),
        .bus_in1 (32'd0),
        .bus_out1 (read_chain_modem_low)
    );

    sram_512x32 #(.READ_CHAIN(0)) u_modem_high (
        .clk0   (clk_core),
        .csb0   (modem_csb),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (modem_address),
        .din0   (modem_high_din),
        .dout0  (modem_high_dout),
        .clk1   (clk_fab),
        .csb1   (sram_csb1[5]),
        .addr1  (sram_address1),
        .dout1  (modem_high_read),
        .select1 (1'b0),
        .bus_in1 (32'd0),
        .bus_out1 ()
    );

    // Burst map
    sram_256x32 u_map_ram (
        .clk0   (clk_core),
        .csb0   (map_csb),
        .web0   (map_web),
        .wmask0 (map_wmask),
        .addr0  (map_address),
        .din0   (map_din),
        .dout0  (map_dout),
        .clk1   (clk_fab),
        .csb1   (sram_csb1[6]),
        .addr1  (sram_address1[7:0]),
        .dout1  (),
        .select1 (sram_select1[6]),
        .bus_in1 (read_chain_report0),
        .bus_out1 (read_bus)
    );

    // Report queue halves
    sram_256x32 u_report_ram0 (
        .clk0   (clk_core),
        .csb0   (report_csb[0]),
        .web0   (report_web),
        .wmask0 (4'hF),
        .addr0  (report_address),
        .din0   (report_din),
        .dout0  (report0_dout),
        .clk1   (clk_fab),
        .csb1   (sram_csb1[7]),
        .addr1  (sram_address1[7:0]),
        .dout1  (),
        .select1 (sram_select1[7]),
        .bus_in1 (read_chain_report1),
        .bus_out1 (read_chain_report0)
    );

    sram_256x32 u_report_ram1 (
        .clk0   (clk_core),
        .csb0   (report_csb[1]),
        .web0   (report_web),
        .wmask0 (4'hF),
        .addr0  (report_address),
        .din0   (report_din),
        .dout0  (report1_dout),
        .clk1   (clk_fab),
        .csb1   (sram_csb1[8]),
        .addr1  (sram_address1[7:0]),
        .dout1  (),
        .select1 (sram_select1[8]),
        .bus_in1 (read_chain_coef[0]),
        .bus_out1 (read_chain_report1)
    );

endmodule

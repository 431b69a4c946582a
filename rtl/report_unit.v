// Report unit

module report_unit (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    // Classifier events
    input  wire        event_frame_start,
    input  wire [4:0]  event_frame_bursts,
    input  wire        event_frame_end,
    input  wire        event_frozen,
    input  wire [3:0]  event_frozen_burst,

    // Close records
    input  wire        record_valid,
    output reg         record_ready,
    input  wire        record_parity,
    input  wire [3:0]  record_burst,
    input  wire [8:0]  record_modem,
    input  wire        record_probe,
    input  wire [10:0] record_slope_i,
    input  wire [10:0] record_slope_q,
    input  wire [10:0] record_rotation_i,
    input  wire [10:0] record_rotation_q,
    input  wire [8:0]  record_power,

    // Error, reference and summary terms
    input  wire        error_valid,
    input  wire [3:0]  error_burst,
    input  wire [16:0] error_term,
    input  wire [10:0] reference_term,
    input  wire        summary_valid,
    input  wire        summary_parity,
    input  wire [3:0]  summary_burst,
    input  wire [7:0]  summary_value,

    // CORDIC
    output reg         cordic_start,
    output reg  [10:0] cordic_x,
    output reg  [10:0] cordic_y,
    input  wire        cordic_done,
    input  wire [15:0] cordic_angle,

    // Report queue hand-over
    input  wire [7:0]  report_threshold,
    input  wire [1:0]  report_release,
    output reg  [1:0]  half_ready,
    output reg  [7:0]  half0_count,
    output reg  [7:0]  half1_count,
    output reg         report_ready,
    output reg         report_lost,
    output reg  [4:0]  report_lost_bursts,

    // Report SRAM port 0, one chip select per half
    output reg  [1:0]  report_csb,
    output reg         report_web,
    output reg  [7:0]  report_address,
    output reg  [31:0] report_data,
    input  wire [31:0] report0_read,
    input  wire [31:0] report1_read,

    // Modem table port 0, written only
    output reg         modem_csb,
    output reg  [8:0]  modem_address,
    output reg  [31:0] modem_low_data,
    output reg  [31:0] modem_high_data
);

    // Frame parity
    // Two frames can be open at once: one collecting sums and one being
    // finished, so every per-frame table has one copy per parity.
    reg        frame_parity;
    wire       parity_new = ~frame_parity;

    reg [1:0]  frame_active;
    reg [1:0]  frame_lost;
    reg [1:0]  frame_half;
    reg [13:0] frame_base;
    reg [9:0]  frame_bursts;

    // Half ownership
    reg        fill_half;
    reg [1:0]  half_closed;

    wire [7:0] fill_count = fill_half ? half1_count : half0_count;
    wire [7:0] other_count = fill_half ? half0_count : half1_count;
    wire       fill_owned = ~half_closed[fill_half] & ~half_ready[fill_half];
    wire       other_owned = ~half_closed[~fill_half] & ~half_ready[~fill_half];
    wire [8:0] fill_total = {1'b0, fill_count} + {4'd0, event_frame_bursts};
    // REPORT_THRESHOLD 0 acts as 1
    wire [7:0] threshold = (report_threshold == 8'd0) ? 8'd1 : report_threshold;
    wire       fill_fits = fill_owned & (fill_count < threshold) & (fill_total <= 9'd128);
    wire       take_other = ~fill_fits & other_owned;
    wire       place_lost = ~fill_fits & ~other_owned;
    wire       place_half = fill_fits ? fill_half : ~fill_half;
    wire [6:0] place_base = fill_fits ? fill_count[6:0] : other_count[6:0];

    // Find halves still waiting for a frame's reports
    wire [1:0] frame_writing = frame_active & ~frame_lost;
    wire [1:0] half_pending;

    assign half_pending[0] = (frame_writing[0] & ~frame_half[0]) | (frame_writing[1] & ~frame_half[1]);
    assign half_pending[1] = (frame_writing[0] & frame_half[0]) | (frame_writing[1] & frame_half[1]);

    wire [1:0] half_done = half_closed & ~half_pending;
    wire [1:0] half_release = report_release & half_ready;

    // Finish sequence done
    wire       finish_done;
    reg        finish_parity;

    // clk_fab logic reads the half state and counts directly, so this block resets on a
    // clock edge.
    always @(posedge clk) begin
        if (!reset_n) begin
            frame_parity <= 1'b0;
            frame_active <= 2'b00;
            frame_lost <= 2'b00;
            frame_half <= 2'b00;
            frame_base <= 14'd0;
            frame_bursts <= 10'd0;
            fill_half <= 1'b0;
            half_closed <= 2'b00;
            half_ready <= 2'b00;
            half0_count <= 8'd0;
            half1_count <= 8'd0;
            report_ready <= 1'b0;
            report_lost <= 1'b0;
            report_lost_bursts <= 5'd0;
        end else begin
            report_ready <= |half_done;
            report_lost <= event_frame_start & place_lost;
            report_lost_bursts <= event_frame_bursts;

            // Hand closed halves over and take released ones back
            half_ready <= (half_ready & ~half_release) | half_done;
            half_closed <= half_closed & ~half_done;
            if (half_release[0]) begin
                half0_count <= 8'd0;
            end
            if (half_release[1]) begin
                half1_count <= 8'd0;
            end

            if (finish_done) begin
                frame_active[finish_parity] <= 1'b0;
            end

            // Place the new frame's reports
            // Each parity's fields take fixed part-selects. Yosys writes a
            // variable-base part-select back as a select at a negative
            // offset, which Verilator reads as out of range.
            if (event_frame_start) begin
                frame_parity <= parity_new;
                frame_active[parity_new] <= 1'b1;
                frame_lost[parity_new] <= place_lost;
                frame_half[parity_new] <= place_half;
                if (parity_new) begin
                    frame_bursts[9:5] <= event_frame_bursts;
                    frame_base[13:7] <= place_base;
                end else begin
                    frame_bursts[4:0] <= event_frame_bursts;
                    frame_base[6:0] <= place_base;
                end
                if (~fill_fits & fill_owned) begin
                    half_closed[fill_half] <= 1'b1;
                end
                if (take_other) begin
                    fill_half <= ~fill_half;
                end
                if (~place_lost & ~place_half) begin
                    half0_count <= half0_count + {3'd0, event_frame_bursts};
                end
                if (~place_lost & place_half) begin
                    half1_count <= half1_count + {3'd0, event_frame_bursts};
                end
            end
        end
    end

    // Per-burst flags of each parity
    reg [31:0] burst_frozen;
    reg [31:0] burst_seen;

    wire record_accept = record_valid & record_ready;
    wire [4:0] record_flag = {record_parity, record_burst};
    wire [4:0] frozen_flag = {frame_parity ^ event_frame_start, event_frozen_burst};
    wire [4:0] record_bursts = record_parity ? frame_bursts[9:5] : frame_bursts[4:0];
    wire record_kept = frame_active[record_parity] & ~frame_lost[record_parity] & ({1'b0, record_burst} < record_bursts);

    always @(posedge clk) begin
        if (event_frame_start & parity_new) begin
            burst_frozen[31:16] <= 16'd0;
            burst_seen[31:16] <= 16'd0;
        end
        if (event_frame_start & ~parity_new) begin
            burst_frozen[15:0] <= 16'd0;
            burst_seen[15:0] <= 16'd0;
        end
        if (event_frozen) begin
            burst_frozen[frozen_flag] <= 1'b1;
        end
        if (record_accept & record_kept) begin
            burst_seen[record_flag] <= 1'b1;
        end
    end

    // Running summary maximum
    // The summary taps of one burst arrive as one run, so the largest value is
    // kept here and written to its table entry when another burst's run begins.
    reg       running_valid;
    reg       running_parity;
    reg [3:0] running_burst;
    reg [7:0] running_value;

    wire running_same = running_valid & (running_parity == summary_parity) & (running_burst == summary_burst);
    wire running_flush = summary_valid & running_valid & ~running_same;
    wire [7:0] running_larger = (summary_value > running_value) ? summary_value : running_value;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            running_valid <= 1'b0;
        end else if (summary_valid) begin
            running_valid <= 1'b1;
        end else if (event_frame_start & (running_parity == parity_new)) begin
            running_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (summary_valid) begin
            running_parity <= summary_parity;
            running_burst <= summary_burst;
            running_value <= running_same ? running_larger : summary_value;
        end
    end

    // Summary table, one gated row per parity and burst
    wire [255:0] summary_table;
    wire [7:0]   summary_clear_data0 = (event_frame_start & ~parity_new) ? 8'd0 : running_value;
    wire [7:0]   summary_clear_data1 = (event_frame_start & parity_new) ? 8'd0 : running_value;

    genvar row;
    generate
        for (row = 0; row < 32; row = row + 1) begin : summary_row
            wire       row_clear = event_frame_start & (parity_new == (row >= 16));
            wire       row_flush = running_flush & ({running_parity, running_burst} == row);
            wire       row_clock;
            reg  [7:0] row_value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (row_clear | row_flush),
                .test_enable (scan_en),
                .gated_clk   (row_clock)
            );

            always @(posedge row_clock) begin
                row_value <= (row >= 16) ? summary_clear_data1 : summary_clear_data0;
            end

            assign summary_table[8*row +: 8] = row_value;
        end
    endgenerate

    // Error and reference sums, one gated row per burst
    // Both sums saturate at 24 bits. A reset loads zero through the shared
    // write path, so the rows need no reset flops.
    wire [767:0] sum_table;
    wire         sum_clear;
    wire [3:0]   sum_clear_burst;
    wire [3:0]   sum_index = error_valid ? error_burst : sum_clear_burst;
    wire [47:0]  sum_read = sum_table[48*sum_index +: 48];
    wire [24:0]  error_added = {1'b0, sum_read[47:24]} + {8'd0, error_term};
    wire [24:0]  reference_added = {1'b0, sum_read[23:0]} + {14'd0, reference_term};
    wire [23:0]  error_saturated = error_added[24] ? 24'hFFFFFF : error_added[23:0];
    wire [23:0]  reference_saturated = reference_added[24] ? 24'hFFFFFF : reference_added[23:0];
    wire         sum_zero = ~reset_n | ~error_valid;
    wire [47:0]  sum_write = sum_zero ? 48'd0 : {error_saturated, reference_saturated};

    generate
        for (row = 0; row < 16; row = row + 1) begin : sum_row
            wire        row_update = error_valid & (error_burst == row);
            wire        row_clear = sum_clear & ~error_valid & (sum_clear_burst == row);
            wire        row_clock;
            reg  [47:0] row_value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (~reset_n | row_update | row_clear),
                .test_enable (scan_en),
                .gated_clk   (row_clock)
            );

            always @(posedge row_clock) begin
                row_value <= sum_write;
            end

            assign sum_table[48*row +: 48] = row_value;
        end
    endgenerate

    // Port 0 of the report SRAMs
    // A close record takes the port for two cycles and goes ahead of the
    // finish sequence, which waits.
    reg        record_second;
    reg        record_half;
    reg [6:0]  record_second_slot;
    reg [31:0] record_word1;

    wire [6:0]  record_base = record_parity ? frame_base[13:7] : frame_base[6:0];
    wire [6:0]  record_slot = record_base + {3'd0, record_burst};
    wire [31:0] record_word0 = {record_slope_i, record_slope_q, record_power, record_probe};
    wire        record_half_now = frame_half[record_parity];
    wire        port_busy = (record_accept & record_kept) | record_second;

    // Finish sequence requests
    wire        fetch_request;
    wire [7:0]  fetch_address;
    wire        write_request;
    wire [7:0]  write_address;
    wire [31:0] write_word;
    reg         finish_half;
    wire        write_grant = ~port_busy & write_request;
    wire        fetch_grant = ~port_busy & ~write_request & fetch_request;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            record_ready <= 1'b1;
            record_second <= 1'b0;
        end else begin
            record_ready <= ~record_accept;
            record_second <= record_accept & record_kept;
        end
    end

    always @(posedge clk) begin
        if (record_accept) begin
            record_half <= record_half_now;
            record_second_slot <= record_slot;
            record_word1 <= {record_rotation_i, record_rotation_q, record_modem, 1'b0};
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            report_csb <= 2'b11;
            report_web <= 1'b1;
            report_address <= 8'd0;
            report_data <= 32'd0;
        end else if (record_accept & record_kept) begin
            report_csb <= record_half_now ? 2'b01 : 2'b10;
            report_web <= 1'b0;
            report_address <= {record_slot, 1'b0};
            report_data <= record_word0;
        end else if (record_second) begin
            report_csb <= record_half ? 2'b01 : 2'b10;
            report_web <= 1'b0;
            report_address <= {record_second_slot, 1'b1};
            report_data <= record_word1;
        end else if (write_grant) begin
            report_csb <= finish_half ? 2'b01 : 2'b10;
            report_web <= 1'b0;
            report_address <= write_address;
            report_data <= write_word;
        end else if (fetch_grant) begin
            report_csb <= finish_half ? 2'b01 : 2'b10;
            report_web <= 1'b1;
            report_address <= fetch_address;
        end else begin
            report_csb <= 2'b11;
            report_web <= 1'b1;
        end
    end

    // Frame end delay
    // The last error and summary taps of a frame pass 12 cycles after its end.
    reg       end_pending;
    reg       end_parity;
    reg [3:0] end_wait;
    reg       finish_active;

    wire finish_begin = end_pending & (end_wait == 4'd0) & ~finish_active;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            end_pending <= 1'b0;
            end_parity <= 1'b0;
            end_wait <= 4'd0;
        end else if (event_frame_end) begin
            end_pending <= 1'b1;
            end_parity <= frame_parity;
            end_wait <= 4'd11;
        end else begin
            if (end_wait != 4'd0) begin
                end_wait <= end_wait - 4'd1;
            end
            if (finish_begin) begin
                end_pending <= 1'b0;
            end
        end
    end

    // Finish sequence state
    reg       finish_lost;
    reg [6:0] finish_base;
    reg [4:0] finish_bursts;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            finish_active <= 1'b0;
            finish_parity <= 1'b0;
            finish_lost <= 1'b0;
            finish_half <= 1'b0;
            finish_base <= 7'd0;
            finish_bursts <= 5'd0;
        end else if (finish_begin) begin
            finish_active <= frame_active[end_parity];
            finish_parity <= end_parity;
            finish_lost <= frame_lost[end_parity];
            finish_half <= frame_half[end_parity];
            finish_base <= end_parity ? frame_base[13:7] : frame_base[6:0];
            finish_bursts <= end_parity ? frame_bursts[9:5] : frame_bursts[4:0];
        end else if (finish_done) begin
            finish_active <= 1'b0;
        end
    end

    // Fetch: sums, then the raw record
    reg [4:0]  fetch_burst;
    reg        fetch_sums;
    reg        fetch_mer;
    reg        fetch_word0_sent;
    reg        fetch_word1_sent;
    reg        fetch_word1_back;
    reg        fetched;
    reg [2:0]  read_pipe;
    reg [2:0]  read_word_pipe;
    reg [7:0]  error_log;
    reg [7:0]  reference_log;

    reg [10:0] raw_slope_i;
    reg [10:0] raw_slope_q;
    reg [10:0] raw_rotation_i;
    reg [10:0] raw_rotation_q;
    reg [8:0]  raw_power;
    reg        raw_probe;
    reg [8:0]  raw_modem;
    reg        raw_seen;
    reg [8:0]  raw_mer;
    reg [3:0]  raw_burst;

    wire [7:0] error_log_now;
    wire [7:0] reference_log_now;

    plog #(
        .WIDTH          (24),
        .EXPONENT_WIDTH (5)
    ) u_error_log (
        .value  (sum_read[47:24]),
        .result (error_log_now)
    );

    plog #(
        .WIDTH          (24),
        .EXPONENT_WIDTH (5)
    ) u_reference_log (
        .value  (sum_read[23:0]),
        .result (reference_log_now)
    );

    wire        fetch_more = finish_active & (fetch_burst < finish_bursts);
    wire        fetch_step = fetch_more & ~fetched;
    wire        fetch_seen = burst_seen[{finish_parity, fetch_burst[3:0]}];
    wire        fetch_reads = fetch_seen & ~finish_lost;
    wire [6:0]  fetch_slot = finish_base + {3'd0, fetch_burst[3:0]};
    wire [31:0] read_data = finish_half ? report1_read : report0_read;
    wire        word0_back = read_pipe[2] & ~read_word_pipe[2];
    wire        word1_back = read_pipe[2] & read_word_pipe[2];
    wire        fetch_complete = fetch_mer & (~fetch_reads | fetch_word1_back);
    wire        raw_take;

    // Read the sums while no error term arrives, and clear them
    assign sum_clear = fetch_step & ~fetch_sums & ~error_valid;
    assign sum_clear_burst = fetch_burst[3:0];
    assign fetch_request = fetch_step & fetch_reads & ~fetch_word1_sent;
    assign fetch_address = {fetch_slot, fetch_word0_sent};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fetch_burst <= 5'd0;
            fetch_sums <= 1'b0;
            fetch_mer <= 1'b0;
            fetch_word0_sent <= 1'b0;
            fetch_word1_sent <= 1'b0;
            fetch_word1_back <= 1'b0;
            fetched <= 1'b0;
            read_pipe <= 3'd0;
            read_word_pipe <= 3'd0;
        end else begin
            read_pipe <= {read_pipe[1:0], fetch_grant};
            read_word_pipe <= {read_word_pipe[1:0], fetch_word0_sent};

            if (finish_begin) begin
                fetch_burst <= 5'd0;
                fetched <= 1'b0;
            end else if (raw_take) begin
                fetch_burst <= fetch_burst + 5'd1;
                fetched <= 1'b0;
            end else if (fetch_step) begin
                if (sum_clear) begin
                    fetch_sums <= 1'b1;
                end
                if (fetch_sums) begin
                    fetch_mer <= 1'b1;
                end
                if (fetch_grant & fetch_word0_sent) begin
                    fetch_word1_sent <= 1'b1;
                end
                if (fetch_grant) begin
                    fetch_word0_sent <= 1'b1;
                end
                if (word1_back) begin
                    fetch_word1_back <= 1'b1;
                end
                if (fetch_complete) begin
                    fetched <= 1'b1;
                    fetch_sums <= 1'b0;
                    fetch_mer <= 1'b0;
                    fetch_word0_sent <= 1'b0;
                    fetch_word1_sent <= 1'b0;
                    fetch_word1_back <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (sum_clear) begin
            error_log <= error_log_now;
            reference_log <= reference_log_now;
        end
        if (fetch_sums & ~fetch_mer) begin
            raw_mer <= {1'b0, reference_log} - {1'b0, error_log} + 9'd48;
            raw_seen <= fetch_seen;
            raw_burst <= fetch_burst[3:0];
        end
        if (fetch_sums & ~fetch_mer & ~fetch_reads) begin
            raw_slope_i <= 11'd0;
            raw_slope_q <= 11'd0;
            raw_rotation_i <= 11'd0;
            raw_rotation_q <= 11'd0;
            raw_power <= 9'd0;
            raw_probe <= 1'b0;
            raw_modem <= 9'd0;
        end
        if (word0_back) begin
            raw_slope_i <= read_data[31:21];
            raw_slope_q <= read_data[20:10];
            raw_power <= read_data[9:1];
            raw_probe <= read_data[0];
        end
        if (word1_back) begin
            raw_rotation_i <= read_data[31:21];
            raw_rotation_q <= read_data[20:10];
            raw_modem <= read_data[9:1];
        end
    end

    // Angles: timing from the slope, then frequency from the rotation
    localparam ANGLE_IDLE = 2'd0;
    localparam ANGLE_TIMING = 2'd1;
    localparam ANGLE_FREQUENCY = 2'd2;

    reg [1:0]  angle_state;
    reg        angle_parked;
    reg [10:0] hold_rotation_i;
    reg [10:0] hold_rotation_q;
    reg [15:0] hold_timing;
    reg [15:0] hold_frequency;
    reg [8:0]  hold_power;
    reg        hold_probe;
    reg [8:0]  hold_modem;
    reg        hold_seen;
    reg [8:0]  hold_mer;
    reg [3:0]  hold_burst;
    reg        hold_last;

    reg        write_valid;
    wire       angle_end = (angle_state == ANGLE_FREQUENCY) & cordic_done;
    wire       write_take = (angle_end | angle_parked) & ~write_valid;

    assign raw_take = fetched & fetch_more & ((angle_state == ANGLE_IDLE) | write_take);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            angle_state <= ANGLE_IDLE;
            angle_parked <= 1'b0;
            cordic_start <= 1'b0;
        end else begin
            cordic_start <= raw_take | ((angle_state == ANGLE_TIMING) & cordic_done);
            if (raw_take) begin
                angle_state <= ANGLE_TIMING;
            end else if ((angle_state == ANGLE_TIMING) & cordic_done) begin
                angle_state <= ANGLE_FREQUENCY;
            end else if (write_take) begin
                angle_state <= ANGLE_IDLE;
            end
            if (write_take) begin
                angle_parked <= 1'b0;
            end else if (angle_end) begin
                angle_parked <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (raw_take) begin
            cordic_x <= raw_slope_i;
            cordic_y <= raw_slope_q;
            hold_rotation_i <= raw_rotation_i;
            hold_rotation_q <= raw_rotation_q;
            hold_power <= raw_power;
            hold_probe <= raw_probe;
            hold_modem <= raw_modem;
            hold_seen <= raw_seen;
            hold_mer <= raw_mer;
            hold_burst <= raw_burst;
            hold_last <= (fetch_burst + 5'd1 == finish_bursts);
        end
        if ((angle_state == ANGLE_TIMING) & cordic_done) begin
            cordic_x <= hold_rotation_i;
            cordic_y <= hold_rotation_q;
            hold_timing <= cordic_angle;
        end
        if (angle_end) begin
            hold_frequency <= cordic_angle;
        end
    end

    // Summary and frozen flag of the burst handed over
    wire [4:0] hold_flag = {finish_parity, hold_burst};
    wire       hold_running = running_valid & (running_parity == finish_parity) & (running_burst == hold_burst);
    wire [7:0] hold_summary = hold_running ? running_value : summary_table[8*hold_flag +: 8];

    // Write stage
    reg        write_second;
    reg [15:0] write_timing;
    reg [15:0] write_frequency;
    reg [8:0]  write_power;
    reg        write_probe;
    reg [8:0]  write_modem;
    reg        write_seen;
    reg [8:0]  write_mer;
    reg        write_frozen;
    reg [7:0]  write_summary;
    reg [6:0]  write_slot;
    reg        write_last;

    // Write the report words and the modem entry

    assign write_request = write_valid & ~finish_lost;
    assign write_address = {write_slot, write_second};
    assign write_word = write_second ? {write_modem, write_probe, write_frozen, write_power, write_mer, 3'b000} : {write_timing, write_frequency};

    wire write_finished = write_valid & (finish_lost | (write_grant & write_second));

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
            write_second <= 1'b0;
        end else if (write_take) begin
            write_valid <= 1'b1;
            write_second <= 1'b0;
        end else if (write_finished) begin
            write_valid <= 1'b0;
            write_second <= 1'b0;
        end else if (write_grant) begin
            write_second <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (write_take) begin
            write_timing <= hold_timing;
            write_frequency <= angle_parked ? hold_frequency : cordic_angle;
            write_power <= hold_power;
            write_probe <= hold_probe;
            write_modem <= hold_modem;
            write_seen <= hold_seen;
            write_mer <= hold_mer;
            write_frozen <= burst_frozen[hold_flag];
            write_summary <= hold_summary;
            write_slot <= finish_base + {3'd0, hold_burst};
            write_last <= hold_last;
        end
    end

    assign finish_done = write_finished & write_last;

    // Port 0 of the modem table, written with the first report word
    always @(posedge clk) begin
        if (!reset_n) begin
            modem_csb <= 1'b1;
            modem_address <= 9'd0;
            modem_low_data <= 32'd0;
            modem_high_data <= 32'd0;
        end else if (write_grant & ~write_second & write_seen) begin
            modem_csb <= 1'b0;
            modem_address <= write_modem;
            modem_low_data <= {write_timing, write_frequency};
            modem_high_data <= {7'd0, write_power, 8'd0, write_summary};
        end else begin
            modem_csb <= 1'b1;
        end
    end

endmodule

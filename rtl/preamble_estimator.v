// Preamble estimator

module preamble_estimator (
    input  wire        clk,
    input  wire        reset_n,

    // Estimate taps, lane 0 in the low bits
    input  wire [1:0]  est_valid,
    input  wire [21:0] est_index,
    input  wire [7:0]  est_burst,
    input  wire [31:0] est_h_i,
    input  wire [31:0] est_h_q,
    input  wire [1:0]  est_rotation,
    input  wire [15:0] est_first_i,
    input  wire [15:0] est_first_q,
    input  wire [15:0] est_second_i,
    input  wire [15:0] est_second_q,

    // Error taps
    input  wire [1:0]  err_valid,
    input  wire [7:0]  err_burst,
    input  wire [15:0] err_e_i,
    input  wire [15:0] err_e_q,
    input  wire [15:0] err_d_i,
    input  wire [15:0] err_d_q,

    // Summary taps
    input  wire [1:0]  sum_valid,
    input  wire [7:0]  sum_burst,
    input  wire [15:0] sum_value,

    // Classifier events
    input  wire        event_burst_valid,
    input  wire [8:0]  event_modem,
    input  wire        event_probe,
    input  wire [3:0]  event_burst,
    input  wire        event_frame_end,
    input  wire        event_frame_start,

    // Close record
    output reg         record_valid,
    input  wire        record_ready,
    output reg         record_parity,
    output reg  [3:0]  record_burst,
    output reg  [8:0]  record_modem,
    output reg         record_probe,
    output reg  [10:0] record_slope_i,
    output reg  [10:0] record_slope_q,
    output reg  [10:0] record_rotation_i,
    output reg  [10:0] record_rotation_q,
    output reg  [8:0]  record_power,

    // Error, reference and summary terms
    output reg         error_valid,
    output reg  [3:0]  error_burst,
    output reg  [16:0] error_term,
    output reg  [10:0] reference_term,
    output reg         summary_valid,
    output reg         summary_parity,
    output reg  [3:0]  summary_burst,
    output reg  [7:0]  summary_value
);

    // Open burst
    reg        open_valid;
    reg [3:0]  open_burst;
    reg [8:0]  open_modem;
    reg        open_probe;
    reg        open_parity;
    reg        frame_parity;

    wire       closing = open_valid & (event_burst_valid | event_frame_end);
    wire       restart = event_burst_valid | event_frame_end;
    wire       open_now = event_burst_valid | (open_valid & ~event_frame_end);
    wire [3:0] burst_now = event_burst_valid ? event_burst : open_burst;
    wire       parity_now = frame_parity ^ event_frame_start;

    wire even_counted = est_valid[0] & open_now & (est_burst[3:0] == burst_now);
    wire odd_counted = est_valid[1] & open_now & (est_burst[7:4] == burst_now);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            open_valid <= 1'b0;
            open_burst <= 4'd0;
            open_modem <= 9'd0;
            open_probe <= 1'b0;
            open_parity <= 1'b0;
            frame_parity <= 1'b0;
        end else begin
            if (event_burst_valid) begin
                open_valid <= 1'b1;
                open_burst <= event_burst;
                open_modem <= event_modem;
                open_probe <= event_probe;
                open_parity <= parity_now;
            end else if (event_frame_end) begin
                open_valid <= 1'b0;
            end
            frame_parity <= parity_now;
        end
    end

    // Last bin of the open burst
    reg        last_valid;
    reg [10:0] last_next;
    reg [7:0]  last_i;
    reg [7:0]  last_q;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            last_valid <= 1'b0;
        end else if (even_counted | odd_counted) begin
            last_valid <= 1'b1;
        end else if (restart) begin
            last_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (odd_counted) begin
            last_next <= est_index[21:11] + 11'd1;
            last_i <= est_h_i[31:24];
            last_q <= est_h_q[31:24];
        end else if (even_counted) begin
            last_next <= est_index[10:0] + 11'd1;
            last_i <= est_h_i[15:8];
            last_q <= est_h_q[15:8];
        end
    end

    // Pair each bin with the bin before it
    // The two bins of a pair lie in one minislot, so they belong to one burst. The
    // masks here use the valid bits alone, and the counted flags gate the terms
    // ahead of the sums, which keeps the burst compare out of the products. A gap in
    // fft_valid can split a pair over two entries; then the last bin stands in for
    // the missing even bin.
    wire last_usable = last_valid & ~restart;
    wire cross_valid = est_valid[0] & last_usable & (est_index[10:0] == last_next);
    wire split_valid = ~est_valid[0] & est_valid[1] & last_usable & (est_index[21:11] == last_next);

    // Reduce to 8 bits
    wire signed [7:0] stand_in_i = split_valid ? last_i : 8'sd0;
    wire signed [7:0] stand_in_q = split_valid ? last_q : 8'sd0;
    wire signed [7:0] even_i = est_valid[0] ? est_h_i[15:8] : stand_in_i;
    wire signed [7:0] even_q = est_valid[0] ? est_h_q[15:8] : stand_in_q;
    wire signed [7:0] odd_i = est_h_i[31:24];
    wire signed [7:0] odd_q = est_h_q[31:24];
    wire              within_valid = est_valid[1] & (est_valid[0] | split_valid);
    wire signed [7:0] within_i = within_valid ? odd_i : 8'sd0;
    wire signed [7:0] within_q = within_valid ? odd_q : 8'sd0;
    wire signed [7:0] cross_i = cross_valid ? last_i : 8'sd0;
    wire signed [7:0] cross_q = cross_valid ? last_q : 8'sd0;
    wire signed [7:0] first0_i = est_first_i[7:0];
    wire signed [7:0] first0_q = est_first_q[7:0];
    wire signed [7:0] second0_i = est_second_i[7:0];
    wire signed [7:0] second0_q = est_second_q[7:0];
    wire signed [7:0] first1_i = est_first_i[15:8];
    wire signed [7:0] first1_q = est_first_q[15:8];
    wire signed [7:0] second1_i = est_second_i[15:8];
    wire signed [7:0] second1_q = est_second_q[15:8];

    // Stage 1 operands
    // The selects above depend on the events, so their results are registered
    // here and the multipliers start from registers in stage 2.
    reg signed [7:0] pair_even_i;
    reg signed [7:0] pair_even_q;
    reg signed [8:0] slope_sum_i;
    reg signed [8:0] slope_sum_q;
    reg signed [8:0] slope_difference_i;
    reg signed [8:0] slope_difference_q;
    reg [3:0]        within_low_i;
    reg [3:0]        within_low_q;
    reg [3:0]        cross_low_i;
    reg [3:0]        cross_low_q;
    reg signed [7:0] rotation0_first_i;
    reg signed [7:0] rotation0_first_q;
    reg signed [7:0] rotation0_second_i;
    reg signed [7:0] rotation0_second_q;
    reg signed [7:0] rotation1_first_i;
    reg signed [7:0] rotation1_first_q;
    reg signed [7:0] rotation1_second_i;
    reg signed [7:0] rotation1_second_q;
    reg signed [7:0] bin0_i;
    reg signed [7:0] bin0_q;
    reg signed [7:0] bin1_i;
    reg signed [7:0] bin1_q;

    // Share the even bin between the two slope products
    // Both products of a pair hold the even bin, so each component is one sum of two
    // products. The low nibbles of the separate products give the carry that keeps
    // their two 1/16 roundings exact.
    always @(posedge clk) begin
        pair_even_i <= even_i;
        pair_even_q <= even_q;
        slope_sum_i <= within_i + cross_i;
        slope_sum_q <= within_q + cross_q;
        slope_difference_i <= within_i - cross_i;
        slope_difference_q <= within_q - cross_q;
        within_low_i <= within_i[3:0];
        within_low_q <= within_q[3:0];
        cross_low_i <= cross_i[3:0];
        cross_low_q <= cross_q[3:0];
    end

    // Rotation operands
    always @(posedge clk) begin
        rotation0_first_i <= first0_i;
        rotation0_first_q <= first0_q;
        rotation0_second_i <= second0_i;
        rotation0_second_q <= second0_q;
        rotation1_first_i <= first1_i;
        rotation1_first_q <= first1_q;
        rotation1_second_i <= second1_i;
        rotation1_second_q <= second1_q;
    end

    // Power operands
    always @(posedge clk) begin
        bin0_i <= est_h_i[15:8];
        bin0_q <= est_h_q[15:8];
        bin1_i <= odd_i;
        bin1_q <= odd_q;
    end

    // Stage 1 flags
    reg       stage1_even;
    reg       stage1_odd;
    reg       stage1_rotation0;
    reg       stage1_rotation1;
    reg       stage1_restart;
    reg       stage1_close;
    reg [3:0] stage1_burst;
    reg [8:0] stage1_modem;
    reg       stage1_probe;
    reg       stage1_parity;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1_even <= 1'b0;
            stage1_odd <= 1'b0;
            stage1_rotation0 <= 1'b0;
            stage1_rotation1 <= 1'b0;
            stage1_restart <= 1'b0;
            stage1_close <= 1'b0;
        end else begin
            stage1_even <= even_counted;
            stage1_odd <= odd_counted;
            stage1_rotation0 <= even_counted & est_rotation[0];
            stage1_rotation1 <= odd_counted & est_rotation[1];
            stage1_restart <= restart;
            stage1_close <= closing;
        end
    end

    always @(posedge clk) begin
        stage1_burst <= open_burst;
        stage1_modem <= open_modem;
        stage1_probe <= open_probe;
        stage1_parity <= open_parity;
    end

    // Low nibble of a product
    function [3:0] nibble_product;
        input [3:0] a;
        input [3:0] b;
        integer i;
        integer j;
        begin
            nibble_product = 4'd0;
            for (i = 0; i < 4; i = i + 1) begin
                for (j = 0; j < 4 - i; j = j + 1) begin
                    nibble_product = nibble_product + ({3'd0, a[i] & b[j]} << (i + j));
                end
            end
        end
    endfunction

    // Square of an 8-bit value from its 7-bit magnitude
    function [15:0] square;
        input [7:0] value;
        reg [6:0] magnitude;
        integer i;
        integer j;
        begin
            magnitude = value[6:0] ^ {7{value[7]}};
            square = value[7] ? {8'd0, magnitude, 1'b1} : 16'd0;
            for (i = 0; i < 7; i = i + 1) begin
                square = square + ({15'd0, magnitude[i]} << (2 * i));
                for (j = i + 1; j < 7; j = j + 1) begin
                    square = square + ({15'd0, magnitude[i] & magnitude[j]} << (i + j + 1));
                end
            end
        end
    endfunction

    // Stage 2 products
    wire signed [17:0] slope_real_now = pair_even_i * slope_sum_i + pair_even_q * slope_sum_q;
    wire signed [17:0] slope_imag_now = pair_even_i * slope_difference_q - pair_even_q * slope_difference_i;
    wire signed [16:0] rotation0_real_now = rotation0_second_i * rotation0_first_i + rotation0_second_q * rotation0_first_q;
    wire signed [16:0] rotation0_imag_now = rotation0_second_q * rotation0_first_i - rotation0_second_i * rotation0_first_q;
    wire signed [16:0] rotation1_real_now = rotation1_second_i * rotation1_first_i + rotation1_second_q * rotation1_first_q;
    wire signed [16:0] rotation1_imag_now = rotation1_second_q * rotation1_first_i - rotation1_second_i * rotation1_first_q;
    wire [15:0]        power0_now = square(bin0_i) + square(bin0_q);
    wire [15:0]        power1_now = square(bin1_i) + square(bin1_q);

    // Find the rounding carries from the low nibbles
    wire [3:0] within_real_low = nibble_product(within_low_i, pair_even_i[3:0]) + nibble_product(within_low_q, pair_even_q[3:0]);
    wire [3:0] within_imag_low = nibble_product(within_low_q, pair_even_i[3:0]) - nibble_product(within_low_i, pair_even_q[3:0]);
    wire [3:0] cross_real_low = nibble_product(pair_even_i[3:0], cross_low_i) + nibble_product(pair_even_q[3:0], cross_low_q);
    wire [3:0] cross_imag_low = nibble_product(pair_even_q[3:0], cross_low_i) - nibble_product(pair_even_i[3:0], cross_low_q);
    wire [4:0] real_low_sum = {1'b0, within_real_low} + {1'b0, cross_real_low};
    wire [4:0] imag_low_sum = {1'b0, within_imag_low} + {1'b0, cross_imag_low};

    // Keep the products scaled by 1/16, and the carries that correct the rounding
    reg signed [13:0] slope_real;
    reg signed [13:0] slope_imag;
    reg               slope_real_carry;
    reg               slope_imag_carry;
    reg signed [12:0] rotation0_real;
    reg signed [12:0] rotation0_imag;
    reg signed [12:0] rotation1_real;
    reg signed [12:0] rotation1_imag;
    reg [11:0]        power0;
    reg [11:0]        power1;

    always @(posedge clk) begin
        slope_real <= slope_real_now[17:4];
        slope_imag <= slope_imag_now[17:4];
        slope_real_carry <= real_low_sum[4];
        slope_imag_carry <= imag_low_sum[4];
        rotation0_real <= rotation0_real_now[16:4];
        rotation0_imag <= rotation0_imag_now[16:4];
        rotation1_real <= rotation1_real_now[16:4];
        rotation1_imag <= rotation1_imag_now[16:4];
        power0 <= power0_now[15:4];
        power1 <= power1_now[15:4];
    end

    // Stage 2 flags
    reg       stage2_even;
    reg       stage2_odd;
    reg       stage2_rotation0;
    reg       stage2_rotation1;
    reg       stage2_restart;
    reg       stage2_close;
    reg [3:0] stage2_burst;
    reg [8:0] stage2_modem;
    reg       stage2_probe;
    reg       stage2_parity;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage2_even <= 1'b0;
            stage2_odd <= 1'b0;
            stage2_rotation0 <= 1'b0;
            stage2_rotation1 <= 1'b0;
            stage2_restart <= 1'b0;
            stage2_close <= 1'b0;
        end else begin
            stage2_even <= stage1_even;
            stage2_odd <= stage1_odd;
            stage2_rotation0 <= stage1_rotation0;
            stage2_rotation1 <= stage1_rotation1;
            stage2_restart <= stage1_restart;
            stage2_close <= stage1_close;
        end
    end

    always @(posedge clk) begin
        stage2_burst <= stage1_burst;
        stage2_modem <= stage1_modem;
        stage2_probe <= stage1_probe;
        stage2_parity <= stage1_parity;
    end

    // Gate the terms of counted bins
    wire signed [23:0] slope_real_scaled = {{10{slope_real[13]}}, slope_real} - {23'd0, slope_real_carry};
    wire signed [23:0] slope_imag_scaled = {{10{slope_imag[13]}}, slope_imag} - {23'd0, slope_imag_carry};
    wire signed [23:0] slope_real_term = (stage2_even | stage2_odd) ? slope_real_scaled : 24'sd0;
    wire signed [23:0] slope_imag_term = (stage2_even | stage2_odd) ? slope_imag_scaled : 24'sd0;
    wire signed [23:0] rotation0_real_term = stage2_rotation0 ? {{11{rotation0_real[12]}}, rotation0_real} : 24'sd0;
    wire signed [23:0] rotation0_imag_term = stage2_rotation0 ? {{11{rotation0_imag[12]}}, rotation0_imag} : 24'sd0;
    wire signed [23:0] rotation1_real_term = stage2_rotation1 ? {{11{rotation1_real[12]}}, rotation1_real} : 24'sd0;
    wire signed [23:0] rotation1_imag_term = stage2_rotation1 ? {{11{rotation1_imag[12]}}, rotation1_imag} : 24'sd0;
    wire [23:0]        power0_term = stage2_even ? {12'd0, power0} : 24'd0;
    wire [23:0]        power1_term = stage2_odd ? {12'd0, power1} : 24'd0;

    // Stage 3 sums
    reg signed [23:0] slope_i;
    reg signed [23:0] slope_q;
    reg signed [23:0] rotation_i;
    reg signed [23:0] rotation_q;
    reg [23:0]        power;
    reg [11:0]        count;

    wire signed [23:0] slope_i_base = stage2_restart ? 24'sd0 : slope_i;
    wire signed [23:0] slope_q_base = stage2_restart ? 24'sd0 : slope_q;
    wire signed [23:0] rotation_i_base = stage2_restart ? 24'sd0 : rotation_i;
    wire signed [23:0] rotation_q_base = stage2_restart ? 24'sd0 : rotation_q;
    wire [23:0]        power_base = stage2_restart ? 24'd0 : power;
    wire [11:0]        count_base = stage2_restart ? 12'd0 : count;

    always @(posedge clk) begin
        slope_i <= slope_i_base + slope_real_term;
        slope_q <= slope_q_base + slope_imag_term;
        rotation_i <= rotation_i_base + rotation0_real_term + rotation1_real_term;
        rotation_q <= rotation_q_base + rotation0_imag_term + rotation1_imag_term;
        power <= power_base + power0_term + power1_term;
        count <= count_base + {11'd0, stage2_even} + {11'd0, stage2_odd};
    end

    // Hold the closed burst
    reg        closing_valid;
    reg [23:0] closing_slope_i;
    reg [23:0] closing_slope_q;
    reg [23:0] closing_rotation_i;
    reg [23:0] closing_rotation_q;
    reg [23:0] closing_power;
    reg [11:0] closing_count;
    reg [3:0]  closing_burst;
    reg [8:0]  closing_modem;
    reg        closing_probe;
    reg        closing_parity;

    wire record_move = closing_valid & (~record_valid | record_ready);

    // A close that finds the previous one still held overwrites it, which needs two
    // bursts of one final-preamble pair each in a row.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            closing_valid <= 1'b0;
        end else if (stage2_close) begin
            closing_valid <= 1'b1;
        end else if (record_move) begin
            closing_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (stage2_close) begin
            closing_slope_i <= slope_i;
            closing_slope_q <= slope_q;
            closing_rotation_i <= rotation_i;
            closing_rotation_q <= rotation_q;
            closing_power <= power;
            closing_count <= count;
            closing_burst <= stage2_burst;
            closing_modem <= stage2_modem;
            closing_probe <= stage2_probe;
            closing_parity <= stage2_parity;
        end
    end

    // Normalize and take the power
    wire [10:0] slope_normal_i;
    wire [10:0] slope_normal_q;
    wire [10:0] rotation_normal_i;
    wire [10:0] rotation_normal_q;
    wire [7:0]  power_log;
    wire [6:0]  count_log;

    normalizer u_slope_normalizer (
        .value_i  (closing_slope_i),
        .value_q  (closing_slope_q),
        .normal_i (slope_normal_i),
        .normal_q (slope_normal_q)
    );

    normalizer u_rotation_normalizer (
        .value_i  (closing_rotation_i),
        .value_q  (closing_rotation_q),
        .normal_i (rotation_normal_i),
        .normal_q (rotation_normal_q)
    );

    plog #(
        .WIDTH          (24),
        .EXPONENT_WIDTH (5)
    ) u_power_log (
        .value  (closing_power),
        .result (power_log)
    );

    plog #(
        .WIDTH          (12),
        .EXPONENT_WIDTH (4)
    ) u_count_log (
        .value  (closing_count),
        .result (count_log)
    );

    // Close record
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            record_valid <= 1'b0;
        end else if (record_move) begin
            record_valid <= 1'b1;
        end else if (record_ready) begin
            record_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (record_move) begin
            record_parity <= closing_parity;
            record_burst <= closing_burst;
            record_modem <= closing_modem;
            record_probe <= closing_probe;
            record_slope_i <= slope_normal_i;
            record_slope_q <= slope_normal_q;
            record_rotation_i <= rotation_normal_i;
            record_rotation_q <= rotation_normal_q;
            record_power <= {1'b0, power_log} - {2'b00, count_log};
        end
    end

    // Square the error and reference
    wire signed [7:0] error0_i = err_e_i[7:0];
    wire signed [7:0] error0_q = err_e_q[7:0];
    wire signed [7:0] error1_i = err_e_i[15:8];
    wire signed [7:0] error1_q = err_e_q[15:8];
    wire signed [7:0] decision0_i = err_d_i[7:0];
    wire signed [7:0] decision0_q = err_d_q[7:0];
    wire signed [7:0] decision1_i = err_d_i[15:8];
    wire signed [7:0] decision1_q = err_d_q[15:8];

    wire [15:0] decision0_square = square(decision0_i) + square(decision0_q);
    wire [15:0] decision1_square = square(decision1_i) + square(decision1_q);

    reg        term_valid0;
    reg        term_valid1;
    reg [3:0]  term_burst;
    reg [15:0] error0_square;
    reg [15:0] error1_square;
    reg [9:0]  reference0;
    reg [9:0]  reference1;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            term_valid0 <= 1'b0;
            term_valid1 <= 1'b0;
        end else begin
            term_valid0 <= err_valid[0];
            term_valid1 <= err_valid[1];
        end
    end

    // Both bins of a pair lie in one minislot, so they share a burst.
    always @(posedge clk) begin
        term_burst <= err_valid[0] ? err_burst[3:0] : err_burst[7:4];
        error0_square <= square(error0_i) + square(error0_q);
        error1_square <= square(error1_i) + square(error1_q);
        reference0 <= decision0_square[15:6];
        reference1 <= decision1_square[15:6];
    end

    // Add the two lanes
    wire [15:0] error0_term = term_valid0 ? error0_square : 16'd0;
    wire [15:0] error1_term = term_valid1 ? error1_square : 16'd0;
    wire [9:0]  reference0_term = term_valid0 ? reference0 : 10'd0;
    wire [9:0]  reference1_term = term_valid1 ? reference1 : 10'd0;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            error_valid <= 1'b0;
        end else begin
            error_valid <= term_valid0 | term_valid1;
        end
    end

    always @(posedge clk) begin
        error_burst <= term_burst;
        error_term <= {1'b0, error0_term} + {1'b0, error1_term};
        reference_term <= {1'b0, reference0_term} + {1'b0, reference1_term};
    end

    // Follow the frame parity to the summary taps
    reg [11:0] parity_history;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            parity_history <= 12'd0;
        end else begin
            parity_history <= {parity_history[10:0], parity_now};
        end
    end

    // Take the larger summary of the pair
    wire [7:0] summary0 = sum_valid[0] ? sum_value[7:0] : 8'd0;
    wire [7:0] summary1 = sum_valid[1] ? sum_value[15:8] : 8'd0;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            summary_valid <= 1'b0;
        end else begin
            summary_valid <= sum_valid[0] | sum_valid[1];
        end
    end

    always @(posedge clk) begin
        summary_parity <= parity_history[11];
        summary_burst <= sum_valid[0] ? sum_burst[3:0] : sum_burst[7:4];
        summary_value <= (summary1 > summary0) ? summary1 : summary0;
    end

endmodule

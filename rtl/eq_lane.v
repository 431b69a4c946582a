// Equalizer lane

module eq_lane (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        port_reset_n,
    input  wire        scan_en,
    input  wire [3:0]  mu_shift,
    input  wire [14:0] pilot_amplitude,
    input  wire        bin_valid,
    input  wire [10:0] bin_index,
    input  wire [15:0] bin_i,
    input  wire [15:0] bin_q,
    input  wire [2:0]  bin_role,
    input  wire [3:0]  bin_bits,
    input  wire        bin_probe,
    input  wire        bin_write,
    input  wire        bin_negate,
    input  wire        bin_start,
    input  wire [3:0]  bin_burst,
    input  wire        issued_valid,
    input  wire        issued_bank,
    output wire [1:0]  bank_hold,
    output wire        bank0_csb,
    output wire        bank0_web,
    output wire [3:0]  bank0_wmask,
    output wire [8:0]  bank0_addr,
    output wire [31:0] bank0_din,
    input  wire [31:0] bank0_dout,
    output wire        bank1_csb,
    output wire        bank1_web,
    output wire [3:0]  bank1_wmask,
    output wire [8:0]  bank1_addr,
    output wire [31:0] bank1_din,
    input  wire [31:0] bank1_dout,
    output wire        dm_valid,
    output wire [47:0] dm_data,
    input  wire        dm_ready,
    output wire        lane_sent,
    output reg         est_valid,
    output wire [10:0] est_index,
    output wire [3:0]  est_burst,
    output wire [15:0] est_h_i,
    output wire [15:0] est_h_q,
    output wire        est_rotation,
    output reg  [7:0]  est_first_i,
    output reg  [7:0]  est_first_q,
    output reg  [7:0]  est_second_i,
    output reg  [7:0]  est_second_q,
    output reg         err_valid,
    output wire [3:0]  err_burst,
    output reg  [7:0]  err_e_i,
    output reg  [7:0]  err_e_q,
    output reg  [7:0]  err_d_i,
    output reg  [7:0]  err_d_q,
    output reg         sum_valid,
    output reg  [3:0]  sum_burst,
    output reg  [7:0]  sum_value
);

    // Registers carry the cycle in which they hold the bin as a suffix (cycle 0 is the FIFO read)

    // Decode the role
    wire role_data = (bin_role == 3'd0);
    wire role_pilot = (bin_role == 3'd1);
    wire role_final = (bin_role == 3'd2) || (bin_role == 3'd4);
    wire role_second = (bin_role == 3'd4);

    // Bank read plan, two cycles ahead of the read
    // These flags select the bank, so they are reset synchronously and never depend on
    // the classifier's valid bit within the cycle.
    reg read_next_valid;
    reg read_next_bank;
    reg read_now_valid;
    reg read_now_bank;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_next_valid <= 1'b0;
            read_next_bank <= 1'b0;
            read_now_valid <= 1'b0;
            read_now_bank <= 1'b0;
        end else begin
            read_next_valid <= issued_valid;
            read_next_bank <= issued_bank;
            read_now_valid <= read_next_valid;
            read_now_bank <= read_next_bank;
        end
    end

    // Pipeline control flags
    reg        valid_4, valid_5, valid_6, valid_7, valid_8, valid_9, valid_10;
    reg        valid_11, valid_12, valid_13, valid_14, valid_15, valid_16, valid_17;
    reg        write_4, write_5, write_6, write_7, write_8, write_9, write_10;
    reg        write_11, write_12, write_13, write_14, write_15, write_16, write_17;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            {valid_4, valid_5, valid_6, valid_7, valid_8, valid_9, valid_10} <= 7'd0;
            {valid_11, valid_12, valid_13, valid_14, valid_15, valid_16, valid_17} <= 7'd0;
            {write_4, write_5, write_6, write_7, write_8, write_9, write_10} <= 7'd0;
            {write_11, write_12, write_13, write_14, write_15, write_16, write_17} <= 7'd0;
        end else begin
            {valid_4, valid_5, valid_6, valid_7, valid_8, valid_9, valid_10} <=
                {bin_valid, valid_4, valid_5, valid_6, valid_7, valid_8, valid_9};
            {valid_11, valid_12, valid_13, valid_14, valid_15, valid_16, valid_17} <=
                {valid_10, valid_11, valid_12, valid_13, valid_14, valid_15, valid_16};
            {write_4, write_5, write_6, write_7, write_8, write_9, write_10} <=
                {bin_valid && bin_write, write_4, write_5, write_6, write_7, write_8, write_9};
            {write_11, write_12, write_13, write_14, write_15, write_16, write_17} <=
                {write_10, write_11, write_12, write_13, write_14, write_15, write_16};
        end
    end

    // Pipeline tags
    reg [10:0] index_4, index_5, index_6, index_7, index_8;
    reg [10:1] index_9, index_10, index_11, index_12, index_13, index_14, index_15, index_16, index_17;
    reg [3:0]  burst_4, burst_5, burst_6, burst_7, burst_8, burst_9, burst_10;
    reg [3:0]  burst_11, burst_12, burst_13, burst_14, burst_15, burst_16, burst_17;
    reg        final_4, final_5, final_6, final_7, final_8, final_9, final_10;
    reg        final_11, final_12, final_13, final_14, final_15, final_16, final_17;
    reg        coef_4, coef_5, coef_6, coef_7, coef_8, coef_9, coef_10;
    reg        coef_11, coef_12, coef_13, coef_14, coef_15, coef_16, coef_17;
    reg        lms_4, lms_5, lms_6, lms_7, lms_8, lms_9, lms_10, lms_11, lms_12;
    reg        data_4, data_5, data_6, data_7, data_8, data_9;
    reg        pilot_4, pilot_5, pilot_6, pilot_7, pilot_8, pilot_9;
    reg        negate_4, negate_5, negate_6, negate_7, negate_8, negate_9;
    reg [3:0]  bits_4, bits_5, bits_6, bits_7, bits_8, bits_9;
    reg        start_4, start_5, start_6, start_7, start_8;
    reg        second_4, second_5;

    always @(posedge clk) begin
        {index_4, index_5, index_6, index_7, index_8} <= {bin_index, index_4, index_5, index_6, index_7};
        {index_9, index_10, index_11, index_12, index_13} <= {index_8[10:1], index_9, index_10, index_11, index_12};
        {index_14, index_15, index_16, index_17} <= {index_13, index_14, index_15, index_16};
        {burst_4, burst_5, burst_6, burst_7, burst_8, burst_9, burst_10} <=
            {bin_burst, burst_4, burst_5, burst_6, burst_7, burst_8, burst_9};
        {burst_11, burst_12, burst_13, burst_14, burst_15, burst_16, burst_17} <=
            {burst_10, burst_11, burst_12, burst_13, burst_14, burst_15, burst_16};
        {final_4, final_5, final_6, final_7, final_8, final_9, final_10} <=
            {role_final, final_4, final_5, final_6, final_7, final_8, final_9};
        {final_11, final_12, final_13, final_14, final_15, final_16, final_17} <=
            {final_10, final_11, final_12, final_13, final_14, final_15, final_16};
        {coef_4, coef_5, coef_6, coef_7, coef_8, coef_9, coef_10} <=
            {role_final && !bin_probe, coef_4, coef_5, coef_6, coef_7, coef_8, coef_9};
        {coef_11, coef_12, coef_13, coef_14, coef_15, coef_16, coef_17} <=
            {coef_10, coef_11, coef_12, coef_13, coef_14, coef_15, coef_16};
        {lms_4, lms_5, lms_6, lms_7, lms_8, lms_9, lms_10, lms_11, lms_12} <=
            {role_data || role_pilot, lms_4, lms_5, lms_6, lms_7, lms_8, lms_9, lms_10, lms_11};
        {data_4, data_5, data_6, data_7, data_8, data_9} <= {role_data, data_4, data_5, data_6, data_7, data_8};
        {pilot_4, pilot_5, pilot_6, pilot_7, pilot_8, pilot_9} <= {role_pilot, pilot_4, pilot_5, pilot_6, pilot_7, pilot_8};
        {negate_4, negate_5, negate_6, negate_7, negate_8, negate_9} <=
            {bin_negate, negate_4, negate_5, negate_6, negate_7, negate_8};
        {bits_4, bits_5, bits_6, bits_7, bits_8, bits_9} <= {bin_bits, bits_4, bits_5, bits_6, bits_7, bits_8};
        {start_4, start_5, start_6, start_7, start_8} <= {bin_start, start_4, start_5, start_6, start_7};
        {second_4, second_5} <= {role_second, second_4};
    end

    // Samples
    reg [15:0] sample_i_4, sample_q_4, sample_i_5, sample_q_5;
    reg [31:0] sample_6, sample_7, sample_8;

    always @(posedge clk) begin
        {sample_i_4, sample_q_4} <= {bin_i, bin_q};
        {sample_i_5, sample_q_5} <= {sample_i_4, sample_q_4};
        {sample_6, sample_7, sample_8} <= {sample_i_5, sample_q_5, sample_6, sample_7};
    end

    // Keep the top bytes y >>> 8 for the update
    reg [15:0] top_9, top_10;

    always @(posedge clk) begin
        {top_9, top_10} <= {sample_8[31:24], sample_8[15:8], top_9};
    end

    // Cycle 5: bank word of this subcarrier
    wire [31:0] stored = index_5[1] ? bank1_dout : bank0_dout;
    wire [15:0] stored_i = stored[31:16];
    wire [15:0] stored_q = stored[15:0];

    // Take the preamble estimate p = sign(k) * y, saturated
    wire [15:0] known_i = !negate_5 ? sample_i_5 : ((sample_i_5 == 16'h8000) ? 16'h7FFF : -sample_i_5);
    wire [15:0] known_q = !negate_5 ? sample_q_5 : ((sample_q_5 == 16'h8000) ? 16'h7FFF : -sample_q_5);

    // Average with the first symbol's estimate h1 for the second of two symbols
    wire [16:0] average_i = {stored_i[15], stored_i} + {known_i[15], known_i};
    wire [16:0] average_q = {stored_q[15], stored_q} + {known_q[15], known_q};
    wire [15:0] estimate_i = second_5 ? average_i[16:1] : known_i;
    wire [15:0] estimate_q = second_5 ? average_q[16:1] : known_q;

    // Weight line: the weight w, or the estimate h, until the write-back
    reg [31:0] line_6, line_7, line_8, line_9, line_10, line_11, line_12;
    reg [31:0] line_13, line_14, line_15, line_16, line_17;
    wire [15:0] updated_i;
    wire [15:0] updated_q;

    always @(posedge clk) begin
        line_6 <= lms_5 ? stored : {estimate_i, estimate_q};
        {line_7, line_8, line_9, line_10, line_11, line_12} <= {line_6, line_7, line_8, line_9, line_10, line_11};
        line_13 <= lms_12 ? {updated_i, updated_q} : line_12;
        {line_14, line_15, line_16, line_17} <= {line_13, line_14, line_15, line_16};
    end

    // Estimate tap, cycle 6
    reg second_6;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            est_valid <= 1'b0;
        end else begin
            est_valid <= valid_5 && final_5;
        end
    end

    always @(posedge clk) begin
        second_6 <= second_5;
        est_first_i <= stored_i[15:8];
        est_first_q <= stored_q[15:8];
        est_second_i <= known_i[15:8];
        est_second_q <= known_q[15:8];
    end

    assign est_index = index_6;
    assign est_burst = burst_6;
    assign est_h_i = line_6[31:16];
    assign est_h_q = line_6[15:0];
    assign est_rotation = second_6;

    // Cycles 5 to 8: z = sat16(rnd(w * y, 12))
    wire [15:0] equalized_i;
    wire [15:0] equalized_q;

    // For a preamble bin the multiplier forms the power of the estimate instead
    wire [31:0] power;

    complex_multiplier u_multiplier (
        .clk        (clk),
        .weight_i   (stored_i),
        .weight_q   (stored_q),
        .sample_i   (sample_i_5),
        .sample_q   (sample_q_5),
        .power_mode (!lms_5),
        .estimate_i (estimate_i),
        .estimate_q (estimate_q),
        .result_i   (equalized_i),
        .result_q   (equalized_q),
        .power      (power)
    );

    // Cycle 8: word into the output buffer
    wire [3:0]  code_8 = data_8 ? bits_8 : (pilot_8 ? 4'd13 : 4'd14);
    wire [31:0] value_8 = lms_8 ? {equalized_i, equalized_q} : sample_8;
    wire [47:0] word_8 = {value_8, index_8, code_8, start_8};

    output_buffer u_output (
        .clk          (clk),
        .reset_n      (reset_n),
        .port_reset_n (port_reset_n),
        .scan_en      (scan_en),
        .word_valid   (valid_8),
        .word         (word_8),
        .out_valid    (dm_valid),
        .out_word     (dm_data),
        .out_ready    (dm_ready)
    );

    assign lane_sent = dm_valid && dm_ready;

    // Cycle 9: decision d and error e = d - z
    reg [15:0] equalized_i_9;
    reg [15:0] equalized_q_9;

    always @(posedge clk) begin
        equalized_i_9 <= equalized_i;
        equalized_q_9 <= equalized_q;
    end

    wire [4:0]  bits_plus_one = {1'b0, bits_9} + 5'd1;
    wire [15:0] decision_i;
    wire [15:0] decision_q;

    slicer u_slicer_i (
        .value    (equalized_i_9),
        .levels   (bits_plus_one[4:1]),
        .decision (decision_i)
    );

    slicer u_slicer_q (
        .value    (equalized_q_9),
        .levels   ({1'b0, bits_9[3:1]}),
        .decision (decision_q)
    );

    wire [16:0] pilot_level = negate_9 ? -{2'b00, pilot_amplitude} : {2'b00, pilot_amplitude};
    wire [16:0] reference_i = pilot_9 ? pilot_level : {decision_i[15], decision_i};
    wire [16:0] reference_q = pilot_9 ? 17'd0 : {decision_q[15], decision_q};
    wire [17:0] error_i = {reference_i[16], reference_i} - {{2{equalized_i_9[15]}}, equalized_i_9};
    wire [17:0] error_q = {reference_q[16], reference_q} - {{2{equalized_q_9[15]}}, equalized_q_9};

    // Take e >>> 6 and saturate to eight bits
    wire [11:0] error_scaled_i = error_i[17:6];
    wire [11:0] error_scaled_q = error_q[17:6];
    wire        error_over_i = (error_scaled_i[11:7] != {5{error_scaled_i[11]}});
    wire        error_over_q = (error_scaled_q[11:7] != {5{error_scaled_q[11]}});

    // Error tap, cycle 10
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            err_valid <= 1'b0;
        end else begin
            err_valid <= valid_9 && data_9;
        end
    end

    always @(posedge clk) begin
        err_e_i <= error_over_i ? {error_scaled_i[11], {7{~error_scaled_i[11]}}} : error_scaled_i[7:0];
        err_e_q <= error_over_q ? {error_scaled_q[11], {7{~error_scaled_q[11]}}} : error_scaled_q[7:0];
        err_d_i <= decision_i[15:8];
        err_d_q <= decision_q[15:8];
    end

    assign err_burst = burst_10;

    // Cycles 10 to 12: w' = sat16(w + rnd(g, 4 + MU_SHIFT))
    lms_update u_update (
        .clk       (clk),
        .mu_shift  (mu_shift),
        .error_i   (err_e_i),
        .error_q   (err_e_q),
        .sample_i  (top_10[15:8]),
        .sample_q  (top_10[7:0]),
        .weight_i  (line_12[31:16]),
        .weight_q  (line_12[15:0]),
        .updated_i (updated_i),
        .updated_q (updated_q)
    );

    // Cycles 8 to 16: weight conj(h)/|h|^2 of the estimate
    wire [15:0] computed_i;
    wire [15:0] computed_q;

    coef_unit u_coef (
        .clk             (clk),
        .power           (power),
        .late_estimate_i (line_14[31:16]),
        .late_estimate_q (line_14[15:0]),
        .weight_i        (computed_i),
        .weight_q        (computed_q)
    );

    // Cycle 17: summary (|wi| + |wq|) >> 9 of the computed weight
    wire [15:0] magnitude_i = computed_i[15] ? -computed_i : computed_i;
    wire [15:0] magnitude_q = computed_q[15] ? -computed_q : computed_q;
    wire [16:0] magnitude_sum = {1'b0, magnitude_i} + {1'b0, magnitude_q};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= valid_17 && final_17;
        end
    end

    always @(posedge clk) begin
        sum_burst <= burst_17;
        sum_value <= magnitude_sum[16:9];
    end

    // Cycle 17: choose the word to write back
    reg        write_valid_18;
    reg        write_bank_18;
    reg [8:0]  write_address_18;
    reg [31:0] write_data_18;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_valid_18 <= 1'b0;
        end else begin
            write_valid_18 <= write_17;
        end
    end

    always @(posedge clk) begin
        write_bank_18 <= index_17[1];
        write_address_18 <= index_17[10:2];
        write_data_18 <= coef_17 ? {computed_i, computed_q} : line_17;
    end

    // Cycle 18: write-back, through a one-entry buffer in front of each bank
    wire read_bank0 = read_now_valid && !read_now_bank;
    wire read_bank1 = read_now_valid && read_now_bank;
    wire write_bank0 = write_valid_18 && !write_bank_18;
    wire write_bank1 = write_valid_18 && write_bank_18;
    wire pending_bank0;
    wire pending_bank1;

    writeback_buffer u_writeback0 (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .read_enable   (read_bank0),
        .read_address  (bin_index[10:2]),
        .write_valid   (write_bank0),
        .write_address (write_address_18),
        .write_data    (write_data_18),
        .pending       (pending_bank0),
        .sram_csb      (bank0_csb),
        .sram_web      (bank0_web),
        .sram_addr     (bank0_addr),
        .sram_din      (bank0_din)
    );

    writeback_buffer u_writeback1 (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .read_enable   (read_bank1),
        .read_address  (bin_index[10:2]),
        .write_valid   (write_bank1),
        .write_address (write_address_18),
        .write_data    (write_data_18),
        .pending       (pending_bank1),
        .sram_csb      (bank1_csb),
        .sram_web      (bank1_web),
        .sram_addr     (bank1_addr),
        .sram_din      (bank1_din)
    );

    assign bank0_wmask = 4'b1111;
    assign bank1_wmask = 4'b1111;

    // Predict each buffer at the read of a pair issued now, three cycles ahead
    function buffer_next;
        input held;
        input arriving;
        input read;
        begin
            buffer_next = (held && arriving) || ((held || arriving) && read);
        end
    endfunction

    wire held_bank0_1 = buffer_next(pending_bank0, write_bank0, read_bank0);
    wire held_bank0_2 = buffer_next(held_bank0_1, write_17 && !index_17[1], read_next_valid && !read_next_bank);
    wire held_bank0_3 = buffer_next(held_bank0_2, write_16 && !index_16[1], issued_valid && !issued_bank);
    wire held_bank1_1 = buffer_next(pending_bank1, write_bank1, read_bank1);
    wire held_bank1_2 = buffer_next(held_bank1_1, write_17 && index_17[1], read_next_valid && read_next_bank);
    wire held_bank1_3 = buffer_next(held_bank1_2, write_16 && index_16[1], issued_valid && issued_bank);

    assign bank_hold[0] = held_bank0_3 && write_15 && !index_15[1];
    assign bank_hold[1] = held_bank1_3 && write_15 && index_15[1];

endmodule

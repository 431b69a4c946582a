// Ingress FIFO

module ingress_fifo (
    input  wire        clk_smp,
    input  wire        smp_reset_n,
    input  wire        fft_valid,
    input  wire [15:0] fft_i,
    input  wire [15:0] fft_q,
    input  wire [10:0] fft_index,
    input  wire        scan_en,
    input  wire        clk_core,
    input  wire        core_reset_n,
    output reg         fifo_valid,
    output reg  [77:0] fifo_entry,
    input  wire        fifo_pop,
    output reg         fifo_overflow_symbol
);

    // Pair packing on clk_smp

    wire        emit_valid;
    wire        emit_start;
    wire [9:0]  emit_pair;
    wire        emit_even_valid;
    wire        emit_odd_valid;
    wire [15:0] emit_even_i;
    wire [15:0] emit_even_q;
    wire [15:0] emit_odd_i;
    wire [15:0] emit_odd_q;

    pair_packer u_packer (
        .clk             (clk_smp),
        .reset_n         (smp_reset_n),
        .fft_valid       (fft_valid),
        .fft_i           (fft_i),
        .fft_q           (fft_q),
        .fft_index       (fft_index),
        .emit_valid      (emit_valid),
        .emit_start      (emit_start),
        .emit_pair       (emit_pair),
        .emit_even_valid (emit_even_valid),
        .emit_odd_valid  (emit_odd_valid),
        .emit_even_i     (emit_even_i),
        .emit_even_q     (emit_even_q),
        .emit_odd_i      (emit_odd_i),
        .emit_odd_q      (emit_odd_q)
    );

    // Read side state seen on clk_smp
    reg        read_live;
    reg  [4:0] read_gray;
    wire       read_live_sync;
    wire [4:0] read_gray_sync;

    sync_cell #(.WIDTH(1)) u_read_live_sync (
        .clk     (clk_smp),
        .reset_n (smp_reset_n),
        .d       (read_live),
        .q       (read_live_sync)
    );

    sync_cell #(.WIDTH(5)) u_read_gray_sync (
        .clk     (clk_smp),
        .reset_n (smp_reset_n),
        .d       (read_gray),
        .q       (read_gray_sync)
    );

    // Write handshake and pointer
    reg        write_live;
    reg        write_run;
    reg  [4:0] write_binary;
    reg  [4:0] write_gray;
    reg        wait_start;
    reg        overflow_pending;

    wire       full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
    wire       flush = write_run && !read_live_sync;
    wire       accept = write_run && read_live_sync && emit_valid && (!wait_start || emit_start);
    wire       write_entry = accept && !full;
    wire       overflow = accept && full;
    wire [4:0] write_binary_next = write_binary + 5'd1;

    always @(posedge clk_smp or negedge smp_reset_n) begin
        if (!smp_reset_n) begin
            write_live <= 1'b0;
            write_run <= 1'b0;
            write_binary <= 5'd0;
            write_gray <= 5'd0;
            wait_start <= 1'b1;
            overflow_pending <= 1'b0;
        end else begin
            // Raise write_live once the read side is idle, run once it follows
            if (!write_live) begin
                write_live <= !read_live_sync;
            end else if (!write_run) begin
                write_run <= read_live_sync;
            end else if (flush) begin
                write_live <= 1'b0;
                write_run <= 1'b0;
            end

            // Move the pointer
            if (flush) begin
                write_binary <= 5'd0;
                write_gray <= 5'd0;
            end else if (write_entry) begin
                write_binary <= write_binary_next;
                write_gray <= write_binary_next ^ (write_binary_next >> 1);
            end

            // Drop to the next symbol start after a flush or an overflow
            if (flush || overflow) begin
                wait_start <= 1'b1;
            end else if (write_entry) begin
                wait_start <= 1'b0;
            end

            // Carry the overflow into the next written entry
            if (flush) begin
                overflow_pending <= 1'b0;
            end else if (overflow) begin
                overflow_pending <= 1'b1;
            end else if (write_entry) begin
                overflow_pending <= 1'b0;
            end
        end
    end

    // Storage rows, one clock gate each
    wire [77:0]   write_data = {overflow_pending, emit_start, emit_pair, emit_even_valid, emit_odd_valid,
                                emit_even_i, emit_even_q, emit_odd_i, emit_odd_q};
    wire [1247:0] rows;

    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : row_block
            wire       row_clock;
            reg [77:0] entry;

            clock_gate u_gate (
                .clk         (clk_smp),
                .enable      (write_entry && (write_binary[3:0] == row)),
                .test_enable (scan_en),
                .gated_clk   (row_clock)
            );

            always @(posedge row_clock) begin
                entry <= write_data;
            end

            assign rows[78*row +: 78] = entry;
        end
    endgenerate

    // Write side state seen on clk_core
    wire       write_live_sync;
    wire [4:0] write_gray_sync;

    sync_cell #(.WIDTH(1)) u_write_live_sync (
        .clk     (clk_core),
        .reset_n (core_reset_n),
        .d       (write_live),
        .q       (write_live_sync)
    );

    sync_cell #(.WIDTH(5)) u_write_gray_sync (
        .clk     (clk_core),
        .reset_n (core_reset_n),
        .d       (write_gray),
        .q       (write_gray_sync)
    );

    // Hold each pointer sample one cycle
    // A clk_smp reset moves write_live and the pointer at once, and one edge can catch the
    // old flag with new pointer bits. A sample is used only if write_live is still high one
    // cycle later.
    reg        write_live_held;
    reg  [4:0] write_gray_held;

    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_live_held <= 1'b0;
            write_gray_held <= 5'd0;
        end else begin
            write_live_held <= write_live_sync;
            write_gray_held <= write_gray_sync;
        end
    end

    // Read handshake and pointer
    reg  [4:0] read_binary;

    wire       available = read_live && write_live_sync && write_live_held && (write_gray_held != read_gray);
    wire       load = available && (!fifo_valid || fifo_pop);
    wire [4:0] read_binary_next = read_binary + 5'd1;

    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_live <= 1'b0;
            read_binary <= 5'd0;
            read_gray <= 5'd0;
        end else if (!write_live_sync) begin
            read_live <= 1'b0;
            read_binary <= 5'd0;
            read_gray <= 5'd0;
        end else if (!read_live) begin
            read_live <= 1'b1;
        end else if (load) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // Select the oldest row
    reg [77:0] read_data;
    integer index;
    always @* begin
        read_data = 78'd0;
        for (index = 0; index < 16; index = index + 1) begin
            read_data = read_data | (rows[78*index +: 78] & {78{read_binary[3:0] == index[3:0]}});
        end
    end

    // Head register
    // fifo_valid is reset synchronously because it reaches the map RAM controls.
    always @(posedge clk_core) begin
        if (!core_reset_n) begin
            fifo_valid <= 1'b0;
        end else if (load) begin
            fifo_valid <= 1'b1;
        end else if (fifo_pop) begin
            fifo_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (load) begin
            fifo_entry <= read_data;
        end
    end

    // Count truncated symbols as they leave
    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            fifo_overflow_symbol <= 1'b0;
        end else begin
            fifo_overflow_symbol <= fifo_pop && fifo_valid && fifo_entry[77];
        end
    end

endmodule

// Timestamp counter and crossing

module timestamp (
    input  wire        clk_ts,
    input  wire        ts_reset_n,
    input  wire        ts_sync,
    input  wire        clk_core,
    input  wire        core_reset_n,
    output reg  [31:0] timestamp_value,
    output reg         timestamp_valid
);

    reg  [2:0]  sync_delay;
    reg  [1:0]  settle;
    reg         synced;
    reg  [31:0] count;
    reg  [31:0] count_gray;
    reg         count_valid;

    // Restart three cycles after the ts_sync edge, so that the flag falls first
    // The count restarts at 3, which is the value it would have had counting from that edge.
    wire        restart = sync_delay[2];
    wire [31:0] count_next = restart ? 32'd3 : count + 32'd1;
    wire [1:0]  settle_next = restart ? 2'd0 : (settle == 2'd3) ? 2'd3 : settle + 2'd1;

    // Keep the flag low after a reset until ts_sync restarts the count
    // A count that starts from the reset is not system time, and maps judged on it would be
    // taken or discarded at the wrong symbols.
    always @(posedge clk_ts or negedge ts_reset_n) begin
        if (!ts_reset_n) begin
            sync_delay <= 3'd0;
            settle <= 2'd0;
            synced <= 1'b0;
            count <= 32'd0;
            count_gray <= 32'd0;
            count_valid <= 1'b0;
        end else begin
            sync_delay <= {sync_delay[1:0], ts_sync};
            settle <= settle_next;
            synced <= synced | restart;
            count <= count_next;
            count_gray <= count_next ^ (count_next >> 1);
            count_valid <= synced && (settle_next == 2'd3) && !ts_sync && (sync_delay == 3'd0);
        end
    end

    // Cross into clk_core
    wire [31:0] gray_sync;
    wire        valid_sync;

    sync_cell #(.WIDTH(32)) u_gray_sync (
        .clk     (clk_core),
        .reset_n (core_reset_n),
        .d       (count_gray),
        .q       (gray_sync)
    );

    sync_cell #(.WIDTH(1)) u_valid_sync (
        .clk     (clk_core),
        .reset_n (core_reset_n),
        .d       (count_valid),
        .q       (valid_sync)
    );

    // Hold each sample one cycle
    // A reset on the clk_ts side moves the flag and the count at once, and one clk_core edge
    // can catch the old flag with new count bits. A sample is used only if the flag is still
    // high one cycle later.
    reg  [31:0] gray_held;
    reg         valid_held;

    always @(posedge clk_core) begin
        gray_held <= gray_sync;
    end

    // Convert Gray to binary
    // Each bit is the XOR of the Gray bits above it, formed as a five-level prefix.
    reg  [31:0] binary;
    integer level;
    integer bit_index;
    always @* begin
        binary = gray_held;
        for (level = 1; level < 32; level = level * 2) begin
            for (bit_index = 0; bit_index < 32 - level; bit_index = bit_index + 1) begin
                binary[bit_index] = binary[bit_index] ^ binary[bit_index + level];
            end
        end
    end

    // Keep the last valid count
    // clk_fab logic reads TIMESTAMP directly, so these registers reset on a clock edge.
    always @(posedge clk_core) begin
        if (!core_reset_n) begin
            valid_held <= 1'b0;
            timestamp_valid <= 1'b0;
            timestamp_value <= 32'd0;
        end else begin
            valid_held <= valid_sync;
            timestamp_valid <= valid_held && valid_sync;
            if (valid_held && valid_sync) begin
                timestamp_value <= binary;
            end
        end
    end

endmodule

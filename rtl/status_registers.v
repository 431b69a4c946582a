// Status and counter registers

module status_registers (
    input  wire        clk,
    input  wire        reset_n,

    // Register writes posted from clk_fab
    input  wire        post_toggle,
    input  wire [3:0]  post_offset,
    input  wire [3:0]  post_data,

    // Events
    input  wire        map_rejected,
    input  wire        map_late,
    input  wire        fifo_overflow,
    input  wire [1:0]  drop_bins,
    input  wire        report_lost,
    input  wire [4:0]  report_lost_bursts,
    input  wire        report_ready,

    // Registers
    output reg  [3:0]  status_sticky,
    output reg         irq_report_ready,
    output reg  [15:0] drop_count,
    output reg  [15:0] overflow_count,
    output reg  [15:0] report_lost_count,

    // Actions
    output reg         unfreeze,
    output reg  [1:0]  report_release
);

    localparam OFFSET_STATUS = 4'h6;
    localparam OFFSET_IRQ_STATUS = 4'h7;
    localparam OFFSET_REPORT_STATUS = 4'h9;
    localparam OFFSET_DROP_COUNT = 4'hA;
    localparam OFFSET_OVERFLOW_COUNT = 4'hB;
    localparam OFFSET_REPORT_LOST_COUNT = 4'hC;

    // Act once on each posted write
    // The write stays on the clk_fab registers for two core cycles, so the
    // toggle is compared with the copy taken when it was last acted on. In
    // reset the copy follows the toggle, so a write posted before a core reset
    // is never acted on after it.
    reg post_seen;

    always @(posedge clk) begin
        post_seen <= post_toggle;
    end

    wire post_new = reset_n & (post_toggle != post_seen);
    wire write_status = post_new & (post_offset == OFFSET_STATUS);
    wire write_irq = post_new & (post_offset == OFFSET_IRQ_STATUS);
    wire write_release = post_new & (post_offset == OFFSET_REPORT_STATUS);
    wire clear_drop = post_new & (post_offset == OFFSET_DROP_COUNT);
    wire clear_overflow = post_new & (post_offset == OFFSET_OVERFLOW_COUNT);
    wire clear_lost = post_new & (post_offset == OFFSET_REPORT_LOST_COUNT);

    // Sticky bits, a new event wins over a clear
    wire [3:0] status_set = {report_lost, fifo_overflow, map_late, map_rejected};
    wire [3:0] status_clear = write_status ? post_data : 4'd0;

    // Saturating counts
    wire [15:0] drop_base = clear_drop ? 16'd0 : drop_count;
    wire [15:0] overflow_base = clear_overflow ? 16'd0 : overflow_count;
    wire [15:0] lost_base = clear_lost ? 16'd0 : report_lost_count;
    wire [16:0] drop_sum = {1'b0, drop_base} + {15'd0, drop_bins};
    wire [16:0] overflow_sum = {1'b0, overflow_base} + {16'd0, fifo_overflow};
    wire [16:0] lost_sum = {1'b0, lost_base} + {12'd0, report_lost ? report_lost_bursts : 5'd0};

    // clk_fab logic reads these registers directly, so they reset on a clock edge
    always @(posedge clk) begin
        if (!reset_n) begin
            status_sticky <= 4'd0;
            irq_report_ready <= 1'b0;
            drop_count <= 16'd0;
            overflow_count <= 16'd0;
            report_lost_count <= 16'd0;
            unfreeze <= 1'b0;
            report_release <= 2'b00;
        end else begin
            status_sticky <= (status_sticky & ~status_clear) | status_set;
            irq_report_ready <= (irq_report_ready & ~(write_irq & post_data[1])) | report_ready;
            drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
            overflow_count <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
            report_lost_count <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
            unfreeze <= write_irq & post_data[0];
            report_release <= write_release ? post_data[1:0] : 2'b00;
        end
    end

endmodule

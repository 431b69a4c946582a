// Coefficient bank port

module writeback_buffer (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    input  wire        write_valid,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    output reg         pending,
    output wire        sram_csb,
    output wire        sram_web,
    output wire [8:0]  sram_addr,
    output wire [31:0] sram_din
);

    // Hold a write-back that meets a read, or that arrives behind a held one
    wire hold_write = write_valid && (read_enable || pending);
    wire write_now = !read_enable && (pending || write_valid);

    // Reset synchronously, because this flag drives the macro's select and write enable
    always @(posedge clk) begin
        if (!reset_n) begin
            pending <= 1'b0;
        end else begin
            pending <= hold_write || (pending && read_enable);
        end
    end

    // Held word, loaded only on a conflict
    wire held_clock;
    reg [8:0]  held_address;
    reg [31:0] held_data;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (hold_write),
        .test_enable (scan_en),
        .gated_clk   (held_clock)
    );

    always @(posedge held_clock) begin
        held_address <= write_address;
        held_data <= write_data;
    end

    // Drive the port: the read first, then the held word, then the arriving one
    assign sram_csb = !(read_enable || write_now);
    assign sram_web = !write_now;
    assign sram_addr = read_enable ? read_address : (pending ? held_address : write_address);
    assign sram_din = pending ? held_data : write_data;

endmodule

// Burst descriptor table

module descriptor_table (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [3:0]  write_row,
    input  wire [15:0] write_data,
    input  wire [3:0]  read_row,
    output reg  [15:0] read_data
);

    wire [255:0] rows;

    // Store one descriptor a row
    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : row_block
            wire       row_clock;
            reg [15:0] descriptor;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable && (write_row == row)),
                .test_enable (scan_en),
                .gated_clk   (row_clock)
            );

            always @(posedge row_clock) begin
                descriptor <= write_data;
            end

            assign rows[16*row +: 16] = descriptor;
        end
    endgenerate

    // Select the addressed row
    integer index;
    always @* begin
        read_data = 16'd0;
        for (index = 0; index < 16; index = index + 1) begin
            read_data = read_data | (rows[16*index +: 16] & {16{read_row == index[3:0]}});
        end
    end

endmodule

// Burst descriptor tables

module descriptor_table (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire        write_table,
    input  wire [3:0]  write_row,
    input  wire [14:0] write_data,
    input  wire        read_table,
    input  wire [3:0]  read_row,
    output reg  [14:0] read_data
);

    wire [479:0] rows;

    // Store one descriptor a row, two tables of 16
    genvar row;
    generate
        for (row = 0; row < 32; row = row + 1) begin : row_block
            wire       row_clock;
            reg [14:0] descriptor;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable && ({write_table, write_row} == row)),
                .test_enable (scan_en),
                .gated_clk   (row_clock)
            );

            always @(posedge row_clock) begin
                descriptor <= write_data;
            end

            assign rows[15*row +: 15] = descriptor;
        end
    endgenerate

    // Pick the table, then the row
    reg [239:0] table_rows;
    integer index;
    always @* begin
        table_rows = read_table ? rows[479:240] : rows[239:0];
        read_data = 15'd0;
        for (index = 0; index < 16; index = index + 1) begin
            read_data = read_data | (table_rows[15*index +: 15] & {15{read_row == index[3:0]}});
        end
    end

endmodule

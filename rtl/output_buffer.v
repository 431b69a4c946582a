// Lane output buffer

module output_buffer (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        port_reset_n,
    input  wire        scan_en,
    input  wire        word_valid,
    input  wire [47:0] word,
    output reg         out_valid,
    output reg  [47:0] out_word,
    input  wire        out_ready
);

    // Nine rows behind the output register hold ten words in all
    localparam ROWS = 9;

    reg [3:0] write_pointer;
    reg [3:0] read_pointer;
    reg [3:0] stored;

    wire rows_empty = (stored == 4'd0);
    wire take = !out_valid || out_ready;
    wire take_row = take && !rows_empty;
    wire write_row = word_valid && !(take && rows_empty);

    // Pointers and fill count
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            stored <= 4'd0;
        end else begin
            if (write_row) begin
                write_pointer <= (write_pointer == ROWS - 1) ? 4'd0 : write_pointer + 4'd1;
            end
            if (take_row) begin
                read_pointer <= (read_pointer == ROWS - 1) ? 4'd0 : read_pointer + 4'd1;
            end
            stored <= stored + {3'd0, write_row} - {3'd0, take_row};
        end
    end

    // Storage rows, each on its own gated clock
    wire [48*ROWS-1:0] rows;

    genvar index;
    generate
        for (index = 0; index < ROWS; index = index + 1) begin : storage
            wire row_clock;
            reg [47:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_row && (write_pointer == index)),
                .test_enable (scan_en),
                .gated_clk   (row_clock)
            );

            always @(posedge row_clock) begin
                data <= word;
            end

            assign rows[48*index +: 48] = data;
        end
    endgenerate

    // Output register
    // dm_valid takes the port reset, so it falls at the edge after which the lane clears.
    always @(posedge clk) begin
        if (!port_reset_n) begin
            out_valid <= 1'b0;
        end else if (take) begin
            out_valid <= !rows_empty || word_valid;
        end
    end

    always @(posedge clk) begin
        if (take_row) begin
            out_word <= rows[48*read_pointer +: 48];
        end else if (take && word_valid) begin
            out_word <= word;
        end
    end

endmodule

// Piecewise logarithm

module plog #(
    parameter WIDTH = 24,
    parameter EXPONENT_WIDTH = 5
) (
    input  wire [WIDTH-1:0]            value,
    output wire [EXPONENT_WIDTH+2:0]   result
);

    reg [EXPONENT_WIDTH-1:0] exponent;
    integer bit_index;

    // Find the highest set bit
    always @(*) begin
        exponent = {EXPONENT_WIDTH{1'b0}};
        for (bit_index = 1; bit_index < WIDTH; bit_index = bit_index + 1) begin
            if (value[bit_index]) begin
                exponent = bit_index[EXPONENT_WIDTH-1:0];
            end
        end
    end

    // Take the three bits below it
    wire [WIDTH+2:0] padded = {value, 3'b000};
    wire [WIDTH+2:0] aligned = padded << (WIDTH - 1 - exponent);

    assign result = {exponent, aligned[WIDTH+1:WIDTH-1]};

endmodule

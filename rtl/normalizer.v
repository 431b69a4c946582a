// Complex sum normalizer

module normalizer (
    input  wire [23:0] value_i,
    input  wire [23:0] value_q,
    output wire [10:0] normal_i,
    output wire [10:0] normal_q
);

    // Mark every bit that differs from the one above it
    wire [22:0] change = (value_i[23:1] ^ value_i[22:0]) | (value_q[23:1] ^ value_q[22:0]);

    reg [3:0] shift;
    integer bit_index;

    // Shift by the highest change above bit 9
    always @(*) begin
        shift = 4'd0;
        for (bit_index = 10; bit_index < 23; bit_index = bit_index + 1) begin
            if (change[bit_index]) begin
                shift = bit_index[3:0] - 4'd9;
            end
        end
    end

    wire [23:0] shifted_i = $signed(value_i) >>> shift;
    wire [23:0] shifted_q = $signed(value_q) >>> shift;

    assign normal_i = shifted_i[10:0];
    assign normal_q = shifted_q[10:0];

endmodule

// Coefficient unit

module coef_unit (
    input  wire        clk,
    input  wire [31:0] power,
    input  wire [15:0] late_estimate_i,
    input  wire [15:0] late_estimate_q,
    output reg  [15:0] weight_i,
    output reg  [15:0] weight_q
);

    // Cycle 8: count leading zeros of P = hi^2 + hq^2 and normalize, halving the search each step
    wire        zeros_16 = (power[31:16] == 16'd0);
    wire [31:0] normalized_16 = zeros_16 ? {power[15:0], 16'd0} : power;
    wire        zeros_8 = (normalized_16[31:24] == 8'd0);
    wire [31:0] normalized_8 = zeros_8 ? {normalized_16[23:0], 8'd0} : normalized_16;
    wire        zeros_4 = (normalized_8[31:28] == 4'd0);
    wire [31:0] normalized_4 = zeros_4 ? {normalized_8[27:0], 4'd0} : normalized_8;
    wire        zeros_2 = (normalized_4[31:30] == 2'd0);
    wire [31:0] normalized_2 = zeros_2 ? {normalized_4[29:0], 2'd0} : normalized_4;
    wire        zeros_1 = !normalized_2[31];
    wire [31:0] normalized = zeros_1 ? {normalized_2[30:0], 1'b0} : normalized_2;
    wire [4:0]  zeros = {zeros_16, zeros_8, zeros_4, zeros_2, zeros_1};
    reg  [9:0]  divisor;
    reg  [4:0]  shift_9;

    always @(posedge clk) begin
        divisor <= normalized[31:22];
        shift_9 <= zeros;
    end

    // Cycles 9 to 13: R = floor(2**19 / N)
    wire [10:0] inverse;

    reciprocal u_reciprocal (
        .clk      (clk),
        .divisor  (divisor),
        .quotient (inverse)
    );

    reg [4:0] shift_10;
    reg [4:0] shift_11;
    reg [4:0] shift_12;
    reg [4:0] shift_13;
    reg [4:0] shift_14;
    reg [4:0] shift_15;
    reg [4:0] shift_16;

    always @(posedge clk) begin
        shift_10 <= shift_9;
        shift_11 <= shift_10;
        shift_12 <= shift_11;
        shift_13 <= shift_12;
        shift_14 <= shift_13;
        shift_15 <= shift_14;
        shift_16 <= shift_15;
    end

    // Cycle 14: products h*R and -hq*R
    wire signed [16:0] late_i = {late_estimate_i[15], late_estimate_i};
    wire signed [16:0] late_q = -{late_estimate_q[15], late_estimate_q};
    wire signed [11:0] inverse_signed = {1'b0, inverse};
    reg  signed [27:0] product_i;
    reg  signed [27:0] product_q;

    always @(posedge clk) begin
        product_i <= late_i * inverse_signed;
        product_q <= late_q * inverse_signed;
    end

    // Cycle 15: add half of the last place kept, for s below 14
    wire [27:0] half = (shift_15 < 5'd14) ? (28'd1 << (5'd13 - shift_15)) : 28'd0;
    reg  signed [27:0] scaled_i;
    reg  signed [27:0] scaled_q;

    always @(posedge clk) begin
        scaled_i <= product_i + $signed(half);
        scaled_q <= product_q + $signed(half);
    end

    // Cycle 16: multiply by 2**(s-14), rounding toward minus infinity, and saturate
    wire signed [44:0] wide_i = $signed({scaled_i, 17'd0}) >>> (5'd31 - shift_16);
    wire signed [44:0] wide_q = $signed({scaled_q, 17'd0}) >>> (5'd31 - shift_16);
    wire overflow_i = (wide_i[44:15] != {30{wide_i[44]}});
    wire overflow_q = (wide_q[44:15] != {30{wide_q[44]}});

    always @(posedge clk) begin
        if (overflow_i) begin
            weight_i <= {wide_i[44], {15{~wide_i[44]}}};
        end else begin
            weight_i <= wide_i[15:0];
        end
        if (overflow_q) begin
            weight_q <= {wide_q[44], {15{~wide_q[44]}}};
        end else begin
            weight_q <= wide_q[15:0];
        end
    end

endmodule

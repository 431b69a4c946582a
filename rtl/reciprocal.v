// Reciprocal divider

module reciprocal (
    input  wire        clk,
    input  wire [9:0]  divisor,
    output reg  [10:0] quotient
);

    // One restoring step: double the remainder and take the divisor out if it fits
    function [10:0] divide_step;
        input [9:0] remainder;
        input [9:0] step_divisor;
        reg   [11:0] difference;
        begin
            difference = {1'b0, remainder, 1'b0} - {2'b00, step_divisor};
            if (difference[11]) begin
                divide_step = {1'b0, remainder[8:0], 1'b0};
            end else begin
                divide_step = {1'b1, difference[9:0]};
            end
        end
    endfunction

    // Take quotient bit 10 first: 2**19 holds the divisor 2**10 times only for 512
    wire       top_bit = (divisor == 10'd512);
    wire [9:0] top_remainder = top_bit ? 10'd0 : 10'd512;

    // Stage 1, bits 10 to 8
    wire [10:0] step_9 = divide_step(top_remainder, divisor);
    wire [10:0] step_8 = divide_step(step_9[9:0], divisor);
    reg  [9:0]  remainder_1;
    reg  [9:0]  divisor_1;
    reg  [2:0]  bits_1;

    always @(posedge clk) begin
        remainder_1 <= step_8[9:0];
        divisor_1 <= divisor;
        bits_1 <= {top_bit, step_9[10], step_8[10]};
    end

    // Stage 2, bits 7 and 6
    wire [10:0] step_7 = divide_step(remainder_1, divisor_1);
    wire [10:0] step_6 = divide_step(step_7[9:0], divisor_1);
    reg  [9:0]  remainder_2;
    reg  [9:0]  divisor_2;
    reg  [4:0]  bits_2;

    always @(posedge clk) begin
        remainder_2 <= step_6[9:0];
        divisor_2 <= divisor_1;
        bits_2 <= {bits_1, step_7[10], step_6[10]};
    end

    // Stage 3, bits 5 and 4
    wire [10:0] step_5 = divide_step(remainder_2, divisor_2);
    wire [10:0] step_4 = divide_step(step_5[9:0], divisor_2);
    reg  [9:0]  remainder_3;
    reg  [9:0]  divisor_3;
    reg  [6:0]  bits_3;

    always @(posedge clk) begin
        remainder_3 <= step_4[9:0];
        divisor_3 <= divisor_2;
        bits_3 <= {bits_2, step_5[10], step_4[10]};
    end

    // Stage 4, bits 3 and 2
    wire [10:0] step_3 = divide_step(remainder_3, divisor_3);
    wire [10:0] step_2 = divide_step(step_3[9:0], divisor_3);
    reg  [9:0]  remainder_4;
    reg  [9:0]  divisor_4;
    reg  [8:0]  bits_4;

    always @(posedge clk) begin
        remainder_4 <= step_2[9:0];
        divisor_4 <= divisor_3;
        bits_4 <= {bits_3, step_3[10], step_2[10]};
    end

    // Stage 5, bits 1 and 0
    wire [10:0] step_1 = divide_step(remainder_4, divisor_4);
    wire [10:0] step_0 = divide_step(step_1[9:0], divisor_4);

    always @(posedge clk) begin
        quotient <= {bits_4, step_1[10], step_0[10]};
    end

endmodule

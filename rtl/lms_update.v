// LMS weight update

module lms_update (
    input  wire        clk,
    input  wire [3:0]  mu_shift,
    input  wire [7:0]  error_i,
    input  wire [7:0]  error_q,
    input  wire [7:0]  sample_i,
    input  wire [7:0]  sample_q,
    input  wire [15:0] weight_i,
    input  wire [15:0] weight_q,
    output wire [15:0] updated_i,
    output wire [15:0] updated_q
);

    wire signed [7:0] ei = error_i;
    wire signed [7:0] eq = error_q;
    wire signed [7:0] yi = sample_i;
    wire signed [7:0] yq = sample_q;

    // Form the four 8 by 8 products
    reg signed [15:0] product_ii;
    reg signed [15:0] product_qq;
    reg signed [15:0] product_qi;
    reg signed [15:0] product_iq;

    always @(posedge clk) begin
        product_ii <= ei * yi;
        product_qq <= eq * yq;
        product_qi <= eq * yi;
        product_iq <= ei * yq;
    end

    // Sum the gradient and shift it by one less than the step
    wire signed [16:0] gradient_i = product_ii + product_qq;
    wire signed [16:0] gradient_q = product_qi - product_iq;
    wire [4:0] shift = {1'b0, mu_shift} + 5'd3;
    wire signed [16:0] shifted_i = gradient_i >>> shift;
    wire signed [16:0] shifted_q = gradient_q >>> shift;
    reg  signed [13:0] step_i;
    reg  signed [13:0] step_q;

    always @(posedge clk) begin
        step_i <= shifted_i[13:0];
        step_q <= shifted_q[13:0];
    end

    // Add the rounded step, taking the last shift through the carry-in
    wire signed [15:0] wi = weight_i;
    wire signed [15:0] wq = weight_q;
    wire signed [17:0] doubled_i = $signed({wi, 1'b1}) + step_i;
    wire signed [17:0] doubled_q = $signed({wq, 1'b1}) + step_q;
    wire signed [16:0] sum_i = doubled_i[17:1];
    wire signed [16:0] sum_q = doubled_q[17:1];

    assign updated_i = (sum_i[16] != sum_i[15]) ? {sum_i[16], {15{~sum_i[16]}}} : sum_i[15:0];
    assign updated_q = (sum_q[16] != sum_q[15]) ? {sum_q[16], {15{~sum_q[16]}}} : sum_q[15:0];

endmodule

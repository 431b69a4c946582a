// Vectoring CORDIC

module cordic (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        start,
    input  wire [10:0] x_in,
    input  wire [10:0] y_in,
    output reg         busy,
    output reg         done,
    output reg  [15:0] angle
);

    reg signed [19:0] x;
    reg signed [19:0] y;
    reg [3:0] iteration;
    reg       zero_input;

    // Scale the inputs by 16
    wire signed [19:0] x_start = {{5{x_in[10]}}, x_in, 4'd0};
    wire signed [19:0] y_start = {{5{y_in[10]}}, y_in, 4'd0};
    wire accept = start && !busy;

    // Arctangent table in units of pi/2**15
    reg [15:0] step_angle;

    always @(*) begin
        case (iteration)
            4'd0:    step_angle = 16'd8192;
            4'd1:    step_angle = 16'd4836;
            4'd2:    step_angle = 16'd2555;
            4'd3:    step_angle = 16'd1297;
            4'd4:    step_angle = 16'd651;
            4'd5:    step_angle = 16'd326;
            4'd6:    step_angle = 16'd163;
            4'd7:    step_angle = 16'd81;
            4'd8:    step_angle = 16'd41;
            4'd9:    step_angle = 16'd20;
            4'd10:   step_angle = 16'd10;
            4'd11:   step_angle = 16'd5;
            4'd12:   step_angle = 16'd3;
            default: step_angle = 16'd1;
        endcase
    end

    // Control
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            iteration <= 4'd0;
        end else begin
            done <= busy && (iteration == 4'd13);
            if (accept) begin
                busy <= 1'b1;
                iteration <= 4'd0;
            end else if (busy) begin
                busy <= (iteration != 4'd13);
                iteration <= iteration + 4'd1;
            end
        end
    end

    // Rotate toward the positive x axis
    wire signed [19:0] x_shifted = x >>> iteration;
    wire signed [19:0] y_shifted = y >>> iteration;

    always @(posedge clk) begin
        if (accept) begin
            zero_input <= (x_in == 11'd0) && (y_in == 11'd0);
            if (!x_start[19]) begin
                x <= x_start;
                y <= y_start;
                angle <= 16'd0;
            end else if (!y_start[19]) begin
                x <= y_start;
                y <= -x_start;
                angle <= 16'd16384;
            end else begin
                x <= -y_start;
                y <= x_start;
                angle <= 16'd49152;
            end
        end else if (busy) begin
            if (!y[19]) begin
                x <= x + y_shifted;
                y <= y - x_shifted;
            end else begin
                x <= x - y_shifted;
                y <= y + x_shifted;
            end

            // Leave an all-zero input at angle 0
            if (!zero_input) begin
                if (!y[19]) begin
                    angle <= angle + step_angle;
                end else begin
                    angle <= angle - step_angle;
                end
            end
        end
    end

endmodule

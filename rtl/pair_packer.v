// FFT bin pair packer

module pair_packer (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        fft_valid,
    input  wire [15:0] fft_i,
    input  wire [15:0] fft_q,
    input  wire [10:0] fft_index,
    output wire        emit_valid,
    output wire        emit_start,
    output wire [9:0]  emit_pair,
    output wire        emit_even_valid,
    output wire        emit_odd_valid,
    output wire [15:0] emit_even_i,
    output wire [15:0] emit_even_q,
    output wire [15:0] emit_odd_i,
    output wire [15:0] emit_odd_q
);

    // Input register
    reg        bin_valid;
    reg [10:0] bin_index;
    reg [15:0] bin_i;
    reg [15:0] bin_q;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bin_valid <= 1'b0;
        end else begin
            bin_valid <= fft_valid;
        end
    end

    always @(posedge clk) begin
        bin_index <= fft_index;
        bin_i <= fft_i;
        bin_q <= fft_q;
    end

    // Detect symbol starts
    reg        first_bin;
    reg [10:0] last_index;
    wire       bin_start = first_bin || (bin_index <= last_index);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_bin <= 1'b1;
        end else if (bin_valid) begin
            first_bin <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (bin_valid) begin
            last_index <= bin_index;
        end
    end

    // Half pair waiting for its partner
    // An odd bin waits one cycle too, so at most one entry leaves each cycle.
    reg        part_valid;
    reg        part_odd;
    reg        part_start;
    reg [9:0]  part_pair;
    reg [15:0] part_i;
    reg [15:0] part_q;

    wire completes = bin_valid && bin_index[0] && part_valid && !part_odd && (part_pair == bin_index[10:1]);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            part_valid <= 1'b0;
        end else begin
            part_valid <= bin_valid && !completes;
        end
    end

    always @(posedge clk) begin
        part_odd <= bin_index[0];
        part_start <= bin_start;
        part_pair <= bin_index[10:1];
        part_i <= bin_i;
        part_q <= bin_q;
    end

    // Entry leaving this cycle
    assign emit_valid = part_valid;
    assign emit_start = part_start;
    assign emit_pair = part_pair;
    assign emit_even_valid = !part_odd;
    assign emit_odd_valid = part_odd || completes;
    assign emit_even_i = part_i;
    assign emit_even_q = part_q;
    assign emit_odd_i = completes ? bin_i : part_i;
    assign emit_odd_q = completes ? bin_q : part_q;

endmodule

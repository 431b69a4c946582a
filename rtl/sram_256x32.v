// 256x32 dual-port SRAM wrapper

module sram_256x32 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output reg  [31:0] dout1
);

    wire [31:0] ram_dout0;
    wire [31:0] ram_dout1;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_ram (
        .clk0   (clk0),
        .csb0   (csb0),
        .web0   (web0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (ram_dout0),
        .clk1   (clk1),
        .csb1   (csb1),
        .addr1  (addr1),
        .dout1  (ram_dout1)
    );

    // Register read data beside the macro
    // Data is valid after the falling edge, so it is taken at the next rising edge with no
    // logic in front of the flop.
    always @(posedge clk0) begin
        dout0 <= ram_dout0;
    end

    always @(posedge clk1) begin
        dout1 <= ram_dout1;
    end

endmodule

// Axis slicer

module slicer (
    input  wire [15:0] value,
    input  wire [3:0]  levels,
    output wire [15:0] decision
);

    // Keep the top bits of the offset value and set the next one
    wire [15:0] keep = ~(16'hFFFF >> levels);
    wire [15:0] half_step = 16'h8000 >> levels;
    wire [15:0] offset = value ^ 16'h8000;
    wire [15:0] decided = (offset & keep) | half_step;

    assign decision = decided ^ 16'h8000;

endmodule

// Clocked reset synchronizer

module reset_sync_clocked #(
    parameter EARLY = 0
) (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n,
    output wire port_reset_n
);

    reg stage1;
    reg stage2;

    // Sample the pin on both edges of the reset
    // Neither stage has a reset of its own, so the clock must run while the pin is low.
    always @(posedge clk) begin
        stage1 <= reset_in_n;
        stage2 <= stage1;
    end

    // Bypass in test mode so that the tester holds the reset
    generate
        if (EARLY) begin : delayed

            // Hold the logic one edge behind the port registers
            // The port registers reset synchronously from stage2 and the logic behind them
            // clears from stage3, so a port refuses transfers from the edge at which that
            // logic enters reset. Both leave reset together.
            reg stage3;

            always @(posedge clk) begin
                stage3 <= stage2;
            end

            assign reset_out_n = test_mode ? reset_in_n : stage3;
            assign port_reset_n = test_mode ? reset_in_n : stage2 & stage3;
        end else begin : direct
            assign reset_out_n = test_mode ? reset_in_n : stage2;
            assign port_reset_n = reset_out_n;
        end
    endgenerate

endmodule

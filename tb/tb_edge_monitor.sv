// Output edge monitor
`timescale 1ns/1ps

module tb_edge_monitor (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic [1:0]  dm_valid,
  input  logic [95:0] dm_data,
  input  logic        map_ready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_irq,
  input  logic        active,
  output int          errors
);

  // Every output comes from a register of its clock, so it may move only in the time step of a
  // rising edge of that clock. A reset that reaches the logic between edges moves it elsewhere.
  real core_edge;
  real fab_edge;

  initial begin
    errors = 0;
    core_edge = -1.0;
    fab_edge = -1.0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 10)
      $display("[%0.3f us] ERROR edges: %s", $realtime / 1000.0, message);
  endtask

  always @(posedge clk_core) begin
    core_edge = $realtime;
  end

  always @(posedge clk_fab) begin
    fab_edge = $realtime;
  end

  // Check each change against the last edge of its clock
  always @(dm_valid or dm_data or map_ready) begin
    if (active && $realtime != core_edge)
      report($sformatf("a clk_core output moved %0.3f ns after a clk_core edge (dm_valid %b, map_ready %b)",
                       $realtime - core_edge, dm_valid, map_ready));
  end

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata or ahb_irq) begin
    if (active && $realtime != fab_edge)
      report($sformatf("a clk_fab output moved %0.3f ns after a clk_fab edge (hreadyout %b, hresp %b, irq %b)",
                       $realtime - fab_edge, ahb_hreadyout, ahb_hresp, ahb_irq));
  end

endmodule

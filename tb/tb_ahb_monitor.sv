// AHB-Lite slave response monitor
`timescale 1ns/1ps

module tb_ahb_monitor (
  input  logic        clk_fab,
  input  logic        reset,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic        irq,
  input  logic        active,
  output int          errors
);

  logic data_phase;
  logic error_first;
  logic address_in_reset;
  int   edges_since_reset;

  initial begin
    errors = 0;
    data_phase = 0;
    error_first = 0;
    address_in_reset = 0;
    edges_since_reset = 0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 10)
      $display("[%0.3f us] ERROR ahb: %s", $realtime / 1000.0, message);
  endtask

  always @(posedge clk_fab) begin
    if (!active || reset) begin
      // AHB-Lite asks a slave in reset for a ready OKAY response and no interrupt, but an ERROR
      // response whose first cycle came before the reset must still end with its second cycle
      if (active && error_first) begin
        if (!(hreadyout === 1'b1 && hresp === 1'b1 && irq === 1'b0))
          report($sformatf("ERROR response cut by the reset: hreadyout %b, hresp %b, ahb_irq %b", hreadyout, hresp,
                           irq));
      end else if (active && !(hreadyout === 1'b1 && hresp === 1'b0 && irq === 1'b0)) begin
        report($sformatf("hreadyout %b, hresp %b, ahb_irq %b while the slave is in reset", hreadyout, hresp, irq));
      end
      data_phase = 0;
      error_first = 0;
      edges_since_reset = 0;
      address_in_reset = active && hsel === 1'b1 && hready === 1'b1 && htrans[1] === 1'b1;
    end else begin
      // The slave leaves reset one edge before its outputs do, so it takes an address sampled
      // at the last edge at which they still show reset values
      if (edges_since_reset == 0 && address_in_reset)
        data_phase = 1;
      edges_since_reset++;

      // Check the outputs for unknown values
      if ($isunknown(hreadyout) || $isunknown(hresp))
        report("hreadyout or hresp is unknown");
      if ($isunknown(irq))
        report("ahb_irq is unknown");

      // Check the second cycle of an ERROR response
      if (error_first) begin
        if (!(hresp === 1'b1 && hreadyout === 1'b1))
          report("ERROR response not completed in its second cycle");
      end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
        report("ERROR response without its first cycle");
      end

      // Check responses in and out of a data phase
      if (data_phase) begin
        error_first = (hresp === 1'b1) && (hreadyout === 1'b0);
        if (hreadyout === 1'b1)
          data_phase = 0;
      end else begin
        error_first = 0;
        if (edges_since_reset > 2 && !(hreadyout === 1'b1 && hresp === 1'b0))
          report("slave not ready with OKAY outside a data phase");
      end

      // Start a data phase for a sampled transfer
      if (hsel === 1'b1 && hready === 1'b1 && htrans[1] === 1'b1)
        data_phase = 1;
    end
  end

endmodule

// Demapper lane protocol monitor
`timescale 1ns/1ps

module tb_lane_monitor (
  input  int          lane,
  input  logic        clk_core,
  input  logic        reset,
  input  logic        dm_valid,
  input  logic [47:0] dm_data,
  input  logic        dm_ready,
  input  logic        active,
  output int          errors
);

  logic        held_valid;
  logic [47:0] held_data;

  initial begin
    errors = 0;
    held_valid = 0;
    held_data = '0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 10)
      $display("[%0.3f us] ERROR lane %0d: %s", $realtime / 1000.0, lane, message);
  endtask

  always @(posedge clk_core) begin
    // Check the valid level in reset
    if (!active) begin
      held_valid = 0;
    end else if (reset) begin
      if (dm_valid !== 1'b0)
        report("dm_valid is not low while the lane is in reset");
      held_valid = 0;
    end else begin
      if ($isunknown(dm_valid))
        report("dm_valid is unknown");

      // Check that an offered word waits unchanged
      if (held_valid) begin
        if (dm_valid !== 1'b1)
          report("dm_valid fell without a transfer");
        else if (dm_data !== held_data)
          report($sformatf("dm_data changed while waiting: %h to %h", held_data, dm_data));
      end
      if (dm_valid === 1'b1 && $isunknown(dm_data))
        report($sformatf("dm_data has unknown bits while valid: %h", dm_data));

      held_valid = (dm_valid === 1'b1) && (dm_ready !== 1'b1);
      held_data = dm_data;
    end
  end

endmodule

module clock_gate_checker (
  input logic clk,
  input logic enable,
  input logic gated_clk,
  input logic functional
);

  bit armed = 0;
  bit open = 0;

  // the cell's latch is transparent while clk is low, so an enable that rises anywhere in that
  // phase opens the gate, as a reset asserted in mid-cycle does
  always @(negedge clk) begin
    open = enable;
    armed = 1;
  end

  always @(posedge enable)
    if (!clk)
      open = 1;

  always @(posedge gated_clk)
    if (armed && functional)
      assert (open)
        else $error("%m: the gated clock rose while its enable was low outside test mode");

endmodule

bind sg13g2_slgcp_1 clock_gate_checker u_clock_gate_checker (
  .clk        (CLK),
  .enable     (GATE),
  .gated_clk  (GCLK),
  .functional (!ebsd_hough_tb.scan_en && !ebsd_hough_tb.test_mode)
);

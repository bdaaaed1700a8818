// Functional clocks, and both resets released together

  localparam realtime CLK_PERIOD = 0.952;
  localparam realtime REG_PERIOD = 4.0;
  localparam int RESET_CYCLES = 10;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(REG_PERIOD / 2) reg_clk = !reg_clk;

  // The release falls away from either clock's edges.
  initial begin
    #(RESET_CYCLES * REG_PERIOD + 0.3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  end

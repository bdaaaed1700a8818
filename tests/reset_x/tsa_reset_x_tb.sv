`timescale 1ns/1ps

// Four-state reset test of tsa: no control output is unknown after reset
module tsa_reset_x_tb;

  localparam int FIRST_EDGE = 3;
  localparam int CHECKED_EDGES = 400;
  localparam int REPORTED_ERRORS = 10;

`include "tsa_ports.svh"
`include "tsa_functional_clocks.svh"

  int errors = 0;

  function automatic void report(string clock_name, int edge_number, string port, string value);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("X at %s edge %0d after reset (%.3f ns): %s = %s", clock_name, edge_number, $realtime, port, value);
    end
  endfunction

  // Edges are counted from the first rising edge after each reset rises. The
  // bench samples before the design's registers update, so edge n shows the
  // values that edge n - 1 left.
  int  main_edges = 0;
  int  reg_edges = 0;
  logic main_done = 1'b0;
  logic reg_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !main_done) begin
      main_edges++;
      if (main_edges >= FIRST_EDGE) begin
        if ($isunknown(msg_valid)) report("clk", main_edges, "msg_valid", $sformatf("%b", msg_valid));
        if ($isunknown(msg_locked)) report("clk", main_edges, "msg_locked", $sformatf("%b", msg_locked));
        if ($isunknown(msg_position)) report("clk", main_edges, "msg_position", $sformatf("%b", msg_position));
        if ($isunknown(msg_template)) report("clk", main_edges, "msg_template", $sformatf("%b", msg_template));
        if ($isunknown(scan_out)) report("clk", main_edges, "scan_out", $sformatf("%b", scan_out));
      end
      if (main_edges == FIRST_EDGE + CHECKED_EDGES - 1) begin
        main_done = 1'b1;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n && !reg_done) begin
      reg_edges++;
      if (reg_edges >= FIRST_EDGE) begin
        if ($isunknown(reg_ack)) report("reg_clk", reg_edges, "reg_ack", $sformatf("%b", reg_ack));
        if ($isunknown(reg_rdata)) report("reg_clk", reg_edges, "reg_rdata", $sformatf("%b", reg_rdata));
      end
      if (reg_edges == FIRST_EDGE + CHECKED_EDGES - 1) begin
        reg_done = 1'b1;
      end
    end
  end

  // verdict
  initial begin
    wait (main_done && reg_done);
    if (errors == 0) begin
      $display("RESET_X PASS: no unknown control output on clk or reg_clk edges %0d to %0d after reset",
               FIRST_EDGE, FIRST_EDGE + CHECKED_EDGES - 1);
    end else begin
      $display("RESET_X FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(RESET_CYCLES * REG_PERIOD + 2 * (FIRST_EDGE + CHECKED_EDGES) * REG_PERIOD);
    $display("RESET_X FAIL: watchdog");
    $finish;
  end

endmodule

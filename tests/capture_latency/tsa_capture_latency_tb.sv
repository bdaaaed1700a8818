`timescale 1ns/1ps

// Capture latency of tsa: rising edges from the port sample of a beat to its macro write
module tsa_capture_latency_tb;

  localparam int BEAT_EDGE = 6;
  localparam int LATENCY = 4;
  localparam int LATENCY_BOUND = 5;

  // X steps by +pi/2 from lane to lane (code 01) and Y by -pi/2 (code 10), so
  // every lane's nibble is 4'b1001. Lane 0 is the first symbol after reset,
  // whose predecessor is zero, so its nibble is 0.
  localparam logic [31:0] FIRST_WORD = 32'h9999_9990;
  localparam logic [31:0] OTHER_WORD = 32'h9999_9999;

`include "tsa_ports.svh"
`include "tsa_functional_clocks.svh"

  // test beat, QPSK at amplitude 3
  function automatic logic [3:0] part(int phase, bit quadrature);
    int index;
    index = ((phase % 4) + 4) % 4;
    if (quadrature) begin
      return (index < 2) ? 4'sd3 : -4'sd3;
    end
    return (index == 0 || index == 3) ? 4'sd3 : -4'sd3;
  endfunction

  function automatic logic [1023:0] test_beat();
    logic [1023:0] beat;
    for (int lane = 0; lane < 64; lane++) begin
      beat[16 * lane +: 16] = {part(-lane, 1), part(-lane, 0), part(lane, 1), part(lane, 0)};
    end
    return beat;
  endfunction

  // macro writes, as the models see them ahead of each edge
  logic [7:0]       write_even;
  logic [7:0]       write_odd;
  logic [7:0][7:0]  address_even;
  logic [7:0][31:0] data_even;

  for (genvar slice = 0; slice < 8; slice++) begin : g_watch
    assign write_even[slice] = dut.g_slice[slice].u_sram_even.u_macro.ce_in
                            && dut.g_slice[slice].u_sram_even.u_macro.we_in;
    assign write_odd[slice] = dut.g_slice[slice].u_sram_odd.u_macro.ce_in
                           && dut.g_slice[slice].u_sram_odd.u_macro.we_in;
    assign address_even[slice] = dut.g_slice[slice].u_sram_even.u_macro.addr_in;
    assign data_even[slice] = dut.g_slice[slice].u_sram_even.u_macro.wd_in;
  end

  // The beat is on the port only ahead of edge BEAT_EDGE, so that edge alone samples it.
  int edge_number = 0;

  always @(negedge clk) begin
    sym_valid <= rst_n && edge_number == BEAT_EDGE - 1;
    sym_data <= (rst_n && edge_number == BEAT_EDGE - 1) ? test_beat() : '0;
  end

  // first write at or after the beat's edge
  always @(posedge clk) begin
    if (rst_n) begin
      edge_number++;
      if (edge_number >= BEAT_EDGE && (write_even != 0 || write_odd != 0)) begin
        check_write(edge_number - BEAT_EDGE);
      end else if (edge_number > BEAT_EDGE + 2 * LATENCY_BOUND) begin
        $display("CAPTURE_LATENCY FAIL: no macro write within %0d edges of the beat", 2 * LATENCY_BOUND);
        $finish;
      end
    end
  end

  task automatic check_write(int latency);
    int errors;
    errors = 0;
    $display("beat sampled at edge %0d, first macro write at edge %0d: %0d edges",
             BEAT_EDGE, BEAT_EDGE + latency, latency);
    if (write_even != 8'hff || write_odd != 8'h00) begin
      $display("writes: even bank %b, odd bank %b, expected all even", write_even, write_odd);
      errors++;
    end
    for (int slice = 0; slice < 8; slice++) begin
      if (address_even[slice] != 8'd0 || data_even[slice] != (slice == 0 ? FIRST_WORD : OTHER_WORD)) begin
        $display("slice %0d writes %h at address %0d, expected %h at 0", slice, data_even[slice], address_even[slice],
                 slice == 0 ? FIRST_WORD : OTHER_WORD);
        errors++;
      end
    end
    if (latency != LATENCY) begin
      $display("latency %0d edges, the specification's is %0d (bound %0d)", latency, LATENCY, LATENCY_BOUND);
      errors++;
    end
    if (errors == 0) begin
      $display("CAPTURE_LATENCY PASS: %0d edges from the port to the macro write", latency);
    end else begin
      $display("CAPTURE_LATENCY FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    #(RESET_CYCLES * REG_PERIOD + 100 * CLK_PERIOD);
    $display("CAPTURE_LATENCY FAIL: watchdog");
    $finish;
  end

endmodule

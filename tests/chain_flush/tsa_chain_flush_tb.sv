`timescale 1ns/1ps

// Scan shift through every chain of the tsa netlist
module tsa_chain_flush_tb;

  localparam int CHAINS = 16;
  localparam int REGISTER_CHAIN = 15;
  localparam realtime SHIFT_PERIOD = 5.0;
  localparam realtime SETTLE = 2.0;
  localparam int MARGIN = 64;
  localparam int MAX_BITS = 8192;
  localparam int REPORTED_ERRORS = 4;

`include "tsa_ports.svh"

  // Both resets stay high. The synchronizers and every reset they drive act
  // through D, which the scan flops ignore while scan_en is high.
  initial begin
    scan_en = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  end

  // Chain lengths and patterns
  // Each chain gets its own stream: a walking one at its own index, a walking
  // zero at the same index, then random bits. Two chains that exchange flops
  // or tails therefore never show the same stream.
  int length [CHAINS];
  int bits [CHAINS];
  bit stream [CHAINS][MAX_BITS];
  logic seen [CHAINS][2 * MAX_BITS];
  int errors [CHAINS];
  int cycles_needed [2];
  int longest_chain = 0;
  int total_flops = 0;
  bit ready = 1'b0;

  // xorshift32, so that the streams do not depend on the simulator's generator
  logic [31:0] state;

  function automatic bit random_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), value) || value <= 0) begin
        $display("CHAIN_FLUSH FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      bits[chain] = length[chain] + MARGIN;
      if (bits[chain] > MAX_BITS) begin
        $display("CHAIN_FLUSH FAIL: chain %0d has %0d flops, the bench holds %0d bits", chain, length[chain], MAX_BITS);
        $finish;
      end
      state = 32'h2545_f491 * (chain + 1);
      for (int position = 0; position < bits[chain]; position++) begin
        if (position < CHAINS) begin
          stream[chain][position] = position == chain;
        end else if (position < 2 * CHAINS) begin
          stream[chain][position] = position != CHAINS + chain;
        end else begin
          stream[chain][position] = random_bit();
        end
      end
      for (int cycle = 0; cycle < 2 * MAX_BITS; cycle++) begin
        seen[chain][cycle] = 1'bx;
      end
      errors[chain] = 0;
      total_flops += length[chain];
      longest_chain = length[chain] > longest_chain ? length[chain] : longest_chain;
      scan_in[chain] = stream[chain][0];
    end
    cycles_needed[0] = 0;
    cycles_needed[1] = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] + bits[chain] > cycles_needed[chain == REGISTER_CHAIN]) begin
        cycles_needed[chain == REGISTER_CHAIN] = length[chain] + bits[chain];
      end
    end
    ready = 1'b1;
  end

  // Clocks
  // Both run at the shift rate, reg_clk a quarter period behind clk, so that
  // each chain is checked on its own clock's edges.
  initial begin
    wait (ready);
    #(SETTLE);
    forever begin
      #(SHIFT_PERIOD / 2) clk = 1'b1;
      #(SHIFT_PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    wait (ready);
    #(SETTLE + SHIFT_PERIOD / 4);
    forever begin
      #(SHIFT_PERIOD / 2) reg_clk = 1'b1;
      #(SHIFT_PERIOD / 2) reg_clk = 1'b0;
    end
  end

  // Shift
  // Rising edge n takes bit n - 1 of the stream into the first flop, so at
  // the falling edge after it scan_out shows bit n - length, inverted once
  // for every flop because each link is a QN output.
  task automatic shift_step(int chain, int cycle);
    int position;
    logic expected;
    if (cycle < 2 * MAX_BITS) begin
      seen[chain][cycle] = scan_out[chain];
    end
    position = cycle - length[chain];
    if (position >= 0 && position < bits[chain]) begin
      expected = stream[chain][position] ^ (length[chain] % 2 == 1);
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= REPORTED_ERRORS) begin
          $display("chain %0d: bit %0d of the stream, expected %b after %0d cycles, scan_out %b",
                   chain, position, expected, cycle, scan_out[chain]);
        end
      end
    end
    scan_in[chain] = cycle < bits[chain] ? stream[chain][cycle] : 1'b0;
  endtask

  int main_cycles = 0;
  int register_cycles = 0;

  always @(posedge clk) main_cycles++;
  always @(posedge reg_clk) register_cycles++;

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != REGISTER_CHAIN) begin
        shift_step(chain, main_cycles);
      end
    end
  end

  always @(negedge reg_clk) begin
    shift_step(REGISTER_CHAIN, register_cycles);
  end

  // What a failing chain shows instead: a shift of its own stream or of
  // another chain's, and through how many flops. The search keeps a single
  // return at its end, because vvp crashes on a return from inside these loops.
  function automatic string apparent_shift(int chain);
    string found;
    bit aligned;
    bit done;
    int source;
    found = "shows no shift of any chain's stream";
    done = 1'b0;
    for (int step = 0; step < CHAINS && !done; step++) begin
      source = (chain + step) % CHAINS;
      for (int delay = 1; delay + bits[source] <= 2 * MAX_BITS && !done; delay++) begin
        for (int inversion = 0; inversion < 2 && !done; inversion++) begin
          aligned = 1'b1;
          for (int position = 0; position < bits[source] && aligned; position++) begin
            if (seen[chain][delay + position] !== (stream[source][position] ^ (inversion == 1))) begin
              aligned = 1'b0;
            end
          end
          if (aligned) begin
            found = $sformatf("shows the stream of chain %0d through %0d flops, %0s", source, delay,
                              inversion == 1 ? "inverted" : "not inverted");
            done = 1'b1;
          end
        end
      end
    end
    return found;
  endfunction

  // Verdict
  initial begin
    int failed;
    wait (ready);
    wait (main_cycles > cycles_needed[0] && register_cycles > cycles_needed[1]);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %2d %-7s PASS: %0d flops, %0d bits out after %0d cycles",
                 chain, chain == REGISTER_CHAIN ? "reg_clk" : "clk", length[chain], bits[chain], length[chain]);
      end else begin
        failed++;
        $display("chain %2d %-7s FAIL: %0d flops, %0d of %0d bits wrong, %0s",
                 chain, chain == REGISTER_CHAIN ? "reg_clk" : "clk", length[chain], errors[chain], bits[chain],
                 apparent_shift(chain));
      end
    end
    if (failed == 0) begin
      $display("CHAIN_FLUSH PASS: %0d chains, %0d flops, longest %0d, every stream out after exactly its chain length",
               CHAINS, total_flops, longest_chain);
    end else begin
      $display("CHAIN_FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  // watchdog
  initial begin
    wait (ready);
    #(SETTLE + (2 * longest_chain + MARGIN + 8) * SHIFT_PERIOD);
    $display("CHAIN_FLUSH FAIL: watchdog");
    $finish;
  end

endmodule

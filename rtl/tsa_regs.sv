// Register file in the main domain, the far side of the register bridge.
module tsa_regs #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               request,
  input  logic               request_write,
  input  logic [9:0]         request_address,
  input  logic [31:0]        request_data,
  output logic               acknowledge,
  output logic [31:0]        read_data,
  output logic               enable,
  output logic [7:0]         ratio,
  output logic [9:0]         average_floor,
  output logic [3:0]         lock_passes,
  output logic [3:0]         loss_misses,
  input  logic [1:0]         step,
  input  logic               locked,
  input  logic               candidate_held,
  input  logic [3:0]         pass_count,
  input  logic [3:0]         miss_count,
  input  logic [14:0]        candidate_offset,
  input  logic [2:0]         candidate_template,
  input  logic signed [10:0] peak,
  input  logic signed [10:0] average,
  input  logic [15:0]        search_cycles,
  input  logic [15:0]        search_count,
  input  logic [15:0]        message_count
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] THRESHOLD = 10'h002;
  localparam logic [9:0] COUNTS = 10'h003;
  localparam logic [9:0] STATUS = 10'h004;
  localparam logic [9:0] CANDIDATE = 10'h005;
  localparam logic [9:0] PEAK = 10'h006;
  localparam logic [9:0] SEARCH_CYCLES = 10'h007;
  localparam logic [9:0] EVENTS = 10'h008;

  // The bridge holds direction, address and data while its request is high,
  // so only the request needs a synchronizer.
  logic request_sync;

  tsa_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // The acknowledge has no reset and falls only with the request. A main reset
  // that cleared it would let the bridge finish on a stale synchronizer stage,
  // or take the still-high request as a new one. After power-up the bridge's
  // own reset lowers the request, which clears the acknowledge.
  logic access;

  assign access = request_sync && !acknowledge && !reset;

  always_ff @(posedge clk) begin
    if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // writes
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b1;
      ratio <= 8'd32;
      average_floor <= 10'd16;
      lock_passes <= 4'd2;
      loss_misses <= 4'd3;
    end else if (access && request_write) begin
      case (request_address)
        CONTROL: begin
          enable <= request_data[0];
        end
        THRESHOLD: begin
          ratio <= request_data[7:0];
          average_floor <= request_data[25:16];
        end
        COUNTS: begin
          lock_passes <= request_data[3:0];
          loss_misses <= request_data[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // reads, held while the acknowledge is high
  logic [31:0] register_value;

  always_comb begin
    case (request_address)
      ID: register_value = {16'h5453, 8'h01, 8'(LANES)};
      CONTROL: register_value = {31'd0, enable};
      THRESHOLD: register_value = {6'd0, average_floor, 8'd0, ratio};
      COUNTS: register_value = {20'd0, loss_misses, 4'd0, lock_passes};
      STATUS: register_value = {16'd0, miss_count, pass_count, 2'd0, candidate_held, locked, 2'd0, step};
      CANDIDATE: register_value = {13'd0, candidate_template, 1'b0, candidate_offset};
      PEAK: register_value = {5'd0, average, 5'd0, peak};
      SEARCH_CYCLES: register_value = {16'd0, search_cycles};
      EVENTS: register_value = {message_count, search_count};
      default: register_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !request_write) begin
      read_data <= register_value;
    end
  end

endmodule

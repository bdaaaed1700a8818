// Peak detector: peak, its offset and the metric sum over a search or verify.
// When the lanes hold a group's results, it takes them in lane order, one or two
// a cycle, forms each metric 2 m - 1022 and keeps the first offset with the
// largest metric and the running sum. After the run's last group it applies the
// ratio test against the new average (search) or the kept one (verify). The
// peak and the kept average that PEAK shows load only at the edge at which the
// lock control acts on the decision, so a read never mixes two decisions and a
// run stopped by a disable leaves them as they were.
module tsa_peak #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  enable,
  input  logic                  run_start,
  input  logic                  run_verify,
  input  logic                  searching,
  input  logic [14:0]           run_base,
  input  logic [14:0]           candidate_offset,
  input  logic [7:0]            ratio,
  input  logic [9:0]            average_floor,
  input  logic                  result_valid,
  input  logic                  result_final,
  input  logic [LANES-1:0][9:0] result_count,
  input  logic [LANES-1:0][2:0] result_template,
  output logic                  decision_valid,
  output logic                  decision_pass,
  output logic                  decision_near,
  output logic signed [10:0]    decision_peak,
  output logic [14:0]           peak_offset,
  output logic [2:0]            peak_template,
  output logic [14:0]           peak_base,
  output logic [4:0]            peak_lane,
  output logic signed [10:0]    average
);

  localparam int TAKE = (LANES + 15) / 16;
  localparam int SCANS = (LANES + TAKE - 1) / TAKE;
  localparam int GROUPS = (32768 + LANES - 1) / LANES;
  localparam logic [14:0] LAST_BASE = 15'(LANES * (GROUPS - 1));

  // scan of the lanes' results
  logic       running;
  logic       scanning;
  logic       scan_final;
  logic [4:0] scan_index;
  logic [4:0] scan_select;
  logic       scan_end;
  logic       take_valid;
  logic       take_final;

  assign scan_select = result_valid ? 5'd0 : scan_index;
  assign take_valid = running && (result_valid || scanning);
  assign take_final = result_valid ? result_final : scan_final;
  assign scan_end = scan_select == 5'(SCANS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      scanning <= 1'b0;
    end else begin
      if (run_start) begin
        running <= 1'b1;
      end else if (!searching || decision_valid) begin
        running <= 1'b0;
      end
      scanning <= take_valid && !scan_end;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_index <= '0;
      scan_final <= 1'b0;
    end else begin
      scan_index <= scan_select + 5'd1;
      scan_final <= take_final;
    end
  end

  // group base of the offsets being taken
  logic [14:0] group_base;

  always_ff @(posedge clk) begin
    if (run_start) begin
      group_base <= run_base;
    end else if (take_valid && scan_end) begin
      group_base <= (group_base == LAST_BASE) ? 15'd0 : group_base + 15'(LANES);
    end
  end

  // intake register
  logic               intake_valid;
  logic               intake_final;
  logic [TAKE-1:0]    intake_use;
  logic [14:0]        intake_offset [TAKE];
  logic [4:0]         intake_lane [TAKE];
  logic [14:0]        intake_base [TAKE];
  logic signed [10:0] intake_metric [TAKE];
  logic [2:0]         intake_template [TAKE];

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_valid <= 1'b0;
      intake_final <= 1'b0;
    end else begin
      intake_valid <= take_valid;
      intake_final <= take_valid && scan_end && take_final;
    end
  end

  for (genvar slot = 0; slot < TAKE; slot++) begin : g_slot
    logic [4:0]  lane;
    logic [15:0] offset;
    logic [9:0]  count;

    assign lane = 5'(TAKE * scan_select + slot);
    assign offset = 16'(group_base) + 16'(lane);
    assign count = result_count[lane];

    always_ff @(posedge clk) begin
      intake_use[slot] <= lane < 5'(LANES) && !offset[15];
      intake_offset[slot] <= offset[14:0];
      intake_lane[slot] <= lane;
      intake_base[slot] <= group_base;
      intake_metric[slot] <= 11'(signed'({1'b0, count, 1'b0}) - 12'sd1022);
      intake_template[slot] <= result_template[lane];
    end
  end

  // peak and sum
  logic signed [10:0] peak;
  logic signed [25:0] metric_sum;
  logic [TAKE-1:0]    replace;
  logic               update_final;

  if (TAKE == 1) begin : g_one
    assign replace[0] = intake_use[0] && intake_metric[0] > peak;
  end else begin : g_two
    assign replace[1] = intake_use[1] && intake_metric[1] > peak
                        && (!intake_use[0] || intake_metric[1] > intake_metric[0]);
    assign replace[0] = intake_use[0] && intake_metric[0] > peak && !replace[1];
  end

  logic signed [25:0] intake_sum;

  always_comb begin
    intake_sum = '0;
    for (int slot = 0; slot < TAKE; slot++) begin
      if (intake_use[slot]) begin
        intake_sum = intake_sum + 26'(intake_metric[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      peak <= -11'sd1024;
      metric_sum <= '0;
    end else if (intake_valid) begin
      for (int slot = 0; slot < TAKE; slot++) begin
        if (replace[slot]) begin
          peak <= intake_metric[slot];
          peak_offset <= intake_offset[slot];
          peak_template <= intake_template[slot];
          peak_base <= intake_base[slot];
          peak_lane <= intake_lane[slot];
        end
      end
      metric_sum <= metric_sum + intake_sum;
    end
  end

  // ratio test: 4 peak >= RATIO x max(A, AVG_FLOOR)
  logic               test_start;
  logic               test_product;
  logic [7:0]         test_ratio;
  logic [9:0]         test_bound;
  logic [13:0]        product_low;
  logic [13:0]        product_high;
  logic signed [10:0] new_average;
  logic signed [10:0] used_average;

  assign new_average = metric_sum[25:15];
  assign used_average = run_verify ? average : new_average;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_final <= 1'b0;
      test_start <= 1'b0;
      test_product <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      update_final <= intake_valid && intake_final && running;
      test_start <= update_final;
      test_product <= test_start;
      decision_valid <= test_product && running;
    end
  end

  // The lock control acts on a decision that is valid while it is enabled in
  // search or verify.
  logic decision_taken;

  assign decision_taken = decision_valid && enable && searching;

  always_ff @(posedge clk) begin
    if (reset) begin
      average <= '0;
      decision_peak <= '0;
    end else if (decision_taken) begin
      if (!run_verify) begin
        average <= new_average;
      end
      decision_peak <= peak;
    end
  end

  // The average is not below zero once it exceeds the floor, so the bound is unsigned.
  always_ff @(posedge clk) begin
    if (update_final) begin
      test_ratio <= ratio;
      test_bound <= (used_average > signed'({1'b0, average_floor})) ? used_average[9:0] : average_floor;
    end
    if (test_start) begin
      product_low <= test_ratio[3:0] * test_bound;
      product_high <= test_ratio[7:4] * test_bound;
    end
  end

  logic signed [19:0] test_margin;

  assign test_margin = 20'(signed'({peak, 2'b00})) - 20'(product_low) - 20'({product_high, 4'b0000});

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_pass <= 1'b0;
      decision_near <= 1'b0;
    end else if (test_product) begin
      decision_pass <= !test_margin[19];
      decision_near <= peak_offset == candidate_offset
                       || peak_offset == candidate_offset + 15'd1
                       || peak_offset + 15'd1 == candidate_offset;
    end
  end

endmodule

// Honeyeater-TSA training-sequence acquisition correlator
module tsa #(
  parameter int LANES = 12
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  input  logic          sym_valid,
  input  logic [1023:0] sym_data,
  output logic          msg_valid,
  output logic [14:0]   msg_position,
  output logic [2:0]    msg_template,
  output logic          msg_locked,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // resets
  logic reset_n_sync;
  logic reg_reset_n_sync;
  logic reset;
  logic reg_reset;

  tsa_sync u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(reset_n_sync)
  );

  tsa_sync u_reg_reset_sync (
    .clk(reg_clk),
    .d(reg_rst_n),
    .q(reg_reset_n_sync)
  );

  assign reset = !reset_n_sync;
  assign reg_reset = !reg_reset_n_sync;

  // accepted beats
  logic accepted;

  assign accepted = sym_valid && !reset;

  // front end
  logic         capture_active;
  logic         code_valid;
  logic [255:0] code;

  tsa_front_end u_front_end (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sym_valid(accepted),
    .sym_data(sym_data),
    .capture_active(capture_active),
    .code_valid(code_valid),
    .code(code)
  );

  // capture and macro control
  logic             capture_start;
  logic             capture_step;
  logic             capture_done;
  logic [8:0]       frame_row;
  logic             read_valid;
  logic [14:0]      read_position;
  logic [7:0]       sram_enable_even;
  logic [7:0]       sram_enable_odd;
  logic [7:0]       sram_write_even;
  logic [7:0]       sram_write_odd;
  logic [7:0][7:0]  sram_address_even;
  logic [7:0][7:0]  sram_address_odd;
  logic [7:0][31:0] sram_write_data;
  logic [7:0][31:0] sram_data_even;
  logic [7:0][31:0] sram_data_odd;

  tsa_capture u_capture (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sym_valid(accepted),
    .capture_start(capture_start),
    .capture_step(capture_step),
    .code_valid(code_valid),
    .code(code),
    .read_valid(read_valid),
    .read_row(read_position[14:6]),
    .capture_active(capture_active),
    .capture_done(capture_done),
    .frame_row(frame_row),
    .sram_enable_even(sram_enable_even),
    .sram_enable_odd(sram_enable_odd),
    .sram_write_even(sram_write_even),
    .sram_write_odd(sram_write_odd),
    .sram_address_even(sram_address_even),
    .sram_address_odd(sram_address_odd),
    .sram_write_data(sram_write_data)
  );

  // history buffer
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    tsa_sram u_sram_even (
      .clk(clk),
      .enable(sram_enable_even[slice]),
      .write(sram_write_even[slice]),
      .address(sram_address_even[slice]),
      .write_data(sram_write_data[slice]),
      .read_data(sram_data_even[slice])
    );

    tsa_sram u_sram_odd (
      .clk(clk),
      .enable(sram_enable_odd[slice]),
      .write(sram_write_odd[slice]),
      .address(sram_address_odd[slice]),
      .write_data(sram_write_data[slice]),
      .read_data(sram_data_odd[slice])
    );
  end

  // window and template chunk
  logic                    search_active;
  logic [3:0]              read_chunk;
  logic                    read_first;
  logic                    read_last;
  logic                    read_final;
  logic [3:0]              template_chunk;
  logic [127:0]            template_codes;
  logic                    lane_first;
  logic                    lane_last;
  logic                    lane_final;
  logic [LANES-1:0][127:0] lane_window;
  logic [LANES-1:0][127:0] lane_template;

  tsa_template_rom u_template_rom (
    .chunk(template_chunk),
    .codes(template_codes)
  );

  tsa_window #(
    .LANES(LANES)
  ) u_window (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(search_active),
    .read_first(read_first),
    .read_last(read_last),
    .read_final(read_final),
    .read_chunk(read_chunk),
    .read_position(read_position),
    .sram_data_even(sram_data_even),
    .sram_data_odd(sram_data_odd),
    .template_chunk(template_chunk),
    .template_codes(template_codes),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_final(lane_final),
    .lane_window(lane_window),
    .lane_template(lane_template)
  );

  // matched filter
  logic [LANES-1:0]      result_valid;
  logic [LANES-1:0]      result_final;
  logic [LANES-1:0][9:0] result_count;
  logic [LANES-1:0][2:0] result_template;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tsa_lane u_lane (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .enable(search_active),
      .first(lane_first),
      .last(lane_last),
      .final_group(lane_final),
      .window(lane_window[lane]),
      .template_codes(lane_template[lane]),
      .result_valid(result_valid[lane]),
      .result_final(result_final[lane]),
      .result_count(result_count[lane]),
      .result_template(result_template[lane])
    );
  end

  // peak detector
  logic                enable;
  logic                run_start;
  logic                run_verify;
  logic [14:0]         run_base;
  logic [14:0]         candidate_offset;
  logic [7:0]          ratio;
  logic [9:0]          average_floor;
  logic                decision_valid;
  logic                decision_pass;
  logic                decision_near;
  logic signed [10:0]  decision_peak;
  logic [14:0]         peak_offset;
  logic [2:0]          peak_template;
  logic [14:0]         peak_base;
  logic [4:0]          peak_lane;
  logic signed [10:0]  average;

  tsa_peak #(
    .LANES(LANES)
  ) u_peak (
    .clk(clk),
    .reset(reset),
    .enable(enable),
    .run_start(run_start),
    .run_verify(run_verify),
    .searching(search_active),
    .run_base(run_base),
    .candidate_offset(candidate_offset),
    .ratio(ratio),
    .average_floor(average_floor),
    .result_valid(result_valid[0]),
    .result_final(result_final[0]),
    .result_count(result_count),
    .result_template(result_template),
    .decision_valid(decision_valid),
    .decision_pass(decision_pass),
    .decision_near(decision_near),
    .decision_peak(decision_peak),
    .peak_offset(peak_offset),
    .peak_template(peak_template),
    .peak_base(peak_base),
    .peak_lane(peak_lane),
    .average(average)
  );

  // lock control
  logic [3:0]  lock_passes;
  logic [3:0]  loss_misses;
  logic [1:0]  step;
  logic        locked;
  logic        candidate_held;
  logic [3:0]  pass_count;
  logic [3:0]  miss_count;
  logic [2:0]  candidate_template;
  logic [15:0] search_cycles;
  logic [15:0] search_count;
  logic [15:0] message_count;

  tsa_lock #(
    .LANES(LANES)
  ) u_lock (
    .clk(clk),
    .reset(reset),
    .enable(enable),
    .lock_passes(lock_passes),
    .loss_misses(loss_misses),
    .sym_valid(sym_valid),
    .frame_row(frame_row),
    .capture_done(capture_done),
    .capture_start(capture_start),
    .capture_step(capture_step),
    .search_active(search_active),
    .read_valid(read_valid),
    .read_position(read_position),
    .read_chunk(read_chunk),
    .read_first(read_first),
    .read_last(read_last),
    .read_final(read_final),
    .run_start(run_start),
    .run_verify(run_verify),
    .run_base(run_base),
    .decision_valid(decision_valid),
    .decision_pass(decision_pass),
    .decision_near(decision_near),
    .peak_offset(peak_offset),
    .peak_template(peak_template),
    .peak_base(peak_base),
    .peak_lane(peak_lane),
    .step(step),
    .locked(locked),
    .candidate_held(candidate_held),
    .pass_count(pass_count),
    .miss_count(miss_count),
    .candidate_offset(candidate_offset),
    .candidate_template(candidate_template),
    .search_cycles(search_cycles),
    .search_count(search_count),
    .message_count(message_count),
    .msg_valid(msg_valid),
    .msg_position(msg_position),
    .msg_template(msg_template),
    .msg_locked(msg_locked)
  );

  // register port
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;

  tsa_reg_bridge u_reg_bridge (
    .reg_clk(reg_clk),
    .reset(reg_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data)
  );

  tsa_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(clk),
    .reset(reset),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .enable(enable),
    .ratio(ratio),
    .average_floor(average_floor),
    .lock_passes(lock_passes),
    .loss_misses(loss_misses),
    .step(step),
    .locked(locked),
    .candidate_held(candidate_held),
    .pass_count(pass_count),
    .miss_count(miss_count),
    .candidate_offset(candidate_offset),
    .candidate_template(candidate_template),
    .peak(decision_peak),
    .average(average),
    .search_cycles(search_cycles),
    .search_count(search_count),
    .message_count(message_count)
  );

endmodule

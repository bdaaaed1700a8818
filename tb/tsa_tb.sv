`timescale 1ns/1ps

// Self-checking top-level testbench of tsa
module tsa_tb;

  localparam int SYMBOLS = 32768;
  localparam int BEATS = 512;
  localparam int LANES = 64;
  localparam int TS_LENGTH = 512;
  localparam int ACK_CYCLES = 12;
  localparam int CAPTURE_WINDOW_FRAMES = 24;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_COUNTS = 12'h00c;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_CANDIDATE = 12'h014;
  localparam logic [11:0] ADDR_PEAK = 12'h018;
  localparam logic [11:0] ADDR_SEARCH_CYCLES = 12'h01c;
  localparam logic [11:0] ADDR_EVENTS = 12'h020;

  localparam logic [31:0] MASK_CONTROL = 32'h0000_0001;
  localparam logic [31:0] MASK_THRESHOLD = 32'h03ff_00ff;
  localparam logic [31:0] MASK_COUNTS = 32'h0000_0f0f;
  localparam logic [31:0] MASK_STATUS = 32'h0000_ff33;
  localparam logic [31:0] MASK_PEAK = 32'h07ff_07ff;
  localparam logic [31:0] MASK_SEARCH_CYCLES = 32'h0000_ffff;
  localparam logic [31:0] DEFAULT_CONTROL = 32'h0000_0001;
  localparam logic [31:0] DEFAULT_THRESHOLD = 32'h0010_0020;
  localparam logic [31:0] DEFAULT_COUNTS = 32'h0000_0302;

  localparam int STEP_IDLE = 0;
  localparam int STEP_CAPTURE = 1;
  localparam int STEP_SEARCH = 2;
  localparam int STEP_VERIFY = 3;

  localparam int STREAM_FULL = 0;
  localparam int STREAM_RANDOM = 1;
  localparam int STREAM_BURST = 2;
  localparam int STREAM_OFF = 3;
  localparam int STREAM_GRANTED = 4;

  localparam int KEEP_BOTH = 0;
  localparam int BLANK_Y = 1;
  localparam int BLANK_X = 2;

  // lines of a case's expectation file
  localparam int EXPECT_POSITION = 0;
  localparam int EXPECT_FIRST_PEAK = 1;
  localparam int EXPECT_FIRST_OFFSET = 2;
  localparam int EXPECT_FIRST_AVERAGE = 4;
  localparam int EXPECT_LATER_PEAK = 7;
  localparam int EXPECT_LATER_OFFSET = 8;
  localparam int EXPECT_LATER_TEMPLATE = 9;
  localparam int EXPECT_LATER_AVERAGE = 10;
  localparam int EXPECT_VERIFY_PEAK = 13;
  localparam int EXPECT_LINES = 16;

  // phases of an access at which the register-port reset is asserted
  localparam int PHASE_REQUEST_RAISED = 0;
  localparam int PHASE_REQUEST_SEEN = 1;
  localparam int PHASE_ACK_RAISED = 2;
  localparam int PHASE_ACK_SEEN = 3;
  localparam int PHASE_REQUEST_LOWERED = 4;

  localparam realtime CLK_DRIVE = 0.1;
  localparam realtime REG_DRIVE = 0.3;

  // Ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sym_valid = 1'b0;
  logic [1023:0] sym_data = '0;
  logic msg_valid;
  logic [14:0] msg_position;
  logic [2:0] msg_template;
  logic msg_locked;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  tsa dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .msg_valid(msg_valid),
    .msg_position(msg_position),
    .msg_template(msg_template),
    .msg_locked(msg_locked),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Verdict

  int error_count = 0;
  string first_error = "";

  function automatic void error(string text);
    error_count++;
    if (error_count == 1) begin
      first_error = text;
    end
    $display("ERROR at %.3f ns: %s", $realtime, text);
    if (error_count >= 25) begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  function automatic void fatal(string text);
    $display("ERROR at %.3f ns: %s", $realtime, text);
    if (error_count > 0) begin
      $display("BENCH FAIL %s (after %0d earlier errors, first: %s)", text, error_count, first_error);
    end else begin
      $display("BENCH FAIL %s", text);
    end
    $finish;
  endfunction

  // Random numbers

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int wrap_position(int position);
    return ((position % SYMBOLS) + SYMBOLS) % SYMBOLS;
  endfunction

  function automatic int signed_field(logic [31:0] word, int low, int width);
    int value;
    value = int'((word >> low) & ((32'd1 << width) - 1));
    if (value >= (1 << (width - 1))) begin
      value -= 1 << width;
    end
    return value;
  endfunction

  function automatic int maximum(int a, int b);
    return a > b ? a : b;
  endfunction

  // Training sequence and templates

  logic [1:0] template_code [2][TS_LENGTH];

  function automatic logic [1:0] step_code(logic [1:0] step);
    case (step)
      2'd0: return 2'b00;
      2'd1: return 2'b01;
      2'd2: return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  function automatic void build_templates();
    logic [14:0] state;
    logic [2047:0] bits;
    logic [1:0] phase [2][TS_LENGTH];
    state = 15'h7fff;
    for (int n = 0; n < 2048; n++) begin
      bits[n] = state[14] ^ state[13];
      state = {state[13:0], bits[n]};
    end
    for (int n = 0; n < TS_LENGTH; n++) begin
      phase[0][n] = {bits[2 * n], bits[2 * n + 1]};
      phase[1][n] = {bits[1024 + 2 * n], bits[1024 + 2 * n + 1]};
    end
    for (int t = 0; t < 2; t++) begin
      template_code[t][0] = 2'b00;
      for (int k = 1; k < TS_LENGTH; k++) begin
        template_code[t][k] = step_code(phase[t][k] - phase[t][k - 1]);
      end
    end
  endfunction

  // Scene: one frame of beats, repeated, with what the search must find in it

  logic [1023:0] frame [BEATS];
  logic [1023:0] noise_frame [BEATS];
  logic [31:0] expect_values [EXPECT_LINES];
  string scene_name = "";
  bit scene_has_ts = 1'b0;
  int scene_position = 0;
  logic [2:0] scene_first_template = '0;
  logic [2:0] scene_later_template = '0;
  int scene_first_peak = 0;
  int scene_later_peak = 0;
  int scene_verify_peak = 0;
  int scene_first_average = 0;
  int scene_later_average = 0;
  bit scene_model_first = 1'b0;

  function automatic logic [1023:0] transform_beat(logic [1023:0] beat, bit swap_polarizations, bit conjugate);
    logic [1023:0] result;
    logic [3:0] x_i;
    logic [3:0] x_q;
    logic [3:0] y_i;
    logic [3:0] y_q;
    for (int lane = 0; lane < LANES; lane++) begin
      {y_q, y_i, x_q, x_i} = beat[16 * lane +: 16];
      if (swap_polarizations) begin
        {x_i, x_q, y_i, y_q} = {y_i, y_q, x_i, x_q};
      end
      // Exchanging I and Q turns s into j conj(s), so every phase step is conjugated exactly.
      if (conjugate) begin
        {x_i, x_q} = {x_q, x_i};
        {y_i, y_q} = {y_q, y_i};
      end
      result[16 * lane +: 16] = {y_q, y_i, x_q, x_i};
    end
    return result;
  endfunction

  function automatic logic [7:0] symbol_at(int position, int polarization);
    int wrapped;
    wrapped = wrap_position(position);
    return frame[wrapped / LANES][16 * (wrapped % LANES) + 8 * polarization +: 8];
  endfunction

  function automatic logic [1:0] sector_code(logic [7:0] symbol, logic [7:0] previous);
    int i;
    int q;
    int i_previous;
    int q_previous;
    int real_part;
    int imaginary_part;
    i = int'($signed(symbol[3:0]));
    q = int'($signed(symbol[7:4]));
    i_previous = int'($signed(previous[3:0]));
    q_previous = int'($signed(previous[7:4]));
    real_part = i * i_previous + q * q_previous;
    imaginary_part = q * i_previous - i * q_previous;
    return {real_part + imaginary_part < 0, real_part - imaginary_part < 0};
  endfunction

  // Metric and template of one offset in frame coordinates. The symbol before
  // zero_position is taken as zero, as for the first symbol after a main reset.
  function automatic void score_offset(input int offset, input int zero_position, output int peak, output logic [2:0] best);
    int equal_bits [8];
    int position;
    logic [7:0] previous;
    logic [1:0] received;
    logic [1:0] reference;
    for (int i = 0; i < 8; i++) begin
      equal_bits[i] = 0;
    end
    for (int k = 1; k < TS_LENGTH; k++) begin
      position = wrap_position(offset + k);
      for (int p = 0; p < 2; p++) begin
        previous = position == zero_position ? 8'h00 : symbol_at(position - 1, p);
        received = sector_code(symbol_at(position, p), previous);
        for (int t = 0; t < 2; t++) begin
          for (int c = 0; c < 2; c++) begin
            reference = c != 0 ? {template_code[t][k][0], template_code[t][k][1]} : template_code[t][k];
            equal_bits[4 * p + 2 * t + c] += 2 - $countones(received ^ reference);
          end
        end
      end
    end
    peak = -4096;
    best = '0;
    for (int i = 0; i < 8; i++) begin
      if (2 * equal_bits[i] - 1022 > peak) begin
        peak = 2 * equal_bits[i] - 1022;
        best = 3'(i);
      end
    end
  endfunction

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fatal({"cannot read ", path});
    end
    $fclose(handle);
  endfunction

  task automatic read_frame(input string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    require_file(path);
    for (int b = 0; b < BEATS; b++) begin
      frame[b] = {32{32'hdead_beef}};
    end
    $readmemh(path, frame);
    for (int b = 0; b < BEATS; b++) begin
      if (frame[b] == {32{32'hdead_beef}}) begin
        fatal($sformatf("%s holds fewer than %0d beats", path, BEATS));
      end
    end
  endtask

  // Frame position q takes the symbol of position q + shift.
  logic [1023:0] rotated_frame [BEATS];

  function automatic void rotate_into(int shift);
    int source;
    for (int q = 0; q < SYMBOLS; q++) begin
      source = wrap_position(q + shift);
      rotated_frame[q / LANES][16 * (q % LANES) +: 16] = frame[source / LANES][16 * (source % LANES) +: 16];
    end
  endfunction

  function automatic void rotate_frame(int shift);
    rotate_into(shift);
    frame = rotated_frame;
  endfunction

  // Load a model case. Swapping the polarizations or conjugating the frame
  // moves the template index and keeps every metric. Rotating it by `shift`
  // symbols moves the TS to frame position x - shift and keeps the metrics of
  // every capture but the first after reset, whose zero predecessor the model
  // puts on frame position 0. Replacing one polarization by that of the case
  // without TS leaves one template family, and then the peak is our own score.
  task automatic load_case(string name, bit swap_polarizations, bit conjugate, int shift, int blank);
    string expect_path;
    int peak;
    logic [2:0] best;
    read_frame(name);
    expect_path = {"tests/cases/", name, ".expect.hex"};
    require_file(expect_path);
    for (int i = 0; i < EXPECT_LINES; i++) begin
      expect_values[i] = 32'hdead_beef;
    end
    $readmemh(expect_path, expect_values);
    for (int i = 0; i < EXPECT_LINES; i++) begin
      if (expect_values[i] == 32'hdead_beef) begin
        fatal($sformatf("%s holds fewer than %0d values", expect_path, EXPECT_LINES));
      end
    end
    for (int b = 0; b < BEATS; b++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (blank == BLANK_Y) begin
          frame[b][16 * lane + 8 +: 8] = noise_frame[b][16 * lane + 8 +: 8];
        end else if (blank == BLANK_X) begin
          frame[b][16 * lane +: 8] = noise_frame[b][16 * lane +: 8];
        end
      end
      frame[b] = transform_beat(frame[b], swap_polarizations, conjugate);
    end
    if (shift != 0) begin
      rotate_frame(shift);
    end

    scene_name = name;
    scene_has_ts = name.substr(0, 2) == "ts_";
    scene_position = wrap_position(int'(expect_values[EXPECT_POSITION]) - shift);
    scene_first_peak = int'(expect_values[EXPECT_FIRST_PEAK]);
    scene_later_peak = int'(expect_values[EXPECT_LATER_PEAK]);
    scene_verify_peak = int'(expect_values[EXPECT_VERIFY_PEAK]);
    scene_first_average = int'(expect_values[EXPECT_FIRST_AVERAGE]);
    scene_later_average = int'(expect_values[EXPECT_LATER_AVERAGE]);
    scene_model_first = shift == 0 && blank == KEEP_BOTH;

    // our own score of the TS offset must agree with the model before we trust either
    if (scene_has_ts) begin
      score_offset(scene_position, -1, peak, best);
      scene_later_template = best;
      if (blank != KEEP_BOTH) begin
        scene_later_peak = peak;
        scene_verify_peak = peak;
      end else if (peak != scene_later_peak || int'(expect_values[EXPECT_LATER_OFFSET]) != int'(expect_values[EXPECT_POSITION])) begin
        fatal($sformatf("%s: bench scores %0d at %0d, the model's later capture %0d at %0d", name, peak,
                        scene_position, scene_later_peak, expect_values[EXPECT_LATER_OFFSET]));
      end
      if (blank == KEEP_BOTH && !swap_polarizations && !conjugate && best != expect_values[EXPECT_LATER_TEMPLATE][2:0]) begin
        fatal($sformatf("%s: bench template %0d, model %0d", name, best, expect_values[EXPECT_LATER_TEMPLATE]));
      end
      score_offset(scene_position, 0, peak, best);
      if (scene_model_first && (peak != scene_first_peak ||
                                int'(expect_values[EXPECT_FIRST_OFFSET]) != int'(expect_values[EXPECT_POSITION]))) begin
        fatal($sformatf("%s: bench scores %0d at %0d after reset, the model's first capture %0d at %0d", name,
                        peak, scene_position, scene_first_peak, expect_values[EXPECT_FIRST_OFFSET]));
      end
      scene_first_template = best;
    end
    $display("scene %s (swapped %0d, conjugated %0d, rotated %0d, blank %0d): TS at %0d, template %0d, peak %0d",
             name, swap_polarizations, conjugate, shift, blank, scene_position, scene_later_template,
             scene_later_peak);
  endtask

  // Symbol stream
  //
  // Valid beats are numbered from the start of the run. Beat n carries frame line
  // (n - frame_origin) mod 512, so the frame repeats and a TS at frame position x
  // starts every 32,768 symbols.

  int stream_mode = STREAM_FULL;
  int valid_percent = 100;
  int granted_beats = 0;
  int burst_left = 0;
  bit burst_valid = 1'b0;
  int unsigned beats_sent = 0;
  int unsigned frame_origin = 0;
  bit align_pending = 1'b0;
  bit bus_valid = 1'b0;
  int unsigned bus_index = 0;
  int release_edges = 0;
  int reset_edges = 0;

  // A slip of the stream ahead of the block: from beat slip_beat on, the
  // stream carries rotated_frame.
  bit slip_pending = 1'b0;
  int unsigned slip_beat = 0;

  function automatic bit next_valid();
    case (stream_mode)
      STREAM_FULL: return 1'b1;
      STREAM_RANDOM: return random_below(100) < valid_percent;
      STREAM_BURST: begin
        if (burst_left == 0) begin
          burst_valid = !burst_valid;
          burst_left = burst_valid ? 1 + random_below(160) : 1 + random_below(48);
        end
        burst_left--;
        return burst_valid;
      end
      STREAM_GRANTED: begin
        if (granted_beats == 0) begin
          return 1'b0;
        end
        granted_beats--;
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic int frame_line(int unsigned beat);
    return int'((beat - frame_origin) % BEATS);
  endfunction

  function automatic int frame_line_from(int unsigned beat, int unsigned origin);
    return int'((beat - origin) % BEATS);
  endfunction

  always @(posedge clk) begin
    #(CLK_DRIVE);
    if (slip_pending && beats_sent >= slip_beat) begin
      frame = rotated_frame;
      slip_pending = 1'b0;
    end
    if (next_valid()) begin
      // line 0 of the frame goes to the first beat that the block accepts after reset
      if (align_pending && rst_n && release_edges >= 2) begin
        frame_origin = beats_sent;
        align_pending = 1'b0;
      end
      sym_valid = 1'b1;
      sym_data = frame[frame_line(beats_sent)];
      bus_valid = 1'b1;
      bus_index = beats_sent;
      beats_sent++;
    end else begin
      sym_valid = 1'b0;
      for (int w = 0; w < 32; w++) begin
        sym_data[32 * w +: 32] = random_word();
      end
      bus_valid = 1'b0;
    end
  end

  // Main-clock monitor

  int unsigned cycle = 0;
  realtime clk_edge_time = 0.0;
  int unsigned watchdog_cycles = 100000;
  bit first_beat_pending = 1'b1;
  int unsigned first_beat = 0;
  int unsigned capture_end_cycle = 0;
  realtime capture_end_time = 0.0;
  bit capture_end_seen = 1'b0;

  typedef struct packed {
    logic [14:0] position;
    logic [2:0] template_index;
    logic locked;
  } message_t;

  message_t pending_messages [$];
  logic [14:0] held_position = '0;
  logic [2:0] held_template = '0;
  logic held_locked = 1'b0;
  bit reset_output_error = 1'b0;
  bit hold_error = 1'b0;
  int unsigned messages_sent = 0;
  int messages_judged = 0;
  int unsigned last_message_cycle = 0;
  int unsigned last_reference_beat = 0;
  bit expect_armed = 1'b0;
  bit expect_locked = 1'b0;
  int expect_position = 0;
  int unsigned expect_origin = 0;
  logic [2:0] expect_template = '0;
  string expect_what = "";
  // a second position that the message may carry instead, with its template
  int expect_alternative = -1;
  logic [2:0] expect_alternative_template = '0;

  // msg_position is checked through the reference beat's own frame line, so the
  // expectation holds whatever the block's internal row count is.
  function automatic void judge_message(message_t message, int unsigned reference_beat);
    int line;
    int expected;
    messages_judged++;
    last_reference_beat = reference_beat;
    line = frame_line_from(reference_beat, expect_armed ? expect_origin : frame_origin);
    $display("message at cycle %0d: %s, position %0d, template %0d, reference beat on frame line %0d (TS at %0d)",
             last_message_cycle, message.locked ? "lock" : "loss", message.position, message.template_index, line,
             wrap_position(int'(message.position) + LANES * line));
    if (!expect_armed) begin
      error($sformatf("unexpected %s message", message.locked ? "lock" : "loss"));
      return;
    end
    expect_armed = 1'b0;
    expected = wrap_position(expect_position - LANES * line);
    if (expect_alternative >= 0 && int'(message.position) == wrap_position(expect_alternative - LANES * line)) begin
      expected = int'(message.position);
      expect_template = expect_alternative_template;
    end
    expect_alternative = -1;
    if (message.locked !== expect_locked) begin
      error($sformatf("%s: msg_locked %0d, expected %0d", expect_what, message.locked, expect_locked));
    end
    if (int'(message.position) != expected) begin
      error($sformatf("%s: msg_position %0d, expected %0d", expect_what, message.position, expected));
    end
    if (message.template_index !== expect_template) begin
      error($sformatf("%s: msg_template %0d, expected %0d", expect_what, message.template_index, expect_template));
    end
  endfunction

  // Outputs are judged from the fourth edge of a reset on: two edges pass the
  // synchronizer and the third resets the output registers. A reset released
  // before that still acts on the third edge.
  bit main_reset_acted = 1'b0;
  int fall_edges = 0;

  function automatic void watch_messages();
    if ((!rst_n && reset_edges >= 4) || (rst_n && fall_edges == 4)) begin
      main_reset_acted = 1'b1;
      if ({msg_valid, msg_position, msg_template, msg_locked} != '0 && !reset_output_error) begin
        error("message outputs are not 0 in main reset");
        reset_output_error = 1'b1;
      end
      held_position = '0;
      held_template = '0;
      held_locked = 1'b0;
      messages_sent = 0;
    end else if (!main_reset_acted) begin
      return;
    end else if (msg_valid === 1'b1) begin
      messages_sent++;
      last_message_cycle = cycle;
      held_position = msg_position;
      held_template = msg_template;
      held_locked = msg_locked;
      pending_messages.push_back('{msg_position, msg_template, msg_locked});
    end else if (rst_n) begin
      if ((msg_valid !== 1'b0 || msg_position !== held_position || msg_template !== held_template ||
           msg_locked !== held_locked) && !hold_error) begin
        error("message outputs changed outside a message");
        hold_error = 1'b1;
      end
    end
    if (bus_valid) begin
      while (pending_messages.size() > 0) begin
        judge_message(pending_messages.pop_front(), bus_index);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    clk_edge_time = $realtime;
    if (cycle > watchdog_cycles) begin
      fatal($sformatf("watchdog: %s ran past %0d cycles", scene_name, watchdog_cycles));
    end
    if (!rst_n && reset_edges == 0) begin
      fall_edges = 0;
    end
    if (fall_edges < 1000000) begin
      fall_edges++;
    end
    if (rst_n) begin
      reset_edges = 0;
      reset_output_error = 1'b0;
      if (release_edges < 1000000) begin
        release_edges++;
      end
      if (first_beat_pending && release_edges >= 3 && bus_valid) begin
        first_beat = bus_index;
        first_beat_pending = 1'b0;
      end
      if (!first_beat_pending && !capture_end_seen && bus_valid && bus_index == first_beat + BEATS - 1) begin
        capture_end_cycle = cycle;
        capture_end_time = $realtime;
        capture_end_seen = 1'b1;
      end
    end else begin
      release_edges = 0;
      if (reset_edges < 1000000) begin
        reset_edges++;
      end
      first_beat_pending = 1'b1;
      capture_end_seen = 1'b0;
    end
    watch_messages();
  end

  function automatic void arm_message(bit locked, string what);
    if (expect_armed) begin
      error($sformatf("%s armed while %s is still due", what, expect_what));
    end
    expect_armed = 1'b1;
    expect_locked = locked;
    expect_position = scene_position;
    expect_origin = frame_origin;
    expect_template = locked ? scene_later_template : candidate_template;
    expect_what = what;
  endfunction

  // Register-port monitor

  int reg_reset_edges = 0;
  bit rdata_known = 1'b0;
  logic [31:0] held_rdata = '0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_reset_edges < 1000000) begin
        reg_reset_edges++;
      end
      if (reg_reset_edges >= 4) begin
        if (reg_ack) begin
          error("reg_ack is high in register-port reset");
        end
        if (reg_rdata != '0) begin
          error($sformatf("reg_rdata is %h in register-port reset", reg_rdata));
        end
        held_rdata = '0;
        rdata_known = 1'b1;
      end else begin
        rdata_known = 1'b0;
      end
    end else begin
      reg_reset_edges = 0;
      if (reg_ack) begin
        if (!reg_req) begin
          error("reg_ack with no request on the port");
        end else if (!reg_write) begin
          held_rdata = reg_rdata;
          rdata_known = 1'b1;
        end else if (rdata_known && reg_rdata != held_rdata) begin
          error("reg_rdata changed on a write acknowledge");
        end
      end else if (rdata_known && reg_rdata != held_rdata) begin
        error($sformatf("reg_rdata changed from %h to %h without a read", held_rdata, reg_rdata));
        held_rdata = reg_rdata;
      end
    end
  end

  // Register-port master

  bit reg_abort = 1'b0;
  int unsigned access_start_cycle = 0;
  realtime access_start_time = 0.0;
  int unsigned access_end_cycle = 0;
  int unsigned access_start_messages = 0;
  int access_wait = 0;

  // An acknowledge must come within `limit` register-clock edges of the request,
  // counted while the main domain is out of reset.
  task automatic perform_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input int limit, output logic [31:0] rdata, output bit done);
    int waited;
    int allowance;
    done = 1'b0;
    rdata = '0;
    @(posedge reg_clk);
    #(REG_DRIVE);
    if (reg_abort || !reg_rst_n) begin
      return;
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    access_start_cycle = cycle;
    access_start_time = $realtime;
    access_start_messages = messages_sent;
    waited = 0;
    allowance = limit;
    access_wait = 0;
    while (!done) begin
      @(posedge reg_clk);
      if (reg_abort) begin
        return;
      end
      access_wait++;
      if (reg_ack) begin
        done = 1'b1;
        rdata = reg_rdata;
        access_end_cycle = cycle;
      end else begin
        if (!rst_n) begin
          waited = 0;
          allowance = limit + 1;
        end else begin
          waited++;
        end
        if (waited >= allowance) begin
          fatal($sformatf("no acknowledge within %0d reg_clk cycles (%s %h)", allowance, write ? "write" : "read",
                          address));
        end
      end
    end
    #(REG_DRIVE);
    if (reg_abort) begin
      return;
    end
    reg_req = 1'b0;
    reg_write = random_word() % 2 == 1;
    reg_addr = 12'(random_word());
    reg_wdata = random_word();
  endtask

  // Every access runs in this one process. Verilator inlines a task with
  // delays at each of its calls, so a bench that called perform_transfer
  // directly would grow past what the compiler handles in reasonable time.
  bit transfer_request = 1'b0;
  bit transfer_write = 1'b0;
  logic [11:0] transfer_address = '0;
  logic [31:0] transfer_data = '0;
  int transfer_limit = 0;
  logic [31:0] transfer_rdata = '0;
  bit transfer_done = 1'b0;

  initial begin
    forever begin
      wait (transfer_request);
      perform_transfer(transfer_write, transfer_address, transfer_data, transfer_limit, transfer_rdata,
                       transfer_done);
      transfer_request = 1'b0;
    end
  end

  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input int limit,
                              output logic [31:0] rdata, output bit done);
    transfer_write = write;
    transfer_address = address;
    transfer_data = data;
    transfer_limit = limit;
    transfer_request = 1'b1;
    wait (!transfer_request);
    rdata = transfer_rdata;
    done = transfer_done;
  endtask

  logic [31:0] shadow_control = DEFAULT_CONTROL;
  logic [31:0] shadow_threshold = DEFAULT_THRESHOLD;
  logic [31:0] shadow_counts = DEFAULT_COUNTS;

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_transfer(1'b0, address, '0, ACK_CYCLES, data, done);
    if (!done) begin
      fatal($sformatf("read of %h was cut", address));
    end
  endtask

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    case (address[11:2])
      10'(ADDR_CONTROL >> 2): shadow_control = data & MASK_CONTROL;
      10'(ADDR_THRESHOLD >> 2): shadow_threshold = data & MASK_THRESHOLD;
      10'(ADDR_COUNTS >> 2): shadow_counts = data & MASK_COUNTS;
      default: ;
    endcase
  endfunction

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    bit done;
    logic [31:0] unused;
    reg_transfer(1'b1, address, data, ACK_CYCLES, unused, done);
    if (!done) begin
      fatal($sformatf("write of %h was cut", address));
    end
    note_write(address, data);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      error($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    end
  endtask

  // Acquisition tracking through STATUS

  int lanes = 16;
  int polled_step = -1;
  int searches_seen = 0;
  int unsigned search_read_start = 0;
  realtime search_seen_time = 0.0;
  int unsigned decision_earliest = 0;
  int unsigned decision_latest = 0;
  int last_search_cycles = -1;
  int first_search_cycles = -1;
  int passes_unlocked = 0;
  int misses_locked = 0;
  bit steady_lock = 1'b0;
  bit search_checks = 1'b0;
  bit search_average_known = 1'b0;
  int search_peak = 0;
  int search_average = 0;
  int search_position = 0;
  logic [2:0] search_template = '0;
  int candidate_average = 0;
  int candidate_offset = 0;
  logic [2:0] candidate_template = '0;

  function automatic int search_groups();
    return (SYMBOLS + lanes - 1) / lanes;
  endfunction

  // Buffer position of frame position x, from the frame line of the block's row 0
  function automatic int buffer_position(int position);
    return wrap_position(position - LANES * frame_line(first_beat));
  endfunction

  // The next search decision is judged against the scene now in the frame. The
  // model's first capture has its zero predecessor on frame line 0, so after a
  // reset on another line we score the TS offset ourselves and leave the average.
  function automatic void expect_search(bit first_capture);
    int zero_line;
    search_checks = 1'b1;
    search_position = scene_position;
    zero_line = frame_line(first_beat);
    if (!first_capture) begin
      search_average_known = 1'b1;
      search_peak = scene_later_peak;
      search_average = scene_later_average;
      search_template = scene_later_template;
    end else if (zero_line == 0 && scene_model_first) begin
      search_average_known = 1'b1;
      search_peak = scene_first_peak;
      search_average = scene_first_average;
      search_template = scene_first_template;
    end else begin
      search_average_known = 1'b0;
      score_offset(scene_position, LANES * zero_line, search_peak, search_template);
    end
  endfunction

  function automatic bit ratio_passes(int peak, int average);
    int ratio;
    int floor_value;
    ratio = int'(shadow_threshold[7:0]);
    floor_value = int'(shadow_threshold[25:16]);
    return 4 * peak >= ratio * maximum(average, floor_value);
  endfunction

  function automatic void check_status_word(logic [31:0] status);
    if ((status & ~MASK_STATUS) != '0) begin
      error($sformatf("STATUS %h sets unused bits", status));
    end
    if (status[4] && !status[5]) begin
      error($sformatf("STATUS %h: LOCKED without CANDIDATE", status));
    end
    if (status[1:0] == 2'(STEP_VERIFY) && !status[5]) begin
      error($sformatf("STATUS %h: verify without a candidate", status));
    end
    if (status[1:0] == 2'(STEP_SEARCH) && (status[5] || status[4])) begin
      error($sformatf("STATUS %h: search while a candidate is held", status));
    end
    if (steady_lock && (!status[4] || status[15:12] != 4'd0)) begin
      error($sformatf("STATUS %h: lock not steady on a clean stream", status));
    end
  endfunction

  task automatic judge_search(input logic [31:0] status);
    logic [31:0] peak_word;
    logic [31:0] cycles_word;
    logic [31:0] candidate_word;
    int peak;
    int average;
    bit passes;
    int groups;
    reg_read(ADDR_PEAK, peak_word);
    reg_read(ADDR_SEARCH_CYCLES, cycles_word);
    peak = signed_field(peak_word, 0, 11);
    average = signed_field(peak_word, 16, 11);
    last_search_cycles = int'(cycles_word[15:0]);
    if (first_search_cycles < 0) begin
      first_search_cycles = last_search_cycles;
    end
    $display("search %0d decided between cycles %0d and %0d: peak %0d, average %0d, SEARCH_CYCLES %0d, CANDIDATE %0d",
             searches_seen, decision_earliest, decision_latest, peak, average, last_search_cycles, status[5]);
    if ((peak_word & ~MASK_PEAK) != '0 || (cycles_word & ~MASK_SEARCH_CYCLES) != '0) begin
      error($sformatf("PEAK %h or SEARCH_CYCLES %h sets unused bits", peak_word, cycles_word));
    end
    groups = search_groups();
    if (last_search_cycles < 16 * groups || last_search_cycles > 16 * groups + 64) begin
      error($sformatf("SEARCH_CYCLES %0d outside %0d read cycles plus pipeline", last_search_cycles, 16 * groups));
    end
    candidate_average = average;
    if (!search_checks) begin
      return;
    end
    if (peak != search_peak) begin
      error($sformatf("%s search: peak %0d, expected %0d", scene_name, peak, search_peak));
    end
    if (search_average_known && average != search_average) begin
      error($sformatf("%s search: average %0d, expected %0d", scene_name, average, search_average));
    end
    passes = ratio_passes(peak, average);
    if (status[5] != passes) begin
      error($sformatf("%s search: ratio test %s with THRESHOLD %h, but CANDIDATE is %0d", scene_name,
                      passes ? "passes" : "fails", shadow_threshold, status[5]));
    end
    if (passes) begin
      reg_read(ADDR_CANDIDATE, candidate_word);
      candidate_offset = buffer_position(search_position);
      candidate_template = search_template;
      if (candidate_word !== {13'd0, candidate_template, 1'b0, 15'(candidate_offset)}) begin
        error($sformatf("%s search: CANDIDATE %h, expected offset %0d template %0d", scene_name, candidate_word,
                        candidate_offset, candidate_template));
      end
      if (expect_armed && expect_locked) begin
        expect_template = candidate_template;
      end
    end
    expect_search(1'b0);
  endtask

  task automatic poll_status();
    logic [31:0] status;
    int step;
    reg_read(ADDR_STATUS, status);
    check_status_word(status);
    step = int'(status[1:0]);
    if (step == STEP_SEARCH) begin
      search_read_start = access_start_cycle;
      search_seen_time = access_start_time;
    end
    if (status[5] && !status[4]) begin
      passes_unlocked = maximum(passes_unlocked, int'(status[11:8]));
    end
    if (status[4]) begin
      misses_locked = maximum(misses_locked, int'(status[15:12]));
    end
    if (polled_step == STEP_SEARCH && step == STEP_CAPTURE) begin
      searches_seen++;
      decision_earliest = search_read_start;
      decision_latest = access_end_cycle;
      polled_step = step;
      judge_search(status);
    end
    polled_step = step;
  endtask

  task automatic poll_for(input int cycles);
    int unsigned deadline;
    deadline = cycle + cycles;
    while (cycle < deadline) begin
      poll_status();
    end
  endtask

  task automatic wait_step(input int step, input int timeout_cycles);
    int unsigned deadline;
    deadline = cycle + timeout_cycles;
    poll_status();
    while (polled_step != step) begin
      if (cycle > deadline) begin
        fatal($sformatf("STATUS.STEP did not reach %0d within %0d cycles", step, timeout_cycles));
      end
      poll_status();
    end
  endtask

  task automatic wait_search_decision(input int timeout_cycles);
    int unsigned deadline;
    int seen;
    deadline = cycle + timeout_cycles;
    seen = searches_seen;
    while (searches_seen == seen) begin
      if (cycle > deadline) begin
        fatal($sformatf("no search decision within %0d cycles", timeout_cycles));
      end
      poll_status();
    end
  endtask

  // The message may already have come while the caller wrote a register.
  task automatic wait_message(input int timeout_cycles);
    int unsigned deadline;
    deadline = cycle + timeout_cycles;
    while (expect_armed) begin
      if (cycle > deadline) begin
        fatal($sformatf("%s did not come within %0d cycles", expect_what, timeout_cycles));
      end
      poll_status();
    end
  endtask

  task automatic check_events();
    logic [31:0] events;
    int unsigned messages_before;
    reg_read(ADDR_EVENTS, events);
    messages_before = access_start_messages;
    if (int'(events[31:16]) < int'(messages_before % 65536) || int'(events[31:16]) > int'(messages_sent % 65536)) begin
      error($sformatf("EVENTS.MESSAGES %0d, %0d messages seen", events[31:16], messages_sent));
    end
    if (int'(events[15:0]) != searches_seen && !(polled_step == STEP_SEARCH && int'(events[15:0]) == searches_seen + 1)) begin
      error($sformatf("EVENTS.SEARCHES %0d, %0d search decisions seen", events[15:0], searches_seen));
    end
  endtask

  function automatic int effective_count(logic [3:0] setting);
    return setting == 4'd0 ? 1 : int'(setting);
  endfunction

  // After a lock message: the state, the candidate and the verify's peak
  task automatic check_lock();
    logic [31:0] status;
    logic [31:0] candidate_word;
    logic [31:0] peak_word;
    reg_read(ADDR_STATUS, status);
    check_status_word(status);
    if (!status[4] || !status[5]) begin
      error($sformatf("STATUS %h after a lock message", status));
    end
    if (passes_unlocked != effective_count(shadow_counts[3:0]) - 1) begin
      error($sformatf("STATUS.PASSES reached %0d before the lock, LOCK_PASSES is %0d", passes_unlocked,
                      shadow_counts[3:0]));
    end
    reg_read(ADDR_CANDIDATE, candidate_word);
    if (candidate_word !== {13'd0, candidate_template, 1'b0, 15'(candidate_offset)}) begin
      error($sformatf("locked on %s: CANDIDATE %h, expected offset %0d template %0d", scene_name, candidate_word,
                      candidate_offset, candidate_template));
    end
    reg_read(ADDR_PEAK, peak_word);
    if (signed_field(peak_word, 0, 11) != scene_verify_peak || signed_field(peak_word, 16, 11) != candidate_average) begin
      error($sformatf("locked on %s: PEAK %h, expected verify peak %0d and average %0d", scene_name, peak_word,
                      scene_verify_peak, candidate_average));
    end
    check_events();
    misses_locked = 0;
    passes_unlocked = 0;
  endtask

  task automatic check_loss();
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    check_status_word(status);
    if (status[4]) begin
      error($sformatf("STATUS %h after a loss message", status));
    end
    if (misses_locked != effective_count(shadow_counts[11:8]) - 1) begin
      error($sformatf("STATUS.MISSES reached %0d before the loss, LOSS_MISSES is %0d", misses_locked,
                      shadow_counts[11:8]));
    end
    misses_locked = 0;
    passes_unlocked = 0;
  endtask

  function automatic void forget_state();
    polled_step = -1;
    searches_seen = 0;
    passes_unlocked = 0;
    misses_locked = 0;
    steady_lock = 1'b0;
    shadow_control = DEFAULT_CONTROL;
    shadow_threshold = DEFAULT_THRESHOLD;
    shadow_counts = DEFAULT_COUNTS;
  endfunction

  // Resets and clocks

  real clk_period = 0.952;
  real reg_period = 4.0;
  real reg_phase = 1.3;
  real reg_stretch = 0.0;

  // Drive rst_n 30% into a clk cycle, clear of both edges.
  task automatic set_main_reset(input bit level);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = level;
    if (!level) begin
      forget_state();
    end
  endtask

  task automatic start_run(input bit align);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    align_pending = align;
    forget_state();
    repeat (6) @(posedge reg_clk);
    #(reg_period * 0.45);
    reg_rst_n = 1'b1;
    set_main_reset(1'b1);
    repeat (4) @(posedge clk);
    while (first_beat_pending && stream_mode != STREAM_OFF) begin
      @(posedge clk);
    end
  endtask

  // Place the next register access on clk edge `target`. The bridge takes a
  // request at a reg_clk rising edge, and the main side performs it on the third
  // clk edge after that, behind its two-flop synchronizer. We stretch one low
  // phase of reg_clk so that a rising edge falls half a clk period after edge
  // target - 3, clear of both clk edges, and return one and a half reg_clk
  // periods before it, so that an access started then is taken on that edge.
  task automatic align_access(input int unsigned target);
    realtime take_time;
    realtime rise_time;
    real periods;
    take_time = clk_edge_time + (real'(target) - real'(cycle) - 3.0) * clk_period + clk_period / 2.0;
    if (take_time - $realtime < 6.0 * reg_period) begin
      fatal($sformatf("an access at clk edge %0d was set up too late, at edge %0d", target, cycle));
    end
    #(take_time - 4.0 * reg_period - $realtime);
    @(negedge reg_clk);
    rise_time = $realtime + reg_period / 2.0;
    periods = (take_time - rise_time) / reg_period;
    reg_stretch = take_time - rise_time - $floor(periods) * reg_period;
    #(take_time - 1.5 * reg_period - $realtime);
  endtask

  task automatic check_id();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    lanes = int'(id[7:0]);
    if (id[31:8] !== 24'h5453_01) begin
      error($sformatf("ID %h, expected 545301 and the offset count", id));
    end
    if (lanes < 12 || lanes > 24) begin
      fatal($sformatf("ID reports %0d offsets, outside 12 to 24", lanes));
    end
  endtask

  function automatic int name_hash(string text);
    int hash;
    hash = 7;
    for (int i = 0; i < text.len(); i++) begin
      hash = hash * 31 + int'(text[i]);
    end
    return hash & 32'h7fff_ffff;
  endfunction

  // Tests

  function automatic int search_budget();
    return 16 * search_groups() + 200;
  endfunction

  function automatic int lock_budget();
    return search_budget() + 14000;
  endfunction

  task automatic start_stream(input int mode);
    stream_mode = mode;
    while (first_beat_pending) begin
      @(posedge clk);
    end
  endtask

  // cycles from the first read of a search or verify of `groups` groups to its decision
  function automatic int run_cycles(int groups);
    int per_cycle;
    per_cycle = (lanes + 15) / 16;
    return 16 * groups + 12 + (lanes + per_cycle - 1) / per_cycle;
  endfunction

  function automatic int specified_search_cycles();
    return run_cycles(search_groups());
  endfunction

  // Full-rate stream, default registers, one acquisition to lock, then a
  // window of verifies back to back for the power analysis
  task automatic test_workload();
    int low;
    int high;
    int search_start_earliest;
    int search_start_latest;
    int unsigned window_start_beat;
    logic [31:0] status;
    load_case("ts_02369", 1'b0, 1'b0, 0, KEEP_BOTH);
    stream_mode = STREAM_FULL;
    start_run(1'b1);
    check_id();
    watchdog_cycles = cycle + lock_budget() + 2000 + CAPTURE_WINDOW_FRAMES * (BEATS + 100);
    $display("FIGURE lanes %0d", lanes);
    expect_search(1'b1);
    arm_message(1'b1, "lock on ts_02369");
    wait_message(lock_budget());
    check_lock();
    $display("FIGURE search_cycles %0d", first_search_cycles);

    // The last beat of the first capture is written four edges after it is
    // sampled, and the first search read can follow from the next edge on.
    if (!capture_end_seen) begin
      fatal("the first capture's last beat was not seen");
    end
    search_start_earliest = int'(capture_end_cycle) + 1;
    search_start_latest = int'(capture_end_cycle) + 24;
    low = int'(decision_earliest) - search_start_latest - 1;
    high = int'(decision_latest) - search_start_earliest + 1;
    $display("search measured at the ports: %0d to %0d cycles", low, high);
    if (first_search_cycles < low || first_search_cycles > high) begin
      error($sformatf("SEARCH_CYCLES %0d, ports give %0d to %0d", first_search_cycles, low, high));
    end
    if (first_search_cycles != specified_search_cycles()) begin
      error($sformatf("SEARCH_CYCLES %0d, the specification gives %0d at P = %0d", first_search_cycles,
                      specified_search_cycles(), lanes));
    end

    // Search window: from well after the first capture's last write to the
    // last poll that still saw the search
    $display("FIGURE search_window_start_ns %0d", longint'(capture_end_time + 30 * clk_period));
    $display("FIGURE search_window_end_ns %0d", longint'(search_seen_time));
    if (search_seen_time <= capture_end_time + 30 * clk_period) begin
      error("no poll saw the search after the first capture");
    end

    // Capture window: locked on a clean stream, so the block captures and
    // verifies back to back and the front end is busy almost all the time.
    steady_lock = 1'b1;
    window_start_beat = beats_sent;
    $display("FIGURE capture_window_start_ns %0d", longint'($realtime));
    while (beats_sent - window_start_beat < CAPTURE_WINDOW_FRAMES * BEATS) begin
      poll_status();
    end
    $display("FIGURE capture_window_end_ns %0d", longint'($realtime));
    reg_read(ADDR_STATUS, status);
    check_status_word(status);
    if (status[11:8] != 4'd15) begin
      error($sformatf("STATUS %h: PASSES did not saturate over %0d frames of verifies", status,
                      CAPTURE_WINDOW_FRAMES));
    end
    if (messages_sent != 1) begin
      error($sformatf("%0d messages by the end of the capture window, expected the one lock message",
                      messages_sent));
    end
    check_events();
    steady_lock = 1'b0;
  endtask

  // TS cases in order of position
  string ts_cases [16] = '{"ts_00000", "ts_02369", "ts_03730", "ts_06499", "ts_09652", "ts_11973_swap", "ts_12950",
                           "ts_16359", "ts_16440", "ts_19273_conj", "ts_21658", "ts_24939_swap_conj", "ts_26940",
                           "ts_29645", "ts_32670", "ts_32767"};

  // Load the next scene while the stream is clear of the TS rows, so that no
  // capture holds a TS made of two scenes.
  task automatic wait_clear_of_ts();
    int first_row;
    first_row = scene_position / LANES;
    @(posedge clk);
    while ((frame_line(beats_sent) - first_row + 1 + BEATS) % BEATS < 12) begin
      @(posedge clk);
    end
  endtask

  // Every later verify of the locked TS goes through another of the eight sum
  // trees of its lane. One polarization is replaced by that of the case without
  // TS, and swapping and conjugation move the template within what is left.
  task automatic sweep_templates(input string name, input int shift);
    logic [31:0] peak_word;
    int unsigned start;
    steady_lock = 1'b1;
    for (int variant = 0; variant < 8; variant++) begin
      wait_clear_of_ts();
      load_case(name, variant % 4 >= 2, variant % 2 == 1, shift, variant >= 4 ? BLANK_X : BLANK_Y);
      start = beats_sent;
      while (beats_sent - start < 2 * BEATS + 128) begin
        poll_status();
      end
      reg_read(ADDR_PEAK, peak_word);
      if (signed_field(peak_word, 0, 11) != scene_verify_peak || signed_field(peak_word, 16, 11) != candidate_average) begin
        error($sformatf("verify of %s through template %0d: PEAK %h, expected peak %0d and average %0d", name,
                        scene_later_template, peak_word, scene_verify_peak, candidate_average));
      end
    end
    steady_lock = 1'b0;
  endtask

  // Buffer positions for the residues of one part. Every second one lies 4
  // offsets after the one before it, in the same group, so the verify of the
  // old candidate sees a strong peak that is not near it. The others sit on
  // rows of alternating parity, and residue P - 1 lies across the buffer wrap.
  function automatic void plan_positions(input int residues [$], output int targets [$]);
    int wrap_top;
    int row;
    int target;
    wrap_top = SYMBOLS - 1 - (SYMBOLS - 1 - (lanes - 1)) % lanes;
    targets.delete();
    for (int i = 0; i < residues.size(); i++) begin
      if (i % 2 == 1) begin
        target = targets[i - 1] + 4;
      end else if (residues[i] == lanes - 1) begin
        target = wrap_top;
      end else if (i + 1 < residues.size() && residues[i + 1] == lanes - 1) begin
        target = wrap_top - 4;
      end else begin
        row = (61 + 149 * i + 211 * part) % (BEATS - 16);
        row = row - row % 2 + (i / 2 + part) % 2;
        target = LANES * row + ((residues[i] - LANES * row % lanes) % lanes + lanes) % lanes;
      end
      targets.push_back(target);
    end
  endfunction

  // Part k places the TS at every residue r = k mod 4 of its buffer position
  // mod P, one after the other by loss and re-acquisition, so the four parts
  // together cover every residue, both group edges and both row parities.
  task automatic test_positions();
    int residues [$];
    int targets [$];
    int chosen;
    int shift;
    int variant;
    logic [31:0] counts;
    case (part)
      0: counts = DEFAULT_COUNTS;
      1: counts = 32'h0000_0101;
      2: counts = 32'h0000_0000;
      default: counts = 32'h0000_0203;
    endcase
    stream_mode = STREAM_OFF;
    start_run(1'b1);
    check_id();
    for (int r = part; r < lanes; r += 4) begin
      residues.push_back(r);
    end
    plan_positions(residues, targets);
    watchdog_cycles = cycle + residues.size() * (lock_budget() + 24000);
    reg_write_word(ADDR_COUNTS, counts);
    chosen = 0;
    for (int i = 0; i < targets.size(); i++) begin
      if (i % 2 == 0) begin
        chosen = (3 * i + 5 * part + 1) % 16;
      end
      shift = wrap_position(ts_cases[chosen].substr(3, 7).atoi() - targets[i]);
      variant = (i + 2 * part) % 4;
      if (i > 0) begin
        arm_message(1'b0, {"loss of ", scene_name});
        wait_clear_of_ts();
      end
      load_case(ts_cases[chosen], variant >= 2, variant % 2 == 1, shift, KEEP_BOTH);
      if (i == 0) begin
        start_stream(part == 2 ? STREAM_BURST : STREAM_FULL);
        expect_search(1'b1);
      end else begin
        expect_search(1'b0);
        wait_message(8000);
        check_loss();
      end
      $display("TS at buffer position %0d, residue %0d of %0d, row %0d", buffer_position(scene_position),
               residues[i], lanes, buffer_position(scene_position) / LANES);
      if (buffer_position(scene_position) % lanes != residues[i]) begin
        fatal("the TS is not on the planned residue");
      end
      arm_message(1'b1, {"lock on ", scene_name});
      wait_message(lock_budget());
      check_lock();
      sweep_templates(ts_cases[chosen], shift);
    end
  endtask

  // Gaps in sym_valid, and threshold writes that meet the ratio test at its
  // edge. The case gives 4 x 752 = 64 x 47 exactly.
  task automatic test_gaps();
    load_case("ts_16359", 1'b1, 1'b0, 0, KEEP_BOTH);
    stream_mode = STREAM_RANDOM;
    valid_percent = 45;
    start_run(1'b1);
    check_id();
    watchdog_cycles = cycle + 2 * lock_budget() + 40000;
    expect_search(1'b1);

    // a floor of 95 written during the search fails it, and 94 passes on equality
    wait_step(STEP_SEARCH, 3000);
    reg_write_word(ADDR_THRESHOLD, 32'h005f_0020);
    wait_search_decision(search_budget());
    reg_write_word(ADDR_THRESHOLD, 32'h005e_0020);
    check_events();

    stream_mode = STREAM_BURST;
    arm_message(1'b1, "lock on ts_16359 with bursty gaps");
    wait_message(lock_budget());
    check_lock();

    // ratio 64 passes on equality, under bursty and then sparse beats
    steady_lock = 1'b1;
    reg_write_word(ADDR_THRESHOLD, 32'h0010_0040);
    poll_for(8000);
    stream_mode = STREAM_RANDOM;
    valid_percent = 10;
    poll_for(14000);
    check_events();
    steady_lock = 1'b0;

    // ratio 65 makes every verify miss
    stream_mode = STREAM_BURST;
    arm_message(1'b0, "loss of ts_16359 on a raised ratio");
    reg_write_word(ADDR_THRESHOLD, 32'h0010_0041);
    wait_message(8000);
    check_loss();
  endtask

  // Loss on a stream without TS, re-acquisition on a moved TS, disable, and
  // PEAK and STATUS where a read or a disable meets a decision
  task automatic test_reacquire();
    load_case("ts_09652", 1'b0, 1'b0, 0, KEEP_BOTH);
    stream_mode = STREAM_FULL;
    start_run(1'b1);
    check_id();
    watchdog_cycles = cycle + 4 * lock_budget() + 10000;
    expect_search(1'b1);
    arm_message(1'b1, "lock on ts_09652");
    wait_message(lock_budget());
    check_lock();

    arm_message(1'b0, "loss of ts_09652");
    load_case("no_ts", 1'b0, 1'b0, 0, KEEP_BOTH);
    expect_search(1'b0);
    wait_message(8000);
    check_loss();

    // The search on the stream without TS fails, and the next one finds the
    // moved TS. We move it again as soon as that search has passed, so a
    // verify fails before the lock and drops the candidate for a new search.
    wait_step(STEP_SEARCH, 3000);
    load_case("ts_21658", 1'b1, 1'b1, 0, KEEP_BOTH);
    wait_search_decision(search_budget());
    wait_search_decision(search_budget() + 3000);
    load_case("ts_21658", 1'b0, 1'b0, 2000, KEEP_BOTH);
    expect_search(1'b0);
    wait_step(STEP_SEARCH, 3000);
    arm_message(1'b1, "lock on ts_21658 moved by 2000 symbols");
    wait_message(lock_budget());
    check_lock();

    // disable while locked sends a loss message
    arm_message(1'b0, "loss of ts_21658 on disable");
    reg_write_word(ADDR_CONTROL, 32'h0);
    wait_message(200);
    wait_step(STEP_IDLE, 200);
    poll_for(3000);
    if (polled_step != STEP_IDLE) begin
      error("the block left idle while disabled");
    end

    // enable starts a capture and a search, and disable stops the search without a message
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_step(STEP_CAPTURE, 200);
    wait_step(STEP_SEARCH, 3000);
    poll_for(2000);
    reg_write_word(ADDR_CONTROL, 32'h0);
    wait_step(STEP_IDLE, 200);
    poll_for(2000);
    check_events();

    decision_sweep("ts_09652");
  endtask

  // PEAK around decisions
  //
  // Each point starts from a main reset released on frame line 0, so the
  // first capture's last beat is seen at the ports, on clk edge L. The search
  // decision is acted on at edge L + 6 + SEARCH_CYCLES, the verify's capture
  // takes beats from the second edge after that, and the verify's decision
  // follows its own last beat by 6 + run_cycles(n) edges for its n groups.
  // A PEAK read is placed on an edge around the search decision, and a
  // disable on one around the verify decision. The verify's frame has one
  // polarization replaced by noise, so its peak differs from the search's.

  localparam int DECISION_POINTS = 5;

  // clk edge of the PEAK read, from the search decision
  int read_offsets [DECISION_POINTS] = '{-3, -2, -1, 0, 1};
  // first clk edge that sees ENABLE low, from the verify decision
  int disable_offsets [DECISION_POINTS] = '{-6, -5, -3, 0, 1};

  task automatic decision_sweep(input string name);
    logic [31:0] pair_before;
    logic [31:0] pair_read;
    logic [31:0] pair_after;
    logic [31:0] status;
    logic [31:0] candidate_word;
    logic [31:0] peak_word;
    logic [31:0] verify_word;
    int unsigned search_decision;
    int unsigned verify_decision;
    int groups;
    int lane;
    int verify_peak;
    int reads_before;
    int reads_after;
    int stopped;
    int decided;
    string what;

    watchdog_cycles = cycle + DECISION_POINTS * (search_budget() + 3000);
    reads_before = 0;
    reads_after = 0;
    stopped = 0;
    decided = 0;
    for (int point = 0; point < DECISION_POINTS; point++) begin
      load_case(name, 1'b0, 1'b0, 0, KEEP_BOTH);
      set_main_reset(1'b0);
      repeat (4) @(posedge clk);
      release_main_reset_on_line(0);
      while (!capture_end_seen) begin
        @(posedge clk);
      end
      search_decision = capture_end_cycle + 6 + specified_search_cycles();
      load_case(name, 1'b0, 1'b0, 0, scene_later_template[2] ? BLANK_Y : BLANK_X);
      verify_peak = scene_verify_peak;

      // a read that meets the search decision returns the pair before it or the one after it
      reg_read(ADDR_PEAK, pair_before);
      align_access(search_decision + read_offsets[point]);
      reg_read(ADDR_PEAK, pair_read);
      reg_read(ADDR_PEAK, pair_after);
      what = $sformatf("PEAK read %0d edges from the search decision", read_offsets[point]);
      $display("%s: %h, %h before and %h after", what, pair_read, pair_before, pair_after);
      if (pair_before[26:16] == pair_after[26:16] || pair_before[10:0] == pair_after[10:0]) begin
        fatal($sformatf("%s: the search left a field of PEAK %h as it was", what, pair_after));
      end
      if (pair_read == pair_before) begin
        reads_before++;
      end else if (pair_read == pair_after) begin
        reads_after++;
      end else begin
        error($sformatf("%s: %h mixes %h before the decision and %h after it", what, pair_read, pair_before,
                        pair_after));
      end

      // a disable that meets the verify decision stops the verify or lets it decide
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_CANDIDATE, candidate_word);
      if (!status[5] || status[1:0] != 2'(STEP_CAPTURE)) begin
        fatal($sformatf("%s search: STATUS %h, expected a candidate and its capture", name, status));
      end
      if (signed_field(pair_after, 0, 11) == verify_peak) begin
        fatal($sformatf("%s: the verify frame peaks at %0d, as the search did", name, verify_peak));
      end
      lane = int'(candidate_word[14:0]) % lanes;
      groups = 1 + (lane == 0 ? 1 : 0) + (lane == lanes - 1 || candidate_word[14:0] == 15'h7fff ? 1 : 0);
      verify_decision = search_decision + 2 + BEATS - 1 + 6 + run_cycles(groups);
      verify_word = {pair_after[31:16], 5'd0, 11'(verify_peak)};
      align_access(verify_decision + disable_offsets[point] - 1);
      reg_write_word(ADDR_CONTROL, 32'h0);
      reg_read(ADDR_PEAK, peak_word);
      reg_read(ADDR_STATUS, status);
      what = $sformatf("disable seen %0d edges from the verify decision", disable_offsets[point]);
      $display("%s: PEAK %h, STATUS %h", what, peak_word, status);
      check_status_word(status);
      if (status[1:0] != 2'(STEP_IDLE) || status[5]) begin
        error($sformatf("%s: STATUS %h, expected idle without a candidate", what, status));
      end
      if (peak_word == pair_after && status[11:8] == 4'd0) begin
        stopped++;
      end else if (peak_word == verify_word && status[11:8] == 4'd1) begin
        decided++;
      end else begin
        error($sformatf("%s: PEAK %h with %0d passes, expected %h with none (stopped) or %h with one (decided)",
                        what, peak_word, status[11:8], pair_after, verify_word));
      end
    end
    $display("PEAK reads across a search decision: %0d before, %0d after", reads_before, reads_after);
    $display("disables across a verify decision: %0d stopped, %0d decided", stopped, decided);
    if (reads_before == 0 || reads_after == 0) begin
      error("the PEAK reads did not fall on both sides of the search decision");
    end
    if (stopped == 0 || decided == 0) begin
      error("the disables did not fall on both sides of the verify decision");
    end
  endtask

  // Slips of the stream ahead of the block
  //
  // The register view of the lock is polled as CANDIDATE, STATUS, CANDIDATE,
  // and a view whose two CANDIDATE reads differ met a decision and is dropped.

  typedef struct packed {
    logic        held;
    logic        locked;
    logic [3:0]  passes;
    logic [3:0]  misses;
    logic [2:0]  template_index;
    logic [14:0] offset;
  } view_t;

  int slip_passes = 0;

  function automatic string view_text(view_t view);
    return $sformatf("candidate %0d template %0d, passes %0d, misses %0d, held %0d, locked %0d", view.offset,
                     view.template_index, view.passes, view.misses, view.held, view.locked);
  endfunction

  function automatic view_t lock_view(int position, int passes, int misses, bit locked, logic [2:0] template_index);
    view_t view;
    view.held = 1'b1;
    view.locked = locked;
    view.passes = 4'(passes > 15 ? 15 : passes);
    view.misses = 4'(misses);
    view.template_index = template_index;
    view.offset = 15'(buffer_position(position));
    return view;
  endfunction

  task automatic read_view(output view_t view, output bit stable);
    logic [31:0] first_word;
    logic [31:0] status;
    logic [31:0] last_word;
    reg_read(ADDR_CANDIDATE, first_word);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_CANDIDATE, last_word);
    check_status_word(status);
    if ((first_word & ~32'h0007_7fff) != '0) begin
      error($sformatf("CANDIDATE %h sets unused bits", first_word));
    end
    stable = first_word == last_word;
    view.held = status[5];
    view.locked = status[4];
    view.passes = status[11:8];
    view.misses = status[15:12];
    view.template_index = first_word[18:16];
    view.offset = first_word[14:0];
  endtask

  // Poll until every expected view has been seen, in order and with nothing
  // between them. The lock message, if any, is due with the last view: no poll
  // that saw an earlier view may start after it, and the first poll that sees
  // the last view must end after it. THRESHOLD is written back to `threshold`
  // once the view at `restore_at` has been seen.
  task automatic follow_views(input view_t expected [$], input bit message_due, input int restore_at,
                              input logic [31:0] threshold, input string what);
    view_t view;
    bit stable;
    int index;
    int unsigned deadline;
    int unsigned messages_before;
    int unsigned view_messages;
    messages_before = messages_sent;
    deadline = cycle + (expected.size() + 2) * (BEATS + 200);
    index = 0;
    while (index < expected.size()) begin
      if (cycle > deadline) begin
        fatal($sformatf("%s: view %0d (%s) not reached", what, index, view_text(expected[index])));
      end
      view_messages = messages_sent;
      read_view(view, stable);
      if (!stable) begin
        continue;
      end
      if (index > 0 && view == expected[index - 1]) begin
        if (message_due && index == expected.size() - 1 && view_messages != messages_before) begin
          error($sformatf("%s: the lock message came before the view %s", what, view_text(view)));
        end
        continue;
      end
      if (view != expected[index]) begin
        fatal($sformatf("%s: view %s, expected %s", what, view_text(view), view_text(expected[index])));
      end
      $display("%s: %s at cycle %0d", what, view_text(view), cycle);
      if (message_due && index == expected.size() - 1 && messages_sent == messages_before) begin
        error($sformatf("%s: no lock message by the view %s", what, view_text(view)));
      end
      if (index == restore_at) begin
        reg_write_word(ADDR_THRESHOLD, threshold);
      end
      index++;
    end
    if (messages_sent != messages_before + (message_due ? 1 : 0)) begin
      error($sformatf("%s: %0d messages, expected %0d", what, messages_sent - messages_before, message_due ? 1 : 0));
    end
  endtask

  // Slip the stream by `step` symbols while locked. The slipped frame reaches
  // the bus 519 beats after the last lock message's reference beat. By then
  // the capture that started with that message has ended, and the next one
  // starts at least 16 verify reads later, so each capture holds a TS of one
  // position. The verify of the next capture passes beside the candidate and
  // counts, the one after moves the candidate, and the lock message for the
  // new position comes with its own LOCK_PASSES-th pass.
  // Swapping the polarizations with the slip changes the template that the
  // move must take from the verify.
  task automatic slip_once(input int step, input logic [3:0] lock_passes, input bit with_miss, input bit swap,
                           input bit disable_at_move);
    view_t expected [$];
    logic [1023:0] current [BEATS];
    logic [31:0] peak_word;
    logic [31:0] events;
    logic [31:0] threshold;
    logic [2:0] old_template;
    logic [2:0] new_template;
    int old_position;
    int new_position;
    int needed;
    int peak;
    string what;

    old_position = scene_position;
    new_position = wrap_position(scene_position + step);
    what = $sformatf("slip from %0d to %0d", old_position, new_position);
    $display("%s with LOCK_PASSES %0d, miss before it %0d, polarizations swapped %0d", what, lock_passes, with_miss,
             swap);
    rotate_into(-step);
    if (swap) begin
      for (int b = 0; b < BEATS; b++) begin
        rotated_frame[b] = transform_beat(rotated_frame[b], 1'b1, 1'b0);
      end
    end
    current = frame;
    frame = rotated_frame;
    score_offset(new_position, -1, peak, new_template);
    frame = current;
    if (peak != scene_verify_peak) begin
      fatal($sformatf("%s: bench scores %0d at the new position, not %0d", what, peak, scene_verify_peak));
    end
    old_template = scene_later_template;
    slip_beat = last_reference_beat + BEATS + 7;
    slip_pending = 1'b1;

    // a THRESHOLD that no verify passes, for one miss
    threshold = shadow_threshold;
    if (with_miss) begin
      reg_write_word(ADDR_THRESHOLD, 32'h03ff_00ff);
    end
    if (lock_passes != shadow_counts[3:0]) begin
      reg_write_word(ADDR_COUNTS, {shadow_counts[31:4], lock_passes});
    end
    if (beats_sent + 4 >= slip_beat) begin
      fatal($sformatf("%s: set up at beat %0d, too late for beat %0d", what, beats_sent, slip_beat));
    end
    scene_position = new_position;
    scene_later_template = new_template;
    if (!disable_at_move) begin
      arm_message(1'b1, {"lock after the ", what});
    end

    // before the slip: one more verify at the old position
    expected.push_back(lock_view(old_position, slip_passes, 0, 1'b1, old_template));
    if (with_miss) begin
      expected.push_back(lock_view(old_position, slip_passes, 1, 1'b1, old_template));
    end else begin
      expected.push_back(lock_view(old_position, slip_passes + 1, 0, 1'b1, old_template));
    end

    // a pass beside the candidate, the move, then the passes at the new position
    expected.push_back(lock_view(old_position, slip_passes + (with_miss ? 1 : 2), 0, 1'b1, old_template));
    expected.push_back(lock_view(new_position, 0, 0, 1'b1, new_template));
    needed = effective_count(lock_passes);
    if (!disable_at_move) begin
      for (int passes = 1; passes <= needed; passes++) begin
        expected.push_back(lock_view(new_position, passes, 0, 1'b1, new_template));
      end
    end
    follow_views(expected, !disable_at_move, with_miss ? 1 : -1, threshold, what);
    slip_passes = needed;

    if (disable_at_move) begin
      // a loss message carries the moved position
      arm_message(1'b0, {"loss on disable after the ", what});
      expect_template = scene_later_template;
      reg_write_word(ADDR_CONTROL, 32'h0);
      wait_message(400);
      wait_step(STEP_IDLE, 400);
      return;
    end

    reg_read(ADDR_PEAK, peak_word);
    if (signed_field(peak_word, 0, 11) != scene_verify_peak || signed_field(peak_word, 16, 11) != candidate_average) begin
      error($sformatf("%s: PEAK %h, expected verify peak %0d and the search's average %0d", what, peak_word,
                      scene_verify_peak, candidate_average));
    end
    reg_read(ADDR_EVENTS, events);
    if (int'(events[31:16]) != messages_sent || int'(events[15:0]) != searches_seen) begin
      error($sformatf("%s: EVENTS %h, expected %0d messages and %0d searches", what, events, messages_sent,
                      searches_seen));
    end
  endtask

  typedef struct {
    int step;
    logic [3:0] lock_passes;
    bit with_miss;
    bit swap;
    bit disable_at_move;
  } slip_t;

  // The searched frame peaks one offset after the TS of every later frame, so
  // the first verify passes beside the candidate, the second moves it, and the
  // lock message carries the later position. Slips then walk the lock across the buffer wrap, through
  // the last group and over the edge below it, and the last one is cut by
  // a disable after its move.
  task automatic test_slip();
    view_t expected [$];
    slip_t plan [$];
    int boundary;
    int walk;
    load_case("ts_32767", 1'b1, 1'b0, SYMBOLS - 1, KEEP_BOTH);
    stream_mode = STREAM_OFF;
    start_run(1'b1);
    check_id();
    boundary = lanes * (search_groups() - 1) - 1;
    walk = SYMBOLS - 1 - boundary;
    watchdog_cycles = cycle + lock_budget() + (walk + 6) * 6 * (BEATS + 100);
    start_stream(STREAM_FULL);
    expect_search(1'b1);
    wait_step(STEP_SEARCH, 3000);

    // later frames: the TS one symbol earlier
    load_case("ts_32767", 1'b1, 1'b0, 0, KEEP_BOTH);
    wait_search_decision(search_budget());
    if (candidate_offset != 0) begin
      fatal($sformatf("the search took offset %0d, not 0", candidate_offset));
    end
    arm_message(1'b1, "lock after a move from 0 to 32767");
    expected.push_back(lock_view(0, 0, 0, 1'b0, candidate_template));
    expected.push_back(lock_view(0, 1, 0, 1'b0, candidate_template));
    expected.push_back(lock_view(SYMBOLS - 1, 0, 0, 1'b0, scene_later_template));
    for (int passes = 1; passes <= effective_count(shadow_counts[3:0]); passes++) begin
      expected.push_back(lock_view(SYMBOLS - 1, passes, 0, passes == effective_count(shadow_counts[3:0]),
                                   scene_later_template));
    end
    follow_views(expected, 1'b1, -1, shadow_threshold, "acquisition");
    slip_passes = effective_count(shadow_counts[3:0]);

    // Across the wrap and back, then down through the last group to its lane
    // 0, over the edge to lane P - 1 of the group below, and back. The last
    // slip swaps the polarizations and is cut by a disable after its move.
    plan.push_back('{1, 4'd2, 1'b0, 1'b0, 1'b0});
    plan.push_back('{-1, 4'd2, 1'b1, 1'b0, 1'b0});
    for (int n = 0; n < walk - 1; n++) begin
      plan.push_back('{-1, n % 3 == 1 ? 4'd0 : 4'd1, 1'b0, 1'b0, 1'b0});
    end
    plan.push_back('{-1, 4'd3, 1'b0, 1'b0, 1'b0});
    plan.push_back('{1, 4'd2, 1'b0, 1'b0, 1'b0});
    plan.push_back('{-1, 4'd3, 1'b0, 1'b1, 1'b1});
    for (int n = 0; n < plan.size(); n++) begin
      slip_once(plan[n].step, plan[n].lock_passes, plan[n].with_miss, plan[n].swap, plan[n].disable_at_move);
    end
    if (scene_position != boundary || buffer_position(scene_position) % lanes != lanes - 1) begin
      fatal($sformatf("the slips ended at %0d, not at lane %0d of group %0d", scene_position, lanes - 1,
                      search_groups() - 2));
    end
    check_register(ADDR_STATUS, {16'd0, 4'd0, 4'd0, 2'd0, 1'b0, 1'b0, 2'(STEP_IDLE)}, "STATUS after disable");
  endtask

  // A TS split between two offsets
  //
  // Each capture gets exactly 512 beats, one whole frame, and the stream then
  // waits until the block has decided and started the next capture. The
  // frames alternate between two cases of the same TS whose peaks lie one
  // offset apart, so every verify peaks beside the one before it.

  localparam int SPLIT_HOLD_VERIFIES = 8;

  logic [1023:0] split_frames [2][BEATS];
  int split_positions [2];
  logic [2:0] split_templates [2];

  // The capture ends within a few cycles of its last beat, so a step of
  // capture seen after that means the decision has come and the next
  // capture waits for beats.
  task automatic grant_capture(input int frame_index, input int timeout_cycles);
    int unsigned deadline;
    frame = split_frames[frame_index];
    granted_beats = BEATS;
    while (granted_beats > 0) begin
      @(posedge clk);
    end
    repeat (12) @(posedge clk);
    deadline = cycle + timeout_cycles;
    poll_status();
    while (polled_step != STEP_CAPTURE) begin
      if (cycle > deadline) begin
        fatal($sformatf("no decision within %0d cycles of a capture", timeout_cycles));
      end
      poll_status();
    end
  endtask

  // Search on `first`, then verify on the two frames in turn. The lock
  // message must come with the LOCK_PASSES-th verify, on either position,
  // and the lock must then hold through every later verify without a
  // message or a miss.
  task automatic split_once(input string first, input string second, input logic [3:0] lock_passes);
    view_t view;
    bit stable;
    bit locked_seen;
    int needed;
    int unsigned messages_before;
    logic [31:0] locked_word;
    string what;

    load_case(second, 1'b0, 1'b0, 0, KEEP_BOTH);
    split_frames[1] = frame;
    split_positions[1] = scene_position;
    split_templates[1] = scene_later_template;
    load_case(first, 1'b0, 1'b0, 0, KEEP_BOTH);
    split_frames[0] = frame;
    split_positions[0] = scene_position;
    split_templates[0] = scene_later_template;
    if (wrap_position(split_positions[1] - split_positions[0]) % (SYMBOLS - 2) != 1) begin
      fatal($sformatf("%s and %s do not peak on neighbouring offsets", first, second));
    end
    if (scene_first_template != scene_later_template) begin
      fatal($sformatf("%s: template %0d after reset, %0d later", first, scene_first_template, scene_later_template));
    end
    what = $sformatf("split TS between %0d and %0d", split_positions[0], split_positions[1]);
    $display("%s, LOCK_PASSES %0d", what, lock_passes);

    stream_mode = STREAM_OFF;
    start_run(1'b1);
    check_id();
    watchdog_cycles = cycle + lock_budget() + (lock_passes + SPLIT_HOLD_VERIFIES + 2) * (BEATS + 1200);
    // The ratio at reset rejects a split TS, whose peak is 3 to 4.8 times the average.
    reg_write_word(ADDR_THRESHOLD, 32'h0010_000c);
    reg_write_word(ADDR_COUNTS, {shadow_counts[31:4], lock_passes});
    stream_mode = STREAM_GRANTED;
    expect_search(1'b1);
    grant_capture(0, search_budget());
    if (searches_seen != 1 || candidate_offset != buffer_position(split_positions[0])) begin
      fatal($sformatf("%s: the search did not take %0d", what, split_positions[0]));
    end

    arm_message(1'b1, {"lock on the ", what});
    expect_template = split_templates[0];
    expect_alternative = split_positions[1];
    expect_alternative_template = split_templates[1];
    messages_before = messages_sent;
    needed = effective_count(lock_passes);
    locked_seen = 1'b0;
    locked_word = '0;
    for (int verify = 1; verify <= needed + SPLIT_HOLD_VERIFIES; verify++) begin
      grant_capture(verify % 2, 200);
      do begin
        read_view(view, stable);
      end while (!stable);
      $display("%s: verify %0d on %0d, %s, %0d messages at cycle %0d", what, verify, split_positions[verify % 2],
               view_text(view), messages_sent - messages_before, cycle);
      if (!view.held) begin
        error($sformatf("%s: verify %0d dropped the candidate", what, verify));
      end
      if (view.offset != 15'(buffer_position(split_positions[0])) && view.offset != 15'(buffer_position(split_positions[1]))) begin
        error($sformatf("%s: verify %0d left the candidate at %0d", what, verify, view.offset));
      end
      if (verify < needed && messages_sent != messages_before) begin
        error($sformatf("%s: lock message after %0d of %0d verifies", what, verify, needed));
      end
      if (verify == needed) begin
        if (messages_sent != messages_before + 1 || !view.locked) begin
          error($sformatf("%s: no lock after %0d verifies", what, needed));
        end else begin
          locked_seen = 1'b1;
          locked_word = {13'd0, view.template_index, 1'b0, view.offset};
          steady_lock = 1'b1;
        end
      end
      if (verify > needed && locked_seen) begin
        if (!view.locked || view.misses != 4'd0 || {13'd0, view.template_index, 1'b0, view.offset} != locked_word) begin
          error($sformatf("%s: verify %0d after the lock: %s", what, verify, view_text(view)));
        end
        if (messages_sent != messages_before + 1) begin
          error($sformatf("%s: %0d messages by verify %0d, expected 1", what, messages_sent - messages_before, verify));
        end
      end
    end
    steady_lock = 1'b0;
    if (locked_seen && expect_armed) begin
      error({expect_what, " was not judged"});
    end
    expect_armed = 1'b0;
    expect_alternative = -1;
    stream_mode = STREAM_OFF;
  endtask

  // At the case noise the search takes the lower offset and the frames then
  // alternate upward. At 3 dB it takes the upper one, and LOCK_PASSES is 3.
  task automatic test_split();
    split_once("ts_01007_split", "ts_01008_split", 4'd2);
    split_once("ts_20007_split_3db", "ts_20006_split_3db", 4'd3);
  endtask

  // Release rst_n so that the beat sampled on the third edge after it, the
  // first the block accepts, is the given frame line of a full-rate stream.
  task automatic release_main_reset_on_line(input int line);
    @(posedge clk);
    while (frame_line(beats_sent + 2) != line) begin
      @(posedge clk);
    end
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic check_defaults_after_reset();
    check_register(ADDR_CONTROL, DEFAULT_CONTROL, "CONTROL after main reset");
    check_register(ADDR_THRESHOLD, DEFAULT_THRESHOLD, "THRESHOLD after main reset");
    check_register(ADDR_COUNTS, DEFAULT_COUNTS, "COUNTS after main reset");
    check_register(ADDR_EVENTS, 32'h0, "EVENTS after main reset");
  endtask

  // Main reset in mid-traffic, released on three stream phases a beat apart.
  // The candidate's buffer position moves by 64 each time, and msg_position,
  // taken from its own reference beat, names the same TS every time.
  task automatic test_reset_main();
    logic [31:0] data;
    int unsigned release_cycle;
    int first_offset;
    load_case("ts_12950", 1'b0, 1'b0, 0, KEEP_BOTH);
    stream_mode = STREAM_FULL;

    // beats keep coming through the release, so the two after it must be dropped
    start_run(1'b1);
    check_id();
    watchdog_cycles = cycle + 3 * lock_budget() + 12000;
    expect_search(1'b1);
    arm_message(1'b1, "lock on ts_12950");
    wait_message(lock_budget());
    check_lock();
    first_offset = candidate_offset;

    // reset while locked, released one beat later in the stream
    reg_write_word(ADDR_THRESHOLD, 32'h0014_001e);
    reg_write_word(ADDR_COUNTS, 32'h0000_0201);
    poll_for(1500);
    set_main_reset(1'b0);
    repeat (30) @(posedge clk);
    release_main_reset_on_line(1);
    repeat (4) @(posedge clk);
    check_defaults_after_reset();
    if (frame_line(first_beat) != 1) begin
      error($sformatf("the first beat after the second release was frame line %0d, not 1", frame_line(first_beat)));
    end
    expect_search(1'b1);
    arm_message(1'b1, "lock on ts_12950 after the second release");
    wait_message(lock_budget());
    check_lock();
    if (wrap_position(first_offset - candidate_offset) != LANES) begin
      error($sformatf("candidate offsets %0d and %0d after releases one beat apart", first_offset, candidate_offset));
    end

    // Reset in mid-search with a read pending through it. Disable and enable
    // start the search. The stream stops so that its next beat, frame line 2,
    // comes exactly on the first edge that may accept it.
    reg_write_word(ADDR_THRESHOLD, 32'h0014_001e);
    arm_message(1'b0, "loss of ts_12950 on disable");
    reg_write_word(ADDR_CONTROL, 32'h0);
    wait_message(200);
    reg_write_word(ADDR_CONTROL, 32'h1);
    wait_step(STEP_SEARCH, 3000);
    poll_for(5000);
    while (frame_line(beats_sent) != 2) begin
      @(posedge clk);
    end
    stream_mode = STREAM_OFF;
    set_main_reset(1'b0);
    fork
      begin
        repeat (3) @(posedge clk);
        reg_read(ADDR_THRESHOLD, data);
      end
      begin
        repeat (40) @(posedge clk);
        set_main_reset(1'b1);
        release_cycle = cycle;
        repeat (2) @(posedge clk);
        stream_mode = STREAM_FULL;
      end
    join
    if (access_end_cycle <= release_cycle + 2) begin
      error($sformatf("a read was acknowledged at cycle %0d, before the main reset ended at %0d", access_end_cycle,
                      release_cycle));
    end
    if (data !== DEFAULT_THRESHOLD) begin
      error($sformatf("read pending through the main reset returned %h, expected %h", data, DEFAULT_THRESHOLD));
    end
    check_defaults_after_reset();
    if (frame_line(first_beat) != 2) begin
      error($sformatf("the first beat after the third release was frame line %0d, not 2", frame_line(first_beat)));
    end
    expect_search(1'b1);
    arm_message(1'b1, "lock on ts_12950 after the third release");
    wait_message(lock_budget());
    check_lock();
    if (wrap_position(first_offset - candidate_offset) != 2 * LANES) begin
      error($sformatf("candidate offsets %0d and %0d after releases two beats apart", first_offset, candidate_offset));
    end

    reset_sweep();
  endtask

  // Main reset during a THRESHOLD access
  //
  // Clk edges are numbered by `cycle`. The request is raised after edge Q, rst_n
  // falls after edge F and rises after edge R, and the master samples reg_ack
  // after edge A. The main domain is in reset from edge F + 3 to R + 2 and
  // performs an access after the reset from edge R + 3 on. The bridge samples
  // the request on a reg_clk edge at least 3.7 ns after Q, so the main side
  // cannot perform it before edge Q + 5. An acknowledge needs at least one
  // reg_clk period to reach the port, so a normal access of latency L was
  // performed by edge Q + L - 3.

  localparam logic [31:0] SWEEP_VALUE = 32'h03ef_00df;
  localparam logic [31:0] SWEEP_BEFORE = 32'h0155_00aa;

  int sweep_before = 0;
  int sweep_pending = 0;
  int sweep_either = 0;
  int sweep_taken = 0;
  int sweep_acked_in_reset [2];

  task automatic reset_during_access(input bit write, input int offset, input int low_edges);
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] after;
    bit done;
    bit performed_before;
    bit pending;
    bit taken;
    int latency;
    int unsigned request_cycle;
    int unsigned fall_cycle;
    int unsigned rise_cycle;
    int unsigned ack_cycle;
    string kind;
    string what;

    // the value before the reset, and a normal access for the latency
    previous = write ? SWEEP_BEFORE : SWEEP_VALUE;
    reg_write_word(ADDR_THRESHOLD, previous);
    reg_read(ADDR_THRESHOLD, data);
    latency = int'(access_end_cycle - access_start_cycle);
    if (data !== previous) begin
      error($sformatf("THRESHOLD %h before the reset, written %h", data, previous));
    end

    fork
      reg_transfer(write, ADDR_THRESHOLD, SWEEP_VALUE, ACK_CYCLES, data, done);
      begin
        wait (reg_req === 1'b1);
        @(posedge clk);
        repeat (offset) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b0;
        fall_cycle = cycle;
        forget_state();
        repeat (low_edges) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
        rise_cycle = cycle;
      end
    join
    if (!done) begin
      fatal("an access was cut by a main reset");
    end
    request_cycle = access_start_cycle;
    ack_cycle = access_end_cycle;
    kind = "read";
    if (write) begin
      kind = "write";
    end
    what = $sformatf("%s at reset offset %0d, %0d edges low (request %0d, reset %0d to %0d, acknowledge %0d)",
                     kind, offset, low_edges, request_cycle, fall_cycle, rise_cycle, ack_cycle);
    while (cycle < rise_cycle + 4) begin
      @(posedge clk);
    end
    reg_read(ADDR_THRESHOLD, after);

    // what the access did: performed before the reset, or after it
    performed_before = fall_cycle + 4 >= request_cycle + latency;
    pending = fall_cycle + 3 <= request_cycle + 5;
    if (write) begin
      if (after !== DEFAULT_THRESHOLD && after !== SWEEP_VALUE) begin
        error($sformatf("%s: THRESHOLD %h, neither the reset value nor the written one", what, after));
      end
      taken = after === SWEEP_VALUE;
    end else begin
      if (data !== previous && data !== DEFAULT_THRESHOLD) begin
        error($sformatf("%s: read %h, neither %h from before the reset nor %h after it", what, data, previous,
                        DEFAULT_THRESHOLD));
      end
      if (after !== DEFAULT_THRESHOLD) begin
        error($sformatf("%s: THRESHOLD %h after the reset", what, after));
      end
      taken = data === DEFAULT_THRESHOLD;
    end
    if (performed_before && pending) begin
      fatal($sformatf("%s: the latency of %0d cycles leaves no room for the sweep", what, latency));
    end
    if (performed_before) begin
      sweep_before++;
      if (taken) begin
        error($sformatf("%s: performed before the reset, but its result is that of an access after it", what));
      end
      if (ack_cycle > request_cycle + latency + 2 || ack_cycle + 2 < request_cycle + latency) begin
        error($sformatf("%s: performed before the reset, but acknowledged after %0d cycles, not about %0d", what,
                        ack_cycle - request_cycle, latency));
      end
    end else if (pending) begin
      sweep_pending++;
      if (!taken) begin
        error($sformatf("%s: pending at the reset, but its result is that of an access before it", what));
      end
    end else begin
      sweep_either++;
    end
    if (taken) begin
      sweep_taken++;
      if (ack_cycle <= rise_cycle + 4) begin
        error($sformatf("%s: performed after the reset, but acknowledged before the main domain left it", what));
      end
    end
    if (ack_cycle >= fall_cycle + 3 && ack_cycle <= rise_cycle + 2) begin
      sweep_acked_in_reset[write]++;
    end
  endtask

  task automatic reset_sweep();
    int latency;
    logic [31:0] data;
    stream_mode = STREAM_OFF;
    watchdog_cycles = cycle + 60000;
    reg_read(ADDR_ID, data);
    latency = int'(access_end_cycle - access_start_cycle);
    for (int write = 1; write >= 0; write--) begin
      for (int low_edges = 2; low_edges <= 26; low_edges += 24) begin
        for (int offset = 0; offset <= latency + 3; offset++) begin
          reset_during_access(write == 1, offset, low_edges);
        end
      end
    end
    $display("main reset during an access: %0d performed before, %0d pending, %0d either, %0d taken after",
             sweep_before, sweep_pending, sweep_either, sweep_taken);
    $display("acknowledges during the reset: %0d of writes, %0d of reads", sweep_acked_in_reset[1],
             sweep_acked_in_reset[0]);
    if (sweep_acked_in_reset[1] == 0 || sweep_acked_in_reset[0] == 0) begin
      error("no access performed before a main reset was acknowledged during it");
    end
    if (sweep_before == 0 || sweep_pending == 0) begin
      error("the sweep missed the accesses performed before the reset or those pending at it");
    end
  endtask

  // Register-port reset at every phase of an access, each followed by an
  // access in the first reg_clk cycle after it, while the search runs

  bit cut_acked = 1'b0;
  realtime cut_raised_at = 0.0;
  int phase_hits [5];

  function automatic logic [31:0] passing_threshold();
    return {6'd0, 10'(random_below(40)), 8'd0, 8'(8 + random_below(32))};
  endfunction

  task automatic cut_access(input int kind, input bit after_ack, input realtime delay, input realtime width);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] previous_threshold;
    logic [31:0] written;
    bit done;
    int phase;
    bit threshold_unsure;
    previous_threshold = shadow_threshold;
    value = passing_threshold();
    threshold_unsure = 1'b0;
    cut_acked = 1'b0;

    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_req = 1'b1;
    reg_write = kind == 1;
    reg_addr = kind == 0 ? ADDR_ID : kind == 1 ? ADDR_THRESHOLD : ADDR_COUNTS;
    reg_wdata = value;
    cut_raised_at = $realtime;
    fork
      begin
        for (int edges = 0; !cut_acked && !reg_abort; edges++) begin
          @(posedge reg_clk);
          if (!reg_abort && reg_ack) begin
            cut_acked = 1'b1;
          end else if (edges > ACK_CYCLES + 2) begin
            fatal("no acknowledge for the access to be cut");
          end
        end
        if (cut_acked) begin
          #(REG_DRIVE);
          if (!reg_abort) begin
            reg_req = 1'b0;
          end
        end
      end
      begin
        if (after_ack) begin
          wait (cut_acked);
        end
        #(delay);
        if (!cut_acked) begin
          phase = reg_ack ? PHASE_ACK_RAISED : $realtime - cut_raised_at < reg_period ? PHASE_REQUEST_RAISED :
                  PHASE_REQUEST_SEEN;
        end else begin
          phase = reg_req ? PHASE_ACK_SEEN : PHASE_REQUEST_LOWERED;
        end
        phase_hits[phase]++;
        reg_rst_n = 1'b0;
        reg_abort = 1'b1;
        reg_req = 1'b0;
        #(width);
        reg_rst_n = 1'b1;
      end
    join

    if (kind == 1) begin
      if (cut_acked) begin
        note_write(ADDR_THRESHOLD, value);
      end else begin
        threshold_unsure = 1'b1;
      end
    end
    reg_abort = 1'b0;

    // the access raised in the first cycle after the reset must not take a stale acknowledge
    case (kind)
      0: begin
        reg_transfer(1'b0, ADDR_THRESHOLD, '0, ACK_CYCLES + 2, data, done);
        if (done && data !== shadow_threshold) begin
          error($sformatf("first read after a register-port reset: THRESHOLD %h, expected %h", data,
                          shadow_threshold));
        end
      end
      1: begin
        reg_transfer(1'b0, ADDR_COUNTS, '0, ACK_CYCLES + 2, data, done);
        if (done && data !== shadow_counts) begin
          error($sformatf("first read after a register-port reset: COUNTS %h, expected %h", data, shadow_counts));
        end
      end
      default: begin
        written = passing_threshold();
        reg_transfer(1'b1, ADDR_THRESHOLD, written, ACK_CYCLES + 2, data, done);
        if (done) begin
          note_write(ADDR_THRESHOLD, written);
        end
      end
    endcase
    if (!done) begin
      fatal("the first access after a register-port reset was cut");
    end

    // A write cut by the reset may or may not have taken effect.
    reg_read(ADDR_THRESHOLD, data);
    if (threshold_unsure && (data === previous_threshold || data === (value & MASK_THRESHOLD))) begin
      shadow_threshold = data;
    end else if (data !== shadow_threshold) begin
      error($sformatf("THRESHOLD %h after a register-port reset, expected %h", data, shadow_threshold));
      shadow_threshold = data;
    end
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    int latency;
    load_case("ts_26940", 1'b0, 1'b1, 0, KEEP_BOTH);
    stream_mode = STREAM_FULL;
    start_run(1'b1);
    check_id();
    watchdog_cycles = cycle + lock_budget() + 20000;
    expect_search(1'b1);
    arm_message(1'b1, "lock on ts_26940 through register-port resets");
    wait_step(STEP_SEARCH, 3000);

    latency = 0;
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_ID, data);
      latency = maximum(latency, access_wait);
    end
    $display("register access takes up to %0d reg_clk cycles", latency);

    // reset at a quarter-cycle grid from the request up to past the acknowledge
    for (int step = 0; step < 4 * (latency + 2); step++) begin
      cut_access(step % 3, 1'b0, step * reg_period / 4.0 + 0.05 + 0.11 * (step % 5),
                 (4 + step % 3) * reg_period + 0.37 * (step % 7));
    end

    // the shortest reset, over the same phases
    for (int step = 0; step < 4 * (latency + 2); step++) begin
      cut_access(step % 3, 1'b0, step * reg_period / 4.0 + 0.05 + 0.11 * (step % 5), 2.05 * reg_period);
    end

    // reset right after the acknowledge edge, and while the acknowledge falls
    for (int step = 0; step < 24; step++) begin
      cut_access(step % 3, 1'b1, step < 4 ? 0.05 + 0.06 * step : (step - 3) * reg_period / 3.0,
                 (4 + step % 3) * reg_period + 0.29 * (step % 5));
    end

    for (int phase = 0; phase < 5; phase++) begin
      $display("register-port reset at phase %0d: %0d times", phase, phase_hits[phase]);
      if (phase_hits[phase] == 0) begin
        error($sformatf("no register-port reset fell in access phase %0d", phase));
      end
    end
    if (searches_seen != 0) begin
      error("the search ended while the register-port resets ran, so its decision went unchecked");
    end

    wait_message(lock_budget());
    check_lock();

    // register-port resets while locked leave the lock alone
    steady_lock = 1'b1;
    for (int step = 0; step < 6; step++) begin
      cut_access(step % 3, 1'b0, step * reg_period / 2.0 + 0.2, 4 * reg_period + 0.5);
      poll_for(300);
    end
    poll_for(1500);
    check_events();
    steady_lock = 1'b0;
  endtask

  // Register map: identity, reset values, RW fields, RO fields, unmapped addresses
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] stored;
    logic [11:0] address;
    logic [11:0] rw_addresses [3];
    logic [31:0] rw_masks [3];
    logic [11:0] ro_addresses [6];
    logic [11:0] unmapped [24];
    bit done;
    watchdog_cycles = 60000;
    stream_mode = STREAM_OFF;
    start_run(1'b0);
    check_id();

    // reset values
    check_register(ADDR_CONTROL, DEFAULT_CONTROL, "CONTROL reset value");
    check_register(ADDR_THRESHOLD, DEFAULT_THRESHOLD, "THRESHOLD reset value");
    check_register(ADDR_COUNTS, DEFAULT_COUNTS, "COUNTS reset value");
    // With ENABLE reset to 1 the block goes to capture at once, so STEP may read 1.
    reg_read(ADDR_STATUS, data);
    if ((data & ~32'h3) != '0 || data[1:0] > 2'(STEP_CAPTURE)) begin
      error($sformatf("STATUS %h after reset", data));
    end
    check_register(ADDR_CANDIDATE, 32'h0, "CANDIDATE reset value");
    check_register(ADDR_PEAK, 32'h0, "PEAK reset value");
    check_register(ADDR_SEARCH_CYCLES, 32'h0, "SEARCH_CYCLES reset value");
    check_register(ADDR_EVENTS, 32'h0, "EVENTS reset value");

    reg_write_word(ADDR_CONTROL, 32'h0);
    check_register(ADDR_STATUS, 32'h0, "STATUS when disabled");

    // RW fields
    rw_addresses = '{ADDR_CONTROL, ADDR_THRESHOLD, ADDR_COUNTS};
    rw_masks = '{MASK_CONTROL, MASK_THRESHOLD, MASK_COUNTS};
    for (int r = 0; r < 3; r++) begin
      for (int n = 0; n < 44; n++) begin
        pattern = n < 32 ? 32'd1 << n : n == 32 ? 32'hffff_ffff : n == 33 ? 32'h0 : random_word();
        reg_write_word(rw_addresses[r], pattern);
        check_register(rw_addresses[r], pattern & rw_masks[r], "RW field");
      end
    end
    reg_write_word(ADDR_CONTROL, 32'h0);
    reg_write_word(ADDR_THRESHOLD, 32'h0155_00a5);
    reg_write_word(ADDR_COUNTS, 32'h0000_0a05);

    // RO fields ignore writes
    ro_addresses = '{ADDR_ID, ADDR_STATUS, ADDR_CANDIDATE, ADDR_PEAK, ADDR_SEARCH_CYCLES, ADDR_EVENTS};
    for (int r = 0; r < 6; r++) begin
      reg_read(ro_addresses[r], stored);
      reg_write_word(ro_addresses[r], ~stored);
      check_register(ro_addresses[r], stored, "RO register after a write");
      reg_write_word(ro_addresses[r], 32'hffff_ffff);
      check_register(ro_addresses[r], stored, "RO register after a write");
    end

    // unmapped addresses read 0 and alias no register
    unmapped = '{12'h024, 12'h028, 12'h02c, 12'h030, 12'h03c, 12'h040, 12'h044, 12'h080, 12'h0fc, 12'h100, 12'h104,
                 12'h200, 12'h400, 12'h404, 12'h408, 12'h40c, 12'h410, 12'h800, 12'h804, 12'h808, 12'hc04, 12'h7fc,
                 12'hff0, 12'hffc};
    for (int n = 0; n < 40; n++) begin
      address = n < 24 ? unmapped[n] : 12'(12'h024 + random_below(4060));
      reg_write_word(address, 32'hffff_ffff);
      check_register(address, 32'h0, $sformatf("unmapped address %h", address));
    end
    check_register(ADDR_CONTROL, shadow_control, "CONTROL after writes to unmapped addresses");
    check_register(ADDR_THRESHOLD, shadow_threshold, "THRESHOLD after writes to unmapped addresses");
    check_register(ADDR_COUNTS, shadow_counts, "COUNTS after writes to unmapped addresses");

    // byte address bits 1:0 are ignored
    for (int low = 1; low < 4; low++) begin
      check_register(ADDR_ID | 12'(low), {16'h5453, 8'h01, 8'(lanes)}, "ID at an unaligned address");
    end
    reg_write_word(ADDR_THRESHOLD | 12'h3, 32'h0077_0011);
    check_register(ADDR_THRESHOLD | 12'h2, 32'h0077_0011, "THRESHOLD through an unaligned address");

    // a request held high through the acknowledge is the next request
    back_to_back();

    // a register-port reset keeps the registers, a main reset restores them
    reg_write_word(ADDR_COUNTS, 32'h0000_0c07);
    @(posedge reg_clk);
    #(reg_period * 0.6);
    reg_rst_n = 1'b0;
    #(reg_period * 4.2);
    reg_rst_n = 1'b1;
    reg_transfer(1'b0, ADDR_THRESHOLD, '0, ACK_CYCLES + 2, data, done);
    if (!done || data !== 32'h0077_0011) begin
      error($sformatf("THRESHOLD %h in the first read after a register-port reset", data));
    end
    check_register(ADDR_COUNTS, 32'h0000_0c07, "COUNTS after a register-port reset");
    check_register(ADDR_CONTROL, 32'h0, "CONTROL after a register-port reset");
    set_main_reset(1'b0);
    repeat (20) @(posedge clk);
    set_main_reset(1'b1);
    check_register(ADDR_THRESHOLD, DEFAULT_THRESHOLD, "THRESHOLD after a main reset");
    check_register(ADDR_COUNTS, DEFAULT_COUNTS, "COUNTS after a main reset");
    check_register(ADDR_CONTROL, DEFAULT_CONTROL, "CONTROL after a main reset");
  endtask

  task automatic back_to_back();
    logic [31:0] values [4];
    logic [11:0] addresses [4];
    bit writes [4];
    logic [31:0] datas [4];
    int edges;
    addresses = '{ADDR_ID, ADDR_THRESHOLD, ADDR_THRESHOLD, ADDR_COUNTS};
    writes = '{0, 1, 0, 0};
    datas = '{32'h0, 32'h0123_0045, 32'h0, 32'h0};
    @(posedge reg_clk);
    #(REG_DRIVE);
    for (int n = 0; n < 4; n++) begin
      reg_req = 1'b1;
      reg_write = writes[n];
      reg_addr = addresses[n];
      reg_wdata = datas[n];
      edges = 0;
      do begin
        @(posedge reg_clk);
        edges++;
        if (edges > ACK_CYCLES) begin
          fatal("no acknowledge for a back-to-back request");
        end
      end while (!reg_ack);
      values[n] = reg_rdata;
      #(REG_DRIVE);
    end
    reg_req = 1'b0;
    note_write(ADDR_THRESHOLD, datas[1]);
    if (values[0] !== {16'h5453, 8'h01, 8'(lanes)} || values[2] !== (datas[1] & MASK_THRESHOLD) ||
        values[3] !== shadow_counts) begin
      error($sformatf("back-to-back requests read %h, %h and %h", values[0], values[2], values[3]));
    end
    check_register(ADDR_THRESHOLD, 32'h0123_0045 & MASK_THRESHOLD, "THRESHOLD after back-to-back requests");
    reg_write_word(ADDR_THRESHOLD, 32'h0077_0011);
  endtask

  // Run

  string test_name = "workload";
  int part = 0;
  int seed = 0;

  initial begin
    int hash;
    int drift_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));

    // The register clock drifts a few ps a cycle against clk, so the handshake
    // meets the main clock at a different phase on every access.
    hash = name_hash($sformatf("%s/%0d/%0d", test_name, part, seed));
    drift_ps = (hash % 3 + 1) * 2 * (hash % 2 == 1 ? 1 : -1);
    reg_period = 4.0 + drift_ps / 1000.0;
    reg_phase = 0.5 + (hash / 8 % 29) * 0.11;
    random_state = random_state ^ 32'(hash);
    $display("test %s part %0d: clk %.3f ns, reg_clk %.3f ns from %.3f ns", test_name, part, clk_period, reg_period,
             reg_phase);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(reg_phase);
        forever begin
          #(reg_period / 2.0);
          if (!reg_clk && reg_stretch > 0.0) begin
            #(reg_stretch);
            reg_stretch = 0.0;
          end
          reg_clk = ~reg_clk;
        end
      end
    join_none

    build_templates();
    read_frame("no_ts");
    noise_frame = frame;
    case (test_name)
      "workload": test_workload();
      "positions": test_positions();
      "gaps": test_gaps();
      "reacquire": test_reacquire();
      "slip": test_slip();
      "split": test_split();
      "reset_main": test_reset_main();
      "reset_reg": test_reset_reg();
      "registers": test_registers();
      default: fatal({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge clk);
    if (expect_armed) begin
      error({expect_what, " is still due at the end of the run"});
    end
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// Port signals of tsa at their idle values, and the instance under test

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          sym_valid = 1'b0;
  logic [1023:0] sym_data = '0;
  logic          msg_valid;
  logic [14:0]   msg_position;
  logic [2:0]    msg_template;
  logic          msg_locked;
  logic          reg_clk = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [11:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  tsa dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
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

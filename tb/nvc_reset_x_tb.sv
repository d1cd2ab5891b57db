`timescale 1ns/1ps

module nvc_reset_x_tb;

  localparam real PERIOD_NS = 0.888;
  localparam int RESET_CYCLES = 4;
  localparam int LOAD_WORDS = 4352;
  localparam int CONFIG_REGS = 9;
  localparam int FRAME_WORDS = 5;
  localparam int SAMPLES = 2;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int REPORTED_UNKNOWNS = 20;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_NUM_SAMPLES = 10'h004;
  localparam logic [31:0] START = 32'h1;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic feat_valid = 1'b0;
  logic feat_ready;
  logic [63:0] feat_data = 'x;
  logic pcm_valid;
  logic pcm_ready = 1'b1;
  logic [15:0] pcm_data;
  logic wld_valid = 1'b0;
  logic wld_ready;
  logic [127:0] wld_data = 'x;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'bx;
  logic [9:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = 'x;
  logic [23:0] scan_out;

  nvc dut (
    .clk(clk),
    .rst_n(rst_n),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .pcm_valid(pcm_valid),
    .pcm_ready(pcm_ready),
    .pcm_data(pcm_data),
    .wld_valid(wld_valid),
    .wld_ready(wld_ready),
    .wld_data(wld_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [127:0] load_image [LOAD_WORDS];
  logic [31:0] case_regs [CONFIG_REGS];
  logic [63:0] features [2 * FRAME_WORDS];
  string cases_dir;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle++;

  // output checks, at mid-cycle once the reset has acted
  bit checking = 1'b0;
  bit pcm_seen = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int pcm_words = 0;

  task automatic report_unknown(input string name, input string value);
    if (unknown_cycles < REPORTED_UNKNOWNS)
      $display("UNKNOWN cycle %0d %s %s", cycle, name, value);
  endtask

  task automatic summary(input bit complete);
    $display("RESET-X checked_cycles %0d unknown_cycles %0d pcm_words %0d expected_words %0d complete %0d", checked_cycles,
             unknown_cycles, pcm_words, SAMPLES, complete);
    $finish;
  endtask

  always @(negedge clk) begin
    bit unknown;
    if (checking) begin
      unknown = 1'b0;
      if (pcm_valid === 1'b1)
        pcm_seen = 1'b1;
      if ($isunknown(feat_ready)) begin
        report_unknown("feat_ready", $sformatf("%b", feat_ready));
        unknown = 1'b1;
      end
      if ($isunknown(pcm_valid)) begin
        report_unknown("pcm_valid", $sformatf("%b", pcm_valid));
        unknown = 1'b1;
      end
      if ($isunknown(wld_ready)) begin
        report_unknown("wld_ready", $sformatf("%b", wld_ready));
        unknown = 1'b1;
      end
      if ($isunknown(reg_ack)) begin
        report_unknown("reg_ack", $sformatf("%b", reg_ack));
        unknown = 1'b1;
      end
      if ($isunknown(reg_rdata)) begin
        report_unknown("reg_rdata", $sformatf("%h", reg_rdata));
        unknown = 1'b1;
      end
      if (pcm_seen && $isunknown(pcm_data)) begin
        report_unknown("pcm_data", $sformatf("%h", pcm_data));
        unknown = 1'b1;
      end
      checked_cycles++;
      if (unknown)
        unknown_cycles++;
    end
  end

  always @(posedge clk) begin
    if (checking && pcm_valid === 1'b1 && pcm_ready)
      pcm_words++;
  end

  // register port
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    do
      @(negedge clk);
    while (reg_ack !== 1'b1);
    value = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    @(negedge clk);
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 'x, value);
  endtask

  function automatic logic [9:0] config_address(input int index);
    case (index)
      0, 1, 2, 3, 4: return 10'h010 + 10'(index);
      5: return 10'h006;
      6: return 10'h003;
      7: return 10'h004;
      default: return 10'h005;
    endcase
  endfunction

  // streams
  task automatic load_weights();
    for (int word = 0; word < LOAD_WORDS; word++) begin
      wld_valid = 1'b1;
      wld_data = load_image[word];
      do
        @(posedge clk);
      while (wld_ready !== 1'b1);
      #(PERIOD_NS / 4.0);
    end
    wld_valid = 1'b0;
    wld_data = 'x;
  endtask

  task automatic offer_frame();
    for (int word = 0; word < FRAME_WORDS; word++) begin
      feat_valid = 1'b1;
      feat_data = features[word];
      do
        @(posedge clk);
      while (feat_ready !== 1'b1);
      #(PERIOD_NS / 4.0);
    end
    feat_valid = 1'b0;
    feat_data = 'x;
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("RESET-X watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
    summary(1'b0);
  end

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    $readmemh({cases_dir, "/short/load.hex"}, load_image);
    $readmemh({cases_dir, "/short/regs.hex"}, case_regs);
    $readmemh({cases_dir, "/short/features.hex"}, features);

    // The reset starts with the clock, so every register and memory begins unknown.
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    reg_read(ADDR_ID, value);
    $display("ID %h", value);
    reg_read(ADDR_STATUS, value);
    $display("STATUS after reset %h", value);

    load_weights();
    for (int index = 0; index < CONFIG_REGS; index++)
      reg_write(config_address(index), config_address(index) == ADDR_NUM_SAMPLES ? 32'(SAMPLES) : case_regs[index]);
    reg_write(ADDR_CTRL, START);
    offer_frame();

    wait (pcm_words == SAMPLES);
    do
      reg_read(ADDR_STATUS, value);
    while (value[3] !== 1'b1);
    $display("STATUS after the run %h", value);
    repeat (16) @(negedge clk);
    summary(1'b1);
  end

endmodule

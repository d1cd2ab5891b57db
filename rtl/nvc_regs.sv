module nvc_regs
  import nvc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         cmd_start,
  output logic         cmd_stop,
  output logic         cmd_load_restart,
  output logic [15:0]  frame_len,
  output logic [23:0]  num_samples,
  output logic [31:0]  seed,
  output logic [15:0]  scale1,
  output logic [15:0]  scale2,
  output logic [11:0]  base0 [5],
  output logic [11:0]  base1 [5],
  input  logic         running,
  input  logic         start_pending,
  input  logic         run_beginning,
  input  logic         loaded,
  input  logic         done,
  input  logic         feat_wait,
  input  logic         run_stopped,
  input  logic [23:0]  sample_count,
  input  logic         sample_nonzero,
  input  logic [12:0]  load_count,
  input  logic [7:0]   last_code,
  input  logic [255:0] hb_state
);

  localparam int SELECT_ID = 0;
  localparam int SELECT_STATUS = 1;
  localparam int SELECT_FRAME_LEN = 2;
  localparam int SELECT_NUM_SAMPLES = 3;
  localparam int SELECT_SEED = 4;
  localparam int SELECT_SCALE = 5;
  localparam int SELECT_SAMPLE_COUNT = 6;
  localparam int SELECT_LOAD_COUNT = 7;
  localparam int SELECT_LAST_CODE = 8;
  localparam int SELECT_BASE = 9;
  localparam int SELECT_HB = 14;
  localparam int SELECTS = 22;

  logic                acknowledge;
  logic                sample;
  logic                write;
  logic                read;
  logic                busy;
  logic                staged_write;
  logic                staged_busy;
  logic [9:0]          staged_address;
  logic [31:0]         staged_data;
  logic                base_address;
  logic [2:0]          base_index;
  logic                config_address;
  logic                zero_frame_len;
  logic                config_write;
  logic                ctrl_write;
  logic                start_bit;
  logic                stop_bit;
  logic                restart_bit;
  logic                held_after_stop;
  logic                idle_after_stop;
  logic                start_accepted;
  logic                restart_accepted;
  logic                command_refused;
  logic                start_delayed;
  logic                cfg_error;
  logic                stopped;
  logic                feat_late;
  logic [SELECTS-1:0]  address_select;
  logic [SELECTS-1:0]  read_select;
  logic [31:0]         read_value;
  logic [31:0]         read_data_1_2;

  // request sampling
  assign sample = reg_req & ~acknowledge;
  assign write = sample & reg_we;
  assign read = sample & ~reg_we;

  always_ff @(posedge clk) begin
    if (rst)
      acknowledge <= 1'b0;
    else
      acknowledge <= sample;
  end

  assign reg_ack = acknowledge & ~rst;

  // configuration writes
  // A start accepted in the previous cycle is not yet visible in the status inputs, so it counts as busy.
  assign busy = running | start_pending | cmd_start;

  // write staging
  // A write is taken at the pins and acts on the configuration one edge later, to keep the decode off the port's
  // paths. No request is sampled in the acknowledge cycle and a start needs a later write, so neither a read nor a
  // run can see the delay. The strobe is reset, so that a write sampled during reset is dropped as before.
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_write <= 1'b0;
      staged_busy <= 1'b0;
    end else begin
      staged_write <= write;
      staged_busy <= busy;
    end
  end

  always_ff @(posedge clk) begin
    staged_address <= reg_addr;
    staged_data <= reg_wdata;
  end

  assign base_address = staged_address >= REG_BASE_FIRST && staged_address <= REG_BASE_FIRST + 10'd4;
  assign base_index = 3'(staged_address - REG_BASE_FIRST);
  assign config_address = staged_address == REG_FRAME_LEN
                        || staged_address == REG_NUM_SAMPLES
                        || staged_address == REG_SEED
                        || staged_address == REG_SCALE
                        || base_address;

  // A frame length of zero is refused like a write during a run.
  assign zero_frame_len = staged_address == REG_FRAME_LEN && staged_data[15:0] == 16'd0;
  assign config_write = staged_write & ~staged_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_len <= 16'd240;
      num_samples <= 24'd0;
      seed <= 32'd1;
      scale1 <= 16'd0;
      scale2 <= 16'd0;
      for (int layer = 0; layer < 5; layer++) begin
        base0[layer] <= 12'd0;
        base1[layer] <= 12'd0;
      end
    end else if (config_write) begin
      if (staged_address == REG_FRAME_LEN && !zero_frame_len)
        frame_len <= staged_data[15:0];
      if (staged_address == REG_NUM_SAMPLES)
        num_samples <= staged_data[23:0];
      if (staged_address == REG_SEED)
        seed <= staged_data;
      if (staged_address == REG_SCALE) begin
        scale1 <= staged_data[15:0];
        scale2 <= staged_data[31:16];
      end
      if (base_address) begin
        base0[base_index] <= staged_data[11:0];
        base1[base_index] <= staged_data[27:16];
      end
    end
  end

  // commands
  // STOP acts first and clears a held start, then LOAD_RESTART, then START. A start written together with STOP or
  // LOAD_RESTART is issued one cycle later, so that the sequencer sees the held start cleared and the load pointer reset.
  // A start that the sequencer takes at the sampling edge is a run already, which the write's STOP cannot clear.
  // The idle terms are formed from the status alone, and the write's decode joins them last, so that the port's
  // pins reach the command registers through the decode and one gate. Every use of idle_after_stop is gated by
  // ctrl_write, where the data bit stands for stop_bit.
  assign ctrl_write = write && reg_addr == REG_CTRL;
  assign start_bit = ctrl_write & reg_wdata[0];
  assign stop_bit = ctrl_write & reg_wdata[1];
  assign restart_bit = ctrl_write & reg_wdata[2];
  assign held_after_stop = (start_pending | cmd_start) & ~reg_wdata[1];
  assign idle_after_stop = ~running & ~run_beginning & ~held_after_stop;
  assign start_accepted = start_bit & idle_after_stop;
  assign restart_accepted = restart_bit & idle_after_stop;
  assign command_refused = (start_bit | restart_bit) & ~idle_after_stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_start <= 1'b0;
      cmd_stop <= 1'b0;
      cmd_load_restart <= 1'b0;
      start_delayed <= 1'b0;
    end else begin
      cmd_start <= (start_accepted & ~reg_wdata[1] & ~reg_wdata[2]) | start_delayed;
      cmd_stop <= stop_bit;
      cmd_load_restart <= restart_accepted;
      start_delayed <= start_accepted & (reg_wdata[1] | reg_wdata[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_error <= 1'b0;
    else if (start_accepted)
      cfg_error <= 1'b0;
    else if (command_refused || (staged_write && config_address && (staged_busy || zero_frame_len)))
      cfg_error <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      stopped <= 1'b0;
    else if (start_accepted)
      stopped <= 1'b0;
    else if (run_stopped)
      stopped <= 1'b1;
  end

  // late features
  // The registered start clears the flag one or two edges after the accepting write, which no read can see. Every
  // term comes from a register, because the start decode is on the port's worst paths.
  always_ff @(posedge clk) begin
    if (rst)
      feat_late <= 1'b0;
    else if (cmd_start)
      feat_late <= 1'b0;
    else if (feat_wait && sample_nonzero)
      feat_late <= 1'b1;
  end

  // read select
  always_comb begin
    address_select = '0;
    address_select[SELECT_ID] = reg_addr == REG_ID;
    address_select[SELECT_STATUS] = reg_addr == REG_STATUS;
    address_select[SELECT_FRAME_LEN] = reg_addr == REG_FRAME_LEN;
    address_select[SELECT_NUM_SAMPLES] = reg_addr == REG_NUM_SAMPLES;
    address_select[SELECT_SEED] = reg_addr == REG_SEED;
    address_select[SELECT_SCALE] = reg_addr == REG_SCALE;
    address_select[SELECT_SAMPLE_COUNT] = reg_addr == REG_SAMPLE_COUNT;
    address_select[SELECT_LOAD_COUNT] = reg_addr == REG_LOAD_COUNT;
    address_select[SELECT_LAST_CODE] = reg_addr == REG_LAST_CODE;
    for (int index = 0; index < 5; index++)
      address_select[SELECT_BASE + index] = reg_addr == REG_BASE_FIRST + 10'(index);
    for (int index = 0; index < 8; index++)
      address_select[SELECT_HB + index] = reg_addr == REG_HB_FIRST + 10'(index);
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_select <= '0;
    else if (read)
      read_select <= address_select;
    else
      read_select <= '0;
  end

  // read data
  // The data are those of the acknowledge cycle, selected by the address decoded at the request.
  always_comb begin
    read_value = '0;
    if (read_select[SELECT_ID])
      read_value = read_value | BLOCK_ID_1_2;
    if (read_select[SELECT_STATUS])
      read_value = read_value | {25'd0, stopped, cfg_error, feat_wait, done, start_pending, loaded, running};
    if (read_select[SELECT_FRAME_LEN])
      read_value = read_value | {16'd0, frame_len};
    if (read_select[SELECT_NUM_SAMPLES])
      read_value = read_value | {8'd0, num_samples};
    if (read_select[SELECT_SEED])
      read_value = read_value | seed;
    if (read_select[SELECT_SCALE])
      read_value = read_value | {scale2, scale1};
    if (read_select[SELECT_SAMPLE_COUNT])
      read_value = read_value | {8'd0, sample_count};
    if (read_select[SELECT_LOAD_COUNT])
      read_value = read_value | {19'd0, load_count};
    if (read_select[SELECT_LAST_CODE])
      read_value = read_value | {24'd0, last_code};
    for (int index = 0; index < 5; index++) begin
      if (read_select[SELECT_BASE + index])
        read_value = read_value | {4'd0, base1[index], 4'd0, base0[index]};
    end
    for (int index = 0; index < 8; index++) begin
      if (read_select[SELECT_HB + index])
        read_value = read_value | hb_state[32*index +: 32];
    end
  end

  assign read_data_1_2 = reg_ack ? read_value : 32'd0;

  // release 1.3 terms
  // The new bits are ORed in after release 1.2's read data, so that the metal change leaves the existing cones as
  // they are.
  always_comb begin
    reg_rdata = read_data_1_2;
    reg_rdata[0] = read_data_1_2[0] | (reg_ack & read_select[SELECT_ID] & BLOCK_ID[0]);
    reg_rdata[7] = read_data_1_2[7] | (reg_ack & read_select[SELECT_STATUS] & feat_late);
  end

  // invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(reg_ack) || !reg_ack);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) reg_ack || reg_rdata == 32'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (read_select & (read_select - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !cmd_start || (!running && !cmd_stop && !cmd_load_restart));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !cmd_load_restart || (!running && (!start_pending || cmd_stop)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(running || start_pending) || {frame_len, num_samples, seed, scale1, scale2} == $past({frame_len, num_samples, seed, scale1, scale2}));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) frame_len != 16'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$rose(stopped) || (running === 1'b0 && $past(running)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$rose(feat_late) || $past(feat_wait && sample_nonzero));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(staged_write && sample));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(config_write && config_address && busy));

endmodule

module nvc_bank_group
  import nvc_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [11:0]  issue_address0,
  input  logic [11:0]  issue_address1,
  input  logic         write_valid,
  input  logic [12:0]  write_address,
  input  logic [127:0] write_data,
  output logic [127:0] bank_data [4],
  output logic [127:0] group_data
);

  logic [3:0]   read_hit0;
  logic [3:0]   read_hit1;
  logic [3:0]   write_hit;
  logic         group_hit0;
  logic         group_hit1;

  // edge 1 registers
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_address [4];
  logic [127:0] bank_wdata;
  logic         read_valid1;
  logic [1:0]   read_bank1;

  // edge 2 registers
  logic         read_valid2;
  logic [1:0]   read_bank2;

  assign group_hit0 = issue_valid && issue_address0[3:2] == 2'(GROUP);
  assign group_hit1 = issue_valid && issue_address1[3:2] == 2'(GROUP);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_hit0[bank] = group_hit0 && issue_address0[1:0] == 2'(bank);
      read_hit1[bank] = group_hit1 && issue_address1[1:0] == 2'(bank);
      write_hit[bank] = write_valid && !write_address[12] && write_address[3:0] == 4'(4 * GROUP + bank);
    end
  end

  // bank address and chip enable
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      bank_ce <= read_hit0 | read_hit1 | write_hit;
      bank_we <= write_hit;
      read_valid1 <= group_hit0 || group_hit1;
      read_valid2 <= read_valid1;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_hit[bank]) begin
        bank_address[bank] <= write_address[11:4];
      end else if (read_hit0[bank]) begin
        bank_address[bank] <= issue_address0[11:4];
      end else if (read_hit1[bank]) begin
        bank_address[bank] <= issue_address1[11:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|write_hit) begin
      bank_wdata <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    read_bank1 <= group_hit0 ? issue_address0[1:0] : issue_address1[1:0];
    read_bank2 <= read_bank1;
  end

  // banks
  nvc_sram_256x128 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_address[0]),
    .wdata   (bank_wdata),
    .rdata   (bank_data[0])
  );

  nvc_sram_256x128 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_address[1]),
    .wdata   (bank_wdata),
    .rdata   (bank_data[1])
  );

  nvc_sram_256x128 u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_address[2]),
    .wdata   (bank_wdata),
    .rdata   (bank_data[2])
  );

  nvc_sram_256x128 u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_address[3]),
    .wdata   (bank_wdata),
    .rdata   (bank_data[3])
  );

  // group read register
  always_ff @(posedge clk) begin
    if (read_valid2) begin
      group_data <= bank_data[read_bank2];
    end
  end

  // The two ports read banks 8 apart, so they never meet in one group, and a load never overlaps a run.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(group_hit0 && group_hit1));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(issue_valid && write_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (bank_ce & (bank_ce - 4'd1)) == 4'd0);

endmodule

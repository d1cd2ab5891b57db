module nvc_embed_reg (
  input  logic         clk,
  input  logic         rst,
  input  logic         write_valid,
  input  logic [12:0]  write_address,
  input  logic [127:0] write_data,
  input  logic         fetch,
  input  logic [7:0]   fetch_code,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,
  output logic [127:0] embedding
);

  // Load words 4,096 to 4,351 are the embedding rows.
  logic row_write;
  logic reading;
  logic read_done;

  assign row_write = write_valid && write_address[12];

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      reading <= 1'b0;
      read_done <= 1'b0;
    end else begin
      ram_ce <= row_write || fetch;
      ram_we <= row_write;
      reading <= fetch && !row_write;
      read_done <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (row_write) begin
      ram_addr <= write_address[7:0];
      ram_wdata <= write_data;
    end else if (fetch) begin
      ram_addr <= fetch_code;
    end
  end

  // embedding register
  always_ff @(posedge clk) begin
    if (read_done) begin
      embedding <= ram_rdata;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fetch && row_write));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !row_write || write_address[11:8] == 4'd0);

endmodule

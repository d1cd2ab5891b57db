module nvc_operand
  import nvc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  kind_t        kind,
  input  source_t      source,
  input  logic         dense,
  input  logic [5:0]   position,
  input  logic         half,
  input  logic [127:0] next_word,
  input  logic [479:0] history,
  input  logic [127:0] embedding,
  input  logic [127:0] grub_act,
  output logic         act_ren,
  output logic [5:0]   act_raddr,
  input  logic [63:0]  act_rdata,
  output logic [7:0]   operand
);

  // The tags arrive two edges after issue, one cycle ahead of their word. While a block's tags are here, the word
  // issued just before it is on the crossbar output, so the first block of a chunk takes its column straight from
  // its index word and the activation copy is addressed when that index word reaches the port register.
  logic [127:0] index_word;
  logic         index_next;
  logic [7:0]   column;
  logic         copy_read;
  logic         copy_half;

  logic         block3;
  source_t      source3;
  logic [7:0]   column3;
  logic         block4;
  source_t      source4;
  logic [7:0]   column4;
  logic [7:0]   selected;
  logic [511:0] feature_columns;

  // column
  always_comb begin
    if (dense) begin
      column = {2'b00, position};
    end else if (index_next) begin
      column = next_word[7:0];
    end else begin
      column = index_word[8*position[3:0] +: 8];
    end
  end

  assign copy_read = kind == KIND_BLOCK && (source == SRC_CUR || source == SRC_FREE);
  assign copy_half = source == SRC_CUR ? half : ~half;

  // column register, edge 3
  always_ff @(posedge clk) begin
    if (rst) begin
      index_next <= 1'b0;
      block3 <= 1'b0;
      act_ren <= 1'b0;
    end else begin
      index_next <= kind == KIND_INDEX;
      block3 <= kind == KIND_BLOCK;
      act_ren <= copy_read;
    end
  end

  always_ff @(posedge clk) begin
    if (index_next) begin
      index_word <= next_word;
    end
  end

  always_ff @(posedge clk) begin
    source3 <= source;
    column3 <= column;
    if (copy_read) begin
      act_raddr <= {copy_half, column[7:3]};
    end
  end

  // activation copy read, edge 4
  always_ff @(posedge clk) begin
    if (rst) begin
      block4 <= 1'b0;
    end else begin
      block4 <= block3;
    end
  end

  always_ff @(posedge clk) begin
    source4 <= source3;
    column4 <= column3;
  end

  // operand register, edge 5
  // Columns 60 to 63 read zero. The compiler never names them.
  assign feature_columns = {32'd0, history};

  always_comb begin
    case (source4)
      SRC_FEAT: selected = feature_columns[8*column4[5:0] +: 8];
      SRC_EMB:  selected = embedding[8*column4[3:0] +: 8];
      SRC_GRUB: selected = grub_act[8*column4[3:0] +: 8];
      default:  selected = act_rdata[8*column4[2:0] +: 8];
    endcase
  end

  always_ff @(posedge clk) begin
    if (block4) begin
      operand <= selected;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(block4 && source4 == SRC_FEAT) || column4 < 8'(HISTORY_COLUMNS));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(block4 && (source4 == SRC_EMB || source4 == SRC_GRUB)) || column4 < 8'd16);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) kind != KIND_BLOCK || dense || position < 6'd16);

endmodule

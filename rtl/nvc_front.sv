module nvc_front
  import nvc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic [63:0]  feat_data,
  output logic         pcm_valid,
  input  logic         pcm_ready,
  output logic [15:0]  pcm_data,
  input  logic         running,
  input  logic         clear,
  input  logic         frame_take,
  input  logic         pcm_write,
  input  logic [15:0]  pcm_word,
  output logic         frame_full,
  output logic [479:0] history,
  output logic         pcm_full
);

  localparam int FRAME_BITS = 8 * FEATURES;

  logic                  feature_accept;
  logic [2:0]            word_count;
  logic [FRAME_BITS-1:0] frame_buffer;
  logic [31:0]           word_features;
  logic                  pcm_accept;

  // feature input buffer
  // The port is closed during the clear, so a word cannot be taken in the cycle that empties the buffer.
  assign feat_ready = running & ~frame_full & ~clear & ~rst;
  assign feature_accept = feat_valid & feat_ready;

  always_comb begin
    for (int feature = 0; feature < 4; feature++)
      word_features[8*feature +: 8] = feat_data[16*feature + 8 +: 8];
  end

  always_ff @(posedge clk) begin
    if (rst || clear || frame_take) begin
      word_count <= 3'd0;
      frame_full <= 1'b0;
    end else if (feature_accept) begin
      word_count <= word_count + 3'd1;
      frame_full <= word_count == 3'(FRAME_WORDS - 1);
    end
  end

  // Words shift in from the top, so after five the first word lies in the low bits.
  always_ff @(posedge clk) begin
    if (feature_accept)
      frame_buffer <= {word_features, frame_buffer[FRAME_BITS-1:32]};
  end

  // feature history
  always_ff @(posedge clk) begin
    if (clear)
      history <= '0;
    else if (frame_take)
      history <= {history[2*FRAME_BITS-1:0], frame_buffer};
  end

  // pcm output register
  assign pcm_valid = pcm_full & ~rst;
  assign pcm_accept = pcm_valid & pcm_ready;

  always_ff @(posedge clk) begin
    if (rst)
      pcm_full <= 1'b0;
    else if (pcm_write)
      pcm_full <= 1'b1;
    else if (pcm_accept)
      pcm_full <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pcm_write)
      pcm_data <= pcm_word;
  end

  // invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) frame_full == (word_count == 3'(FRAME_WORDS)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !frame_take || frame_full);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !pcm_write || !pcm_full || pcm_accept);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(frame_take && clear));

endmodule

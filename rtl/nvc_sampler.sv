module nvc_sampler
  import nvc_tables_pkg::EXP_MANTISSA;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // a logit that arrives in cycle c is in the CDF RAM at the end of cycle c + 6
  input  logic        y0_valid,
  input  logic [15:0] y0_value,
  input  logic [7:0]  y0_index,
  input  logic [15:0] y1_value,
  input  logic [15:0] scale1,
  input  logic [15:0] scale2,
  input  logic        seed_load,
  input  logic [31:0] seed,
  // A draw waits until logit 255 is written. With logit 255 in cycle c and the draw pulse no later than
  // cycle c + 5, done is high in cycle c + 37.
  input  logic        draw,
  output logic        busy,
  output logic        done,
  output logic [7:0]  code,
  output logic [15:0] pcm
);

  // scaled dual-FC outputs
  logic        scaled_valid;
  logic [7:0]  scaled_index;
  logic [31:0] scaled_first;
  logic [31:0] scaled_second;

  always_ff @(posedge clk) begin
    if (y0_valid) begin
      scaled_index <= y0_index;
      scaled_first <= 32'(signed'(scale1)) * 32'(signed'(y0_value));
      scaled_second <= 32'(signed'(scale2)) * 32'(signed'(y1_value));
    end
  end

  // logit
  logic        logit_valid;
  logic [7:0]  logit_index;
  logic [15:0] logit;
  logic [17:0] logit_wide;

  assign logit_wide = 18'((33'(signed'(scaled_first)) + 33'(signed'(scaled_second))) >>> 15);

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      logit_index <= scaled_index;
      if (logit_wide[17:15] == {3{logit_wide[17]}}) begin
        logit <= logit_wide[15:0];
      end else begin
        logit <= logit_wide[17] ? 16'h8000 : 16'h7fff;
      end
    end
  end

  // distance from full scale
  // The output scale bound keeps every logit within 6.0, so u = 24576 - logit is 1 to 49152. A logit above
  // 6.0, which only scales that break the bound can give, counts as 6.0.
  logic        distance_valid;
  logic [7:0]  distance_index;
  logic [15:0] distance;

  always_ff @(posedge clk) begin
    if (logit_valid) begin
      distance_index <= logit_index;
      distance <= signed'(logit) > 16'sd24576 ? 16'd0 : 16'd24576 - logit;
    end
  end

  // exponent position v = u * log2(e), from bit 6 up
  logic        position_valid;
  logic [7:0]  position_index;
  logic [10:0] position;

  always_ff @(posedge clk) begin
    if (distance_valid) begin
      position_index <= distance_index;
      position <= 11'(({13'd0, distance} * 29'd5909) >> 18);
    end
  end

  // exponent
  // A shift of 24 or more clears the 24-bit mantissa, as the zero case of the exponent requires.
  logic        exponent_valid;
  logic [7:0]  exponent_index;
  logic [23:0] exponent;

  always_ff @(posedge clk) begin
    if (position_valid) begin
      exponent_index <= position_index;
      exponent <= EXP_MANTISSA[position[5:0]] >> position[10:6];
    end
  end

  // running sum and CDF writes, then the draw
  typedef enum logic [2:0] {
    DRAW_IDLE,
    DRAW_WAIT,
    DRAW_MULTIPLY,
    DRAW_READ,
    DRAW_COMPARE,
    DRAW_EXPAND,
    DRAW_FINISH
  } draw_state_t;

  draw_state_t state;
  logic        complete;
  logic [31:0] total;
  logic [31:0] generator;
  logic [31:0] advanced;
  logic [33:0] triple;
  logic [23:0] multiplier;
  logic [31:0] target;
  logic [33:0] multiple;
  logic [3:0]  step;
  logic [2:0]  search_bit;
  logic [7:0]  found;
  logic [7:0]  found_next;
  logic [7:0]  probe_mask;
  logic [14:0] magnitude;
  logic        positive;
  logic        cdf_ce;
  logic        cdf_we;
  logic [7:0]  cdf_addr;
  logic [31:0] cdf_wdata;
  logic [31:0] cdf_rdata;
  logic [31:0] total_next;

  assign total_next = (exponent_index == 8'd0 ? 32'd0 : total) + {8'd0, exponent};

  // xorshift
  logic [31:0] shifted13;
  logic [31:0] shifted17;

  assign shifted13 = generator ^ (generator << 13);
  assign shifted17 = shifted13 ^ (shifted13 >> 17);
  assign advanced = shifted17 ^ (shifted17 << 5);

  // draw product
  // The target register takes the product two multiplier bits a step from the low end and drops two bits a
  // step, so after 12 steps it holds r = (s[31:8] * C[255]) >> 24.
  always_comb begin
    unique case (multiplier[1:0])
      2'd0: multiple = 34'd0;
      2'd1: multiple = {2'b00, total};
      2'd2: multiple = {1'b0, total, 1'b0};
      default: multiple = triple;
    endcase
  end

  // search, the smallest code whose cumulative sum exceeds the target
  assign found_next = cdf_rdata <= target ? found | (8'd1 << search_bit) : found;
  assign probe_mask = (8'd1 << (search_bit - 3'd1)) - 8'd1;

  // mu-law expansion
  logic [6:0] segment_code;

  assign segment_code = found[7] ? found[6:0] : ~found[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DRAW_IDLE;
      complete <= 1'b0;
      cdf_ce <= 1'b0;
      cdf_we <= 1'b0;
      done <= 1'b0;
    end else begin
      cdf_ce <= 1'b0;
      cdf_we <= 1'b0;
      done <= 1'b0;
      if (exponent_valid) begin
        cdf_ce <= 1'b1;
        cdf_we <= 1'b1;
        complete <= exponent_index == 8'hff;
      end
      if (seed_load) begin
        generator <= seed == 32'd0 ? 32'd1 : seed;
      end
      unique case (state)
        DRAW_IDLE: begin
          if (draw) begin
            state <= DRAW_WAIT;
          end
        end
        DRAW_WAIT: begin
          if (complete) begin
            complete <= 1'b0;
            generator <= advanced;
            state <= DRAW_MULTIPLY;
          end
        end
        DRAW_MULTIPLY: begin
          if (step == 4'd11) begin
            cdf_ce <= 1'b1;
            state <= DRAW_READ;
          end
        end
        DRAW_READ: begin
          state <= DRAW_COMPARE;
        end
        DRAW_COMPARE: begin
          if (search_bit == 3'd0) begin
            state <= DRAW_EXPAND;
          end else begin
            cdf_ce <= 1'b1;
            state <= DRAW_READ;
          end
        end
        DRAW_EXPAND: begin
          state <= DRAW_FINISH;
        end
        default: begin
          done <= 1'b1;
          state <= DRAW_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (exponent_valid) begin
      total <= total_next;
      cdf_addr <= exponent_index;
      cdf_wdata <= total_next;
    end
    unique case (state)
      DRAW_WAIT: begin
        triple <= {2'b00, total} + {1'b0, total, 1'b0};
        multiplier <= advanced[31:8];
        target <= 32'd0;
        step <= 4'd0;
      end
      DRAW_MULTIPLY: begin
        target <= 32'(({2'b00, target} + multiple) >> 2);
        multiplier <= multiplier >> 2;
        step <= step + 4'd1;
        if (step == 4'd11) begin
          cdf_addr <= 8'd127;
          found <= 8'd0;
          search_bit <= 3'd7;
        end
      end
      DRAW_COMPARE: begin
        found <= found_next;
        search_bit <= search_bit - 3'd1;
        cdf_addr <= found_next | probe_mask;
      end
      DRAW_EXPAND: begin
        magnitude <= ({8'd0, segment_code[3:0], 3'b000} + 15'd132) << segment_code[6:4];
        positive <= found[7];
      end
      DRAW_FINISH: begin
        code <= found;
        pcm <= positive ? 16'(magnitude) - 16'd132 : 16'd132 - 16'(magnitude);
      end
      default: ;
    endcase
  end

  // CDF RAM
  nvc_sram_256x32 u_cdf (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cdf_ce),
    .we      (cdf_we),
    .addr    (cdf_addr),
    .wdata   (cdf_wdata),
    .rdata   (cdf_rdata)
  );

  // logit stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
      logit_valid <= 1'b0;
      distance_valid <= 1'b0;
      position_valid <= 1'b0;
      exponent_valid <= 1'b0;
    end else begin
      scaled_valid <= y0_valid;
      logit_valid <= scaled_valid;
      distance_valid <= logit_valid;
      position_valid <= distance_valid;
      exponent_valid <= position_valid;
    end
  end

  // The done pulse counts as busy, so that a stopped clock never holds it.
  assign busy = scaled_valid | logit_valid | distance_valid | position_valid | exponent_valid | cdf_ce | done
              | state != DRAW_IDLE;

  // the search reads only after the last logit is written
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !exponent_valid || state == DRAW_IDLE || state == DRAW_WAIT);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !draw || state == DRAW_IDLE);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) state != DRAW_MULTIPLY || total != 32'd0);

  // logits arrive in order, and the address register still holds the previous one
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !exponent_valid || exponent_index == 8'd0 || exponent_index == cdf_addr + 8'd1);

endmodule

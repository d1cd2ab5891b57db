`timescale 1ns/1ps

module nvc_enable_check (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,

  // events
  input logic       issue_valid,
  input logic [2:0] issue_kind,
  input logic [2:0] issue_source,
  input logic [1:0] issue_group0,
  input logic [1:0] issue_group1,
  input logic       wld_ready,
  input logic       write_valid,
  input logic [1:0] dump_count0,
  input logic [1:0] dump_count1,
  input logic       drain_valid0,
  input logic       drain_valid1,
  input logic       gate_busy0,
  input logic       gate_busy1,
  input logic       prefetch_valid,
  input logic       clear_state,
  input logic       seed_load,
  input logic       draw,
  input logic       sampler_busy,
  input logic       sample_done,

  // enables
  input logic [3:0] group_enable,
  input logic       xbar_enable,
  input logic [1:0] mac_enable,
  input logic [1:0] gate_enable,
  input logic       sampler_enable,
  input logic [1:0] read_enable
);

  localparam int DEPTH = 10;
  localparam logic [2:0] KIND_BLOCK = 3'd4;
  localparam logic [2:0] SOURCE_CUR = 3'd1;
  localparam logic [2:0] SOURCE_FREE = 3'd2;
  localparam int ENABLES = 12;
  localparam int REPORTS = 10;

  typedef struct packed {
    logic       word;
    logic [3:0] groups;
    logic       copy_read;
    logic       load;
    logic [1:0] port_busy;
    logic [1:0] gate_busy;
    logic       prefetch;
    logic       clear;
    logic       seed;
    logic       sampler_busy;
    logic       result_wait;
  } events_t;

  // history
  // Entry d holds the events of the cycle d cycles back. A reset cycle empties it, because nothing before the
  // end of a reset counts after it.
  events_t history [1:DEPTH];
  events_t now;
  logic    waiting = 1'b0;
  bit      armed = 1'b0;
  bit      keep_going;
  bit      summary;
  longint  checked = 0;
  int      wrong = 0;
  longint  high_cycles [ENABLES];
  longint  low_cycles [ENABLES];

  function automatic string enable_name(input int index);
    case (index)
      0, 1, 2, 3: return $sformatf("u_clock_group%0d", index);
      4: return "u_clock_xbar";
      5, 6: return $sformatf("u_clock_mac%0d", index - 5);
      7, 8: return $sformatf("u_clock_gate%0d", index - 7);
      9: return "u_clock_sampler";
      default: return $sformatf("u_act%0d read", index - 10);
    endcase
  endfunction

  function automatic logic any_word(input int from, input int to);
    logic result = 1'b0;
    for (int d = from; d <= to; d++)
      result |= d == 0 ? now.word : history[d].word;
    return result;
  endfunction

  function automatic events_t past(input int d);
    return d == 0 ? now : history[d];
  endfunction

  initial begin
    keep_going = $test$plusargs("keep_going");
    summary = $test$plusargs("enable_summary");
    foreach (history[d])
      history[d] = '0;
    foreach (high_cycles[i]) begin
      high_cycles[i] = 0;
      low_cycles[i] = 0;
    end
  end

  always @(posedge clk) begin
    logic [ENABLES-1:0] expected;
    logic [ENABLES-1:0] actual;
    logic [1:0]         port_demand;
    logic [1:0]         gate_demand;
    logic               sampler_demand;

    // events of this cycle
    now = '0;
    now.word = issue_valid === 1'b1;
    for (int g = 0; g < 4; g++)
      now.groups[g] = now.word && (issue_group0 == 2'(g) || issue_group1 == 2'(g));
    now.copy_read = now.word && issue_kind == KIND_BLOCK && (issue_source == SOURCE_CUR || issue_source == SOURCE_FREE);
    now.load = wld_ready === 1'b1 || write_valid === 1'b1;
    now.port_busy[0] = dump_count0 != 2'd0 || drain_valid0 === 1'b1;
    now.port_busy[1] = dump_count1 != 2'd0 || drain_valid1 === 1'b1;
    now.gate_busy = {gate_busy1 === 1'b1, gate_busy0 === 1'b1};
    now.prefetch = prefetch_valid === 1'b1;
    now.clear = clear_state === 1'b1;
    now.seed = seed_load === 1'b1;
    now.sampler_busy = sampler_busy === 1'b1;
    now.result_wait = draw === 1'b1 || waiting;

    // expected enables
    if (armed) begin
      for (int g = 0; g < 4; g++) begin
        expected[g] = 1'b0;
        for (int d = 0; d <= 4; d++)
          expected[g] |= past(d).groups[g];
        for (int d = 1; d <= 3; d++)
          expected[g] |= history[d].load;
      end
      expected[4] = any_word(2, 6);
      for (int p = 0; p < 2; p++) begin
        port_demand[p] = any_word(4, 10);
        for (int d = 1; d <= 3; d++)
          port_demand[p] |= history[d].port_busy[p];
      end
      expected[6:5] = port_demand;
      for (int p = 0; p < 2; p++) begin
        gate_demand[p] = |port_demand;
        for (int d = 1; d <= 3; d++)
          gate_demand[p] |= history[d].gate_busy[p];
        for (int d = 0; d <= 3; d++)
          gate_demand[p] |= past(d).prefetch;
        for (int d = 0; d <= 2; d++)
          gate_demand[p] |= past(d).clear;
      end
      expected[8:7] = gate_demand;
      sampler_demand = gate_demand[0] || draw === 1'b1;
      for (int d = 1; d <= 3; d++)
        sampler_demand |= history[d].sampler_busy || history[d].result_wait;
      for (int d = 0; d <= 2; d++)
        sampler_demand |= past(d).seed;
      expected[9] = sampler_demand;
      expected[9:0] |= {10{rst === 1'b1}};
      for (int p = 0; p < 2; p++)
        expected[10 + p] = history[3].copy_read && scan_en !== 1'b1;

      actual = {read_enable, sampler_enable, gate_enable, mac_enable, xbar_enable, group_enable};
      checked++;
      for (int i = 0; i < ENABLES; i++) begin
        if (actual[i] === 1'b1)
          high_cycles[i]++;
        else
          low_cycles[i]++;
        if (actual[i] !== expected[i]) begin
          wrong++;
          if (wrong <= REPORTS)
            $display("BENCH FAIL at %0.3f ns (enable check cycle %0d): %s enable is %b, expected %b", $realtime, checked,
                     enable_name(i), actual[i], expected[i]);
          if (!keep_going) begin
            $display("BENCH FAIL enable checks stopped at the first wrong enable");
            $finish;
          end
        end
      end
    end

    // result window, from the draw pulse to the sampler's done pulse
    waiting = now.result_wait && sample_done !== 1'b1 && rst !== 1'b1;

    for (int d = DEPTH; d > 1; d--)
      history[d] = history[d - 1];
    history[1] = now;
    if (rst === 1'b1) begin
      foreach (history[d])
        history[d] = '0;
      waiting = 1'b0;
    end

    // The first reset cycle still shows the registers as they came up, so the checks start one cycle later.
    if (!armed && rst === 1'b1) begin
      armed = 1'b1;
      $display("enable checks armed at %0.3f ns", $realtime);
    end
  end

  final begin
    if (!armed)
      $display("BENCH FAIL enable checks never saw the synchronized reset");
    else if (wrong != 0)
      $display("BENCH FAIL enable checks: %0d wrong enables in %0d cycles", wrong, checked);
    else if (summary) begin
      for (int i = 0; i < ENABLES; i++)
        $display("enable %s high %0d, low %0d cycles", enable_name(i), high_cycles[i], low_cycles[i]);
      $display("enable checks: %0d cycles, 0 wrong", checked);
    end
  end

endmodule

bind nvc nvc_enable_check u_enable_check (
  .clk            (clk),
  .rst            (rst),
  .scan_en        (scan_en),
  .issue_valid    (issue_valid),
  .issue_kind     (issue_kind),
  .issue_source   (u_seq.tag[0].source),
  .issue_group0   (issue_address0[3:2]),
  .issue_group1   (issue_address1[3:2]),
  .wld_ready      (wld_ready),
  .write_valid    (write_valid),
  .dump_count0    (dump_count0),
  .dump_count1    (dump_count1),
  .drain_valid0   (drain_valid0),
  .drain_valid1   (drain_valid1),
  .gate_busy0     (gate_busy0),
  .gate_busy1     (gate_busy1),
  .prefetch_valid (prefetch_valid),
  .clear_state    (clear_state),
  .seed_load      (seed_load),
  .draw           (draw),
  .sampler_busy   (sampler_busy),
  .sample_done    (sample_done),
  .group_enable   ({u_clock_group3.enable, u_clock_group2.enable, u_clock_group1.enable, u_clock_group0.enable}),
  .xbar_enable    (u_clock_xbar.enable),
  .mac_enable     ({u_clock_mac1.enable, u_clock_mac0.enable}),
  .gate_enable    ({u_clock_gate1.enable, u_clock_gate0.enable}),
  .sampler_enable (u_clock_sampler.enable),
  .read_enable    ({u_act1.read_enable, u_act0.read_enable})
);

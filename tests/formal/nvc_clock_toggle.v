// The clock changes level at every step of the solver, so that no step of a proof is a pause.
module nvc_clock_toggle (
  input clk
);

  reg previous;

  always @($global_clock) begin
    previous <= clk;
    assume (clk != previous);
  end

endmodule

module isu_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Proof model: the clock passes on every cycle, so each register behind a gate takes its
  // ungated next state, and a proof compares that state with the gate's enable.
  assign gated_clock = clock;

endmodule

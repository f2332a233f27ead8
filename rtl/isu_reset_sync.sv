module isu_reset_sync (
  input  logic clock,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clock or negedge reset_n_async) begin
    if (!reset_n_async) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end
    else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // the pin term asserts the reset from the pin's level, so it holds before
  // the first clock edge and in simulation without an edge on the pin. in
  // test mode the tester drives the pin directly, because these two flops
  // are off the scan chains.
  assign reset = !reset_n_async || (!test_mode && stage2);

endmodule

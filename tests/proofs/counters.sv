module counters_proof (
  input  logic        clock,
  input  logic        reset,
  input  logic [7:0]  event_pulse,
  input  logic [7:0]  write_enable,
  input  logic [31:0] write_data
);

  logic [7:0][31:0] reference_count;
  logic [7:0][31:0] fast_count;
  logic             started = 1'b0;

  reference_counters reference (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (1'b0),
    .event_pulse  (event_pulse),
    .write_enable (write_enable),
    .write_data   (write_data),
    .count        (reference_count)
  );

  isu_counters fast (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (1'b0),
    .event_pulse  (event_pulse),
    .write_enable (write_enable),
    .write_data   (write_data),
    .count        (fast_count)
  );

  // same gate enables
  // with open gates each counter takes its next state every cycle, so equal next states
  // and equal enables give equal counters under the real gates as well
  for (genvar i = 0; i < 8; i++) begin : g_counter
    always_comb begin
      if (started) begin
        assert (fast.g_counter[i].u_counter_gate.enable == reference.g_counter[i].u_counter_gate.enable);
      end
    end
  end

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  // same counts in every cycle from reset
  always_comb begin
    if (~started) begin
      assume (reset);
    end else begin
      assert (fast_count == reference_count);
    end
  end

endmodule

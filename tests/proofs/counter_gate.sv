module counter_gate_proof (
  input  logic        clock,
  input  logic        reset,
  input  logic [7:0]  event_pulse,
  input  logic [7:0]  write_enable,
  input  logic [31:0] write_data
);

  logic [7:0][31:0] reference_count;
  logic [7:0][31:0] gated_count;
  logic [7:0][31:0] count_before;
  logic [7:0]       enable;
  logic [7:0]       enable_before;
  logic             started = 1'b0;

  // revision 1.1's counters on the free-running clock
  reference_counters reference (
    .clock        (clock),
    .reset        (reset),
    .event_pulse  (event_pulse),
    .write_enable (write_enable),
    .write_data   (write_data),
    .count        (reference_count)
  );

  isu_counters gated (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (1'b0),
    .event_pulse  (event_pulse),
    .write_enable (write_enable),
    .write_data   (write_data),
    .count        (gated_count)
  );

  for (genvar i = 0; i < 8; i++) begin : g_counter
    assign enable[i] = gated.g_counter[i].u_counter_gate.enable;

    // a counter of revision 1.1 changes only where the new gate is enabled
    always_comb begin
      if (started & ~enable_before[i]) begin
        assert (reference_count[i] == count_before[i]);
      end
    end
  end

  always_ff @(posedge clock) begin
    started <= 1'b1;
    enable_before <= enable;
    count_before <= reference_count;
  end

  // same next state as revision 1.1, from reset
  always_comb begin
    if (~started) begin
      assume (reset);
    end else begin
      assert (gated_count == reference_count);
    end
  end

endmodule

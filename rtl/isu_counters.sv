module isu_counters (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [7:0]       event_pulse,
  input  logic [7:0]       write_enable,
  input  logic [31:0]      write_data,
  output logic [7:0][31:0] count
);

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic        counter_clock;
    logic [31:0] value;
    logic [2:0]  segment_full;
    logic [2:0]  segment_full_next;
    logic [31:0] ones_below;
    logic [31:0] incremented;
    logic [31:0] value_next;

    // own gate for each counter: all 256 counter flops clocked every cycle in the power report
    isu_clock_gate u_counter_gate (
      .clock       (clock),
      .enable      (reset | write_enable[i] | event_pulse[i]),
      .test_enable (scan_en),
      .gated_clock (counter_clock)
    );

    // increment in 8-bit segments
    // a bit toggles when every bit below it is one. the lower segments are tested through
    // their registered all-ones flags, so the carry never ripples through 32 bits.
    always_comb begin
      for (int b = 0; b < 32; b++) begin
        ones_below[b] = 1'b1;
        for (int s = 0; s < b / 8; s++)
          ones_below[b] &= segment_full[s];
        for (int l = 8 * (b / 8); l < b; l++)
          ones_below[b] &= value[l];
      end
    end

    assign incremented = value ^ ones_below;

    // a write in the cycle of an event leaves the written value
    always_comb begin
      if (reset) begin
        value_next = 32'd0;
      end
      else if (write_enable[i]) begin
        value_next = write_data;
      end
      else if (event_pulse[i]) begin
        value_next = incremented;
      end
      else begin
        value_next = value;
      end
    end

    // each flag is the all-ones test of the value loaded with it, so it is exact whenever
    // the counter is. the event picks the test of the incremented value, as it picks that
    // value itself, and stays the last select on both.
    always_comb begin
      for (int s = 0; s < 3; s++) begin
        if (reset) begin
          segment_full_next[s] = 1'b0;
        end
        else if (write_enable[i]) begin
          segment_full_next[s] = &write_data[8*s +: 8];
        end
        else if (event_pulse[i]) begin
          segment_full_next[s] = &incremented[8*s +: 8];
        end
        else begin
          segment_full_next[s] = &value[8*s +: 8];
        end
      end
    end

    always_ff @(posedge counter_clock) begin
      value <= value_next;
      segment_full <= segment_full_next;
    end

    assign count[i] = value;
  end

endmodule

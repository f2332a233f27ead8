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

    // own gate for each counter: all 256 counter flops clocked every cycle in the power report
    isu_clock_gate u_counter_gate (
      .clock       (clock),
      .enable      (reset | write_enable[i] | event_pulse[i]),
      .test_enable (scan_en),
      .gated_clock (counter_clock)
    );

    // a write in the cycle of an event leaves the written value
    always_ff @(posedge counter_clock) begin
      if (reset) begin
        value <= 32'd0;
      end
      else if (write_enable[i]) begin
        value <= write_data;
      end
      else if (event_pulse[i]) begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

endmodule

module isu_counters (
  input  logic             clock,
  input  logic             reset,
  input  logic [7:0]       event_pulse,
  input  logic [7:0]       write_enable,
  input  logic [31:0]      write_data,
  output logic [7:0][31:0] count
);

  // a write in the cycle of an event leaves the written value
  always_ff @(posedge clock) begin
    for (int i = 0; i < 8; i++) begin
      if (reset) begin
        count[i] <= 32'd0;
      end
      else if (write_enable[i]) begin
        count[i] <= write_data;
      end
      else if (event_pulse[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

endmodule

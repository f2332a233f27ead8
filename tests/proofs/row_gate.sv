module row_gate_proof (
  input  logic              clock,
  input  logic              reset,
  input  logic [15:0]       grant,
  input  logic [15:0][30:0] head_fields_packed,
  input  logic              w2_valid,
  input  logic [3:0]        w2_warp,
  input  logic [5:0]        w2_register,
  input  logic              t1_valid,
  input  logic [3:0]        t1_warp,
  input  logic [5:0]        t1_register,
  input  logic [3:0]        lookup_warp,
  input  logic [23:0]       lookup_register
);

  logic [30:0] head_fields [16];
  logic [3:0]  lookup_pending;
  logic [15:0] enable;
  logic [15:0] enable_before;
  logic [63:0] row_before [16];
  logic        started = 1'b0;

  for (genvar w = 0; w < 16; w++) begin : g_fields
    assign head_fields[w] = head_fields_packed[w];
  end

  isu_scoreboard scoreboard (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (1'b0),
    .grant           (grant),
    .head_fields     (head_fields),
    .w2_valid        (w2_valid),
    .w2_warp         (w2_warp),
    .w2_register     (w2_register),
    .t1_valid        (t1_valid),
    .t1_warp         (t1_warp),
    .t1_register     (t1_register),
    .lookup_select   (16'd1 << lookup_warp),
    .lookup_register (lookup_register),
    .lookup_pending  (lookup_pending)
  );

  // each row, from any state and with any inputs: no change without its enable
  for (genvar w = 0; w < 16; w++) begin : g_row
    assign enable[w] = scoreboard.g_warp[w].u_row_gate.enable;

    always_ff @(posedge clock) begin
      row_before[w] <= scoreboard.pending_row[w];
    end

    always_comb begin
      if (started & ~enable_before[w]) begin
        assert (scoreboard.pending_row[w] == row_before[w]);
      end
    end
  end

  always_ff @(posedge clock) begin
    started <= 1'b1;
    enable_before <= enable;
  end

endmodule

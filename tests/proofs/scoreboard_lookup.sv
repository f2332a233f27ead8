module scoreboard_lookup_proof (
  input  logic              clock,
  input  logic              reset,
  input  logic [15:0]       grant,
  input  logic [15:0]       head_waiting,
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
  logic        grant_many;
  logic [3:0]  reference_pending;
  logic [3:0]  lookup_pending;
  logic [3:0]  tracked_warp;
  logic [5:0]  tracked_register;
  logic        reference_bit;
  logic        scoreboard_bit;
  logic        waiting_set;
  logic        started = 1'b0;

  for (genvar w = 0; w < 16; w++) begin : g_fields
    assign head_fields[w] = head_fields_packed[w];
  end

  always_comb begin
    grant_many = 1'b0;
    for (int w = 0; w < 16; w++) begin
      if (grant[w]) begin
        grant_many = grant_many | ((grant & ~(16'd1 << w)) != 16'd0);
      end
    end
  end

  // One warp and register, free in the first cycle and held after it, stand for all of them,
  // since a pending bit changes only by events that name it.
  always_ff @(posedge clock) begin
    started <= 1'b1;
    tracked_warp <= tracked_warp;
    tracked_register <= tracked_register;
  end

  // revision 1.1's scoreboard
  reference_scoreboard reference (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (1'b0),
    .grant           (grant),
    .head_waiting    (head_waiting),
    .head_fields     (head_fields),
    .w2_valid        (w2_valid),
    .w2_warp         (w2_warp),
    .w2_register     (w2_register),
    .t1_valid        (t1_valid),
    .t1_warp         (t1_warp),
    .t1_register     (t1_register),
    .lookup_warp     (lookup_warp),
    .lookup_register (lookup_register),
    .lookup_pending  (reference_pending)
  );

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

  // Environment: reset first, then at most one grant, to a waiting head, as the select proof
  // shows. Commits are free, in any warp and register and in any cycle.
  always_comb begin
    if (~started) begin
      assume (reset);
    end
    assume (~grant_many);
    assume ((grant & ~head_waiting) == 16'd0);
  end

  // the fill lookup sees revision 1.1's pending bits
  for (genvar f = 0; f < 4; f++) begin : g_field
    logic tracked;

    assign tracked = (lookup_warp == tracked_warp) & (lookup_register[6*f +: 6] == tracked_register);

    always_comb begin
      if (started & tracked) begin
        assert (lookup_pending[f] == reference_pending[f]);
      end
    end
  end

  // the tracked bit is revision 1.1's bit less a destination waiting for its set
  assign reference_bit = reference.pending_row[tracked_warp][tracked_register];
  assign scoreboard_bit = scoreboard.pending_row[tracked_warp][tracked_register];
  assign waiting_set = scoreboard.set_valid & (scoreboard.set_warp == tracked_warp)
                     & (scoreboard.set_register == tracked_register);

  always_comb begin
    if (started) begin
      assert (reference_bit == (scoreboard_bit | waiting_set));
    end
  end

endmodule

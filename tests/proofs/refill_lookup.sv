module refill_lookup_proof (
  input  logic              clock,
  input  logic              reset,
  input  logic [15:0]       grant,
  input  logic [15:0][30:0] head_fields_packed,
  input  logic              w2_valid,
  input  logic [3:0]        w2_warp,
  input  logic [5:0]        w2_register,
  input  logic [1:0]        w2_tag,
  input  logic              t1_valid,
  input  logic [3:0]        t1_warp,
  input  logic [5:0]        t1_register,
  input  logic [1:0]        t1_tag,
  input  logic [3:0]        lookup_warp,
  input  logic [23:0]       lookup_register
);

  logic [30:0] head_fields [16];
  logic [15:0] lookup_select;
  logic [15:0] tag_select [2];
  logic [7:0]  lookup_tag;
  logic [3:0]  lookup_pending;
  logic [7:0]  reference_tag;
  logic [3:0]  reference_pending;
  logic        started = 1'b0;

  for (genvar w = 0; w < 16; w++) begin : g_fields
    assign head_fields[w] = head_fields_packed[w];
  end

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  // Every copy of the select is the one-hot form of fill_warp in every cycle, as the buffer's
  // proof shows, so each is driven here from the warp that revision 1.2 looks up.
  assign lookup_select = 16'd1 << lookup_warp;
  assign tag_select[0] = lookup_select;
  assign tag_select[1] = lookup_select;

  // revision 1.2's tag table and scoreboard
  reference_tag_table reference_tags (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (1'b0),
    .w2_valid        (w2_valid),
    .w2_warp         (w2_warp),
    .w2_register     (w2_register),
    .w2_tag          (w2_tag),
    .t1_valid        (t1_valid),
    .t1_warp         (t1_warp),
    .t1_register     (t1_register),
    .t1_tag          (t1_tag),
    .lookup_warp     (lookup_warp),
    .lookup_register (lookup_register),
    .lookup_tag      (reference_tag)
  );

  reference_scoreboard reference_pending_bits (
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
    .lookup_warp     (lookup_warp),
    .lookup_register (lookup_register),
    .lookup_pending  (reference_pending)
  );

  isu_tag_table tags (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (1'b0),
    .w2_valid        (w2_valid),
    .w2_warp         (w2_warp),
    .w2_register     (w2_register),
    .w2_tag          (w2_tag),
    .t1_valid        (t1_valid),
    .t1_warp         (t1_warp),
    .t1_register     (t1_register),
    .t1_tag          (t1_tag),
    .lookup_select   (tag_select),
    .lookup_register (lookup_register),
    .lookup_tag      (lookup_tag)
  );

  isu_scoreboard pending_bits (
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
    .lookup_select   (lookup_select),
    .lookup_register (lookup_register),
    .lookup_pending  (lookup_pending)
  );

  // Environment: reset first, then every input free. Grants and commits need no assumption,
  // since both sides set and clear their rows by the same rules.
  always_comb begin
    if (~started) begin
      assume (reset);
    end
  end

  // lookups toward the window
  always_comb begin
    if (started) begin
      assert (lookup_tag == reference_tag);
      assert (lookup_pending == reference_pending);
    end
  end

  // state invariants for the induction step
  for (genvar w = 0; w < 16; w++) begin : g_row
    always_comb begin
      if (started) begin
        assert (tags.tag_row[w] == reference_tags.tag_row[w]);
        assert (pending_bits.pending_row[w] == reference_pending_bits.pending_row[w]);
      end
    end
  end

  always_comb begin
    if (started) begin
      assert (pending_bits.set_valid == reference_pending_bits.set_valid);
      assert (pending_bits.set_warp == reference_pending_bits.set_warp);
      assert (pending_bits.set_register == reference_pending_bits.set_register);
    end
  end

endmodule

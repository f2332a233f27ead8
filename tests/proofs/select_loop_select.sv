module select_loop_select_proof (
  input  logic              clock,
  input  logic              reset,
  input  logic [15:0]       head_waiting,
  input  logic [15:0]       head_new,
  input  logic [15:0][30:0] head_fields_packed,
  input  logic [15:0][7:0]  head_tag_packed,
  input  logic [15:0][3:0]  head_pending_packed,
  input  logic              w2_valid,
  input  logic [3:0]        w2_warp,
  input  logic [5:0]        w2_register,
  input  logic [1:0]        w2_tag,
  input  logic              t1_valid,
  input  logic [3:0]        t1_warp,
  input  logic [5:0]        t1_register,
  input  logic [1:0]        t1_tag,
  input  logic              steer_enable,
  input  logic              hold,
  input  logic              vector_charge,
  input  logic              scalar_charge,
  input  logic              vector_return,
  input  logic              scalar_return
);

  logic [30:0] head_fields [16];
  logic [7:0]  head_tag [16];
  logic [3:0]  head_pending [16];
  logic        credit_wait;
  logic [15:0] grant;
  logic [15:0] head_scalar;
  logic        reference_credit_wait;
  logic [15:0] reference_grant;
  logic [15:0] reference_head_scalar;
  logic        started = 1'b0;

  for (genvar w = 0; w < 16; w++) begin : g_fields
    assign head_fields[w] = head_fields_packed[w];
    assign head_tag[w] = head_tag_packed[w];
    assign head_pending[w] = head_pending_packed[w];
  end

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  reference_select reference (
    .clock         (clock),
    .reset         (reset),
    .head_waiting  (head_waiting),
    .head_new      (head_new),
    .head_fields   (head_fields),
    .head_tag      (head_tag),
    .head_pending  (head_pending),
    .w2_valid      (w2_valid),
    .w2_warp       (w2_warp),
    .w2_register   (w2_register),
    .w2_tag        (w2_tag),
    .t1_valid      (t1_valid),
    .t1_warp       (t1_warp),
    .t1_register   (t1_register),
    .t1_tag        (t1_tag),
    .steer_enable  (steer_enable),
    .hold          (hold),
    .vector_charge (vector_charge),
    .scalar_charge (scalar_charge),
    .vector_return (vector_return),
    .scalar_return (scalar_return),
    .credit_wait   (reference_credit_wait),
    .grant         (reference_grant),
    .head_scalar   (reference_head_scalar)
  );

  isu_select select (
    .clock         (clock),
    .reset         (reset),
    .head_waiting  (head_waiting),
    .head_new      (head_new),
    .head_fields   (head_fields),
    .head_tag      (head_tag),
    .head_pending  (head_pending),
    .w2_valid      (w2_valid),
    .w2_warp       (w2_warp),
    .w2_register   (w2_register),
    .w2_tag        (w2_tag),
    .t1_valid      (t1_valid),
    .t1_warp       (t1_warp),
    .t1_register   (t1_register),
    .t1_tag        (t1_tag),
    .steer_enable  (steer_enable),
    .hold          (hold),
    .vector_charge (vector_charge),
    .scalar_charge (scalar_charge),
    .vector_return (vector_return),
    .scalar_return (scalar_return),
    .credit_wait   (credit_wait),
    .grant         (grant),
    .head_scalar   (head_scalar)
  );

  // Environment: reset first, then any inputs in any cycle, so the proof holds whatever the
  // window and the register read stage present.
  always_comb begin
    if (~started) begin
      assume (reset);
    end
  end

  // outputs, and the credits and age matrix equal to their counterparts in any state
  always_comb begin
    if (started) begin
      assert (credit_wait == reference_credit_wait);
      assert (grant == reference_grant);
      assert (head_scalar == reference_head_scalar);
      assert (select.vector_credit == reference.vector_credit);
      assert (select.scalar_credit == reference.scalar_credit);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_row
    for (genvar j = i + 1; j < 16; j++) begin : g_column
      always_comb begin
        if (started) begin
          assert (select.g_row[i].g_column[j].g_stored.earlier == reference.g_row[i].g_column[j].g_stored.earlier);
        end
      end
    end
  end

endmodule

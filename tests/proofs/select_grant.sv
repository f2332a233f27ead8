module select_grant_proof (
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
  logic        grant_many;

  for (genvar w = 0; w < 16; w++) begin : g_fields
    assign head_fields[w] = head_fields_packed[w];
    assign head_tag[w] = head_tag_packed[w];
    assign head_pending[w] = head_pending_packed[w];
  end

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

  always_comb begin
    grant_many = 1'b0;
    for (int w = 0; w < 16; w++) begin
      if (grant[w]) begin
        grant_many = grant_many | ((grant & ~(16'd1 << w)) != 16'd0);
      end
    end
  end

  // what the scoreboard proof takes from the select, in any state: at most one grant, and that
  // to a waiting head
  always_comb begin
    assert (~grant_many);
    assert ((grant & ~head_waiting) == 16'd0);
  end

endmodule

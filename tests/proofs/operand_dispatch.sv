module operand_dispatch (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [15:0]  grant,
  input  logic [15:0][30:0] head_fields_packed,
  input  logic [15:0][7:0]  head_tag_packed,
  input  logic [15:0]  head_scalar,
  input  logic         steer_enable,
  input  logic         credit_wait,
  output logic         hold,
  output logic         vector_charge,
  output logic         scalar_charge,
  output logic         ev_issue,
  output logic         ev_scalar_issue,
  output logic         ev_vector_issue,
  output logic         ev_conflict,

  output logic [15:0]  read_select,
  input  logic [63:0]  read_inst,
  input  logic [7:0]   read_tag,

  output logic         release_valid,
  output logic [3:0]   release_warp,

  input  logic         w2_valid,
  input  logic [3:0]   w2_warp,
  input  logic [5:0]   w2_register,
  input  logic [1:0]   w2_tag,
  input  logic [63:0]  w2_value,
  input  logic         t1_valid,
  input  logic [3:0]   t1_warp,
  input  logic [5:0]   t1_register,
  input  logic [1:0]   t1_tag,
  input  logic [63:0]  t1_value,

  output logic         vector_return,
  output logic         scalar_return,

  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [3:0]   vec_warp,
  output logic [63:0]  vec_inst,
  output logic [7:0]   vec_tag,
  output logic [191:0] vec_operand,
  output logic [63:0]  vec_dst_old,

  output logic         sp_issue_valid,
  input  logic         sp_issue_ready,
  output logic [3:0]   sp_issue_warp,
  output logic [63:0]  sp_issue_inst,
  output logic [5:0]   sp_issue_tag,
  output logic [191:0] sp_issue_operand
);

  logic         x_valid;
  logic         x_scalar;
  logic [3:0]   x_warp;
  logic [63:0]  x_inst;
  logic [7:0]   x_tag;
  logic [191:0] x_operand;
  logic [63:0]  x_dst_old;
  logic [30:0]  head_fields [16];
  logic [7:0]   head_tag [16];

  for (genvar w = 0; w < 16; w++) begin : g_head
    assign head_fields[w] = head_fields_packed[w];
    assign head_tag[w] = head_tag_packed[w];
  end

  isu_operand u_operand (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (scan_en),
    .grant           (grant),
    .head_fields     (head_fields),
    .head_tag        (head_tag),
    .head_scalar     (head_scalar),
    .steer_enable    (steer_enable),
    .credit_wait     (credit_wait),
    .hold            (hold),
    .vector_charge   (vector_charge),
    .scalar_charge   (scalar_charge),
    .ev_issue        (ev_issue),
    .ev_scalar_issue (ev_scalar_issue),
    .ev_vector_issue (ev_vector_issue),
    .ev_conflict     (ev_conflict),
    .read_select     (read_select),
    .read_inst       (read_inst),
    .read_tag        (read_tag),
    .release_valid   (release_valid),
    .release_warp    (release_warp),
    .w2_valid        (w2_valid),
    .w2_warp         (w2_warp),
    .w2_register     (w2_register),
    .w2_tag          (w2_tag),
    .w2_value        (w2_value),
    .t1_valid        (t1_valid),
    .t1_warp         (t1_warp),
    .t1_register     (t1_register),
    .t1_tag          (t1_tag),
    .t1_value        (t1_value),
    .x_valid         (x_valid),
    .x_scalar        (x_scalar),
    .x_warp          (x_warp),
    .x_inst          (x_inst),
    .x_tag           (x_tag),
    .x_operand       (x_operand),
    .x_dst_old       (x_dst_old)
  );

  isu_dispatch u_dispatch (
    .clock            (clock),
    .reset            (reset),
    .scan_en          (scan_en),
    .x_valid          (x_valid),
    .x_scalar         (x_scalar),
    .x_warp           (x_warp),
    .x_inst           (x_inst),
    .x_tag            (x_tag),
    .x_operand        (x_operand),
    .x_dst_old        (x_dst_old),
    .vector_return    (vector_return),
    .scalar_return    (scalar_return),
    .vec_valid        (vec_valid),
    .vec_ready        (vec_ready),
    .vec_warp         (vec_warp),
    .vec_inst         (vec_inst),
    .vec_tag          (vec_tag),
    .vec_operand      (vec_operand),
    .vec_dst_old      (vec_dst_old),
    .sp_issue_valid   (sp_issue_valid),
    .sp_issue_ready   (sp_issue_ready),
    .sp_issue_warp    (sp_issue_warp),
    .sp_issue_inst    (sp_issue_inst),
    .sp_issue_tag     (sp_issue_tag),
    .sp_issue_operand (sp_issue_operand)
  );

endmodule

module solofra_isu #(
  parameter int ISSUE_DEPTH = 2
) (
  input  logic          dec_valid,
  input  logic [3:0]    dec_warp,
  input  logic [63:0]   dec_inst,
  output logic [15:0]   dec_ready,

  input  logic          wb_valid,
  output logic          wb_ready,
  input  logic [3:0]    wb_warp,
  input  logic [5:0]    wb_reg,
  input  logic [31:0]   wb_mask,
  input  logic [1023:0] wb_data,

  output logic          vec_valid,
  input  logic          vec_ready,
  output logic [3:0]    vec_warp,
  output logic [63:0]   vec_inst,
  output logic [7:0]    vec_tag,
  output logic [191:0]  vec_operand,
  output logic [63:0]   vec_dst_old,

  output logic          sp_issue_valid,
  input  logic          sp_issue_ready,
  output logic [3:0]    sp_issue_warp,
  output logic [63:0]   sp_issue_inst,
  output logic [5:0]    sp_issue_tag,
  output logic [191:0]  sp_issue_operand,
  input  logic          sp_result_valid,
  output logic          sp_result_ready,
  input  logic [3:0]    sp_result_warp,
  input  logic [5:0]    sp_result_reg,
  input  logic [31:0]   sp_result_base,
  input  logic [31:0]   sp_result_stride,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,
  input  logic          test_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          scan_sync,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic [3:0]  core_clock;
  logic        clock;
  logic        reset;
  logic        fabric_clock;
  logic        fabric_reset;

  logic        steer_enable;
  logic        detect_enable;
  logic        ev_issue;
  logic        ev_scalar_issue;
  logic        ev_vector_issue;
  logic        ev_writeback;
  logic        ev_uniform;
  logic        ev_affine;
  logic        ev_conflict;
  logic        ev_scalar_result;

  logic        w2_valid;
  logic [3:0]  w2_warp;
  logic [5:0]  w2_register;
  logic [1:0]  w2_tag;
  logic [63:0] w2_value;
  logic        t1_valid;
  logic [3:0]  t1_warp;
  logic [5:0]  t1_register;
  logic [1:0]  t1_tag;
  logic [63:0] t1_value;

  logic        fill_valid;
  logic [3:0]  fill_warp;
  logic [15:0] fill_select [3];
  logic [1:0]  fill_entry;
  logic [63:0] fill_inst;
  logic [7:0]  fill_tag;
  logic [3:0]  fill_pending;
  logic [23:0] fill_register;

  logic [15:0] grant;
  logic [15:0] head_scalar;
  logic [15:0] head_waiting;
  logic [15:0] head_new;
  logic [30:0] head_fields [16];
  logic [7:0]  head_tag [16];
  logic [3:0]  head_pending [16];

  logic        hold;
  logic        credit_wait;
  logic        vector_charge;
  logic        scalar_charge;
  logic [15:0] read_select;
  logic [63:0] read_inst;
  logic [7:0]  read_tag;
  logic        release_valid;
  logic [3:0]  release_warp;

  logic         x_valid;
  logic         x_scalar;
  logic [3:0]   x_warp;
  logic [63:0]  x_inst;
  logic [7:0]   x_tag;
  logic [191:0] x_operand;
  logic [63:0]  x_dst_old;
  logic         vector_return;
  logic         scalar_return;

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // clocks, resets and control
  isu_clock_test u_clock_test (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_sync    (scan_sync),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .core_clock   (core_clock),
    .fabric_clock (fabric_clock),
    .core_reset   (reset),
    .fabric_reset (fabric_reset)
  );

  assign clock = core_clock[0];

  isu_control u_control (
    .fabric_clock     (fabric_clock),
    .fabric_reset     (fabric_reset),
    .core_clock       (clock),
    .core_reset       (reset),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .steer_enable     (steer_enable),
    .detect_enable    (detect_enable),
    .ev_issue         (ev_issue),
    .ev_scalar_issue  (ev_scalar_issue),
    .ev_vector_issue  (ev_vector_issue),
    .ev_writeback     (ev_writeback),
    .ev_uniform       (ev_uniform),
    .ev_affine        (ev_affine),
    .ev_conflict      (ev_conflict),
    .ev_scalar_result (ev_scalar_result)
  );

  // writeback and scalar result commit
  isu_detect u_detect (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (scan_en),
    .detect_enable   (detect_enable),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_warp         (wb_warp),
    .wb_reg          (wb_reg),
    .wb_mask         (wb_mask),
    .wb_data         (wb_data),
    .commit_wb_valid (w2_valid),
    .commit_wb_warp  (w2_warp),
    .commit_wb_reg   (w2_register),
    .commit_wb_tag   (w2_tag),
    .commit_wb_value (w2_value),
    .ev_writeback    (ev_writeback),
    .ev_uniform      (ev_uniform),
    .ev_affine       (ev_affine)
  );

  isu_scalar_result u_scalar_result (
    .clock            (clock),
    .reset            (reset),
    .sp_result_valid  (sp_result_valid),
    .sp_result_ready  (sp_result_ready),
    .sp_result_warp   (sp_result_warp),
    .sp_result_reg    (sp_result_reg),
    .sp_result_base   (sp_result_base),
    .sp_result_stride (sp_result_stride),
    .commit_wb_valid  (w2_valid),
    .commit_wb_reg    (w2_register[2:0]),
    .commit_wb_tag    (w2_tag),
    .commit_sp_valid  (t1_valid),
    .commit_sp_warp   (t1_warp),
    .commit_sp_reg    (t1_register),
    .commit_sp_tag    (t1_tag),
    .commit_sp_value  (t1_value),
    .ev_scalar_result (ev_scalar_result)
  );

  // ingress and refill
  isu_ibuf #(
    .ISSUE_DEPTH (ISSUE_DEPTH)
  ) u_ibuf (
    .clock         (clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_warp      (dec_warp),
    .dec_inst      (dec_inst),
    .release_valid (release_valid),
    .release_warp  (release_warp),
    .fill_valid    (fill_valid),
    .fill_warp     (fill_warp),
    .fill_select   (fill_select),
    .fill_entry    (fill_entry),
    .fill_inst     (fill_inst)
  );

  assign fill_register = {fill_inst[5:0], fill_inst[26:21], fill_inst[19:14], fill_inst[12:7]};

  isu_tag_table u_tag_table (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (scan_en),
    .w2_valid        (w2_valid),
    .w2_warp         (w2_warp),
    .w2_register     (w2_register),
    .w2_tag          (w2_tag),
    .t1_valid        (t1_valid),
    .t1_warp         (t1_warp),
    .t1_register     (t1_register),
    .t1_tag          (t1_tag),
    .lookup_select   (fill_select[0:1]),
    .lookup_register (fill_register),
    .lookup_tag      (fill_tag)
  );

  isu_scoreboard u_scoreboard (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (scan_en),
    .grant           (grant),
    .head_fields     (head_fields),
    .w2_valid        (w2_valid),
    .w2_warp         (w2_warp),
    .w2_register     (w2_register),
    .t1_valid        (t1_valid),
    .t1_warp         (t1_warp),
    .t1_register     (t1_register),
    .lookup_select   (fill_select[2]),
    .lookup_register (fill_register),
    .lookup_pending  (fill_pending)
  );

  // issue window and select
  isu_window #(
    .ISSUE_DEPTH (ISSUE_DEPTH)
  ) u_window (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_warp    (fill_warp),
    .fill_entry   (fill_entry),
    .fill_inst    (fill_inst),
    .fill_tag     (fill_tag),
    .fill_pending (fill_pending),
    .w2_valid     (w2_valid),
    .w2_warp      (w2_warp),
    .w2_register  (w2_register),
    .w2_tag       (w2_tag),
    .t1_valid     (t1_valid),
    .t1_warp      (t1_warp),
    .t1_register  (t1_register),
    .t1_tag       (t1_tag),
    .grant        (grant),
    .head_waiting (head_waiting),
    .head_new     (head_new),
    .head_fields  (head_fields),
    .head_tag     (head_tag),
    .head_pending (head_pending),
    .read_select  (read_select),
    .read_inst    (read_inst),
    .read_tag     (read_tag)
  );

  isu_select u_select (
    .clock           (clock),
    .reset           (reset),
    .head_waiting    (head_waiting),
    .head_new        (head_new),
    .head_fields     (head_fields),
    .head_tag        (head_tag),
    .head_pending    (head_pending),
    .w2_valid        (w2_valid),
    .w2_warp         (w2_warp),
    .w2_register     (w2_register),
    .w2_tag          (w2_tag),
    .t1_valid        (t1_valid),
    .t1_warp         (t1_warp),
    .t1_register     (t1_register),
    .t1_tag          (t1_tag),
    .steer_enable    (steer_enable),
    .hold            (hold),
    .vector_charge   (vector_charge),
    .scalar_charge   (scalar_charge),
    .vector_return   (vector_return),
    .scalar_return   (scalar_return),
    .credit_wait     (credit_wait),
    .grant           (grant),
    .head_scalar     (head_scalar)
  );

  // register read, crossbar and dispatch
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

module detect_proof (
  input  logic          clock,
  input  logic          reset,
  input  logic          detect_enable,
  input  logic          wb_valid,
  input  logic [3:0]    wb_warp,
  input  logic [5:0]    wb_reg,
  input  logic [31:0]   wb_mask,
  input  logic [1023:0] wb_data
);

  logic        reference_wb_ready;
  logic        reference_commit_wb_valid;
  logic [3:0]  reference_commit_wb_warp;
  logic [5:0]  reference_commit_wb_reg;
  logic [1:0]  reference_commit_wb_tag;
  logic [63:0] reference_commit_wb_value;
  logic        reference_ev_writeback;
  logic        reference_ev_uniform;
  logic        reference_ev_affine;
  logic        fast_wb_ready;
  logic        fast_commit_wb_valid;
  logic [3:0]  fast_commit_wb_warp;
  logic [5:0]  fast_commit_wb_reg;
  logic [1:0]  fast_commit_wb_tag;
  logic [63:0] fast_commit_wb_value;
  logic        fast_ev_writeback;
  logic        fast_ev_uniform;
  logic        fast_ev_affine;
  logic        started = 1'b0;

  reference_detect reference (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (1'b0),
    .detect_enable   (detect_enable),
    .wb_valid        (wb_valid),
    .wb_ready        (reference_wb_ready),
    .wb_warp         (wb_warp),
    .wb_reg          (wb_reg),
    .wb_mask         (wb_mask),
    .wb_data         (wb_data),
    .commit_wb_valid (reference_commit_wb_valid),
    .commit_wb_warp  (reference_commit_wb_warp),
    .commit_wb_reg   (reference_commit_wb_reg),
    .commit_wb_tag   (reference_commit_wb_tag),
    .commit_wb_value (reference_commit_wb_value),
    .ev_writeback    (reference_ev_writeback),
    .ev_uniform      (reference_ev_uniform),
    .ev_affine       (reference_ev_affine)
  );

  isu_detect fast (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (1'b0),
    .detect_enable   (detect_enable),
    .wb_valid        (wb_valid),
    .wb_ready        (fast_wb_ready),
    .wb_warp         (wb_warp),
    .wb_reg          (wb_reg),
    .wb_mask         (wb_mask),
    .wb_data         (wb_data),
    .commit_wb_valid (fast_commit_wb_valid),
    .commit_wb_warp  (fast_commit_wb_warp),
    .commit_wb_reg   (fast_commit_wb_reg),
    .commit_wb_tag   (fast_commit_wb_tag),
    .commit_wb_value (fast_commit_wb_value),
    .ev_writeback    (fast_ev_writeback),
    .ev_uniform      (fast_ev_uniform),
    .ev_affine       (fast_ev_affine)
  );

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  // one start state for both
  // the lane and result registers have no reset, so both units start from the same values,
  // and the block borrows start as the compare of the lanes that they are loaded with
  always_comb begin
    if (~started) begin
      assume (fast.w0_warp == reference.w0_warp);
      assume (fast.w0_reg == reference.w0_reg);
      assume (fast.w0_mask == reference.w0_mask);
      for (int i = 0; i < 32; i++) begin
        assume (fast.w0_lane[i] == reference.w0_lane[i]);
      end
      for (int j = 0; j < 3; j++) begin
        assume (fast.w0_block_borrow[j] == (fast.w0_lane[1][8*j +: 8] < fast.w0_lane[0][8*j +: 8]));
      end
      for (int j = 1; j < 3; j++) begin
        assume (fast.w0_block_equal[j] == (fast.w0_lane[1][8*j +: 8] == fast.w0_lane[0][8*j +: 8]));
      end
      assume (fast.result_warp == reference.result_warp);
      assume (fast.result_reg == reference.result_reg);
      assume (fast.result_base == reference.result_base);
      assume (fast.result_stride == reference.result_stride);
    end
  end

  // same outputs in every cycle from reset
  always_comb begin
    if (~started) begin
      assume (reset);
    end else begin
      assert (fast_wb_ready == reference_wb_ready);
      assert (fast_commit_wb_valid == reference_commit_wb_valid);
      assert (fast_commit_wb_warp == reference_commit_wb_warp);
      assert (fast_commit_wb_reg == reference_commit_wb_reg);
      assert (fast_commit_wb_tag == reference_commit_wb_tag);
      assert (fast_commit_wb_value == reference_commit_wb_value);
      assert (fast_ev_writeback == reference_ev_writeback);
      assert (fast_ev_uniform == reference_ev_uniform);
      assert (fast_ev_affine == reference_ev_affine);
    end
  end

  // same lane registers, which make the induction step one cycle long
  always_comb begin
    if (started) begin
      assert (fast.w0_valid == reference.w0_valid);
      assert (fast.w0_warp == reference.w0_warp);
      assert (fast.w0_reg == reference.w0_reg);
      assert (fast.w0_mask == reference.w0_mask);
      for (int i = 0; i < 32; i++) begin
        assert (fast.w0_lane[i] == reference.w0_lane[i]);
      end
      for (int j = 0; j < 3; j++) begin
        assert (fast.w0_block_borrow[j] == (fast.w0_lane[1][8*j +: 8] < fast.w0_lane[0][8*j +: 8]));
      end
      for (int j = 1; j < 3; j++) begin
        assert (fast.w0_block_equal[j] == (fast.w0_lane[1][8*j +: 8] == fast.w0_lane[0][8*j +: 8]));
      end
    end
  end

  // same gate enables
  // with open gates every register takes its next state each cycle, so equal next states
  // and equal enables give equal registers under the real gates as well. the block borrows
  // share the lane register's gate, so they are loaded with the lanes that they describe.
  always_comb begin
    if (started) begin
      assert (fast.u_w0_gate.enable == reference.u_w0_gate.enable);
      assert (fast.u_result_gate.enable == reference.u_result_gate.enable);
    end
  end

endmodule

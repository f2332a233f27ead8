module select_loop_window_miter #(
  parameter int ISSUE_DEPTH = 2
) (
  input  logic              clock,
  input  logic              reset,
  input  logic              fill_valid,
  input  logic [3:0]        fill_warp,
  input  logic [1:0]        fill_entry,
  input  logic [63:0]       fill_inst,
  input  logic [7:0]        fill_tag,
  input  logic [3:0]        fill_pending,
  input  logic              w2_valid,
  input  logic [3:0]        w2_warp,
  input  logic [5:0]        w2_register,
  input  logic [1:0]        w2_tag,
  input  logic              t1_valid,
  input  logic [3:0]        t1_warp,
  input  logic [5:0]        t1_register,
  input  logic [1:0]        t1_tag,
  input  logic [15:0]       grant,
  input  logic [15:0]       head_scalar,
  input  logic [15:0]       read_select
);

  logic [15:0] head_waiting;
  logic [15:0] head_new;
  logic [30:0] head_fields [16];
  logic [7:0]  head_tag [16];
  logic [3:0]  head_pending [16];
  logic [63:0] read_inst;
  logic [7:0]  read_tag;

  logic [15:0] reference_head_waiting;
  logic [15:0] reference_head_new;
  logic [30:0] reference_head_fields [16];
  logic [7:0]  reference_head_tag [16];
  logic [3:0]  reference_head_pending [16];
  logic [63:0] reference_read_inst;
  logic [7:0]  reference_read_tag;
  logic        reference_read_scalar;
  logic [3:0]  reference_read_need;

  logic        outputs_equal;
  logic [15:0] heads_equal;
  logic        started = 1'b0;
  logic        compared = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
    compared <= started;
  end

  reference_window #(
    .ISSUE_DEPTH (ISSUE_DEPTH)
  ) reference (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (1'b0),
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
    .head_scalar  (head_scalar),
    .head_waiting (reference_head_waiting),
    .head_new     (reference_head_new),
    .head_fields  (reference_head_fields),
    .head_tag     (reference_head_tag),
    .head_pending (reference_head_pending),
    .read_select  (read_select),
    .read_inst    (reference_read_inst),
    .read_tag     (reference_read_tag),
    .read_scalar  (reference_read_scalar),
    .read_need    (reference_read_need)
  );

  isu_window #(
    .ISSUE_DEPTH (ISSUE_DEPTH)
  ) window (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (1'b0),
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

  // Environment: reset first, then any inputs in any cycle. The grant, the steering and the read
  // select are free, so the proof holds whatever the select and the operand stage do.
  always_comb begin
    if (~started) begin
      assume (reset);
    end
  end

  // Outputs are compared one cycle late, from a register. The state that they are computed from is
  // then any state that meets the register assertions below, with a different instruction in every
  // entry, and not only a state that this model reaches.
  always_ff @(posedge clock) begin
    outputs_equal <= (heads_equal == 16'hffff)
                   & (read_inst == reference_read_inst)
                   & (read_tag == reference_read_tag);
  end

  always_comb begin
    if (compared) begin
      assert (outputs_equal);
    end
  end

  // Each register equals its counterpart and each clock gate has its counterpart's enable, in any
  // state and with any inputs, so the induction closes in one step. The gates pass every clock in
  // this model, which loads every instruction register in every cycle; equal enables carry the
  // result over to gated clocks.
  for (genvar w = 0; w < 16; w++) begin : g_warp
    logic [1:0] head_index;

    assign head_index = reference.g_warp[w].head_index;
    assign heads_equal[w] = (head_waiting[w] == reference_head_waiting[w])
                          & (head_new[w] == reference_head_new[w])
                          & (head_fields[w] == reference_head_fields[w])
                          & (head_tag[w] == reference_head_tag[w])
                          & (head_pending[w] == reference_head_pending[w]);

    always_comb begin
      if (started) begin
        assert (head_index < 2'(ISSUE_DEPTH));
        assert (window.g_warp[w].head == ISSUE_DEPTH'(1 << head_index));
        assert (window.g_warp[w].issued == ISSUE_DEPTH'(1 << ((int'(head_index) + ISSUE_DEPTH - 1) % ISSUE_DEPTH)));
        assert (window.g_warp[w].u_state_gate.enable == reference.g_warp[w].u_state_gate.enable);
      end
    end

    for (genvar e = 0; e < ISSUE_DEPTH; e++) begin : g_entry
      always_comb begin
        if (started) begin
          assert (window.g_warp[w].g_entry[e].u_inst_gate.enable == reference.g_warp[w].g_entry[e].u_inst_gate.enable);
          assert (window.g_warp[w].g_entry[e].inst == reference.g_warp[w].g_entry[e].inst);
          assert (window.g_warp[w].g_entry[e].tag == reference.g_warp[w].g_entry[e].tag);
          assert (window.g_warp[w].g_entry[e].pending == reference.g_warp[w].g_entry[e].pending);
          assert (window.g_warp[w].g_entry[e].waiting == reference.g_warp[w].g_entry[e].waiting);
        end
      end
    end
  end

endmodule

module select_loop_window_proof (
  input  logic              clock,
  input  logic              reset,
  input  logic              fill_valid,
  input  logic [3:0]        fill_warp,
  input  logic [1:0]        fill_entry,
  input  logic [63:0]       fill_inst,
  input  logic [7:0]        fill_tag,
  input  logic [3:0]        fill_pending,
  input  logic              w2_valid,
  input  logic [3:0]        w2_warp,
  input  logic [5:0]        w2_register,
  input  logic [1:0]        w2_tag,
  input  logic              t1_valid,
  input  logic [3:0]        t1_warp,
  input  logic [5:0]        t1_register,
  input  logic [1:0]        t1_tag,
  input  logic [15:0]       grant,
  input  logic [15:0]       head_scalar,
  input  logic [15:0]       read_select
);

  // the built depth
  select_loop_window_miter #(
    .ISSUE_DEPTH (2)
  ) depth_2 (
    .*
  );

endmodule

module credit_loop_proof (
  input  logic              clock,
  input  logic              reset,
  input  logic [15:0]       head_waiting,
  input  logic [15:0]       head_new,
  input  logic [15:0][30:0] head_fields_packed,
  input  logic [15:0][7:0]  head_tag_packed,
  input  logic [15:0][3:0]  head_pending_packed,
  input  logic [32:0]       head_upper,
  input  logic [7:0]        granted_tag,
  input  logic              steer_enable,
  input  logic              w2_valid,
  input  logic [3:0]        w2_warp,
  input  logic [5:0]        w2_register,
  input  logic [1:0]        w2_tag,
  input  logic [63:0]       w2_value,
  input  logic              t1_valid,
  input  logic [3:0]        t1_warp,
  input  logic [5:0]        t1_register,
  input  logic [1:0]        t1_tag,
  input  logic [63:0]       t1_value,
  input  logic              vec_ready,
  input  logic              sp_issue_ready
);

  localparam int WARPS = 16;

  logic [30:0]  head_fields [WARPS];
  logic [7:0]   head_tag [WARPS];
  logic [3:0]   head_pending [WARPS];
  logic         started = 1'b0;

  logic [15:0]  grant;
  logic [15:0]  head_scalar;
  logic         credit_wait;
  logic         hold;
  logic         vector_charge;
  logic         scalar_charge;
  logic         vector_return;
  logic         scalar_return;
  logic [15:0]  read_select;
  logic [63:0]  read_inst;
  logic [7:0]   read_tag;
  logic [30:0]  grant_fields;
  logic [63:0]  issued_inst;
  logic [7:0]   issued_tag;

  logic         x_valid;
  logic         x_scalar;
  logic [3:0]   x_warp;
  logic [63:0]  x_inst;
  logic [7:0]   x_tag;
  logic [191:0] x_operand;
  logic [63:0]  x_dst_old;

  for (genvar w = 0; w < WARPS; w++) begin : g_fields
    assign head_fields[w] = head_fields_packed[w];
    assign head_tag[w] = head_tag_packed[w];
    assign head_pending[w] = head_pending_packed[w];
  end

  always_ff @(posedge clock) begin
    started <= 1'b1;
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

  // Window model. The read stage sees the granted head's instruction and the tags taken at its
  // grant, and zero while nothing is selected.
  always_comb begin
    grant_fields = 31'd0;
    for (int w = 0; w < WARPS; w++) begin
      grant_fields = grant_fields | ({31{grant[w]}} & head_fields[w]);
    end
  end

  always_ff @(posedge clock) begin
    if (grant != 16'd0) begin
      issued_inst <= {head_upper, grant_fields};
      issued_tag <= granted_tag;
    end
  end

  assign read_inst = (read_select != 16'd0) ? issued_inst : 64'd0;
  assign read_tag = (read_select != 16'd0) ? issued_tag : 8'd0;

  isu_operand operand (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (1'b0),
    .grant           (grant),
    .head_fields     (head_fields),
    .head_tag        (head_tag),
    .head_scalar     (head_scalar),
    .steer_enable    (steer_enable),
    .credit_wait     (credit_wait),
    .hold            (hold),
    .vector_charge   (vector_charge),
    .scalar_charge   (scalar_charge),
    .ev_issue        (),
    .ev_scalar_issue (),
    .ev_vector_issue (),
    .ev_conflict     (),
    .read_select     (read_select),
    .read_inst       (read_inst),
    .read_tag        (read_tag),
    .release_valid   (),
    .release_warp    (),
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

  isu_dispatch dispatch (
    .clock            (clock),
    .reset            (reset),
    .scan_en          (1'b0),
    .x_valid          (x_valid),
    .x_scalar         (x_scalar),
    .x_warp           (x_warp),
    .x_inst           (x_inst),
    .x_tag            (x_tag),
    .x_operand        (x_operand),
    .x_dst_old        (x_dst_old),
    .vector_return    (vector_return),
    .scalar_return    (scalar_return),
    .vec_valid        (),
    .vec_ready        (vec_ready),
    .vec_warp         (),
    .vec_inst         (),
    .vec_tag          (),
    .vec_operand      (),
    .vec_dst_old      (),
    .sp_issue_valid   (),
    .sp_issue_ready   (sp_issue_ready),
    .sp_issue_warp    (),
    .sp_issue_inst    (),
    .sp_issue_tag     (),
    .sp_issue_operand ()
  );

  always_comb begin
    if (~started) begin
      assume (reset);
    end
  end

  // Every credit of a port is in the select, in X on its way to the port, or in the port's
  // queue. With the gates open, x_scalar follows r_scalar in every cycle. It still equals the
  // gated register whenever x_valid is set, which is the only time that dispatch reads it.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [2:0] credit;
    logic       in_x;
    logic       push;
    logic       pop;
    logic       full;
    logic [3:0] total;

    assign credit = (p == 0) ? select.vector_credit : select.scalar_credit;
    assign in_x = x_valid & (x_scalar == (p == 1));
    assign push = dispatch.g_port[p].push;
    assign pop = dispatch.g_port[p].pop;
    assign full = dispatch.g_port[p].output_valid & (dispatch.g_port[p].waiting_count == 2'd3);
    assign total = 4'(credit) + 4'(in_x) + 4'(dispatch.g_port[p].output_valid) + 4'(dispatch.g_port[p].waiting_count);

    always_comb begin
      if (started) begin
        assert (~(push & full & ~pop));

        // invariants of the induction
        assert (total == 4'd4);
        assert (credit <= 3'd4);
        assert (dispatch.g_port[p].output_valid | (dispatch.g_port[p].waiting_count == 2'd0));
      end
    end
  end

endmodule

module isu_sram_1rw_128x64 (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // proof model, read data left undriven and so free in every cycle
  logic [63:0] free_data;

  assign read_data = free_data;

endmodule

module dispatch_proof (
  input  logic         reset,
  input  logic         x_valid,
  input  logic         x_scalar,
  input  logic [3:0]   x_warp,
  input  logic [63:0]  x_inst,
  input  logic [7:0]   x_tag,
  input  logic [191:0] x_operand,
  input  logic [63:0]  x_dst_old,
  input  logic         vec_ready,
  input  logic         sp_issue_ready
);

  localparam int VECTOR_WIDTH = 4 + 64 + 8 + 192 + 64;
  localparam int SCALAR_WIDTH = 4 + 64 + 6 + 192;

  logic                    clock;
  logic                    started = 1'b0;
  logic [1:0]              push;
  logic [1:0]              port_ready;
  logic [VECTOR_WIDTH-1:0] reference_vector;
  logic [VECTOR_WIDTH-1:0] fast_vector;
  logic [SCALAR_WIDTH-1:0] reference_scalar;
  logic [SCALAR_WIDTH-1:0] fast_scalar;
  logic [1:0]              reference_return;
  logic [1:0]              fast_return;
  logic [1:0]              reference_valid;
  logic [1:0]              fast_valid;

  // the clock toggles in every solver step, so that the gates' latches see both phases
  proof_clock u_clock (
    .clock (clock)
  );

  reference_dispatch reference (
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
    .vector_return    (reference_return[0]),
    .scalar_return    (reference_return[1]),
    .vec_valid        (reference_valid[0]),
    .vec_ready        (vec_ready),
    .vec_warp         (reference_vector[331:328]),
    .vec_inst         (reference_vector[327:264]),
    .vec_tag          (reference_vector[263:256]),
    .vec_operand      (reference_vector[255:64]),
    .vec_dst_old      (reference_vector[63:0]),
    .sp_issue_valid   (reference_valid[1]),
    .sp_issue_ready   (sp_issue_ready),
    .sp_issue_warp    (reference_scalar[265:262]),
    .sp_issue_inst    (reference_scalar[261:198]),
    .sp_issue_tag     (reference_scalar[197:192]),
    .sp_issue_operand (reference_scalar[191:0])
  );

  isu_dispatch fast (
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
    .vector_return    (fast_return[0]),
    .scalar_return    (fast_return[1]),
    .vec_valid        (fast_valid[0]),
    .vec_ready        (vec_ready),
    .vec_warp         (fast_vector[331:328]),
    .vec_inst         (fast_vector[327:264]),
    .vec_tag          (fast_vector[263:256]),
    .vec_operand      (fast_vector[255:64]),
    .vec_dst_old      (fast_vector[63:0]),
    .sp_issue_valid   (fast_valid[1]),
    .sp_issue_ready   (sp_issue_ready),
    .sp_issue_warp    (fast_scalar[265:262]),
    .sp_issue_inst    (fast_scalar[261:198]),
    .sp_issue_tag     (fast_scalar[197:192]),
    .sp_issue_operand (fast_scalar[191:0])
  );

  assign push = {x_valid & x_scalar, x_valid & ~x_scalar};
  assign port_ready = {sp_issue_ready, vec_ready};

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  // same ports in every cycle from reset
  always_comb begin
    if (~started) begin
      assume (reset);
    end else begin
      assert (fast_return == reference_return);
      assert (fast_valid == reference_valid);
      assert (fast_vector == reference_vector);
      assert (fast_scalar == reference_scalar);
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [1:0] count;
    logic [1:0] read_pointer;
    logic [1:0] write_pointer;
    logic       valid;

    assign count = reference.g_port[p].waiting_count;
    assign read_pointer = reference.g_port[p].read_pointer;
    assign write_pointer = reference.g_port[p].write_pointer;
    assign valid = reference.g_port[p].output_valid;

    // no push reaches a port that holds four and does not pop, since the select unit
    // charges one of the port's four credits for every instruction on its way here and
    // gets it back only when the port pops
    always_comb begin
      assume (~(push[p] & (count == 2'd3) & valid & ~port_ready[p]));
    end

    // same queue state, and the entries in use hold the same instructions
    always_comb begin
      if (started) begin
        assert (fast.g_port[p].waiting_count == count);
        assert (fast.g_port[p].read_pointer == read_pointer);
        assert (fast.g_port[p].write_pointer == write_pointer);
        assert (fast.g_port[p].output_valid == valid);
        assert (fast.g_port[p].output_payload == reference.g_port[p].output_payload);
        assert (read_pointer != 2'd3);
        assert (write_pointer != 2'd3);
        assert (count != 2'd0 || read_pointer == write_pointer);
        assert (count != 2'd1 || write_pointer == ((read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1));
        assert (count != 2'd2 || read_pointer == ((write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1));
        assert (count != 2'd3 || read_pointer == write_pointer);
        assert (valid || (count == 2'd0 && reference.g_port[p].output_payload == '0));
      end
    end

    for (genvar e = 0; e < 3; e++) begin : g_entry
      logic [1:0] offset;

      assign offset = (e >= read_pointer) ? 2'(e - read_pointer) : 2'(e + 3 - read_pointer);

      always_comb begin
        if (started & (offset < count)) begin
          assert (fast.g_port[p].g_waiting[e].payload == reference.g_port[p].g_waiting[e].payload);
        end
      end
    end
  end

endmodule

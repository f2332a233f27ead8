module refill_buffer_proof (
  input  logic        clock,
  input  logic        reset,
  input  logic        dec_valid,
  input  logic [3:0]  dec_warp,
  input  logic [63:0] dec_inst,
  input  logic        release_valid,
  input  logic [3:0]  release_warp,
  input  logic [63:0] read_data
);

  logic [15:0] dec_ready;
  logic        fill_valid;
  logic [3:0]  fill_warp;
  logic [15:0] fill_select [3];
  logic [1:0]  fill_entry;
  logic [63:0] fill_inst;
  logic [15:0] reference_dec_ready;
  logic        reference_fill_valid;
  logic [3:0]  reference_fill_warp;
  logic [1:0]  reference_fill_entry;
  logic [63:0] reference_fill_inst;
  logic        started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  // revision 1.2's buffer
  reference_ibuf #(
    .ISSUE_DEPTH (2)
  ) reference (
    .clock         (clock),
    .reset         (reset),
    .scan_en       (1'b0),
    .dec_valid     (dec_valid),
    .dec_ready     (reference_dec_ready),
    .dec_warp      (dec_warp),
    .dec_inst      (dec_inst),
    .release_valid (release_valid),
    .release_warp  (release_warp),
    .fill_valid    (reference_fill_valid),
    .fill_warp     (reference_fill_warp),
    .fill_entry    (reference_fill_entry),
    .fill_inst     (reference_fill_inst)
  );

  isu_ibuf #(
    .ISSUE_DEPTH (2)
  ) buffer (
    .clock         (clock),
    .reset         (reset),
    .scan_en       (1'b0),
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

  // Environment: reset first, then every input free, releases included. Both macros return the
  // same free read data, which is sound while their inputs are equal in every cycle (asserted
  // below), since the macro's read data depends only on its inputs of earlier cycles.
  always_comb begin
    if (~started) begin
      assume (reset);
    end
  end

  // outputs toward the window, the one-hot copy and the macro's inputs
  always_comb begin
    if (started) begin
      assert (dec_ready == reference_dec_ready);
      assert (fill_valid == reference_fill_valid);
      assert (fill_warp == reference_fill_warp);
      assert (fill_entry == reference_fill_entry);
      assert (fill_inst == reference_fill_inst);
      assert (fill_select[0] == (16'd1 << fill_warp));
      assert (fill_select[1] == (16'd1 << fill_warp));
      assert (fill_select[2] == (16'd1 << fill_warp));
      assert (buffer.u_ibuf_ram.read_enable == reference.u_ibuf_ram.read_enable);
      assert (buffer.u_ibuf_ram.read_address == reference.u_ibuf_ram.read_address);
      assert (buffer.u_ibuf_ram.write_enable == reference.u_ibuf_ram.write_enable);
      assert (buffer.u_ibuf_ram.write_address == reference.u_ibuf_ram.write_address);
      assert (buffer.u_ibuf_ram.write_data == reference.u_ibuf_ram.write_data);
    end
  end

  // state invariants for the induction step
  for (genvar w = 0; w < 16; w++) begin : g_warp
    always_comb begin
      if (started) begin
        assert (buffer.buffer_count[w] == reference.buffer_count[w]);
        assert (buffer.written_count[w] == reference.written_count[w]);
        assert (buffer.tail_index[w] == reference.tail_index[w]);
        assert (buffer.read_index[w] == reference.read_index[w]);
        assert (buffer.busy_count[w] == reference.busy_count[w]);
        assert (buffer.fill_index[w] == reference.fill_index[w]);
        assert (buffer.eligible[w] == ((buffer.written_count[w] != 4'd0) & (buffer.busy_count[w] != 2'd2)));
      end
    end
  end

  always_comb begin
    if (started) begin
      assert (buffer.priority_mask == reference.priority_mask);
      assert (buffer.d0_valid == reference.d0_valid);
      assert (buffer.d0_warp == reference.d0_warp);
      assert (buffer.d0_inst == reference.d0_inst);
    end
  end

endmodule

module isu_sram_1r1w_128x64 (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  assign read_data = refill_buffer_proof.read_data;

endmodule

module operand_hold_proof (
  input  logic              clock,
  input  logic              reset,
  input  logic [15:0]       grant,
  input  logic [15:0][30:0] head_fields_packed,
  input  logic [15:0][7:0]  head_tag_packed,
  input  logic [15:0]       head_scalar,
  input  logic [32:0]       head_upper,
  input  logic [7:0]        granted_tag,
  input  logic              steer_enable,
  input  logic              credit_wait,
  input  logic              w2_valid,
  input  logic [3:0]        w2_warp,
  input  logic [5:0]        w2_register,
  input  logic [1:0]        w2_tag,
  input  logic [63:0]       w2_value,
  input  logic              t1_valid,
  input  logic [3:0]        t1_warp,
  input  logic [5:0]        t1_register,
  input  logic [1:0]        t1_tag,
  input  logic [63:0]       t1_value
);

  localparam int WARPS = 16;
  localparam int BANKS = 8;
  localparam int SLOTS = 4;

  logic [30:0]  head_fields [WARPS];
  logic [7:0]   head_tag [WARPS];
  logic         grant_many;
  logic         started = 1'b0;
  logic         settled = 1'b0;

  logic [63:0]  issued_inst;
  logic [7:0]   issued_tag;
  logic         issued_scalar;
  logic [3:0]   issued_need;
  logic [3:0]   head_need [WARPS];
  logic [3:0]   grant_need;
  logic         grant_scalar;
  logic [30:0]  grant_fields;

  logic [63:0]  read_inst;
  logic [7:0]   read_tag;
  logic         read_scalar;
  logic [3:0]   read_need;
  logic [5:0]   read_register [SLOTS];

  logic         reference_hold;
  logic         reference_vector_charge;
  logic         reference_scalar_charge;
  logic         reference_ev_issue;
  logic         reference_ev_scalar_issue;
  logic         reference_ev_vector_issue;
  logic         reference_ev_conflict;
  logic [15:0]  reference_read_select;
  logic         reference_release_valid;
  logic [3:0]   reference_release_warp;
  logic         reference_x_valid;
  logic         reference_x_scalar;
  logic [3:0]   reference_x_warp;
  logic [63:0]  reference_x_inst;
  logic [7:0]   reference_x_tag;
  logic [191:0] reference_x_operand;
  logic [63:0]  reference_x_dst_old;

  logic         hold;
  logic         vector_charge;
  logic         scalar_charge;
  logic         ev_issue;
  logic         ev_scalar_issue;
  logic         ev_vector_issue;
  logic         ev_conflict;
  logic [15:0]  read_select;
  logic         release_valid;
  logic [3:0]   release_warp;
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
  end

  always_ff @(posedge clock) begin
    started <= 1'b1;
    settled <= started;
  end

  // Window model. The read stage sees the granted head's instruction, its tags, its steering and
  // the bank reads decided at the grant, and zero while nothing is selected. Revision 1.2's window
  // keeps them so: the issued entry is counted busy by the buffer until its release and is not
  // refilled before, its scalar and need bits are written only at its grant, and its tags stop
  // following commits once it is granted.
  for (genvar w = 0; w < WARPS; w++) begin : g_window
    logic       w2_here;
    logic       t1_here;
    logic [5:0] register [SLOTS];
    logic [1:0] tag_next [SLOTS];

    assign w2_here = w2_valid & (w2_warp == 4'(w));
    assign t1_here = t1_valid & (t1_warp == 4'(w));
    assign register[0] = head_fields[w][12:7];
    assign register[1] = head_fields[w][19:14];
    assign register[2] = head_fields[w][26:21];
    assign register[3] = head_fields[w][5:0];

    for (genvar f = 0; f < SLOTS; f++) begin : g_field
      always_comb begin
        if (t1_here & (t1_register == register[f])) begin
          tag_next[f] = t1_tag;
        end else if (w2_here & (w2_register == register[f])) begin
          tag_next[f] = w2_tag;
        end else begin
          tag_next[f] = head_tag[w][2*f +: 2];
        end
      end
    end

    assign head_need[w][0] = head_fields[w][13] & ((tag_next[0] == 2'b01) | (tag_next[0] == 2'b10));
    assign head_need[w][1] = head_fields[w][20] & ((tag_next[1] == 2'b01) | (tag_next[1] == 2'b10));
    assign head_need[w][2] = head_fields[w][27] & ((tag_next[2] == 2'b01) | (tag_next[2] == 2'b10));
    assign head_need[w][3] = head_fields[w][6] & ((tag_next[3] == 2'b01) | (tag_next[3] == 2'b10)) & ~head_scalar[w];
  end

  always_comb begin
    grant_many = 1'b0;
    grant_need = 4'd0;
    grant_scalar = 1'b0;
    grant_fields = 31'd0;
    for (int w = 0; w < WARPS; w++) begin
      grant_many = grant_many | (grant[w] & ((grant & ~(16'd1 << w)) != 16'd0));
      grant_need = grant_need | ({4{grant[w]}} & head_need[w]);
      grant_scalar = grant_scalar | (grant[w] & head_scalar[w]);
      grant_fields = grant_fields | ({31{grant[w]}} & head_fields[w]);
    end
  end

  always_ff @(posedge clock) begin
    if (grant != 16'd0) begin
      issued_inst <= {head_upper, grant_fields};
      issued_tag <= granted_tag;
      issued_scalar <= grant_scalar;
      issued_need <= grant_need;
    end
  end

  assign read_inst = (reference_read_select != 16'd0) ? issued_inst : 64'd0;
  assign read_tag = (reference_read_select != 16'd0) ? issued_tag : 8'd0;
  assign read_scalar = (reference_read_select != 16'd0) & issued_scalar;
  assign read_need = (reference_read_select != 16'd0) ? issued_need : 4'd0;

  assign read_register[0] = read_inst[12:7];
  assign read_register[1] = read_inst[19:14];
  assign read_register[2] = read_inst[26:21];
  assign read_register[3] = read_inst[5:0];

  // revision 1.2's operand unit
  reference_operand reference (
    .clock           (clock),
    .reset           (reset),
    .scan_en         (1'b0),
    .grant           (grant),
    .steer_enable    (steer_enable),
    .credit_wait     (credit_wait),
    .hold            (reference_hold),
    .vector_charge   (reference_vector_charge),
    .scalar_charge   (reference_scalar_charge),
    .ev_issue        (reference_ev_issue),
    .ev_scalar_issue (reference_ev_scalar_issue),
    .ev_vector_issue (reference_ev_vector_issue),
    .ev_conflict     (reference_ev_conflict),
    .read_select     (reference_read_select),
    .read_inst       (read_inst),
    .read_tag        (read_tag),
    .read_scalar     (read_scalar),
    .read_need       (read_need),
    .release_valid   (reference_release_valid),
    .release_warp    (reference_release_warp),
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
    .x_valid         (reference_x_valid),
    .x_scalar        (reference_x_scalar),
    .x_warp          (reference_x_warp),
    .x_inst          (reference_x_inst),
    .x_tag           (reference_x_tag),
    .x_operand       (reference_x_operand),
    .x_dst_old       (reference_x_dst_old)
  );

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

  // Environment: reset first, then at most one grant, and none while the read stage holds, as the
  // select makes them. Heads, tags, steering, credit waits and commits are free in any cycle.
  always_comb begin
    if (~started) begin
      assume (reset);
    end
    assume (~grant_many);
    if (reference_hold) begin
      assume (grant == 16'd0);
    end
  end

  // The banks are cut at their pins. Their read data is free and alike on both sides, which is
  // what two equal memories give once their pins have been proved equal in every cycle before.
  // The capture registers have no reset in either revision and leave the first reset alike.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_comb begin
      if (settled) begin
        assume (reference.bank_data[b] == operand.bank_data[b]);
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_start
    always_comb begin
      if (started & ~settled) begin
        assume (reference.operand_hold[i] == operand.operand_hold[i]);
      end
    end
  end

  // The X stage loads its tags in the reset cycle, from the written tags of the start state,
  // which the same edge clears. Both sides start with alike written tags.
  always_comb begin
    if (~started) begin
      assume (reference.payload_tag == operand.payload_tag);
    end
  end

  // outputs and bank pins, in every cycle from reset
  always_comb begin
    if (started) begin
      assert (hold == reference_hold);
      assert (vector_charge == reference_vector_charge);
      assert (scalar_charge == reference_scalar_charge);
      assert (ev_issue == reference_ev_issue);
      assert (ev_scalar_issue == reference_ev_scalar_issue);
      assert (ev_vector_issue == reference_ev_vector_issue);
      assert (ev_conflict == reference_ev_conflict);
      assert (read_select == reference_read_select);
      assert (release_valid == reference_release_valid);
      assert (release_warp == reference_release_warp);
      assert (x_valid == reference_x_valid);
      assert (x_scalar == reference_x_scalar);
      assert (x_warp == reference_x_warp);
      assert (x_inst == reference_x_inst);
      assert (x_tag == reference_x_tag);
      assert (x_operand == reference_x_operand);
      assert (x_dst_old == reference_x_dst_old);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pins
    always_comb begin
      if (started) begin
        assert (operand.g_bank[b].u_arf_bank.enable == reference.g_bank[b].u_arf_bank.enable);
        assert (operand.g_bank[b].u_arf_bank.write == reference.g_bank[b].u_arf_bank.write);
        assert (operand.g_bank[b].u_arf_bank.address == reference.g_bank[b].u_arf_bank.address);
        assert (operand.g_bank[b].u_arf_bank.write_data == reference.g_bank[b].u_arf_bank.write_data);
      end
    end
  end

  // Registers behind the open clock gates take their next state in every cycle, so the gate
  // enables are compared too.
  always_comb begin
    if (started) begin
      assert (operand.u_x_gate.enable == reference.u_x_gate.enable);
      assert (operand.u_capture_gate.enable == reference.u_capture_gate.enable);
    end
  end

  // state invariants for the induction, each proved with the rest
  always_comb begin
    if (started) begin
      assert (operand.r_valid == reference.r_valid);
      assert (operand.r_steer_enable == reference.r_steer_enable);
      assert (operand.r_warp == reference.r_warp);
      assert (operand.r_done == reference.r_done);
      assert (operand.read_last == reference.read_last);
      assert (operand.hold_last == reference.hold_last);
      assert (operand.x_need == reference.x_need);
      assert (operand.x_tag_stored == reference.x_tag_stored);
      assert (operand.r_written == reference.r_written);
      assert (reference.r_valid == (reference_read_select != 16'd0));
      assert ((reference_read_select & (reference_read_select - 16'd1)) == 16'd0);
      assert (operand.r_need == reference.need);
      assert (operand.r_scalar == reference.scalar);
      assert ((reference.r_done[2:0] & ~read_need[2:0]) == 3'd0);
      assert (reference.r_valid | ~reference.r_turned);
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    always_comb begin
      if (started) begin
        assert (operand.operand_hold[i] == reference.operand_hold[i]);
        if (reference.read_last[i]) begin
          assert (operand.read_bank_last[i] == reference.read_bank_last[i]);
        end
        if (reference.r_written[i]) begin
          assert (operand.r_written_tag[i] == reference.r_written_tag[i]);
        end
        if (reference.r_valid) begin
          assert (operand.r_bank[i] == read_register[i][2:0]);
          assert (operand.r_row[i] == read_register[i][5:3]);
        end
      end
    end

    for (genvar j = 0; j < i; j++) begin : g_pair
      always_comb begin
        if (started & reference.r_valid) begin
          assert (operand.r_same_bank[i][j] == (read_register[j][2:0] == read_register[i][2:0]));
          assert (operand.r_conflict[i][j] == ((read_register[j][2:0] == read_register[i][2:0]) & (read_register[j][5:3] != read_register[i][5:3])));
        end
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

  // Proof model: the read data is left undriven, so it is free in every cycle, and the proof
  // relates the two sides' banks.
  logic [63:0] free_data;

  assign read_data = free_data;

endmodule

module isu_operand (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [15:0]  grant,
  input  logic [30:0]  head_fields [16],
  input  logic [7:0]   head_tag [16],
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

  output logic         x_valid,
  output logic         x_scalar,
  output logic [3:0]   x_warp,
  output logic [63:0]  x_inst,
  output logic [7:0]   x_tag,
  output logic [191:0] x_operand,
  output logic [63:0]  x_dst_old
);

  localparam int WARPS = 16;
  localparam int BANKS = 8;
  localparam int SLOTS = 4;
  localparam logic [1:0] UNIFORM = 2'b01;
  localparam logic [1:0] AFFINE = 2'b10;
  localparam logic [1:0] VECTOR = 2'b00;

  logic [SLOTS-1:0] head_need [WARPS];
  logic [2:0]  head_bank [WARPS][SLOTS];
  logic [2:0]  head_row [WARPS][SLOTS];
  logic [SLOTS-1:0] head_same_bank [WARPS][SLOTS];
  logic [SLOTS-1:0] head_conflict [WARPS][SLOTS];

  logic [3:0]  grant_warp;
  logic        grant_scalar;
  logic [SLOTS-1:0] grant_need;
  logic [2:0]  grant_bank [SLOTS];
  logic [2:0]  grant_row [SLOTS];
  logic [SLOTS-1:0] grant_same_bank [SLOTS];
  logic [SLOTS-1:0] grant_conflict [SLOTS];

  logic        r_valid;
  logic        r_steer_enable;
  logic [15:0] r_select;
  logic [3:0]  r_warp;
  logic        r_scalar;
  logic [SLOTS-1:0] r_need;
  logic [2:0]  r_bank [SLOTS];
  logic [2:0]  r_row [SLOTS];
  logic [SLOTS-1:0] r_same_bank [SLOTS];
  logic [SLOTS-1:0] r_conflict [SLOTS];
  logic [SLOTS-1:0] r_done;

  logic [SLOTS-1:0] pending_read;
  logic [SLOTS-1:0] write_blocked;
  logic [SLOTS-1:0] read_blocked;
  logic [SLOTS-1:0] issue;
  logic        write_hold;
  logic        read_hold;
  logic        move;

  logic [BANKS-1:0] w2_write;
  logic [BANKS-1:0] t1_write;
  logic [BANKS-1:0] write_busy;
  logic [63:0] bank_data [BANKS];

  logic [SLOTS-1:0] read_last;
  logic [2:0]  read_bank_last [SLOTS];
  logic        hold_last;
  logic [63:0] read_value [SLOTS];
  logic        capture_clock;
  logic [63:0] operand_hold [SLOTS];

  logic [SLOTS-1:0] w2_same;
  logic [SLOTS-1:0] t1_same;
  logic [SLOTS-1:0] tracked;
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] r_written;
  logic [1:0]  r_written_tag [SLOTS];
  logic [7:0]  payload_tag;
  logic [1:0]  tag_next [SLOTS];
  logic [2:0]  source_valid;
  logic [2:0]  compressed_next;
  logic [2:0]  affine_next;
  logic        single_affine_next;
  logic        fit_next;
  logic        scalar_next;
  logic        need_dst_next;

  logic        x_clock;
  logic [SLOTS-1:0] x_need;
  logic [7:0]  x_tag_stored;
  logic [63:0] operand [SLOTS];

  // bank reads of every head, with the tags that a grant in this cycle would take
  for (genvar w = 0; w < WARPS; w++) begin : g_head
    logic       w2_here;
    logic       t1_here;
    logic [5:0] register [SLOTS];
    logic [SLOTS-1:0] field_valid;

    assign w2_here = w2_valid & (w2_warp == 4'(w));
    assign t1_here = t1_valid & (t1_warp == 4'(w));

    assign register[0] = head_fields[w][12:7];
    assign register[1] = head_fields[w][19:14];
    assign register[2] = head_fields[w][26:21];
    assign register[3] = head_fields[w][5:0];
    assign field_valid = {head_fields[w][6], head_fields[w][27], head_fields[w][20], head_fields[w][13]};

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      logic       w2_match;
      logic       t1_match;
      logic [1:0] tag;
      logic       compressed;

      assign w2_match = w2_here & (w2_register == register[i]);
      assign t1_match = t1_here & (t1_register == register[i]);

      always_comb begin
        if (t1_match) begin
          tag = t1_tag;
        end else if (w2_match) begin
          tag = w2_tag;
        end else begin
          tag = head_tag[w][2*i +: 2];
        end
      end

      assign compressed = (tag == UNIFORM) | (tag == AFFINE);

      // the destination's old value goes only to the vector pipe
      if (i == SLOTS - 1) begin : g_destination
        assign head_need[w][i] = field_valid[i] & compressed & ~head_scalar[w];
      end else begin : g_source
        assign head_need[w][i] = field_valid[i] & compressed;
      end

      assign head_bank[w][i] = register[i][2:0];
      assign head_row[w][i] = register[i][5:3];

      // read-to-read pairs with each earlier slot
      for (genvar j = 0; j < SLOTS; j++) begin : g_earlier
        if (j < i) begin : g_pair
          assign head_same_bank[w][i][j] = (register[j][2:0] == register[i][2:0]);
          assign head_conflict[w][i][j] = head_same_bank[w][i][j] & (register[j][5:3] != register[i][5:3]);
        end else begin : g_none
          assign head_same_bank[w][i][j] = 1'b0;
          assign head_conflict[w][i][j] = 1'b0;
        end
      end
    end
  end

  // The granted head's bank reads are registered with the grant, so that the hold starts at
  // these registers and not at the window's payload mux.
  always_comb begin
    grant_warp = 4'd0;
    grant_scalar = 1'b0;
    grant_need = '0;
    for (int i = 0; i < SLOTS; i++) begin
      grant_bank[i] = 3'd0;
      grant_row[i] = 3'd0;
      grant_same_bank[i] = '0;
      grant_conflict[i] = '0;
    end
    for (int w = 0; w < WARPS; w++) begin
      grant_warp = grant_warp | ({4{grant[w]}} & 4'(w));
      grant_scalar = grant_scalar | (grant[w] & head_scalar[w]);
      grant_need = grant_need | ({SLOTS{grant[w]}} & head_need[w]);
      for (int i = 0; i < SLOTS; i++) begin
        grant_bank[i] = grant_bank[i] | ({3{grant[w]}} & head_bank[w][i]);
        grant_row[i] = grant_row[i] | ({3{grant[w]}} & head_row[w][i]);
        grant_same_bank[i] = grant_same_bank[i] | ({SLOTS{grant[w]}} & head_same_bank[w][i]);
        grant_conflict[i] = grant_conflict[i] | ({SLOTS{grant[w]}} & head_conflict[w][i]);
      end
    end
  end

  // register read stage, loaded by the grant
  always_ff @(posedge clock) begin
    if (reset) begin
      r_valid <= 1'b0;
      r_select <= 16'd0;
      r_warp <= 4'd0;
      r_steer_enable <= 1'b0;
      r_scalar <= 1'b0;
      r_need <= '0;
    end else if (~hold) begin
      r_valid <= grant != 16'd0;
      r_select <= grant;
      r_warp <= grant_warp;
      r_steer_enable <= steer_enable;
      r_scalar <= grant_scalar;
      r_need <= grant_need;
    end else if (written != 4'd0) begin
      r_scalar <= scalar_next;
      r_need[3] <= need_dst_next;
    end
  end

  always_ff @(posedge clock) begin
    if (~hold) begin
      for (int i = 0; i < SLOTS; i++) begin
        r_bank[i] <= grant_bank[i];
        r_row[i] <= grant_row[i];
        r_same_bank[i] <= grant_same_bank[i];
        r_conflict[i] <= grant_conflict[i];
      end
    end
  end

  assign read_select = r_select;

  // An issue is counted, and its credit charged, as it leaves for its port. The select checks
  // credits against the port of a held instruction too, since a hold cancels its grant anyway.
  assign vector_charge = r_valid & ~r_scalar;
  assign scalar_charge = r_valid & r_scalar;

  // bank arbitration: w2 write, then t1 write, then the reads in slot order
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_busy
    assign w2_write[b] = w2_valid & (w2_tag != 2'b00) & (w2_register[2:0] == 3'(b));
    assign t1_write[b] = t1_valid & (t1_tag != 2'b00) & (t1_register[2:0] == 3'(b));
    assign write_busy[b] = w2_write[b] | t1_write[b];
  end

  // a read goes when its bank is free of writes and no earlier slot reads another register there
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic claimed;

      pending_read[i] = r_need[i] & ~r_done[i];
      write_blocked[i] = write_busy[r_bank[i]];
      read_blocked[i] = 1'b0;
      claimed = 1'b0;
      for (int j = 0; j < i; j++) begin
        read_blocked[i] = read_blocked[i] | (~claimed & pending_read[j] & r_conflict[i][j]);
        claimed = claimed | (pending_read[j] & r_same_bank[i][j]);
      end
      issue[i] = pending_read[i] & ~write_blocked[i] & ~read_blocked[i];
    end
  end

  // Any two pending reads of different registers in one bank hold the stage, whichever slot the
  // first of the bank lets through, so the hold needs no priority chain.
  always_comb begin
    write_hold = 1'b0;
    read_hold = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      write_hold = write_hold | (pending_read[i] & write_blocked[i]);
      for (int j = 0; j < i; j++) begin
        read_hold = read_hold | (pending_read[j] & pending_read[i] & r_conflict[i][j]);
      end
    end
  end

  // a bank conflict is counted, a wait for the credit of the port after a turn is not
  assign hold = write_hold | read_hold | credit_wait;
  assign ev_conflict = write_hold | read_hold;
  assign move = r_valid & ~hold;
  assign ev_issue = move;
  assign ev_scalar_issue = move & r_scalar;
  assign ev_vector_issue = move & ~r_scalar;
  assign release_valid = move;
  assign release_warp = r_warp;

  always_ff @(posedge clock) begin
    if (reset | ~hold) begin
      r_done <= 4'd0;
    end else begin
      r_done <= r_done | issue;
    end
  end

  // A uniform or affine write of a register whose read still waits goes first, and the read then
  // returns the written value, so the source also takes that write's tag. At most one write
  // reaches a bank in a cycle. The old destination is followed until its read is made, also
  // while no read is asked for, because a turn to the vector port adds that read later.
  assign tracked[2:0] = pending_read[2:0];
  assign tracked[3] = r_valid & read_inst[6] & ~r_done[3];

  for (genvar i = 0; i < SLOTS; i++) begin : g_written
    assign w2_same[i] = w2_valid & (w2_tag != 2'b00) & (w2_warp == r_warp) & (w2_register == {r_row[i], r_bank[i]});
    assign t1_same[i] = t1_valid & (t1_tag != 2'b00) & (t1_warp == r_warp) & (t1_register == {r_row[i], r_bank[i]});
    assign written[i] = tracked[i] & (w2_same[i] | t1_same[i]);

    always_ff @(posedge clock) begin
      if (written[i]) begin
        r_written_tag[i] <= w2_same[i] ? w2_tag : t1_tag;
      end
    end

    assign payload_tag[2*i +: 2] = r_written[i] ? r_written_tag[i] : read_tag[2*i +: 2];
  end

  always_ff @(posedge clock) begin
    if (reset | ~hold) begin
      r_written <= 4'd0;
    end else begin
      r_written <= r_written | written;
    end
  end

  // A written tag can change the steering, so the port is chosen again from the tags that the
  // dispatch will carry. Only the vector port reads the old destination.
  for (genvar i = 0; i < SLOTS; i++) begin : g_tag_next
    assign tag_next[i] = written[i] ? (w2_same[i] ? w2_tag : t1_tag) : payload_tag[2*i +: 2];
  end

  assign source_valid = {read_inst[27], read_inst[20], read_inst[13]};

  for (genvar i = 0; i < 3; i++) begin : g_fit
    assign compressed_next[i] = (tag_next[i] == UNIFORM) | (tag_next[i] == AFFINE) | ~source_valid[i];
    assign affine_next[i] = (tag_next[i] == AFFINE) & source_valid[i];
  end

  assign single_affine_next = ~((affine_next[0] & affine_next[1]) | (affine_next[0] & affine_next[2])
                               | (affine_next[1] & affine_next[2]));

  always_comb begin
    case (read_inst[29:28])
      2'd1: fit_next = (&compressed_next) & (affine_next == 3'd0);
      2'd2: fit_next = (&compressed_next) & single_affine_next;
      2'd3: fit_next = &compressed_next;
      default: fit_next = 1'b0;
    endcase
  end

  assign scalar_next = r_steer_enable & read_inst[30] & fit_next;
  assign need_dst_next = read_inst[6] & (tag_next[3] != VECTOR) & ~scalar_next;

  // affine register file banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SLOTS-1:0] pending_here;
    logic [2:0] read_row;
    logic [6:0] address;
    logic [63:0] write_data;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign pending_here[i] = pending_read[i] & (r_bank[i] == 3'(b));
    end

    // Every read that goes to a bank has the register of the first pending read there, so that
    // read gives the row. A bank with a pending read and no write always reads.
    always_comb begin
      logic claimed;

      read_row = 3'd0;
      claimed = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (pending_here[i] & ~claimed) begin
          read_row = r_row[i];
        end
        claimed = claimed | pending_here[i];
      end
    end

    always_comb begin
      if (w2_write[b]) begin
        address = {w2_warp, w2_register[5:3]};
        write_data = w2_value;
      end else if (t1_write[b]) begin
        address = {t1_warp, t1_register[5:3]};
        write_data = t1_value;
      end else begin
        address = {r_warp, read_row};
        write_data = t1_value;
      end
    end

    isu_sram_1rw_128x64 u_arf_bank (
      .clock      (clock),
      .scan_en    (scan_en),
      .enable     (write_busy[b] | (pending_here != '0)),
      .write      (write_busy[b]),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // read data arrives in the next cycle, for either stage
  always_ff @(posedge clock) begin
    if (reset) begin
      read_last <= 4'd0;
      hold_last <= 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        read_bank_last[i] <= 3'd0;
      end
    end else begin
      read_last <= issue;
      hold_last <= hold;
      for (int i = 0; i < SLOTS; i++) begin
        read_bank_last[i] <= r_bank[i];
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_crossbar
    assign read_value[i] = bank_data[read_bank_last[i]];
  end

  // reads of a held instruction wait here until it moves on
  isu_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (reset | (hold_last & (read_last != 4'd0))),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (hold_last & read_last[i]) begin
        operand_hold[i] <= read_value[i];
      end
    end
  end

  // crossbar and payload stage
  isu_clock_gate u_x_gate (
    .clock       (clock),
    .enable      (reset | move),
    .test_enable (scan_en),
    .gated_clock (x_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= move;
    end
  end

  always_ff @(posedge x_clock) begin
    if (reset) begin
      x_need <= 4'd0;
      x_scalar <= 1'b0;
      x_warp <= 4'd0;
    end else begin
      x_need <= r_need;
      x_scalar <= r_scalar;
      x_warp <= r_warp;
    end
  end

  always_ff @(posedge x_clock) begin
    x_inst <= read_inst;
    x_tag_stored <= payload_tag;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_operand
    always_comb begin
      if (read_last[i]) begin
        operand[i] = read_value[i];
      end else if (x_need[i]) begin
        operand[i] = operand_hold[i];
      end else begin
        operand[i] = 64'd0;
      end
    end
  end

  // tags of fields that are not valid read as vector
  assign x_tag[1:0] = x_inst[13] ? x_tag_stored[1:0] : 2'b00;
  assign x_tag[3:2] = x_inst[20] ? x_tag_stored[3:2] : 2'b00;
  assign x_tag[5:4] = x_inst[27] ? x_tag_stored[5:4] : 2'b00;
  assign x_tag[7:6] = x_inst[6] ? x_tag_stored[7:6] : 2'b00;

  assign x_operand = {operand[2], operand[1], operand[0]};
  assign x_dst_old = operand[3];

endmodule

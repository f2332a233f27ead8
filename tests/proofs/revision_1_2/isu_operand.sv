module isu_operand (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [15:0]  grant,
  output logic         hold,
  output logic         ev_issue,
  output logic         ev_scalar_issue,
  output logic         ev_vector_issue,
  output logic         ev_conflict,

  output logic [15:0]  read_select,
  input  logic [63:0]  read_inst,
  input  logic [7:0]   read_tag,
  input  logic         read_scalar,
  input  logic [3:0]   read_need,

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

  localparam int BANKS = 8;
  localparam int SLOTS = 4;

  logic        r_valid;
  logic        r_counted;
  logic [15:0] r_select;
  logic [3:0]  r_warp;
  logic [3:0]  grant_warp;
  logic [SLOTS-1:0] r_done;

  logic [5:0]  register [SLOTS];
  logic [2:0]  bank [SLOTS];
  logic [SLOTS-1:0] pending_read;
  logic [SLOTS-1:0] issue;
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

  logic        x_clock;
  logic [SLOTS-1:0] x_need;
  logic [7:0]  x_tag_stored;
  logic [63:0] operand [SLOTS];

  // register read stage, loaded by the grant
  always_comb begin
    grant_warp = 4'd0;
    for (int w = 0; w < 16; w++) begin
      grant_warp = grant_warp | ({4{grant[w]}} & 4'(w));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      r_valid <= 1'b0;
      r_select <= 16'd0;
      r_warp <= 4'd0;
    end else if (~hold) begin
      r_valid <= grant != 16'd0;
      r_select <= grant;
      r_warp <= grant_warp;
    end
  end

  assign read_select = r_select;

  // an issue is counted, and its credit charged, in its first register read cycle
  always_ff @(posedge clock) begin
    if (reset | ~hold) begin
      r_counted <= 1'b0;
    end else begin
      r_counted <= r_valid;
    end
  end

  assign ev_issue = r_valid & ~r_counted;
  assign ev_scalar_issue = ev_issue & read_scalar;
  assign ev_vector_issue = ev_issue & ~read_scalar;

  // register fields first: they address the banks
  assign register[0] = read_inst[12:7];
  assign register[1] = read_inst[19:14];
  assign register[2] = read_inst[26:21];
  assign register[3] = read_inst[5:0];

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign bank[i] = register[i][2:0];
    assign pending_read[i] = r_valid & read_need[i] & ~r_done[i];
  end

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

      issue[i] = pending_read[i] & ~write_busy[bank[i]];
      claimed = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (~claimed & pending_read[j] & (bank[j] == bank[i])) begin
          claimed = 1'b1;
          if (register[j] != register[i]) begin
            issue[i] = 1'b0;
          end
        end
      end
    end
  end

  assign hold = (pending_read & ~issue) != 4'd0;
  assign ev_conflict = hold;
  assign move = r_valid & ~hold;
  assign release_valid = move;
  assign release_warp = r_warp;

  always_ff @(posedge clock) begin
    if (reset | ~hold) begin
      r_done <= 4'd0;
    end else begin
      r_done <= r_done | issue;
    end
  end

  // affine register file banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       read_here;
    logic [2:0] read_row;
    logic [6:0] address;
    logic [63:0] write_data;

    always_comb begin
      read_here = 1'b0;
      read_row = 3'd0;
      for (int i = 0; i < SLOTS; i++) begin
        if (issue[i] & (bank[i] == 3'(b))) begin
          read_here = 1'b1;
          read_row = read_row | register[i][5:3];
        end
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
      .enable     (write_busy[b] | read_here),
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
        read_bank_last[i] <= bank[i];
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
      x_need <= read_need;
      x_scalar <= read_scalar;
      x_warp <= r_warp;
    end
  end

  always_ff @(posedge x_clock) begin
    x_inst <= read_inst;
    x_tag_stored <= read_tag;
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

module isu_window #(
  parameter int ISSUE_DEPTH = 2
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        fill_valid,
  input  logic [3:0]  fill_warp,
  input  logic [1:0]  fill_entry,
  input  logic [63:0] fill_inst,
  input  logic [7:0]  fill_tag,
  input  logic [3:0]  fill_pending,

  input  logic        w2_valid,
  input  logic [3:0]  w2_warp,
  input  logic [5:0]  w2_register,
  input  logic [1:0]  w2_tag,
  input  logic        t1_valid,
  input  logic [3:0]  t1_warp,
  input  logic [5:0]  t1_register,
  input  logic [1:0]  t1_tag,

  input  logic [15:0] grant,
  input  logic [15:0] head_scalar,

  output logic [15:0] head_waiting,
  output logic [15:0] head_new,
  output logic [30:0] head_fields [16],
  output logic [7:0]  head_tag [16],
  output logic [3:0]  head_pending [16],

  input  logic [15:0] read_select,
  output logic [63:0] read_inst,
  output logic [7:0]  read_tag,
  output logic        read_scalar,
  output logic [3:0]  read_need
);

  localparam int WARPS = 16;

  logic [63:0] issued_inst [WARPS];
  logic [7:0]  issued_tag [WARPS];
  logic        issued_scalar [WARPS];
  logic [3:0]  issued_need [WARPS];

  logic [5:0]  fill_register [4];
  logic        fill_grant;
  logic [5:0]  fill_head_dst;
  logic        fill_head_dst_valid;
  logic [7:0]  fill_tag_next;
  logic [3:0]  fill_pending_next;

  // commits and a grant of the same warp in the fill cycle apply to the looked-up state
  assign fill_register[0] = fill_inst[12:7];
  assign fill_register[1] = fill_inst[19:14];
  assign fill_register[2] = fill_inst[26:21];
  assign fill_register[3] = fill_inst[5:0];
  assign fill_grant = grant[fill_warp];
  assign fill_head_dst = head_fields[fill_warp][5:0];
  assign fill_head_dst_valid = head_fields[fill_warp][6];

  for (genvar f = 0; f < 4; f++) begin : g_fill_field
    logic w2_match;
    logic t1_match;
    logic grant_match;

    assign w2_match = w2_valid & (w2_warp == fill_warp) & (w2_register == fill_register[f]);
    assign t1_match = t1_valid & (t1_warp == fill_warp) & (t1_register == fill_register[f]);
    assign grant_match = fill_grant & fill_head_dst_valid & (fill_head_dst == fill_register[f]);

    always_comb begin
      if (w2_match) begin
        fill_tag_next[2*f +: 2] = w2_tag;
      end else if (t1_match) begin
        fill_tag_next[2*f +: 2] = t1_tag;
      end else begin
        fill_tag_next[2*f +: 2] = fill_tag[2*f +: 2];
      end
    end

    assign fill_pending_next[f] = grant_match | (fill_pending[f] & ~w2_match & ~t1_match);
  end

  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    logic        fill_here;
    logic        w2_here;
    logic        t1_here;
    logic        state_clock;
    logic [1:0]  head_index;
    logic [1:0]  issued_index;
    logic [5:0]  head_dst;
    logic        head_dst_valid;

    logic [63:0] entry_inst [ISSUE_DEPTH];
    logic [7:0]  entry_tag [ISSUE_DEPTH];
    logic [3:0]  entry_pending [ISSUE_DEPTH];
    logic        entry_scalar [ISSUE_DEPTH];
    logic [3:0]  entry_need [ISSUE_DEPTH];
    logic        entry_waiting [ISSUE_DEPTH];

    assign fill_here = fill_valid & (fill_warp == 4'(w));
    assign w2_here = w2_valid & (w2_warp == 4'(w));
    assign t1_here = t1_valid & (t1_warp == 4'(w));

    always_ff @(posedge clock) begin
      if (reset) begin
        head_index <= 2'd0;
      end else if (grant[w]) begin
        if (head_index == 2'(ISSUE_DEPTH - 1)) begin
          head_index <= 2'd0;
        end else begin
          head_index <= head_index + 2'd1;
        end
      end
    end

    // entry granted last, still in the register read stage
    assign issued_index = (head_index == 2'd0) ? 2'(ISSUE_DEPTH - 1) : head_index - 2'd1;

    // head and issued entry
    always_comb begin
      head_waiting[w] = 1'b0;
      head_fields[w] = 31'd0;
      head_tag[w] = 8'd0;
      head_pending[w] = 4'd0;
      issued_inst[w] = 64'd0;
      issued_tag[w] = 8'd0;
      issued_scalar[w] = 1'b0;
      issued_need[w] = 4'd0;
      for (int e = 0; e < ISSUE_DEPTH; e++) begin
        if (head_index == 2'(e)) begin
          head_waiting[w] = entry_waiting[e];
          head_fields[w] = entry_inst[e][30:0];
          head_tag[w] = entry_tag[e];
          head_pending[w] = entry_pending[e];
        end
        if (issued_index == 2'(e)) begin
          issued_inst[w] = entry_inst[e];
          issued_tag[w] = entry_tag[e];
          issued_scalar[w] = entry_scalar[e];
          issued_need[w] = entry_need[e];
        end
      end
    end

    assign head_new[w] = fill_here & (fill_entry == head_index);
    assign head_dst = head_fields[w][5:0];
    assign head_dst_valid = head_fields[w][6];

    // tag and pending state changes only on a fill, a commit or a possible grant of this warp
    isu_clock_gate u_state_gate (
      .clock       (clock),
      .enable      (reset | fill_here | w2_here | t1_here | head_waiting[w]),
      .test_enable (scan_en),
      .gated_clock (state_clock)
    );

    for (genvar e = 0; e < ISSUE_DEPTH; e++) begin : g_entry
      logic        fill_this;
      logic        grant_this;
      logic        inst_clock;
      logic [63:0] inst;
      logic [7:0]  tag;
      logic [3:0]  pending;
      logic        scalar;
      logic [3:0]  need;
      logic [3:0]  need_next;
      logic        waiting;
      logic [5:0]  register [4];
      logic [7:0]  tag_next;
      logic [3:0]  pending_next;

      assign fill_this = fill_here & (fill_entry == 2'(e));
      assign grant_this = grant[w] & (head_index == 2'(e));

      isu_clock_gate u_inst_gate (
        .clock       (clock),
        .enable      (reset | fill_this),
        .test_enable (scan_en),
        .gated_clock (inst_clock)
      );

      always_ff @(posedge inst_clock) begin
        inst <= fill_inst;
      end

      always_ff @(posedge clock) begin
        if (reset) begin
          waiting <= 1'b0;
        end else if (fill_this) begin
          waiting <= 1'b1;
        end else if (grant_this) begin
          waiting <= 1'b0;
        end
      end

      // snoop commits and the grant of an older instruction of this warp
      assign register[0] = inst[12:7];
      assign register[1] = inst[19:14];
      assign register[2] = inst[26:21];
      assign register[3] = inst[5:0];

      for (genvar f = 0; f < 4; f++) begin : g_field
        logic w2_match;
        logic t1_match;
        logic grant_match;

        assign w2_match = w2_here & (w2_register == register[f]);
        assign t1_match = t1_here & (t1_register == register[f]);
        assign grant_match = grant[w] & head_dst_valid & (head_dst == register[f]);

        always_comb begin
          if (w2_match) begin
            tag_next[2*f +: 2] = w2_tag;
          end else if (t1_match) begin
            tag_next[2*f +: 2] = t1_tag;
          end else begin
            tag_next[2*f +: 2] = tag[2*f +: 2];
          end
        end

        assign pending_next[f] = grant_match | (pending[f] & ~w2_match & ~t1_match);
      end

      // bank reads in the register read stage, decided with the tags at the grant
      assign need_next[0] = inst[13] & ((tag_next[1:0] == 2'b01) | (tag_next[1:0] == 2'b10));
      assign need_next[1] = inst[20] & ((tag_next[3:2] == 2'b01) | (tag_next[3:2] == 2'b10));
      assign need_next[2] = inst[27] & ((tag_next[5:4] == 2'b01) | (tag_next[5:4] == 2'b10));
      assign need_next[3] = inst[6] & ((tag_next[7:6] == 2'b01) | (tag_next[7:6] == 2'b10)) & ~head_scalar[w];

      // a granted entry keeps the tags it was selected with
      always_ff @(posedge state_clock) begin
        if (reset) begin
          tag <= 8'd0;
          pending <= 4'd0;
        end else if (fill_this) begin
          tag <= fill_tag_next;
          pending <= fill_pending_next;
        end else if (waiting) begin
          tag <= tag_next;
          pending <= pending_next;
        end
      end

      always_ff @(posedge state_clock) begin
        if (reset) begin
          scalar <= 1'b0;
          need <= 4'd0;
        end else if (grant_this) begin
          scalar <= head_scalar[w];
          need <= need_next;
        end
      end

      assign entry_inst[e] = inst;
      assign entry_tag[e] = tag;
      assign entry_pending[e] = pending;
      assign entry_scalar[e] = scalar;
      assign entry_need[e] = need;
      assign entry_waiting[e] = waiting;
    end
  end

  // payload of the instruction in the register read stage
  always_comb begin
    read_inst = 64'd0;
    read_tag = 8'd0;
    read_scalar = 1'b0;
    read_need = 4'd0;
    for (int w = 0; w < WARPS; w++) begin
      read_inst = read_inst | ({64{read_select[w]}} & issued_inst[w]);
      read_tag = read_tag | ({8{read_select[w]}} & issued_tag[w]);
      read_scalar = read_scalar | (read_select[w] & issued_scalar[w]);
      read_need = read_need | ({4{read_select[w]}} & issued_need[w]);
    end
  end

endmodule

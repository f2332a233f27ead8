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

  output logic [15:0] head_waiting,
  output logic [15:0] head_new,
  output logic [30:0] head_fields [16],
  output logic [7:0]  head_tag [16],
  output logic [3:0]  head_pending [16],

  input  logic [15:0] read_select,
  output logic [63:0] read_inst,
  output logic [7:0]  read_tag
);

  localparam int WARPS = 16;

  logic [63:0] issued_inst [WARPS];
  logic [7:0]  issued_tag [WARPS];

  logic [WARPS-1:0] fill_select;
  logic [5:0]  fill_register [4];
  logic        fill_grant;
  logic [6:0]  head_dst [WARPS];
  logic [5:0]  fill_head_dst;
  logic        fill_head_dst_valid;
  logic [7:0]  fill_tag_next;
  logic [3:0]  fill_pending_next;

  // commits and a grant of the same warp in the fill cycle apply to the looked-up state
  assign fill_register[0] = fill_inst[12:7];
  assign fill_register[1] = fill_inst[19:14];
  assign fill_register[2] = fill_inst[26:21];
  assign fill_register[3] = fill_inst[5:0];

  always_comb begin
    fill_head_dst = 6'd0;
    fill_head_dst_valid = 1'b0;
    for (int w = 0; w < WARPS; w++) begin
      fill_select[w] = fill_warp == 4'(w);
      fill_head_dst = fill_head_dst | ({6{fill_select[w]}} & head_dst[w][5:0]);
      fill_head_dst_valid = fill_head_dst_valid | (fill_select[w] & head_dst[w][6]);
    end
  end

  assign fill_grant = (grant & fill_select) != 16'd0;

  for (genvar f = 0; f < 4; f++) begin : g_fill_field
    logic w2_match;
    logic t1_match;
    logic dst_match;
    logic kept;

    assign w2_match = w2_valid & (w2_warp == fill_warp) & (w2_register == fill_register[f]);
    assign t1_match = t1_valid & (t1_warp == fill_warp) & (t1_register == fill_register[f]);
    assign dst_match = fill_head_dst_valid & (fill_head_dst == fill_register[f]);
    assign kept = fill_pending[f] & ~w2_match & ~t1_match;

    always_comb begin
      if (t1_match) begin
        fill_tag_next[2*f +: 2] = t1_tag;
      end else if (w2_match) begin
        fill_tag_next[2*f +: 2] = w2_tag;
      end else begin
        fill_tag_next[2*f +: 2] = fill_tag[2*f +: 2];
      end
    end

    assign fill_pending_next[f] = fill_grant ? (kept | dst_match) : kept;
  end

  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    logic        fill_here;
    logic        w2_here;
    logic        t1_here;
    logic        state_clock;
    logic [ISSUE_DEPTH-1:0] head;
    logic [ISSUE_DEPTH-1:0] head_advanced;
    logic [ISSUE_DEPTH-1:0] issued;
    logic [ISSUE_DEPTH-1:0] fill_at;

    logic [63:0] entry_inst [ISSUE_DEPTH];
    logic [7:0]  entry_tag [ISSUE_DEPTH];
    logic [3:0]  entry_pending [ISSUE_DEPTH];
    logic        entry_waiting [ISSUE_DEPTH];

    assign fill_here = fill_valid & fill_select[w];
    assign w2_here = w2_valid & (w2_warp == 4'(w));
    assign t1_here = t1_valid & (t1_warp == 4'(w));

    // One-hot head, so that the grant moves it without an adder and every head select is one AND
    // term of a register. The entry before the head has a pointer of its own, which halves the
    // load on the head pointer.
    for (genvar e = 0; e < ISSUE_DEPTH; e++) begin : g_pointer
      assign head_advanced[e] = head[(e + ISSUE_DEPTH - 1) % ISSUE_DEPTH];
      assign fill_at[e] = fill_entry == 2'(e);
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        head <= ISSUE_DEPTH'(1);
        issued <= ISSUE_DEPTH'(1 << (ISSUE_DEPTH - 1));
      end else if (grant[w]) begin
        head <= head_advanced;
        issued <= head;
      end
    end

    // head and issued entry
    always_comb begin
      head_waiting[w] = 1'b0;
      head_fields[w] = 31'd0;
      head_tag[w] = 8'd0;
      head_pending[w] = 4'd0;
      issued_inst[w] = 64'd0;
      issued_tag[w] = 8'd0;
      for (int e = 0; e < ISSUE_DEPTH; e++) begin
        head_waiting[w] = head_waiting[w] | (head[e] & entry_waiting[e]);
        head_fields[w] = head_fields[w] | ({31{head[e]}} & entry_inst[e][30:0]);
        head_tag[w] = head_tag[w] | ({8{head[e]}} & entry_tag[e]);
        head_pending[w] = head_pending[w] | ({4{head[e]}} & entry_pending[e]);
        issued_inst[w] = issued_inst[w] | ({64{issued[e]}} & entry_inst[e]);
        issued_tag[w] = issued_tag[w] | ({8{issued[e]}} & entry_tag[e]);
      end
    end

    assign head_new[w] = fill_here & ((fill_at & head) != '0);

    // The window's own copy of the head destination is selected through the issued pointer, one
    // entry behind the head, so that the select's head fields and the head pointer keep a light
    // load.
    always_comb begin
      head_dst[w] = 7'd0;
      for (int e = 0; e < ISSUE_DEPTH; e++) begin
        head_dst[w] = head_dst[w] | ({7{issued[e]}} & entry_inst[(e + 1) % ISSUE_DEPTH][6:0]);
      end
    end

    // tag and pending state changes only on a fill, a commit or a possible grant of this warp
    isu_clock_gate u_state_gate (
      .clock       (clock),
      .enable      (reset | fill_here | w2_here | t1_here | head_waiting[w]),
      .test_enable (scan_en),
      .gated_clock (state_clock)
    );

    for (genvar e = 0; e < ISSUE_DEPTH; e++) begin : g_entry
      logic        fill_this;
      logic        inst_clock;
      logic [63:0] inst;
      logic [7:0]  tag;
      logic [3:0]  pending;
      logic        waiting;
      logic [5:0]  register [4];
      logic [7:0]  tag_next;
      logic [3:0]  pending_kept;
      logic [3:0]  pending_granted;

      assign fill_this = fill_here & fill_at[e];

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
        end else if (grant[w] & head[e]) begin
          waiting <= 1'b0;
        end
      end

      // snoop commits and the grant of an older instruction of this warp
      assign register[0] = inst[12:7];
      assign register[1] = inst[19:14];
      assign register[2] = inst[26:21];
      assign register[3] = inst[5:0];

      // both next pending states are ready before the grant, which only selects between them
      for (genvar f = 0; f < 4; f++) begin : g_field
        logic w2_match;
        logic t1_match;
        logic dst_match;

        assign w2_match = w2_here & (w2_register == register[f]);
        assign t1_match = t1_here & (t1_register == register[f]);
        assign dst_match = head_dst[w][6] & (head_dst[w][5:0] == register[f]);

        always_comb begin
          if (t1_match) begin
            tag_next[2*f +: 2] = t1_tag;
          end else if (w2_match) begin
            tag_next[2*f +: 2] = w2_tag;
          end else begin
            tag_next[2*f +: 2] = tag[2*f +: 2];
          end
        end

        assign pending_kept[f] = pending[f] & ~w2_match & ~t1_match;
        assign pending_granted[f] = pending_kept[f] | dst_match;
      end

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
          pending <= grant[w] ? pending_granted : pending_kept;
        end
      end

      assign entry_inst[e] = inst;
      assign entry_tag[e] = tag;
      assign entry_pending[e] = pending;
      assign entry_waiting[e] = waiting;
    end
  end

  // payload of the instruction in the register read stage
  always_comb begin
    read_inst = 64'd0;
    read_tag = 8'd0;
    for (int w = 0; w < WARPS; w++) begin
      read_inst = read_inst | ({64{read_select[w]}} & issued_inst[w]);
      read_tag = read_tag | ({8{read_select[w]}} & issued_tag[w]);
    end
  end

endmodule

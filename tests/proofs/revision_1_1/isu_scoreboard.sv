module isu_scoreboard (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [15:0] grant,
  input  logic [15:0] head_waiting,
  input  logic [30:0] head_fields [16],

  input  logic        w2_valid,
  input  logic [3:0]  w2_warp,
  input  logic [5:0]  w2_register,
  input  logic        t1_valid,
  input  logic [3:0]  t1_warp,
  input  logic [5:0]  t1_register,

  input  logic [3:0]  lookup_warp,
  input  logic [23:0] lookup_register,
  output logic [3:0]  lookup_pending
);

  localparam int WARPS = 16;

  logic [63:0] pending_row [WARPS];
  logic [63:0] lookup_row;

  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    logic       w2_here;
    logic       t1_here;
    logic       set_possible;
    logic       row_clock;
    logic [5:0] head_dst;

    assign w2_here = w2_valid & (w2_warp == 4'(w));
    assign t1_here = t1_valid & (t1_warp == 4'(w));
    assign head_dst = head_fields[w][5:0];
    assign set_possible = head_waiting[w] & head_fields[w][6];

    // the enable uses the head's destination, known early, instead of the late grant
    isu_clock_gate u_row_gate (
      .clock       (clock),
      .enable      (reset | w2_here | t1_here | set_possible),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    logic [63:0] row;

    // a set by the grant wins over a commit of an older result
    always_ff @(posedge row_clock) begin
      for (int r = 0; r < 64; r++) begin
        if (reset) begin
          row[r] <= 1'b0;
        end else if (grant[w] & set_possible & (head_dst == 6'(r))) begin
          row[r] <= 1'b1;
        end else if ((w2_here & (w2_register == 6'(r))) | (t1_here & (t1_register == 6'(r)))) begin
          row[r] <= 1'b0;
        end
      end
    end

    assign pending_row[w] = row;
  end

  assign lookup_row = pending_row[lookup_warp];

  for (genvar f = 0; f < 4; f++) begin : g_lookup
    assign lookup_pending[f] = lookup_row[lookup_register[6*f +: 6]];
  end

endmodule

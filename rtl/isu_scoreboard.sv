module isu_scoreboard (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [15:0] grant,
  input  logic [30:0] head_fields [16],

  input  logic        w2_valid,
  input  logic [3:0]  w2_warp,
  input  logic [5:0]  w2_register,
  input  logic        t1_valid,
  input  logic [3:0]  t1_warp,
  input  logic [5:0]  t1_register,

  input  logic [15:0] lookup_select,
  input  logic [23:0] lookup_register,
  output logic [3:0]  lookup_pending
);

  localparam int WARPS = 16;

  logic [3:0]  grant_warp;
  logic [6:0]  grant_dst;
  logic        set_valid;
  logic [3:0]  set_warp;
  logic [5:0]  set_register;
  logic        set_lookup;
  logic [WARPS-1:0] set_row;
  logic [63:0] pending_row [WARPS];
  logic [63:0] lookup_row;

  // warp and destination of the grant
  always_comb begin
    grant_warp = 4'd0;
    grant_dst = 7'd0;
    for (int w = 0; w < WARPS; w++) begin
      grant_warp = grant_warp | ({4{grant[w]}} & 4'(w));
      grant_dst = grant_dst | ({7{grant[w]}} & head_fields[w][6:0]);
    end
  end

  // The grant's destination is set in the next cycle, from this copy, because the grant arrives
  // too late for the setup of a row gate. The copy is kept apart from r_select of the operand
  // stage, so that no load is added to that register, which starts the stage's latest path.
  always_ff @(posedge clock) begin
    if (reset) begin
      set_valid <= 1'b0;
      set_warp <= 4'd0;
      set_register <= 6'd0;
    end else begin
      set_valid <= grant_dst[6];
      set_warp <= grant_warp;
      set_register <= grant_dst[5:0];
    end
  end

  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    logic        set_here;
    logic        w2_here;
    logic        t1_here;
    logic        row_clock;
    logic [63:0] row;

    assign set_here = set_valid & (set_warp == 4'(w));
    assign w2_here = w2_valid & (w2_warp == 4'(w));
    assign t1_here = t1_valid & (t1_warp == 4'(w));

    // exact enable: the waiting-head enable kept all 16 rows clocking every cycle in the power report
    isu_clock_gate u_row_gate (
      .clock       (clock),
      .enable      (reset | set_here | w2_here | t1_here),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    // A commit of the register being set wins, as it would have cleared a bit set at the grant.
    // A commit in the grant's own cycle came first and leaves the set standing.
    always_ff @(posedge row_clock) begin
      for (int r = 0; r < 64; r++) begin
        if (reset) begin
          row[r] <= 1'b0;
        end else if ((w2_here & (w2_register == 6'(r))) | (t1_here & (t1_register == 6'(r)))) begin
          row[r] <= 1'b0;
        end else if (set_here & (set_register == 6'(r))) begin
          row[r] <= 1'b1;
        end
      end
    end

    assign pending_row[w] = row;
    assign set_row[w] = set_here;
  end

  // a destination still waiting for its set, rows by the one-hot warp
  always_comb begin
    lookup_row = 64'd0;
    for (int w = 0; w < WARPS; w++) begin
      lookup_row = lookup_row | ({64{lookup_select[w]}} & pending_row[w]);
    end
  end

  assign set_lookup = (set_row & lookup_select) != '0;

  for (genvar f = 0; f < 4; f++) begin : g_lookup
    logic [5:0] register;

    assign register = lookup_register[6*f +: 6];
    assign lookup_pending[f] = lookup_row[register] | (set_lookup & (set_register == register));
  end

endmodule

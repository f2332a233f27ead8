module isu_tag_table (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        w2_valid,
  input  logic [3:0]  w2_warp,
  input  logic [5:0]  w2_register,
  input  logic [1:0]  w2_tag,
  input  logic        t1_valid,
  input  logic [3:0]  t1_warp,
  input  logic [5:0]  t1_register,
  input  logic [1:0]  t1_tag,

  input  logic [15:0] lookup_select [2],
  input  logic [23:0] lookup_register,
  output logic [7:0]  lookup_tag
);

  localparam int WARPS = 16;

  logic [127:0] tag_row [WARPS];
  logic [127:0] lookup_row;

  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    logic w2_here;
    logic t1_here;
    logic row_clock;

    assign w2_here = w2_valid & (w2_warp == 4'(w));
    assign t1_here = t1_valid & (t1_warp == 4'(w));

    isu_clock_gate u_row_gate (
      .clock       (clock),
      .enable      (reset | w2_here | t1_here),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    logic [127:0] row;

    // A vector writeback and a scalar result of one register can commit in one cycle, and the
    // scalar result stands, so the T1 port comes first.
    always_ff @(posedge row_clock) begin
      for (int r = 0; r < 64; r++) begin
        if (reset) begin
          row[2*r +: 2] <= 2'b00;
        end else if (t1_here & (t1_register == 6'(r))) begin
          row[2*r +: 2] <= t1_tag;
        end else if (w2_here & (w2_register == 6'(r))) begin
          row[2*r +: 2] <= w2_tag;
        end
      end
    end

    assign tag_row[w] = row;
  end

  // row first, each half by its own copy of the one-hot warp, then the four register fields
  always_comb begin
    lookup_row = 128'd0;
    for (int w = 0; w < WARPS; w++) begin
      lookup_row[63:0] = lookup_row[63:0] | ({64{lookup_select[0][w]}} & tag_row[w][63:0]);
      lookup_row[127:64] = lookup_row[127:64] | ({64{lookup_select[1][w]}} & tag_row[w][127:64]);
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_lookup
    assign lookup_tag[2*f +: 2] = lookup_row[2*lookup_register[6*f +: 6] +: 2];
  end

endmodule

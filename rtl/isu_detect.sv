module isu_detect (
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          detect_enable,
  input  logic          wb_valid,
  output logic          wb_ready,
  input  logic [3:0]    wb_warp,
  input  logic [5:0]    wb_reg,
  input  logic [31:0]   wb_mask,
  input  logic [1023:0] wb_data,
  output logic          commit_wb_valid,
  output logic [3:0]    commit_wb_warp,
  output logic [5:0]    commit_wb_reg,
  output logic [1:0]    commit_wb_tag,
  output logic [63:0]   commit_wb_value,
  output logic          ev_writeback,
  output logic          ev_uniform,
  output logic          ev_affine
);

  localparam int LANES = 32;

  logic        ready;
  logic        w0_clock;
  logic        w0_valid;
  logic [3:0]  w0_warp;
  logic [5:0]  w0_reg;
  logic [31:0] w0_mask;
  logic [31:0] w0_lane [LANES];
  logic [2:0]  w0_block_borrow;
  logic [2:1]  w0_block_equal;

  logic [LANES-3:0] difference_equal;
  logic [3:0]       borrow_in;
  logic [31:0]      stride;
  logic             linear;
  logic             stride_zero;
  logic             qualified;
  logic             uniform;
  logic             affine;

  logic        result_clock;
  logic        result_valid;
  logic [1:0]  result_tag;
  logic [3:0]  result_warp;
  logic [5:0]  result_reg;
  logic [31:0] result_base;
  logic [31:0] result_stride;

  // a + b equals sum modulo 2^32 when the carry into each bit that the sum
  // implies is the carry out of the bit below
  function automatic logic sum_equals(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] sum
  );
    logic [31:0] carry_in;
    logic [30:0] carry_out;

    carry_in = a ^ b ^ sum;
    carry_out = (a[30:0] & b[30:0]) | ((a[30:0] ^ b[30:0]) & ~sum[30:0]);
    return carry_in == {carry_out, 1'b0};
  endfunction

  // ready
  always_ff @(posedge clock) begin
    ready <= ~reset;
  end

  assign wb_ready = ready;

  // w0 input register
  isu_clock_gate u_w0_gate (
    .clock       (clock),
    .enable      (wb_valid | reset),
    .test_enable (scan_en),
    .gated_clock (w0_clock)
  );

  always_ff @(posedge clock) begin
    if (reset)
      w0_valid <= 1'b0;
    else
      w0_valid <= wb_valid & ready;
  end

  always_ff @(posedge w0_clock) begin
    w0_warp <= wb_warp;
    w0_reg <= wb_reg;
    w0_mask <= wb_mask;
    for (int i = 0; i < LANES; i++)
      w0_lane[i] <= wb_data[32*i +: 32];
    for (int j = 0; j < 3; j++)
      w0_block_borrow[j] <= wb_data[32 + 8*j +: 8] < wb_data[8*j +: 8];
    for (int j = 1; j < 3; j++)
      w0_block_equal[j] <= wb_data[32 + 8*j +: 8] == wb_data[8*j +: 8];
  end

  // the differences d[i+1] - d[i] and d[i+2] - d[i+1] are equal modulo 2^32
  // exactly when d[i] + d[i+2] equals 2 * d[i+1]. the sum is checked bit by
  // bit with no carry chain, so a lane needs no subtractor and its test stays
  // a few gates deep. each test reads three adjacent lanes only.
  always_comb begin
    for (int i = 0; i < LANES - 2; i++)
      difference_equal[i] = sum_equals(w0_lane[i], w0_lane[i + 2], {w0_lane[i + 1][30:0], 1'b0});
  end

  // stride in 8-bit blocks
  // the borrow out of each block of lane 1 minus lane 0 is compared as the lanes enter the
  // register, where the writeback input leaves time, so each block subtracts with a borrow
  // in from flops and no borrow ripples through all 32 bits
  assign borrow_in[0] = 1'b0;
  assign borrow_in[1] = w0_block_borrow[0];
  assign borrow_in[2] = w0_block_borrow[1] | (w0_block_equal[1] & w0_block_borrow[0]);
  assign borrow_in[3] = w0_block_borrow[2] | (w0_block_equal[2] & w0_block_borrow[1]) | (w0_block_equal[2] & w0_block_equal[1] & w0_block_borrow[0]);

  always_comb begin
    for (int j = 0; j < 4; j++)
      stride[8*j +: 8] = w0_lane[1][8*j +: 8] - w0_lane[0][8*j +: 8] - 8'(borrow_in[j]);
  end

  // tag decision
  assign linear = &difference_equal;
  assign stride_zero = w0_lane[1] == w0_lane[0];
  assign qualified = w0_valid & detect_enable & (&w0_mask) & linear;
  assign uniform = qualified & stride_zero;
  assign affine = qualified & ~stride_zero;

  // result register
  isu_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (w0_valid | reset),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  // valid and tag stay on the free clock, so that they return to zero
  // after each writeback and the events can come straight from them
  always_ff @(posedge clock) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_tag <= 2'b00;
    end
    else begin
      result_valid <= w0_valid;
      result_tag <= {affine, uniform};
    end
  end

  always_ff @(posedge result_clock) begin
    result_warp <= w0_warp;
    result_reg <= w0_reg;
    result_base <= w0_lane[0];
    result_stride <= stride;
  end

  // commit and events
  assign commit_wb_valid = result_valid;
  assign commit_wb_warp = result_warp;
  assign commit_wb_reg = result_reg;
  assign commit_wb_tag = result_tag;
  assign commit_wb_value = {result_stride, result_base};

  assign ev_writeback = result_valid;
  assign ev_uniform = result_tag[0];
  assign ev_affine = result_tag[1];

endmodule

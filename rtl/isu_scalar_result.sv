module isu_scalar_result (
  input  logic        clock,
  input  logic        reset,
  input  logic        sp_result_valid,
  output logic        sp_result_ready,
  input  logic [3:0]  sp_result_warp,
  input  logic [5:0]  sp_result_reg,
  input  logic [31:0] sp_result_base,
  input  logic [31:0] sp_result_stride,
  input  logic        commit_wb_valid,
  input  logic [2:0]  commit_wb_reg,
  input  logic [1:0]  commit_wb_tag,
  output logic        commit_sp_valid,
  output logic [3:0]  commit_sp_warp,
  output logic [5:0]  commit_sp_reg,
  output logic [1:0]  commit_sp_tag,
  output logic [63:0] commit_sp_value,
  output logic        ev_scalar_result
);

  localparam logic [1:0] TAG_VECTOR = 2'b00;
  localparam logic [1:0] TAG_UNIFORM = 2'b01;
  localparam logic [1:0] TAG_AFFINE = 2'b10;

  logic        t0_valid;
  logic [3:0]  t0_warp;
  logic [5:0]  t0_reg;
  logic [31:0] t0_base;
  logic [31:0] t0_stride;
  logic        t0_load;
  logic        t0_move;

  logic        t1_valid;
  logic [3:0]  t1_warp;
  logic [5:0]  t1_reg;
  logic [1:0]  t1_tag;
  logic [31:0] t1_base;
  logic [31:0] t1_stride;
  logic        bank_match;
  logic        t1_blocked;
  logic        t1_free;

  // bank taken by a writeback commit
  assign bank_match = commit_wb_reg == t1_reg[2:0];
  assign t1_blocked = commit_wb_valid & (commit_wb_tag != TAG_VECTOR) & bank_match;

  assign commit_sp_valid = t1_valid & ~t1_blocked;
  assign t1_free = ~t1_valid | commit_sp_valid;
  assign t0_move = t0_valid & t1_free;
  assign sp_result_ready = ~reset & (~t0_valid | t1_free);
  assign t0_load = sp_result_valid & sp_result_ready;

  // t0 input register
  always_ff @(posedge clock) begin
    if (reset)
      t0_valid <= 1'b0;
    else if (t0_load)
      t0_valid <= 1'b1;
    else if (t0_move)
      t0_valid <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (t0_load) begin
      t0_warp <= sp_result_warp;
      t0_reg <= sp_result_reg;
      t0_base <= sp_result_base;
      t0_stride <= sp_result_stride;
    end
  end

  // t1 result register
  always_ff @(posedge clock) begin
    if (reset)
      t1_valid <= 1'b0;
    else if (t1_free)
      t1_valid <= t0_valid;
  end

  always_ff @(posedge clock) begin
    if (t0_move) begin
      t1_warp <= t0_warp;
      t1_reg <= t0_reg;
      t1_base <= t0_base;
      t1_stride <= t0_stride;
      t1_tag <= (t0_stride == 32'd0) ? TAG_UNIFORM : TAG_AFFINE;
    end
  end

  // commit and event
  assign commit_sp_warp = t1_warp;
  assign commit_sp_reg = t1_reg;
  assign commit_sp_tag = t1_tag;
  assign commit_sp_value = {t1_stride, t1_base};

  assign ev_scalar_result = commit_sp_valid;

endmodule

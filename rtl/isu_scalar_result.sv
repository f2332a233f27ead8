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
  logic [1:0]  t0_tag;
  logic [31:0] t0_base;
  logic [31:0] t0_stride;
  logic        t0_load;
  logic        bank_match;
  logic        t0_blocked;

  // bank taken by a writeback commit
  assign bank_match = commit_wb_reg == t0_reg[2:0];
  assign t0_blocked = commit_wb_valid & (commit_wb_tag != TAG_VECTOR) & bank_match;

  // the input register commits in t1 unless a writeback takes its bank
  assign commit_sp_valid = t0_valid & ~t0_blocked;
  assign sp_result_ready = ~reset & (~t0_valid | commit_sp_valid);
  assign t0_load = sp_result_valid & sp_result_ready;

  // t0 input register
  always_ff @(posedge clock) begin
    if (reset)
      t0_valid <= 1'b0;
    else if (t0_load)
      t0_valid <= 1'b1;
    else if (commit_sp_valid)
      t0_valid <= 1'b0;
  end

  // the tag is formed at the port so that the commit bypass sees a register
  always_ff @(posedge clock) begin
    if (t0_load) begin
      t0_warp <= sp_result_warp;
      t0_reg <= sp_result_reg;
      t0_base <= sp_result_base;
      t0_stride <= sp_result_stride;
      t0_tag <= (sp_result_stride == 32'd0) ? TAG_UNIFORM : TAG_AFFINE;
    end
  end

  // commit and event
  assign commit_sp_warp = t0_warp;
  assign commit_sp_reg = t0_reg;
  assign commit_sp_tag = t0_tag;
  assign commit_sp_value = {t0_stride, t0_base};

  assign ev_scalar_result = commit_sp_valid;

endmodule

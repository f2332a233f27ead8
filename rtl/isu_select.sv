module isu_select (
  input  logic        clock,
  input  logic        reset,

  input  logic [15:0] head_waiting,
  input  logic [15:0] head_new,
  input  logic [30:0] head_fields [16],
  input  logic [7:0]  head_tag [16],
  input  logic [3:0]  head_pending [16],

  input  logic        w2_valid,
  input  logic [3:0]  w2_warp,
  input  logic [5:0]  w2_register,
  input  logic [1:0]  w2_tag,
  input  logic        t1_valid,
  input  logic [3:0]  t1_warp,
  input  logic [5:0]  t1_register,
  input  logic [1:0]  t1_tag,

  input  logic        steer_enable,
  input  logic        hold,
  input  logic        vector_charge,
  input  logic        scalar_charge,
  input  logic        vector_return,
  input  logic        scalar_return,

  output logic        credit_wait,
  output logic [15:0] grant,
  output logic [15:0] head_scalar
);

  localparam int WARPS = 16;
  localparam logic [1:0] UNIFORM = 2'b01;
  localparam logic [1:0] AFFINE = 2'b10;

  logic [15:0] ready;
  logic [15:0] grant_raw;
  logic        older [WARPS][WARPS];
  logic [2:0]  vector_credit;
  logic [2:0]  scalar_credit;
  logic        vector_credit_ok;
  logic        scalar_credit_ok;
  logic        vector_credit_any;
  logic        vector_credit_many;
  logic        scalar_credit_any;
  logic        scalar_credit_many;
  logic        vector_taken;
  logic        scalar_taken;

  logic w2_compressed;
  logic w2_affine;
  logic t1_compressed;
  logic t1_affine;

  // the instruction in the register read stage is charged as it leaves, so it is taken off here
  assign vector_credit_any = vector_credit != 3'd0;
  assign vector_credit_many = vector_credit > 3'd1;
  assign scalar_credit_any = scalar_credit != 3'd0;
  assign scalar_credit_many = scalar_credit > 3'd1;
  assign vector_credit_ok = vector_charge ? vector_credit_many : vector_credit_any;
  assign scalar_credit_ok = scalar_charge ? scalar_credit_many : scalar_credit_any;

  // A write in R can turn the instruction there to the other port, whose credits were not
  // checked at its select, so it stays in R until that port has one.
  assign credit_wait = (vector_charge & ~vector_credit_any) | (scalar_charge & ~scalar_credit_any);

  assign w2_compressed = (w2_tag == UNIFORM) | (w2_tag == AFFINE);
  assign w2_affine = (w2_tag == AFFINE);
  assign t1_compressed = (t1_tag == UNIFORM) | (t1_tag == AFFINE);
  assign t1_affine = (t1_tag == AFFINE);

  // hazard check and steering of each head
  for (genvar w = 0; w < WARPS; w++) begin : g_head
    logic       w2_here;
    logic       t1_here;
    logic [5:0] register [4];
    logic [3:0] field_valid;
    logic [3:0] w2_match;
    logic [3:0] t1_match;
    logic [3:0] pending;
    logic       hazard;
    logic [2:0] compressed;
    logic [2:0] affine;
    logic       all_compressed;
    logic       no_affine;
    logic       single_affine;
    logic       fit;
    logic [1:0] class_code;

    assign w2_here = w2_valid & (w2_warp == 4'(w));
    assign t1_here = t1_valid & (t1_warp == 4'(w));

    assign register[0] = head_fields[w][12:7];
    assign register[1] = head_fields[w][19:14];
    assign register[2] = head_fields[w][26:21];
    assign register[3] = head_fields[w][5:0];
    assign field_valid = {head_fields[w][6], head_fields[w][27], head_fields[w][20], head_fields[w][13]};
    assign class_code = head_fields[w][29:28];

    // a commit in this cycle clears the pending bit and replaces the tag
    for (genvar f = 0; f < 4; f++) begin : g_field
      assign w2_match[f] = w2_here & (w2_register == register[f]);
      assign t1_match[f] = t1_here & (t1_register == register[f]);
      assign pending[f] = head_pending[w][f] & ~w2_match[f] & ~t1_match[f];
    end

    assign hazard = (field_valid & pending) != 4'd0;

    // the tag classes come from registers; only the commit match selects among them
    for (genvar s = 0; s < 3; s++) begin : g_source
      logic [1:0] entry_tag;
      logic       entry_compressed;
      logic       entry_affine;

      assign entry_tag = head_tag[w][2*s +: 2];
      assign entry_compressed = (entry_tag == UNIFORM) | (entry_tag == AFFINE);
      assign entry_affine = (entry_tag == AFFINE);

      always_comb begin
        if (t1_match[s]) begin
          compressed[s] = t1_compressed | ~field_valid[s];
          affine[s] = t1_affine & field_valid[s];
        end else if (w2_match[s]) begin
          compressed[s] = w2_compressed | ~field_valid[s];
          affine[s] = w2_affine & field_valid[s];
        end else begin
          compressed[s] = entry_compressed | ~field_valid[s];
          affine[s] = entry_affine & field_valid[s];
        end
      end
    end

    assign all_compressed = &compressed;
    assign no_affine = (affine == 3'd0);
    assign single_affine = ~((affine[0] & affine[1]) | (affine[0] & affine[2]) | (affine[1] & affine[2]));

    always_comb begin
      case (class_code)
        2'd1: fit = all_compressed & no_affine;
        2'd2: fit = all_compressed & single_affine;
        2'd3: fit = all_compressed;
        default: fit = 1'b0;
      endcase
    end

    assign head_scalar[w] = steer_enable & head_fields[w][30] & fit;

    assign ready[w] = head_waiting[w] & ~hazard & (head_scalar[w] ? scalar_credit_ok : vector_credit_ok);
  end

  // age matrix, older[i][j] set when warp i's head became head first
  for (genvar i = 0; i < WARPS; i++) begin : g_row
    for (genvar j = 0; j < WARPS; j++) begin : g_column
      if (i < j) begin : g_stored
        logic earlier;

        always_ff @(posedge clock) begin
          if (reset) begin
            earlier <= 1'b1;
          end else if (head_new[j]) begin
            earlier <= 1'b1;
          end else if (head_new[i]) begin
            earlier <= 1'b0;
          end else if (grant[j]) begin
            earlier <= 1'b1;
          end else if (grant[i]) begin
            earlier <= 1'b0;
          end
        end

        assign older[i][j] = earlier;
        assign older[j][i] = ~earlier;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  for (genvar w = 0; w < WARPS; w++) begin : g_grant
    logic [15:0] blocking;

    for (genvar v = 0; v < WARPS; v++) begin : g_other
      assign blocking[v] = ready[v] & older[v][w];
    end

    assign grant_raw[w] = ready[w] & (blocking == 16'd0);
  end

  // a held register read stage cancels the grant
  assign grant = grant_raw & {16{~hold}};

  // dispatch credits, one per queue entry
  assign vector_taken = vector_charge & ~hold;
  assign scalar_taken = scalar_charge & ~hold;

  always_ff @(posedge clock) begin
    if (reset) begin
      vector_credit <= 3'd4;
    end else if (vector_taken & ~vector_return) begin
      vector_credit <= vector_credit - 3'd1;
    end else if (vector_return & ~vector_taken) begin
      vector_credit <= vector_credit + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      scalar_credit <= 3'd4;
    end else if (scalar_taken & ~scalar_return) begin
      scalar_credit <= scalar_credit - 3'd1;
    end else if (scalar_return & ~scalar_taken) begin
      scalar_credit <= scalar_credit + 3'd1;
    end
  end

endmodule

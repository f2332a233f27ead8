module isu_clock_test (
  input  logic       core_clk,
  input  logic       fabric_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       scan_sync,
  input  logic       core_rst_n,
  input  logic       fabric_rst_n,
  output logic [3:0] core_clock,
  output logic       fabric_clock,
  output logic       core_reset,
  output logic       fabric_reset
);

  logic [1:0] phase;
  logic [3:0] group_enable;
  logic [3:0] group_clock;

  // stagger phase
  always_ff @(posedge test_clk) begin
    if (!test_mode || scan_sync) begin
      phase <= 2'd0;
    end
    else begin
      phase <= phase + 2'd1;
    end
  end

  // shift clocks group g on the edge that ends phase g, capture clocks all
  // groups on the edge that ends phase 0
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      if (scan_en) begin
        group_enable[g] = test_mode && (phase == g[1:0]);
      end
      else begin
        group_enable[g] = test_mode && (phase == 2'd0);
      end
    end
  end

  // the stagger gates keep test_enable low, because scan_en there would open
  // every group on every test_clk edge in shift and undo the stagger
  isu_clock_gate u_stagger_gate_0 (
    .clock       (test_clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clock (group_clock[0])
  );

  isu_clock_gate u_stagger_gate_1 (
    .clock       (test_clk),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clock (group_clock[1])
  );

  isu_clock_gate u_stagger_gate_2 (
    .clock       (test_clk),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clock (group_clock[2])
  );

  isu_clock_gate u_stagger_gate_3 (
    .clock       (test_clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clock (group_clock[3])
  );

  // core roots
  isu_clock_mux u_core_root_0 (
    .clock0 (core_clk),
    .clock1 (group_clock[0]),
    .select (test_mode),
    .clock  (core_clock[0])
  );

  isu_clock_mux u_core_root_1 (
    .clock0 (core_clk),
    .clock1 (group_clock[1]),
    .select (test_mode),
    .clock  (core_clock[1])
  );

  isu_clock_mux u_core_root_2 (
    .clock0 (core_clk),
    .clock1 (group_clock[2]),
    .select (test_mode),
    .clock  (core_clock[2])
  );

  isu_clock_mux u_core_root_3 (
    .clock0 (core_clk),
    .clock1 (group_clock[3]),
    .select (test_mode),
    .clock  (core_clock[3])
  );

  // fabric root
  isu_clock_mux u_fabric_root (
    .clock0 (fabric_clk),
    .clock1 (group_clock[0]),
    .select (test_mode),
    .clock  (fabric_clock)
  );

  // domain resets
  isu_reset_sync u_core_reset_sync (
    .clock         (core_clock[0]),
    .reset_n_async (core_rst_n),
    .test_mode     (test_mode),
    .reset         (core_reset)
  );

  isu_reset_sync u_fabric_reset_sync (
    .clock         (fabric_clock),
    .reset_n_async (fabric_rst_n),
    .test_mode     (test_mode),
    .reset         (fabric_reset)
  );

endmodule

module isu_clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock
);

  logic select_n;

  // and-or mux from kit cells, since the kit has no mux cell. select is
  // static in every mode, so the form needs no glitch protection.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux_cell (
    .A1 (clock0),
    .A2 (select_n),
    .B1 (clock1),
    .B2 (select),
    .Y  (clock)
  );

endmodule

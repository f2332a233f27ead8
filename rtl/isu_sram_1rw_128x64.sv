module isu_sram_1rw_128x64 (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic chip_enable;
  logic write_enable;

  // macro idle in shift
  assign chip_enable = enable & ~scan_en;
  assign write_enable = write & ~scan_en;

  fakeram7_128x64 u_macro (
    .clk     (clock),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

`timescale 1ns/1ps

module isu_reset_tb;

  logic          dec_valid = 1'b0;
  logic [3:0]    dec_warp = 'x;
  logic [63:0]   dec_inst = 'x;
  logic [15:0]   dec_ready;
  logic          wb_valid = 1'b0;
  logic          wb_ready;
  logic [3:0]    wb_warp = 'x;
  logic [5:0]    wb_reg = 'x;
  logic [31:0]   wb_mask = 'x;
  logic [1023:0] wb_data = 'x;
  logic          vec_valid;
  logic          vec_ready = 1'b1;
  logic [3:0]    vec_warp;
  logic [63:0]   vec_inst;
  logic [7:0]    vec_tag;
  logic [191:0]  vec_operand;
  logic [63:0]   vec_dst_old;
  logic          sp_issue_valid;
  logic          sp_issue_ready = 1'b1;
  logic [3:0]    sp_issue_warp;
  logic [63:0]   sp_issue_inst;
  logic [5:0]    sp_issue_tag;
  logic [191:0]  sp_issue_operand;
  logic          sp_result_valid = 1'b0;
  logic          sp_result_ready;
  logic [3:0]    sp_result_warp = 'x;
  logic [5:0]    sp_result_reg = 'x;
  logic [31:0]   sp_result_base = 'x;
  logic [31:0]   sp_result_stride = 'x;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = 'x;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 'x;
  logic [2:0]    ahb_hsize = 'x;
  logic [31:0]   ahb_hwdata = 'x;
  logic          ahb_hready = 1'b1;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          fabric_clk = 1'b0;
  logic          fabric_rst_n = 1'b0;
  logic          test_clk = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic          scan_sync = 1'b0;
  logic [15:0]   scan_in = 'x;
  logic [15:0]   scan_out;

  int errors = 0;

  solofra_isu dut (.*);

  // clocks
  always #0.5555 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;
  always #1.25 test_clk = ~test_clk;

  task automatic check_controls(input string when);
    logic [21:0] controls;
    controls = {dec_ready, wb_ready, vec_valid, sp_issue_valid, sp_result_ready, ahb_hreadyout, ahb_hresp};
    if ($isunknown(controls)) begin
      $display("RESET FAIL %s at %0t: unknown control output dec_ready=%b wb_ready=%b vec_valid=%b sp_issue_valid=%b sp_result_ready=%b hreadyout=%b hresp=%b",
               when, $time, dec_ready, wb_ready, vec_valid, sp_issue_valid, sp_result_ready, ahb_hreadyout, ahb_hresp);
      errors++;
    end
    if ($isunknown(scan_out) || scan_out != 16'd0) begin
      $display("RESET FAIL %s at %0t: scan_out=%b in functional mode", when, $time, scan_out);
      errors++;
    end
  endtask

  initial begin
    // the fabric reset holds the bus ready before any clock edge
    #0.1;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      $display("RESET FAIL before the first edge: hreadyout=%b hresp=%b", ahb_hreadyout, ahb_hresp);
      errors++;
    end

    // both resets at their minimum length
    #40;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // every control output known from the release on
    #30;
    repeat (200) begin
      @(negedge core_clk);
      check_controls("after reset");
    end

    if (errors == 0)
      $display("RESET PASS: no control output unknown after reset");
    else
      $error("RESET FAIL: %0d unknown or wrong control outputs", errors);
    $finish;
  end

endmodule

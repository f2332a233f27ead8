`timescale 1ps/1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int ChainsPerGroup = 4;
  localparam int MaxLength = 4096;
  localparam time TestPeriod = 2500;

  logic        test_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        reset_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_sync = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // every functional input rests at zero, and the functional clocks stay low, since the roots
  // pass the group clocks in test mode
  solofra_isu dut (
    .dec_valid        (1'b0),
    .dec_warp         ('0),
    .dec_inst         ('0),
    .dec_ready        (),
    .wb_valid         (1'b0),
    .wb_ready         (),
    .wb_warp          ('0),
    .wb_reg           ('0),
    .wb_mask          ('0),
    .wb_data          ('0),
    .vec_valid        (),
    .vec_ready        (1'b0),
    .vec_warp         (),
    .vec_inst         (),
    .vec_tag          (),
    .vec_operand      (),
    .vec_dst_old      (),
    .sp_issue_valid   (),
    .sp_issue_ready   (1'b0),
    .sp_issue_warp    (),
    .sp_issue_inst    (),
    .sp_issue_tag     (),
    .sp_issue_operand (),
    .sp_result_valid  (1'b0),
    .sp_result_ready  (),
    .sp_result_warp   ('0),
    .sp_result_reg    ('0),
    .sp_result_base   ('0),
    .sp_result_stride ('0),
    .ahb_hsel         (1'b0),
    .ahb_haddr        ('0),
    .ahb_htrans       ('0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        ('0),
    .ahb_hwdata       ('0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .ahb_hrdata       (),
    .core_clk         (1'b0),
    .core_rst_n       (reset_n),
    .fabric_clk       (1'b0),
    .fabric_rst_n     (reset_n),
    .test_clk         (test_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_sync        (scan_sync),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #(TestPeriod / 2) test_clk = ~test_clk;

  // chain description
  int lengths [Chains];
  int output_parity [Chains];
  int described = 0;
  int longest = 0;

  task automatic read_chains(string path);
    int file;
    string line;
    int index;
    int group;
    int length;
    int parity;
    string in_port;
    string out_port;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan shift: cannot open %s", path);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d group %d length %d scan_in %s scan_out %s output_parity %d",
                  index, group, length, in_port, out_port, parity) != 6) continue;
      if (index < 0 || index >= Chains) $fatal(1, "scan shift: chain %0d out of range", index);
      if (group != index / ChainsPerGroup) $fatal(1, "scan shift: chain %0d is in group %0d", index, group);
      if (in_port != $sformatf("scan_in[%0d]", index) || out_port != $sformatf("scan_out[%0d]", index))
        $fatal(1, "scan shift: chain %0d runs from %s to %s", index, in_port, out_port);
      if (length < 1 || length > MaxLength) $fatal(1, "scan shift: chain %0d has length %0d", index, length);
      lengths[index] = length;
      output_parity[index] = parity;
      longest = (length > longest) ? length : longest;
      described++;
    end
    $fclose(file);
    if (described != Chains) $fatal(1, "scan shift: %0d chains described, %0d expected", described, Chains);
  endtask

  // patterns
  // every chain takes its own random bit on each shift. the bit shifted in at shift s leaves
  // a chain of length n after shift s + n - 1, inverted where the output parity is 1. every
  // output is checked in all four phases, so a chain that shifts on another group's edge
  // fails as well.
  localparam int Loads = 3;
  bit shifted_in [Chains][$];
  int shifts [4];
  int checked [Chains];
  int mismatches [Chains];

  task automatic check_outputs();
    logic expected;
    for (int chain = 0; chain < Chains; chain++) begin
      int done = shifts[chain / ChainsPerGroup];
      if (done < lengths[chain]) continue;
      expected = shifted_in[chain][done - lengths[chain]] ^ output_parity[chain][0];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] < 3)
          $display("scan shift: chain %0d after %0d shifts: scan_out %b, expected %b", chain, done, scan_out[chain], expected);
        mismatches[chain]++;
      end
    end
  endtask

  initial begin
    string path;
    int phase;
    int rounds;
    int failed;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan shift: no +chains=FILE");
    read_chains(path);
    rounds = (Loads + 1) * longest;

    // functional mode holds every scan output low, whatever the chains hold
    repeat (4) @(negedge test_clk);
    if (scan_out !== '0) $error("scan shift: scan_out %h in functional mode", scan_out);

    // test mode changes only while both domains are in reset. then one scan_sync pulse
    // clears the phase at the next rising edge.
    test_mode = 1'b1;
    repeat (4) @(negedge test_clk);
    reset_n = 1'b1;
    scan_sync = 1'b1;
    @(negedge test_clk);
    scan_sync = 1'b0;
    phase = 0;

    // inputs change in phase 3, and group g is sampled in phase g + 1, after its shift edge
    while (phase != 3) begin
      @(negedge test_clk);
      phase = (phase + 1) % 4;
    end
    scan_en = 1'b1;
    for (int round = 0; round <= rounds; round++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = 1'($urandom_range(1));
        shifted_in[chain].push_back(scan_in[chain]);
      end
      for (int step = 0; step < 4; step++) begin
        @(negedge test_clk);
        phase = (phase + 1) % 4;
        shifts[(phase + 3) % 4]++;
        check_outputs();
      end
    end

    // back to functional mode with known contents
    scan_en = 1'b0;
    reset_n = 1'b0;
    @(negedge test_clk);
    test_mode = 1'b0;
    @(negedge test_clk);
    if (scan_out !== '0) $error("scan shift: scan_out %h after test mode fell", scan_out);

    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] < 4 * Loads * lengths[chain]) begin
        $display("scan shift: chain %0d (group %0d, %0d cells): FAIL, %0d of %0d checks wrong",
                 chain, chain / ChainsPerGroup, lengths[chain], mismatches[chain], checked[chain]);
        failed++;
      end
      else begin
        $display("scan shift: chain %0d (group %0d, %0d cells): pass, %0d checks", chain,
                 chain / ChainsPerGroup, lengths[chain], checked[chain]);
      end
    end
    $display("%0d passed, %0d failed", Chains - failed, failed);
    if (failed != 0) $error("scan shift: %0d chains failed", failed);
    $finish;
  end

endmodule

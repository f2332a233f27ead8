`timescale 1ns / 1ps

module isu_commit_tb;

  import isu_tb_pkg::*;

  localparam int RECORDS = 1024;
  localparam int COMMITS = 2048;
  localparam int PLANS = 2048;
  localparam int LONG_AGO = -1000;
  localparam real WATCHDOG_NS = 40000.0;

  // Solofra-ISU interface, sections Resets and Order and throughput
  localparam real CORE_RESET_NS = 40.0;
  localparam int READY_LIMIT = 8;
  localparam int SELECT_TO_PORT = 3;
  localparam int WRITEBACK_TO_COMMIT = 2;

  localparam int PORT_VECTOR = 0;
  localparam int PORT_SCALAR = 1;

  // r and a share bank 5 in rows 1 and 0, and p lies in bank 2
  localparam logic [5:0] REGISTER_R = 6'd13;
  localparam logic [5:0] REGISTER_A = 6'd5;
  localparam logic [5:0] REGISTER_P = 6'd2;

  // q shares bank 5 with r in row 2, b and d lie in banks 4 and 3
  localparam logic [5:0] REGISTER_Q = 6'd21;
  localparam logic [5:0] REGISTER_B = 6'd4;
  localparam logic [5:0] REGISTER_D = 6'd11;

  // {stride, base}
  localparam logic [63:0] VALUE_OLD = {32'hffff_fff3, 32'hffff_fff0};
  localparam logic [63:0] VALUE_NEW = {32'h0000_0000, 32'h8000_0001};
  localparam logic [63:0] VALUE_P = {32'h0000_0007, 32'h0000_1000};
  localparam logic [63:0] VALUE_P_UNIFORM = {32'h0000_0000, 32'h0000_2000};
  localparam logic [63:0] VALUE_A = {32'h0000_0000, 32'h0a0a_0a0a};
  localparam logic [63:0] VALUE_T1 = {32'h0000_0000, 32'h5ca1_ab1e};
  localparam logic [63:0] VALUE_RESULT = {32'h0000_0003, 32'hc0de_0000};
  localparam logic [63:0] VALUE_WB_UNIFORM = {32'h0000_0000, 32'h7777_0000};
  localparam logic [63:0] VALUE_WB_AFFINE = {32'h0000_0011, 32'h6000_0000};
  localparam logic [63:0] VALUE_R_UNIFORM = {32'h0000_0000, 32'haaaa_aaaa};
  localparam logic [63:0] VALUE_R_AFFINE = {32'h0000_0005, 32'h0000_0000};
  localparam logic [63:0] VALUE_LANES_ONE = {32'h0000_0000, 32'h0000_0001};
  localparam logic [63:0] VALUE_A_AFFINE = {32'h0000_0003, 32'h0000_0100};
  localparam logic [63:0] VALUE_B = {32'h0000_0002, 32'h0000_0040};
  localparam logic [63:0] VALUE_D = {32'h0000_0000, 32'hd0d0_d0d0};
  localparam logic [63:0] VALUE_Q = {32'h0000_0000, 32'h0000_0909};
  localparam logic [63:0] VALUE_R_TURN = {32'h0000_0014, 32'hb71b_0650};

  localparam int WRITE_W2 = 0;
  localparam int WRITE_W2_VECTOR = 1;
  localparam int WRITE_T1 = 2;
  localparam int NO_LATE_READER = 1000;

  // the full port's ready rises this many cycles after T
  localparam int STALL_RELEASE = 29;

  // clocks and resets
  real core_period = 1.000;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic test_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // test ports
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_sync = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // decode
  logic        dec_valid = 1'b0;
  logic [15:0] dec_ready;
  logic [3:0]  dec_warp = '0;
  logic [63:0] dec_inst = '0;

  // writeback
  logic          wb_valid = 1'b0;
  logic          wb_ready;
  logic [3:0]    wb_warp = '0;
  logic [5:0]    wb_reg = '0;
  logic [31:0]   wb_mask = '0;
  logic [1023:0] wb_data = '0;

  // vector dispatch
  logic         vec_valid;
  logic         vec_ready = 1'b1;
  logic [3:0]   vec_warp;
  logic [63:0]  vec_inst;
  logic [7:0]   vec_tag;
  logic [191:0] vec_operand;
  logic [63:0]  vec_dst_old;

  // scalar pipe
  logic         sp_issue_valid;
  logic         sp_issue_ready = 1'b1;
  logic [3:0]   sp_issue_warp;
  logic [63:0]  sp_issue_inst;
  logic [5:0]   sp_issue_tag;
  logic [191:0] sp_issue_operand;
  logic         sp_result_valid = 1'b0;
  logic         sp_result_ready;
  logic [3:0]   sp_result_warp = '0;
  logic [5:0]   sp_result_reg = '0;
  logic [31:0]  sp_result_base = '0;
  logic [31:0]  sp_result_stride = '0;

  // control
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // The window depth is the design's own unless the define asks for another, which only the project's own
  // runs at the other depths do.
`ifdef ISU_COMMIT_TB_DEPTH
  solofra_isu #(
    .ISSUE_DEPTH (`ISU_COMMIT_TB_DEPTH)
  ) dut (
`else
  solofra_isu dut (
`endif
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .test_clk         (test_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_sync        (scan_sync),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_warp         (dec_warp),
    .dec_inst         (dec_inst),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_warp          (wb_warp),
    .wb_reg           (wb_reg),
    .wb_mask          (wb_mask),
    .wb_data          (wb_data),
    .vec_valid        (vec_valid),
    .vec_ready        (vec_ready),
    .vec_warp         (vec_warp),
    .vec_inst         (vec_inst),
    .vec_tag          (vec_tag),
    .vec_operand      (vec_operand),
    .vec_dst_old      (vec_dst_old),
    .sp_issue_valid   (sp_issue_valid),
    .sp_issue_ready   (sp_issue_ready),
    .sp_issue_warp    (sp_issue_warp),
    .sp_issue_inst    (sp_issue_inst),
    .sp_issue_tag     (sp_issue_tag),
    .sp_issue_operand (sp_issue_operand),
    .sp_result_valid  (sp_result_valid),
    .sp_result_ready  (sp_result_ready),
    .sp_result_warp   (sp_result_warp),
    .sp_result_reg    (sp_result_reg),
    .sp_result_base   (sp_result_base),
    .sp_result_stride (sp_result_stride),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata)
  );

  assign ahb_hready = ahb_hreadyout;

  isu_tb_ahb u_ahb (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.000;
    end
    #0.419;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #0.637;
    forever begin
      fabric_clk = 1'b1;
      #1.25;
      fabric_clk = 1'b0;
      #1.25;
    end
  end

  initial begin
    #1.113;
    forever begin
      test_clk = 1'b1;
      #1.25;
      test_clk = 1'b0;
      #1.25;
    end
  end

  // core cycle state
  int   cycle = 0;
  event core_sampled;
  logic reset_request = 1'b1;
  logic core_in_reset = 1'b0;
  real  reset_asserted_at = 0.0;
  int   reset_release = 0;
  int   decode_latency = 0;

  // instructions, each with its record number in the operation field, which reaches the port unchanged
  int           record_count = 1;
  logic [3:0]   record_warp [RECORDS];
  logic [63:0]  record_word [RECORDS];
  int           record_not_before [RECORDS];
  int           record_ready [RECORDS];
  logic         record_exact [RECORDS];
  logic         record_decoded [RECORDS];
  int           record_decode [RECORDS];
  logic         record_dispatched [RECORDS];
  int           record_port [RECORDS];
  int           record_show [RECORDS];
  logic [7:0]   record_shown_tag [RECORDS];
  logic [63:0]  record_shown_value [RECORDS][4];

  int   decode_queue [$];
  logic decode_offered = 1'b0;
  int   decode_offer = 0;
  int   decoded_total = 0;
  int   dispatched_total = 0;
  int   last_select = LONG_AGO;
  int   last_holds = 0;
  int   holds_total = 0;

  // back-pressure, and the dispatch that each port holds while its ready is low
  logic         vector_stall = 1'b0;
  logic         scalar_stall = 1'b0;
  logic         port_timed = 1'b1;
  logic         port_waiting [2] = '{1'b0, 1'b0};
  logic [331:0] port_payload [2];
  int           port_last_decode [2][WARPS];
  int           port_last_record [2][WARPS];

  // commits to the tag table and the banks. A writeback's is entered at its transfer, a scalar result's in its own cycle.
  int          commit_count = 0;
  int          commit_cycle [COMMITS];
  logic [3:0]  commit_warp [COMMITS];
  logic [5:0]  commit_register [COMMITS];
  logic [1:0]  commit_tag [COMMITS];
  logic [63:0] commit_value [COMMITS];
  logic        commit_scalar [COMMITS];

  // results planned at the writeback and scalar result ports
  int            plan_count = 0;
  int            plan_cycle [PLANS];
  logic [3:0]    plan_warp [PLANS];
  logic [5:0]    plan_register [PLANS];
  logic [1023:0] plan_data [PLANS];
  logic [63:0]   plan_value [PLANS];
  int            plan_transfer [PLANS];
  int            writeback_queue [$];
  int            scalar_queue [$];
  logic          writeback_offered = 1'b0;
  int            writeback_offer = 0;
  logic          scalar_offered = 1'b0;
  int            scalar_offer = 0;

  // scalar result input register
  logic t0_valid = 1'b0;
  int   t0_plan = 0;
  int   ready_low [$];

  int    case_total = 0;
  string case_label = "setup";

  function automatic void fail(input string message);
    report_error($sformatf("cycle %0d, %s: %s", cycle, case_label, message));
  endfunction

  function automatic string port_name(input int port);
    return (port == PORT_SCALAR) ? "scalar" : "vector";
  endfunction

  function automatic int max2(input int first, input int second);
    return first > second ? first : second;
  endfunction

  // one lane off the line makes a full-mask writeback vector
  function automatic logic [1023:0] vector_lanes(input logic [63:0] value);
    logic [1023:0] data;
    data = expand(value);
    data[32 * 5 +: 32] = data[32 * 5 +: 32] + 32'h0001_0000;
    return data;
  endfunction

  // commits

  function automatic void add_commit(input int at, input logic [3:0] warp, input logic [5:0] register, input logic [1:0] tag,
                                     input logic [63:0] value, input logic scalar);
    if (commit_count >= COMMITS) begin
      $display("BENCH FAIL commit table full at cycle %0d", cycle);
      $finish;
    end
    commit_cycle[commit_count] = at;
    commit_warp[commit_count] = warp;
    commit_register[commit_count] = register;
    commit_tag[commit_count] = tag;
    commit_value[commit_count] = (tag == TAG_VECTOR) ? 64'h0 : value;
    commit_scalar[commit_count] = scalar;
    commit_count++;
  endfunction

  // the last commit of a register after cycle `after` and up to cycle `through`. In one cycle the scalar result counts
  // as the later of the two (Solofra-ISU interface, Meeting requests).
  function automatic int last_commit(input logic [3:0] warp, input logic [5:0] register, input int after, input int through,
                                     input logic compressed);
    int found;
    int key;
    int best;
    found = -1;
    best = 0;
    for (int index = 0; index < commit_count; index++) begin
      if (commit_warp[index] != warp || commit_register[index] != register) begin
        continue;
      end
      if (commit_cycle[index] <= after || commit_cycle[index] > through) begin
        continue;
      end
      if (compressed && commit_tag[index] == TAG_VECTOR) begin
        continue;
      end
      key = 2 * commit_cycle[index] + (commit_scalar[index] ? 1 : 0);
      if (found < 0 || key > best) begin
        found = index;
        best = key;
      end
    end
    return found;
  endfunction

  // only uniform and affine results write a bank
  function automatic logic bank_written(input int at, input logic [2:0] bank);
    for (int index = 0; index < commit_count; index++) begin
      if (commit_cycle[index] == at && commit_tag[index] != TAG_VECTOR && commit_register[index][2:0] == bank) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The dispatch of an instruction selected in cycle `select`. Its tags and values are those in force at the select.
  // R, the cycle after, makes the bank reads: each bank takes a write first, then the first register in slot order that
  // reads it. A uniform or affine write of a register whose read is still to be made hands that source its own tag and
  // value, and the port is then chosen again from the tags so far. The old destination follows such writes until its
  // read is made, in every held cycle. An instruction that turns to the vector port reads its old destination from the
  // next cycle on, and one that turns to the scalar port drops that read. Each held cycle delays the port by one.
  function automatic void expect_dispatch(input int id, input int select, output int port, output logic [1:0] tag [4],
                                          output logic [63:0] value [4], output int holds);
    logic [63:0] word;
    logic [3:0]  warp;
    logic [5:0]  register [4];
    logic        used [4];
    logic        waiting [4];
    logic        issued [4];
    logic        done [4];
    logic        claimed [BANKS];
    logic [5:0]  claimed_register [BANKS];
    logic        held;
    logic        turned;
    int          found;
    int          dst_found;
    int          at;
    int          last_read;

    word = record_word[id];
    warp = record_warp[id];
    for (int slot = 0; slot < 4; slot++) begin
      register[slot] = (slot < 3) ? source_register(word, slot) : dst_register(word);
      used[slot] = (slot < 3) ? source_valid(word, slot) : dst_valid(word);
      tag[slot] = TAG_VECTOR;
      value[slot] = '0;
      if (used[slot]) begin
        found = last_commit(warp, register[slot], LONG_AGO, select, 1'b0);
        if (found >= 0) begin
          tag[slot] = commit_tag[found];
          value[slot] = commit_value[found];
        end
      end
    end

    // steering from the same tags; only the vector port reads the old destination
    port = steer_scalar(word, {tag[2], tag[1], tag[0]}, CTRL_RESET[0]) ? PORT_SCALAR : PORT_VECTOR;

    // register read
    for (int slot = 0; slot < 4; slot++) begin
      waiting[slot] = (tag[slot] != TAG_VECTOR) && (slot < 3 || port == PORT_VECTOR);
      done[slot] = 1'b0;
    end
    at = select + 1;
    last_read = select + 1;
    held = waiting[0] || waiting[1] || waiting[2] || waiting[3];
    while (held) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        claimed[bank] = 1'b0;
        claimed_register[bank] = '0;
      end
      turned = 1'b0;
      dst_found = -1;
      if (used[3] && !done[3]) begin
        dst_found = last_commit(warp, register[3], at - 1, at, 1'b1);
      end
      for (int slot = 0; slot < 4; slot++) begin
        issued[slot] = 1'b0;
        if (!waiting[slot]) begin
          continue;
        end
        found = last_commit(warp, register[slot], at - 1, at, 1'b1);
        if (found >= 0 && slot < 3) begin
          tag[slot] = commit_tag[found];
          value[slot] = commit_value[found];
          turned = 1'b1;
        end
        if (bank_written(at, register[slot][2:0])) begin
          continue;
        end
        if (claimed[register[slot][2:0]] && claimed_register[register[slot][2:0]] != register[slot]) begin
          continue;
        end
        claimed[register[slot][2:0]] = 1'b1;
        claimed_register[register[slot][2:0]] = register[slot];
        issued[slot] = 1'b1;
      end
      held = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        if (issued[slot]) begin
          waiting[slot] = 1'b0;
          done[slot] = 1'b1;
          last_read = at;
        end
        held = held || waiting[slot];
      end

      // the old destination's write counts in a held cycle only, and then the port is chosen again
      if (dst_found >= 0 && held) begin
        tag[3] = commit_tag[dst_found];
        value[3] = commit_value[dst_found];
        turned = 1'b1;
      end
      if (turned) begin
        port = steer_scalar(word, {tag[2], tag[1], tag[0]}, CTRL_RESET[0]) ? PORT_SCALAR : PORT_VECTOR;
        if (port == PORT_SCALAR) begin
          waiting[3] = 1'b0;
        end
        else if (used[3] && !done[3] && tag[3] != TAG_VECTOR) begin
          waiting[3] = 1'b1;
        end
      end

      held = waiting[0] || waiting[1] || waiting[2] || waiting[3];
      at++;
      if (at > select + 16) begin
        fail($sformatf("bench fault: reads of instruction %0d never made", id));
        break;
      end
    end
    if (port == PORT_SCALAR) begin
      tag[3] = TAG_VECTOR;
      value[3] = '0;
    end
    holds = last_read - (select + 1);
  endfunction

  // instructions

  function automatic int add_instruction(input int warp, input logic [63:0] word, input int not_before);
    int id;
    int position;
    if (record_count >= RECORDS) begin
      $display("BENCH FAIL record table full at cycle %0d", cycle);
      $finish;
    end
    id = record_count;
    record_count++;
    record_warp[id] = 4'(warp);
    record_word[id] = {14'(id), word[49:0]};
    record_not_before[id] = not_before;
    record_ready[id] = LONG_AGO;
    record_exact[id] = 1'b0;
    record_decoded[id] = 1'b0;
    record_decode[id] = 0;
    record_dispatched[id] = 1'b0;
    record_port[id] = PORT_VECTOR;
    record_show[id] = 0;
    record_shown_tag[id] = '0;
    for (int slot = 0; slot < 4; slot++) begin
      record_shown_value[id][slot] = '0;
    end
    position = decode_queue.size();
    while (position > 0 && record_not_before[decode_queue[position - 1]] > not_before) begin
      position--;
    end
    decode_queue.insert(position, id);
    return id;
  endfunction

  function automatic logic [63:0] instruction(
    input logic [5:0] dst,
    input logic       dst_used,
    input logic [5:0] source0,
    input logic       used0,
    input logic [5:0] source1,
    input logic       used1,
    input logic [5:0] source2,
    input logic       used2,
    input logic [1:0] steering_class,
    input logic       full
  );
    return make_instruction(dst, dst_used, source0, used0, source1, used1, source2, used2, steering_class, full,
                            9'(record_count * 37));
  endfunction

  // results

  function automatic int new_plan(input logic scalar, input int warp, input logic [5:0] register, input int at);
    int id;
    int position;
    if (plan_count >= PLANS) begin
      $display("BENCH FAIL plan table full at cycle %0d", cycle);
      $finish;
    end
    id = plan_count;
    plan_count++;
    plan_cycle[id] = at;
    plan_warp[id] = 4'(warp);
    plan_register[id] = register;
    plan_data[id] = '0;
    plan_value[id] = '0;
    plan_transfer[id] = LONG_AGO;
    if (scalar) begin
      position = scalar_queue.size();
      while (position > 0 && plan_cycle[scalar_queue[position - 1]] > at) begin
        position--;
      end
      scalar_queue.insert(position, id);
    end
    else begin
      position = writeback_queue.size();
      while (position > 0 && plan_cycle[writeback_queue[position - 1]] > at) begin
        position--;
      end
      writeback_queue.insert(position, id);
    end
    return id;
  endfunction

  function automatic int plan_writeback(input int warp, input logic [5:0] register, input logic [1023:0] data, input int at);
    int id;
    id = new_plan(1'b0, warp, register, at);
    plan_data[id] = data;
    return id;
  endfunction

  function automatic int plan_scalar_result(input int warp, input logic [5:0] register, input logic [63:0] value, input int at);
    int id;
    id = new_plan(1'b1, warp, register, at);
    plan_value[id] = value;
    return id;
  endfunction

  // drive

  function automatic void drive_idle();
    dec_valid = 1'b0;
    dec_warp = '0;
    dec_inst = '0;
    wb_valid = 1'b0;
    wb_warp = '0;
    wb_reg = '0;
    wb_mask = '0;
    wb_data = '0;
    sp_result_valid = 1'b0;
    sp_result_warp = '0;
    sp_result_reg = '0;
    sp_result_base = '0;
    sp_result_stride = '0;
  endfunction

  function automatic void drive_ports();
    if (!decode_offered && decode_queue.size() > 0 && record_not_before[decode_queue[0]] <= cycle) begin
      decode_offer = decode_queue.pop_front();
      decode_offered = 1'b1;
    end
    dec_valid = decode_offered;
    dec_warp = decode_offered ? record_warp[decode_offer] : '0;
    dec_inst = decode_offered ? record_word[decode_offer] : '0;

    if (!writeback_offered && writeback_queue.size() > 0 && plan_cycle[writeback_queue[0]] <= cycle) begin
      writeback_offer = writeback_queue.pop_front();
      writeback_offered = 1'b1;
    end
    wb_valid = writeback_offered;
    wb_warp = writeback_offered ? plan_warp[writeback_offer] : '0;
    wb_reg = writeback_offered ? plan_register[writeback_offer] : '0;
    wb_mask = writeback_offered ? '1 : '0;
    wb_data = writeback_offered ? plan_data[writeback_offer] : '0;

    if (!scalar_offered && scalar_queue.size() > 0 && plan_cycle[scalar_queue[0]] <= cycle) begin
      scalar_offer = scalar_queue.pop_front();
      scalar_offered = 1'b1;
    end
    sp_result_valid = scalar_offered;
    sp_result_warp = scalar_offered ? plan_warp[scalar_offer] : '0;
    sp_result_reg = scalar_offered ? plan_register[scalar_offer] : '0;
    sp_result_base = scalar_offered ? plan_value[scalar_offer][31:0] : '0;
    sp_result_stride = scalar_offered ? plan_value[scalar_offer][63:32] : '0;
  endfunction

  // drive after the falling edge; a reset request takes effect at the next rising edge
  task automatic core_drive();
    if (reset_request && core_rst_n === 1'b1) begin
      core_rst_n = 1'b0;
      reset_asserted_at = $realtime;
    end
    else if (!reset_request && core_rst_n !== 1'b1) begin
      core_rst_n = 1'b1;
      if ($realtime - reset_asserted_at < CORE_RESET_NS) begin
        fail($sformatf("bench fault: core reset of %0.2f ns", $realtime - reset_asserted_at));
      end
    end
    vec_ready = !vector_stall;
    sp_issue_ready = !scalar_stall;
    if (core_rst_n !== 1'b1) begin
      drive_idle();
      return;
    end
    drive_ports();
  endtask

  // results

  function automatic void accept_writeback(input int id);
    logic [1:0] tag;
    if (cycle != plan_cycle[id]) begin
      fail($sformatf("bench fault: writeback of warp %0d register %0d transferred in cycle %0d, planned %0d", plan_warp[id],
                     plan_register[id], cycle, plan_cycle[id]));
    end
    plan_transfer[id] = cycle;
    tag = detect_tag(wb_data, wb_mask, CTRL_RESET[1]);
    add_commit(cycle + WRITEBACK_TO_COMMIT, plan_warp[id], plan_register[id], tag, detect_value(wb_data), 1'b0);
  endfunction

  // T0 commits unless W2 writes its bank in this cycle
  function automatic logic scalar_step();
    if (!t0_valid) begin
      return 1'b1;
    end
    if (bank_written(cycle, plan_register[t0_plan][2:0])) begin
      return 1'b0;
    end
    add_commit(cycle, plan_warp[t0_plan], plan_register[t0_plan], scalar_tag(plan_value[t0_plan][63:32]), plan_value[t0_plan],
               1'b1);
    t0_valid = 1'b0;
    return 1'b1;
  endfunction

  function automatic void accept_scalar_result(input int id);
    plan_transfer[id] = cycle;
    t0_valid = 1'b1;
    t0_plan = id;
  endfunction

  // dispatch

  function automatic void check_dispatch(
    input int           port,
    input logic [3:0]   warp,
    input logic [63:0]  word,
    input logic [7:0]   tags,
    input logic [191:0] operands,
    input logic [63:0]  dst_old
  );
    int id;
    int select;
    int expected_port;
    int holds;
    logic [1:0] tag [4];
    logic [63:0] value [4];
    logic [7:0] expected_tags;
    string name;

    name = port_name(port);
    id = int'(word[63:50]);
    if (id <= 0 || id >= record_count || !record_decoded[id]) begin
      fail($sformatf("%s port: instruction %016h was never decoded", name, word));
      return;
    end
    if (record_dispatched[id]) begin
      fail($sformatf("%s port: instruction %0d dispatched twice", name, id));
      return;
    end
    if (warp !== record_warp[id] || word !== record_word[id]) begin
      fail($sformatf("%s port: instruction %0d warp %0d word %016h, expected warp %0d word %016h", name, id, warp, word,
                     record_warp[id], record_word[id]));
    end

    // each port keeps the decode order of each warp
    if (record_decode[id] <= port_last_decode[port][record_warp[id]]) begin
      fail($sformatf("%s port: instruction %0d of warp %0d, decoded in cycle %0d, after instruction %0d decoded in cycle %0d",
                     name, id, record_warp[id], record_decode[id], port_last_record[port][record_warp[id]],
                     port_last_decode[port][record_warp[id]]));
    end
    port_last_decode[port][record_warp[id]] = record_decode[id];
    port_last_record[port][record_warp[id]] = id;

    // The select follows the decode as a lone instruction's does, the commit of its last source, and the previous
    // instruction's R stage. The measuring instruction itself takes its port cycle as given. Under back-pressure only
    // an exact select is known, and any other instruction is taken as selected as late as its port cycle and its
    // bank conflicts allow.
    if (!port_timed) begin
      select = record_ready[id];
      if (!record_exact[id]) begin
        for (int late = 0; late <= 8; late++) begin
          select = cycle - SELECT_TO_PORT - late;
          expect_dispatch(id, select, expected_port, tag, value, holds);
          if (holds == late) begin
            break;
          end
        end
      end
    end
    else if (decode_latency > 0) begin
      select = max2(max2(record_decode[id] + decode_latency - SELECT_TO_PORT, record_ready[id]), last_select + 1 + last_holds);
    end
    else begin
      select = cycle - SELECT_TO_PORT;
    end
    if (record_exact[id] && select != record_ready[id]) begin
      fail($sformatf("bench fault: instruction %0d selected in cycle %0d, not at its last commit in %0d", id, select,
                     record_ready[id]));
    end
    expect_dispatch(id, select, expected_port, tag, value, holds);

    // the port follows from the tags shown, whatever the prediction (Solofra-ISU interface, Steering)
    if ((port == PORT_SCALAR) != steer_scalar(word, tags[5:0], CTRL_RESET[0])) begin
      fail($sformatf("%s port: instruction %0d (class %0d) shows source tags %06b, which steer it to the %s port", name, id,
                     scalar_class(word), tags[5:0], port_name(PORT_SCALAR + PORT_VECTOR - port)));
    end

    expected_tags = {tag[3], tag[2], tag[1], tag[0]};
    if (port != expected_port) begin
      fail($sformatf("instruction %0d (%016h) selected in cycle %0d, expected with source tags %06b, went to the %s port", id,
                     word, select, expected_tags[5:0], name));
    end
    if (port == PORT_SCALAR && tags !== {2'b00, expected_tags[5:0]}) begin
      fail($sformatf("scalar port: instruction %0d tags %06b, expected %06b", id, tags[5:0], expected_tags[5:0]));
    end
    if (port == PORT_VECTOR && tags !== expected_tags) begin
      fail($sformatf("vector port: instruction %0d tags %08b, expected %08b", id, tags, expected_tags));
    end
    if (operands !== {value[2], value[1], value[0]}) begin
      fail($sformatf("%s port: instruction %0d operands %048h, expected %048h", name, id, operands,
                     {value[2], value[1], value[0]}));
    end
    if (port == PORT_VECTOR && dst_old !== value[3]) begin
      fail($sformatf("vector port: instruction %0d old destination %016h, expected %016h", id, dst_old, value[3]));
    end
    if (port_timed && cycle != select + SELECT_TO_PORT + holds) begin
      fail($sformatf("%s port: instruction %0d shown in cycle %0d, expected %0d (select %0d, %0d held)", name, id, cycle,
                     select + SELECT_TO_PORT + holds, select, holds));
    end
    if (!port_timed && cycle < select + SELECT_TO_PORT + holds) begin
      fail($sformatf("%s port: instruction %0d transferred in cycle %0d, before %0d (select %0d, %0d held)", name, id, cycle,
                     select + SELECT_TO_PORT + holds, select, holds));
    end

    record_dispatched[id] = 1'b1;
    record_port[id] = port;
    record_show[id] = cycle;
    record_shown_tag[id] = tags;
    for (int slot = 0; slot < 3; slot++) begin
      record_shown_value[id][slot] = operands[64 * slot +: 64];
    end
    record_shown_value[id][3] = dst_old;
    last_select = select;
    last_holds = holds;
    holds_total += holds;
    dispatched_total++;
  endfunction

  function automatic void watch_port(
    input int           port,
    input logic         valid,
    input logic         ready,
    input logic [3:0]   warp,
    input logic [63:0]  word,
    input logic [7:0]   tags,
    input logic [191:0] operands,
    input logic [63:0]  dst_old
  );
    logic [331:0] payload;

    payload = {warp, word, tags, operands, dst_old};
    if (valid === 1'b0) begin
      if (port_waiting[port]) begin
        fail($sformatf("%s dispatch valid fell before its transfer", port_name(port)));
      end
      port_waiting[port] = 1'b0;
      if (payload !== '0) begin
        fail($sformatf("%s dispatch payload not zero while valid is low", port_name(port)));
      end
      return;
    end
    if (valid !== 1'b1) begin
      fail($sformatf("%s dispatch valid is %b", port_name(port), valid));
      return;
    end
    if (port_waiting[port] && payload !== port_payload[port]) begin
      fail($sformatf("%s dispatch payload changed before its transfer, instruction %016h, then %016h", port_name(port),
                     port_payload[port][327:264], word));
    end
    if (ready !== 1'b1) begin
      port_waiting[port] = 1'b1;
      port_payload[port] = payload;
      return;
    end
    port_waiting[port] = 1'b0;
    check_dispatch(port, warp, word, tags, operands, dst_old);
  endfunction

  // sample a quarter period before the rising edge, and take the transfers of that edge
  task automatic core_sample();
    logic scalar_ready;

    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
      end
      else if (dec_ready !== '0 || wb_ready !== 1'b0 || sp_result_ready !== 1'b0 || vec_valid !== 1'b0
               || sp_issue_valid !== 1'b0) begin
        fail($sformatf("core reset: dec_ready %04h wb_ready %b sp_result_ready %b vec_valid %b sp_issue_valid %b", dec_ready,
                       wb_ready, sp_result_ready, vec_valid, sp_issue_valid));
      end
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      reset_release = cycle;
    end
    if (cycle - reset_release >= READY_LIMIT && wb_ready !== 1'b1) begin
      fail($sformatf("%0d cycles after the core reset: wb_ready %b", cycle - reset_release, wb_ready));
    end

    if (wb_valid && wb_ready === 1'b1) begin
      accept_writeback(writeback_offer);
      writeback_offered = 1'b0;
    end
    scalar_ready = scalar_step();
    if (cycle - reset_release >= READY_LIMIT && sp_result_ready !== scalar_ready) begin
      fail($sformatf("sp_result_ready %b, expected %b", sp_result_ready, scalar_ready));
    end
    if (sp_result_ready === 1'b0 && cycle - reset_release >= READY_LIMIT) begin
      ready_low.push_back(cycle);
    end
    if (sp_result_valid && sp_result_ready === 1'b1) begin
      accept_scalar_result(scalar_offer);
      scalar_offered = 1'b0;
    end

    watch_port(PORT_VECTOR, vec_valid, vec_ready, vec_warp, vec_inst, vec_tag, vec_operand, vec_dst_old);
    watch_port(PORT_SCALAR, sp_issue_valid, sp_issue_ready, sp_issue_warp, sp_issue_inst, {2'b00, sp_issue_tag},
               sp_issue_operand, 64'h0);

    if (dec_valid && dec_ready[dec_warp] === 1'b1) begin
      record_decoded[decode_offer] = 1'b1;
      record_decode[decode_offer] = cycle;
      decode_offered = 1'b0;
      decoded_total++;
    end
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      cycle++;
      core_drive();
      #(core_period / 4.0);
      core_sample();
      -> core_sampled;
    end
  end

  // helpers of the runs

  task automatic wait_cycles(input int count);
    repeat (count) @(core_sampled);
  endtask

  task automatic wait_until(input int at);
    while (cycle < at) begin
      @(core_sampled);
    end
  endtask

  task automatic wait_shown(input int id, input int limit);
    int waited;
    waited = 0;
    while (!record_dispatched[id] && waited < limit) begin
      @(core_sampled);
      waited++;
    end
    if (!record_dispatched[id]) begin
      fail($sformatf("instruction %0d (%016h, warp %0d) not dispatched within %0d cycles, decoded %b in cycle %0d", id,
                     record_word[id], record_warp[id], limit, record_decoded[id], record_decode[id]));
    end
  endtask

  task automatic wait_decoded(input int id, input int limit);
    int waited;
    waited = 0;
    while (!record_decoded[id] && waited < limit) begin
      @(core_sampled);
      waited++;
    end
    if (!record_decoded[id]) begin
      fail($sformatf("instruction %0d (warp %0d) not decoded within %0d cycles", id, record_warp[id], limit));
    end
  endtask

  function automatic logic quiet();
    logic idle;
    idle = decode_queue.size() == 0 && !decode_offered && decoded_total == dispatched_total;
    idle = idle && writeback_queue.size() == 0 && !writeback_offered;
    idle = idle && scalar_queue.size() == 0 && !scalar_offered && !t0_valid;
    return idle;
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(core_sampled);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf({"work not finished after %0d cycles: %0d decodes, %0d of %0d decoded instructions dispatched, ",
                      "%0d writebacks and %0d scalar results queued"},
                     limit, decode_queue.size(), dispatched_total, decoded_total, writeback_queue.size(), scalar_queue.size()));
    end
    wait_cycles(4);
  endtask

  task automatic check_transfer(input int id, input string what);
    if (plan_transfer[id] != plan_cycle[id]) begin
      fail($sformatf("bench fault: %s transferred in cycle %0d, planned %0d", what, plan_transfer[id], plan_cycle[id]));
    end
  endtask

  // a register written back with a full mask and no result pending, then committed
  task automatic write_register(input int warp, input logic [5:0] register, input logic [1023:0] lanes);
    int id;
    id = plan_writeback(warp, register, lanes, cycle + 2);
    wait_until(cycle + 2 + WRITEBACK_TO_COMMIT + 2);
    check_transfer(id, "register setup");
  endtask

  // the result owed by a dispatched instruction, on the port that it came from
  task automatic return_result(input int id, input logic [63:0] value);
    if (!dst_valid(record_word[id])) begin
      return;
    end
    if (record_port[id] == PORT_SCALAR) begin
      void'(plan_scalar_result(int'(record_warp[id]), dst_register(record_word[id]), value, cycle + 2));
    end
    else begin
      void'(plan_writeback(int'(record_warp[id]), dst_register(record_word[id]), vector_lanes(value), cycle + 2));
    end
  endtask

  task automatic reset_both();
    reset_request = 1'b1;
    fabric_rst_n = 1'b0;
    repeat (24) @(posedge fabric_clk);
    #0.4;
    fabric_rst_n = 1'b1;
    reset_request = 1'b0;
    wait_cycles(24);
  endtask

  // decode to port of a lone instruction, the base of every expected select
  task automatic measure_latency();
    int id;
    id = add_instruction(0, instruction('0, 1'b0, '0, 1'b0, '0, 1'b0, '0, 1'b0, 2'd0, 1'b1), cycle + 2);
    wait_shown(id, 100);
    drain(100);
    decode_latency = record_show[id] - record_decode[id];
    $display("decode to port of a lone instruction: %0d cycles", decode_latency);
    if (decode_latency <= SELECT_TO_PORT) begin
      fail($sformatf("lone instruction on its port %0d cycles after its decode", decode_latency));
      decode_latency = 0;
    end
  endtask

  function automatic string offset(input int cycles);
    return (cycles >= 0) ? $sformatf("+%0d", cycles) : $sformatf("%0d", cycles);
  endfunction

  function automatic string shown(input int id, input string base, input int origin);
    return $sformatf("%s port in %s%s, tags %08b, operands %016h %016h %016h, old destination %016h",
                     port_name(record_port[id]), base, offset(record_show[id] - origin), record_shown_tag[id],
                     record_shown_value[id][0], record_shown_value[id][1], record_shown_value[id][2], record_shown_value[id][3]);
  endfunction

  // a reader of r after the case, which shows the state that it left
  task automatic read_back(input int warp);
    int id;
    id = add_instruction(warp, instruction('0, 1'b0, REGISTER_R, 1'b1, '0, 1'b0, '0, 1'b0, 2'd3, 1'b1), cycle + 2);
    wait_shown(id, 60);
    drain(100);
  endtask

  function automatic string write_name(input int kind, input int spacing);
    string name;
    case (kind)
      WRITE_W2: name = "writeback";
      WRITE_W2_VECTOR: name = "vector writeback";
      default: name = "scalar result";
    endcase
    return $sformatf("%s of r in T%s", name, offset(spacing));
  endfunction

  // Bank writes of a register whose read waits in R. The reader I waits for p, whose writeback is transferred in cycle T,
  // so I is selected in T+2. Each write of r is transferred at its spacing from T, on the writeback port (W2 in
  // T+spacing+2) or the scalar result port (T1 in T+spacing+1). None of them has a result pending, except where I itself
  // writes r.
  task automatic held_case(input string label, input int warp, input logic [63:0] word, input logic [1023:0] old_lanes,
                           input logic [63:0] p_value, input int kinds [$], input logic [63:0] values [$],
                           input int spacings [$]);
    int writer;
    int reader;
    int p_plan;
    int plans [$];
    int origin;
    string writes;

    writes = "";
    foreach (kinds[index]) begin
      writes = {writes, index > 0 ? ", " : "", write_name(kinds[index], spacings[index])};
    end
    case_label = {label, ", ", writes};

    write_register(warp, REGISTER_R, old_lanes);
    write_register(warp, REGISTER_A, expand(VALUE_A));
    writer = add_instruction(warp, instruction(REGISTER_P, 1'b1, '0, 1'b0, '0, 1'b0, '0, 1'b0, 2'd0, 1'b1), cycle + 2);
    reader = add_instruction(warp, word, cycle + 3);
    wait_shown(writer, 60);
    wait_decoded(reader, 20);
    wait_cycles(8);

    origin = cycle + 6;
    p_plan = plan_writeback(warp, REGISTER_P, expand(p_value), origin);
    foreach (kinds[index]) begin
      case (kinds[index])
        WRITE_W2: plans.push_back(plan_writeback(warp, REGISTER_R, expand(values[index]), origin + spacings[index]));
        WRITE_W2_VECTOR: plans.push_back(plan_writeback(warp, REGISTER_R, vector_lanes(values[index]), origin + spacings[index]));
        default: plans.push_back(plan_scalar_result(warp, REGISTER_R, values[index], origin + spacings[index]));
      endcase
    end
    record_ready[reader] = origin + WRITEBACK_TO_COMMIT;
    record_exact[reader] = 1'b1;
    wait_shown(reader, 40);
    check_transfer(p_plan, "writeback of p");
    foreach (plans[index]) begin
      check_transfer(plans[index], "write of r");
    end
    $display("%s: I on the %s", case_label, shown(reader, "T", origin));
    return_result(reader, VALUE_P);
    drain(100);
    read_back(warp);
    case_total++;
  endtask

  task automatic run_held_write();
    logic [63:0] shapes [$];
    string labels [$];
    int spacings [$];
    int warp;

    shapes = '{instruction('0, 1'b0, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd0, 1'b1),
               instruction('0, 1'b0, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd3, 1'b1),
               instruction(REGISTER_R, 1'b1, '0, 1'b0, REGISTER_P, 1'b1, '0, 1'b0, 2'd0, 1'b1),
               instruction(REGISTER_R, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd3, 1'b0),
               instruction(REGISTER_R, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd3, 1'b1)};
    labels = '{"vector read", "scalar read", "old destination", "source and old destination, mask not full",
               "source and destination, scalar"};
    spacings = '{-3, -2, -1, 1, 2, 3};
    warp = 0;

    // writebacks of r
    foreach (shapes[shape]) begin
      foreach (spacings[index]) begin
        held_case(labels[shape], warp % WARPS, shapes[shape], expand(VALUE_OLD), VALUE_P, '{WRITE_W2}, '{VALUE_NEW},
                  '{spacings[index]});
        warp++;
      end
    end

    // scalar results of r, committed in T+1 to T+4
    for (int shape = 0; shape < 3; shape++) begin
      for (int spacing = 0; spacing <= 3; spacing++) begin
        held_case(labels[shape], warp % WARPS, shapes[shape], expand(VALUE_OLD), VALUE_P, '{WRITE_T1}, '{VALUE_T1}, '{spacing});
        warp++;
      end
    end

    // a vector writeback of r in the R cycle writes no bank
    for (int shape = 0; shape < 3; shape++) begin
      held_case(labels[shape], warp % WARPS, shapes[shape], expand(VALUE_OLD), VALUE_P, '{WRITE_W2_VECTOR}, '{VALUE_NEW}, '{1});
      warp++;
    end

    // r vector at the select has no read to make, so a write in the R cycle does not reach the source
    held_case("vector read of a vector r", warp % WARPS, shapes[0], vector_lanes(VALUE_OLD), VALUE_P, '{WRITE_W2}, '{VALUE_NEW},
              '{1});
    warp++;

    // A class 1 reader selected with r uniform is steered to the scalar port, and an affine write of r in its R cycle
    // turns it to the vector port with an affine source.
    held_case("class 1 scalar read", warp % WARPS,
              instruction('0, 1'b0, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd1, 1'b1), expand(VALUE_NEW), VALUE_P_UNIFORM,
              '{WRITE_W2}, '{VALUE_OLD}, '{1});
  endtask

  task automatic run_held_read();
    logic [63:0] shapes [$];
    string labels [$];
    int spacings [$];
    int warp;

    shapes = '{instruction('0, 1'b0, REGISTER_A, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, 2'd0, 1'b1),
               instruction('0, 1'b0, REGISTER_A, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, 2'd3, 1'b1),
               instruction(REGISTER_R, 1'b1, REGISTER_A, 1'b1, '0, 1'b0, REGISTER_P, 1'b1, 2'd0, 1'b1),
               instruction('0, 1'b0, REGISTER_R, 1'b1, REGISTER_A, 1'b1, REGISTER_P, 1'b1, 2'd0, 1'b1)};
    labels = '{"a then r, vector", "a then r, scalar", "a then old destination r", "r then a, vector"};
    spacings = '{-3, -2, -1, 1, 2, 3};
    warp = 3;
    foreach (shapes[shape]) begin
      foreach (spacings[index]) begin
        held_case(labels[shape], warp % WARPS, shapes[shape], expand(VALUE_OLD), VALUE_P, '{WRITE_W2}, '{VALUE_NEW},
                  '{spacings[index]});
        warp++;
      end
    end
    for (int spacing = 1; spacing <= 3; spacing++) begin
      held_case(labels[0], warp % WARPS, shapes[0], expand(VALUE_OLD), VALUE_P, '{WRITE_T1}, '{VALUE_T1}, '{spacing});
      warp++;
    end

    // a vector writeback of r while its read waits behind a, and two writes of r before the read, the later standing
    held_case(labels[0], warp % WARPS, shapes[0], expand(VALUE_OLD), VALUE_P, '{WRITE_W2_VECTOR}, '{VALUE_NEW}, '{2});
    warp++;
    held_case(labels[0], warp % WARPS, shapes[0], expand(VALUE_OLD), VALUE_P, '{WRITE_W2, WRITE_T1}, '{VALUE_NEW, VALUE_T1},
              '{1, 3});
    warp++;
    held_case(labels[0], warp % WARPS, shapes[0], expand(VALUE_OLD), VALUE_P, '{WRITE_T1, WRITE_W2},
              '{VALUE_T1, VALUE_WB_AFFINE}, '{2, 2});
    warp++;
  endtask

  // Steering of a reader of r whose tag changes while its read waits in R. As in held_case, I waits for p, whose
  // uniform writeback is transferred in cycle T, so I is selected in T+2 with the tags then in force. A write of r at its
  // spacing from T, and writebacks of q in r's bank in T+1 and T+2 where the hold asks for them, follow. Every dispatch
  // is checked against the tags it shows.
  task automatic steer_case(input string label, input int warp, input logic [63:0] word, input logic [63:0] r_value,
                            input logic [63:0] a_value, input int kind, input logic [63:0] value, input int spacing,
                            input logic bank_hold, input int d_spacing, input logic d_vector);
    int writer;
    int reader;
    int p_plan;
    int plans [$];
    int origin;

    case_label = {label, bank_hold ? ", q written in r's bank, " : ", ", write_name(kind, spacing)};
    if (d_spacing != NO_LATE_READER) begin
      case_label = $sformatf("%s, scalar result of d in T%s", case_label, offset(d_spacing));
    end

    write_register(warp, REGISTER_R, expand(r_value));
    write_register(warp, REGISTER_A, expand(a_value));
    write_register(warp, REGISTER_B, expand(VALUE_B));
    write_register(warp, REGISTER_D, d_vector ? vector_lanes(VALUE_D) : expand(VALUE_D));
    writer = add_instruction(warp, instruction(REGISTER_P, 1'b1, '0, 1'b0, '0, 1'b0, '0, 1'b0, 2'd0, 1'b1), cycle + 2);
    reader = add_instruction(warp, word, cycle + 3);
    wait_shown(writer, 60);
    wait_decoded(reader, 20);
    wait_cycles(8);

    origin = cycle + 6;
    p_plan = plan_writeback(warp, REGISTER_P, expand(VALUE_LANES_ONE), origin);
    if (kind == WRITE_T1) begin
      plans.push_back(plan_scalar_result(warp, REGISTER_R, value, origin + spacing));
    end
    else begin
      plans.push_back(plan_writeback(warp, REGISTER_R, expand(value), origin + spacing));
    end
    if (d_spacing != NO_LATE_READER) begin
      plans.push_back(plan_scalar_result(warp, REGISTER_D, VALUE_A_AFFINE, origin + d_spacing));
    end
    if (bank_hold) begin
      for (int late = 1; late <= 2; late++) begin
        if (kind == WRITE_T1 || spacing != late) begin
          plans.push_back(plan_writeback(warp, REGISTER_Q, expand(VALUE_Q), origin + late));
        end
      end
    end
    record_ready[reader] = origin + WRITEBACK_TO_COMMIT;
    record_exact[reader] = 1'b1;
    wait_shown(reader, 40);
    check_transfer(p_plan, "writeback of p");
    foreach (plans[index]) begin
      check_transfer(plans[index], "write of r or q");
    end
    $display("%s: I on the %s", case_label, shown(reader, "T", origin));
    return_result(reader, VALUE_P);
    drain(100);
    read_back(warp);
    case_total++;
  endtask

  task automatic run_steer();
    logic [63:0] shapes [$];
    logic [63:0] olds [$];
    logic [63:0] news [$];
    logic [63:0] a_values [$];
    string labels [$];
    int warp;

    // class 1 and class 2 readers turned away from the scalar port, and back to it
    shapes = '{instruction('0, 1'b0, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd1, 1'b1),
               instruction('0, 1'b0, REGISTER_B, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, 2'd2, 1'b1),
               instruction(REGISTER_D, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd1, 1'b1),
               instruction('0, 1'b0, REGISTER_A, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, 2'd1, 1'b1),
               instruction('0, 1'b0, REGISTER_A, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, 2'd2, 1'b1),
               instruction('0, 1'b0, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd1, 1'b1),
               instruction('0, 1'b0, REGISTER_B, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, 2'd2, 1'b1),
               instruction(REGISTER_D, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd1, 1'b1)};
    labels = '{"class 1, r uniform then affine", "class 2, b affine, r uniform then affine",
               "class 1 with old destination d, r uniform then affine", "class 1, a uniform in r's bank, r uniform then affine",
               "class 2, a affine in r's bank, r uniform then affine", "class 1, r affine then uniform",
               "class 2, b affine, r affine then uniform", "class 1 with old destination d, r affine then uniform"};
    olds = '{VALUE_R_UNIFORM, VALUE_R_UNIFORM, VALUE_R_UNIFORM, VALUE_R_UNIFORM, VALUE_R_UNIFORM, VALUE_R_AFFINE,
             VALUE_R_AFFINE, VALUE_R_AFFINE};
    news = '{VALUE_R_AFFINE, VALUE_R_AFFINE, VALUE_R_AFFINE, VALUE_R_AFFINE, VALUE_R_AFFINE, VALUE_R_UNIFORM,
             VALUE_R_UNIFORM, VALUE_R_UNIFORM};
    a_values = '{VALUE_A, VALUE_A, VALUE_A, VALUE_A, VALUE_A_AFFINE, VALUE_A, VALUE_A, VALUE_A};
    warp = 9;

    // writebacks of r at every spacing around the select (p's takes T), with the read held by the write of r alone, by
    // writes of q in r's bank, or by a read of a in r's bank
    foreach (shapes[shape]) begin
      for (int spacing = -3; spacing <= 4; spacing++) begin
        if (spacing == 0) begin
          continue;
        end
        steer_case(labels[shape], warp % WARPS, shapes[shape], olds[shape], a_values[shape], WRITE_W2, news[shape], spacing,
                   1'b0, NO_LATE_READER, 1'b0);
        warp++;
        steer_case(labels[shape], warp % WARPS, shapes[shape], olds[shape], a_values[shape], WRITE_W2, news[shape], spacing,
                   1'b1, NO_LATE_READER, 1'b0);
        warp++;
      end
    end

    // scalar results of r, committed in T+1 to T+5
    foreach (shapes[shape]) begin
      for (int spacing = 0; spacing <= 4; spacing++) begin
        steer_case(labels[shape], warp % WARPS, shapes[shape], olds[shape], a_values[shape], WRITE_T1, news[shape], spacing,
                   1'b1, NO_LATE_READER, 1'b0);
        warp++;
      end
    end

    // A scalar result of the reader's own destination d while it waits in R, a fault of the shader core: the old
    // destination shows one write whole after a turn to the vector port, and a vector reader whose d was vector at the
    // select reads it.
    for (int shape = 2; shape < 8; shape += 5) begin
      for (int d_spacing = 0; d_spacing <= 3; d_spacing++) begin
        steer_case(labels[shape], warp % WARPS, shapes[shape], olds[shape], a_values[shape], WRITE_W2, news[shape], 1,
                   1'b0, d_spacing, 1'b0);
        warp++;
        steer_case(labels[shape], warp % WARPS, shapes[shape], olds[shape], a_values[shape], WRITE_W2, news[shape], 2,
                   1'b1, d_spacing, 1'b0);
        warp++;
      end
    end
    for (int d_spacing = 0; d_spacing <= 3; d_spacing++) begin
      steer_case("vector reader with old destination d vector at the select", warp % WARPS,
                 instruction(REGISTER_D, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd0, 1'b1), VALUE_R_UNIFORM,
                 VALUE_A, WRITE_W2, VALUE_R_AFFINE, 2, 1'b1, d_spacing, 1'b1);
      warp++;
    end
  endtask

  // CONFLICT_COUNT over AHB, read while the core is quiet
  task automatic read_conflicts(output logic [31:0] count);
    int status;
    int waits;
    u_ahb.transfer(1'b0, ADDRESS_COUNTERS + 12'(4 * COUNT_CONFLICT), HSIZE_WORD, HTRANS_NONSEQ, 32'h0, count, status,
                   waits);
    if (status != AHB_OKAY) begin
      fail($sformatf("CONFLICT_COUNT read with response %0d", status));
    end
  endtask

  function automatic void stall_port(input int port, input logic stall);
    if (port == PORT_SCALAR) begin
      scalar_stall = stall;
    end
    else begin
      vector_stall = stall;
    end
  endfunction

  // A reader I of r whose final port has no room. The ready of the full port is held low while four instructions of
  // other warps take its four places. I waits for p, whose uniform writeback is transferred in cycle T, so I is selected
  // in T+2 for the other port, unless the writeback of r at its spacing from T commits first and I waits in S for a
  // credit of the full port. A writeback of r whose commit meets I's read in R turns I to the full port, and I must
  // then wait in R. The ready rises in T+29. Where it follows, J is decoded after I in its warp and goes to the full
  // port behind it, and the ready then falls in every third cycle for a while.
  task automatic credit_case(input string label, input int warp, input logic [63:0] word, input int full_port,
                             input logic [63:0] r_value, input logic [63:0] value, input int spacing,
                             input logic bank_hold, input logic follows, inout int turned, inout int waited);
    int writer;
    int reader;
    int follower;
    int p_plan;
    int origin;
    int plans [$];
    int fillers [$];
    int holds_before;
    logic [63:0] filler;
    logic [31:0] conflicts_before;
    logic [31:0] conflicts_after;

    case_label = $sformatf("%s, %s port full, ", label, port_name(full_port));
    if (follows) begin
      case_label = {case_label, "J behind I, "};
    end
    if (bank_hold) begin
      case_label = {case_label, "q written in r's bank, "};
    end
    case_label = {case_label, write_name(WRITE_W2, spacing)};

    write_register(warp, REGISTER_R, expand(r_value));
    write_register(warp, REGISTER_A, expand(VALUE_A));
    write_register(warp, REGISTER_B, expand(VALUE_B));
    write_register(warp, REGISTER_D, expand(VALUE_D));
    if (full_port == PORT_SCALAR) begin
      filler = instruction('0, 1'b0, '0, 1'b0, '0, 1'b0, '0, 1'b0, 2'd3, 1'b1);
    end
    else begin
      filler = instruction('0, 1'b0, '0, 1'b0, '0, 1'b0, '0, 1'b0, 2'd0, 1'b1);
    end
    writer = add_instruction(warp, instruction(REGISTER_P, 1'b1, '0, 1'b0, '0, 1'b0, '0, 1'b0, 2'd0, 1'b1), cycle + 2);
    reader = add_instruction(warp, word, cycle + 3);
    follower = follows ? add_instruction(warp, filler, cycle + 4) : reader;
    wait_shown(writer, 60);
    wait_decoded(follower, 20);
    read_conflicts(conflicts_before);
    holds_before = holds_total;

    // fill the port
    stall_port(full_port, 1'b1);
    for (int other = 1; other <= 4; other++) begin
      fillers.push_back(add_instruction((warp + other) % WARPS, filler, cycle + 2));
    end
    foreach (fillers[index]) begin
      wait_decoded(fillers[index], 20);
    end
    wait_cycles(decode_latency + 4);
    if (!port_waiting[full_port]) begin
      fail($sformatf("bench fault: the %s port holds no instruction", port_name(full_port)));
    end

    origin = cycle + 6;
    p_plan = plan_writeback(warp, REGISTER_P, expand(VALUE_LANES_ONE), origin);
    plans.push_back(plan_writeback(warp, REGISTER_R, expand(value), origin + spacing));
    if (bank_hold) begin
      for (int late = 1; late <= 2; late++) begin
        if (spacing != late) begin
          plans.push_back(plan_writeback(warp, REGISTER_Q, expand(VALUE_Q), origin + late));
        end
      end
    end

    // a write of r before the select leaves I waiting in S for the full port, and its select is not known
    record_ready[reader] = origin + WRITEBACK_TO_COMMIT;
    record_exact[reader] = spacing > 0;
    wait_until(origin + STALL_RELEASE);
    stall_port(full_port, 1'b0);

    if (follows) begin
      for (int step = 0; step < 12; step++) begin
        wait_cycles(1);
        stall_port(full_port, step % 3 == 2);
      end
      stall_port(full_port, 1'b0);
    end
    wait_shown(reader, 60);
    if (follows) begin
      wait_shown(follower, 10);
    end
    foreach (fillers[index]) begin
      wait_shown(fillers[index], 10);
    end
    check_transfer(p_plan, "writeback of p");
    foreach (plans[index]) begin
      check_transfer(plans[index], "write of r or q");
    end
    if (record_port[reader] == full_port) begin
      if (spacing > 0) begin
        turned++;
      end
      else begin
        waited++;
      end
    end
    if (record_dispatched[reader]) begin
      $display("%s: I on the %s", case_label, shown(reader, "T", origin));
    end
    else begin
      $display("%s: I not dispatched", case_label);
    end
    return_result(reader, VALUE_P);
    drain(100);

    // bank conflicts count, and the wait for a credit does not
    read_conflicts(conflicts_after);
    if (conflicts_after - conflicts_before != 32'(holds_total - holds_before)) begin
      fail($sformatf("CONFLICT_COUNT rose by %0d, expected %0d bank conflict cycles", conflicts_after - conflicts_before,
                     holds_total - holds_before));
    end
    read_back(warp);
    case_total++;
  endtask

  task automatic run_credit();
    logic [63:0] shapes [$];
    string labels [$];
    logic bank_holds [$];
    logic follows [$];
    int spacings [$];
    int warp;
    int turned;
    int waited;

    shapes = '{instruction('0, 1'b0, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd1, 1'b1),
               instruction('0, 1'b0, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd1, 1'b1),
               instruction('0, 1'b0, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd1, 1'b1),
               instruction('0, 1'b0, REGISTER_A, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, 2'd1, 1'b1),
               instruction(REGISTER_D, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd1, 1'b1),
               instruction(REGISTER_D, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, '0, 1'b0, 2'd1, 1'b1),
               instruction(REGISTER_D, 1'b1, REGISTER_A, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, 2'd1, 1'b1),
               instruction('0, 1'b0, REGISTER_B, 1'b1, REGISTER_R, 1'b1, REGISTER_P, 1'b1, 2'd2, 1'b1)};
    labels = '{"class 1", "class 1", "class 1", "class 1, a uniform in r's bank", "class 1 with old destination d",
               "class 1 with old destination d", "class 1 with old destination d, a uniform in r's bank",
               "class 2, b affine"};
    bank_holds = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    follows = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
    spacings = '{-3, -2, -1, 1, 2, 3, 4};
    warp = 2;
    turned = 0;
    waited = 0;
    port_timed = 1'b0;

    // r uniform then affine, so a turn goes to the vector port, and the mirror case
    for (int full_port = PORT_VECTOR; full_port <= PORT_SCALAR; full_port++) begin
      foreach (shapes[shape]) begin
        foreach (spacings[index]) begin
          if (full_port == PORT_VECTOR) begin
            credit_case({labels[shape], ", r uniform then affine"}, warp % WARPS, shapes[shape], full_port,
                        VALUE_R_UNIFORM, VALUE_R_TURN, spacings[index], bank_holds[shape], follows[shape], turned,
                        waited);
          end
          else begin
            credit_case({labels[shape], ", r affine then uniform"}, warp % WARPS, shapes[shape], full_port,
                        VALUE_R_TURN, VALUE_WB_UNIFORM, spacings[index], bank_holds[shape], follows[shape], turned,
                        waited);
          end
          warp++;
        end
      end
    end

    $display("%0d cases turned in R to the full port, %0d selected for it", turned, waited);
    if (turned == 0 || waited == 0) begin
      fail("bench fault: no case turned to the full port, or none was selected for it");
    end
  endtask

  // A writeback and a scalar result of one register in one cycle, which only a fault of the shader core brings about.
  // The scalar instruction S writes r and the reader K of r waits. In cycle t-1 a writeback of r is transferred, and in
  // cycle t the result of S. A late reader L of r is decoded in cycle t+late, and a reader decoded after both commits
  // ends the case.
  task automatic meeting_case(input string label, input int warp, input logic [1023:0] writeback, input logic [63:0] k_word,
                              input int late);
    int writer;
    int reader;
    int late_reader;
    int wb_plan;
    int sp_plan;
    int origin;
    logic compressed;
    int low [$];

    case_label = label;
    if (late != NO_LATE_READER) begin
      case_label = $sformatf("%s, L decoded in t%s", label, offset(late));
    end
    write_register(warp, REGISTER_R, expand(VALUE_OLD));
    writer = add_instruction(warp, instruction(REGISTER_R, 1'b1, '0, 1'b0, '0, 1'b0, '0, 1'b0, 2'd3, 1'b1), cycle + 2);
    reader = add_instruction(warp, k_word, cycle + 3);
    wait_shown(writer, 60);
    if (record_port[writer] != PORT_SCALAR) begin
      fail("bench fault: the writer of r did not go to the scalar port");
    end
    wait_decoded(reader, 20);
    wait_cycles(8);

    origin = cycle + 8;
    compressed = detect_tag(writeback, '1, 1'b1) != TAG_VECTOR;
    wb_plan = plan_writeback(warp, REGISTER_R, writeback, origin - 1);
    sp_plan = plan_scalar_result(warp, REGISTER_R, VALUE_RESULT, origin);
    record_ready[reader] = origin - 1 + WRITEBACK_TO_COMMIT;
    record_exact[reader] = 1'b1;
    late_reader = 0;
    if (late != NO_LATE_READER) begin
      late_reader = add_instruction(warp, instruction('0, 1'b0, REGISTER_R, 1'b1, '0, 1'b0, '0, 1'b0, 2'd3, 1'b1), origin + late);
      record_ready[late_reader] = origin - 1 + WRITEBACK_TO_COMMIT;
    end
    ready_low.delete();
    wait_shown(reader, 40);
    if (late_reader != 0) begin
      wait_shown(late_reader, 60);
    end
    check_transfer(wb_plan, "writeback of r");
    check_transfer(sp_plan, "scalar result of r");

    // a uniform or affine writeback keeps the scalar result in T0 for exactly the cycle of its own commit
    foreach (ready_low[index]) begin
      if (ready_low[index] >= origin - 2 && ready_low[index] <= origin + 6) begin
        low.push_back(ready_low[index]);
      end
    end
    if (compressed && (low.size() != 1 || low[0] != origin + 1)) begin
      fail($sformatf("sp_result_ready low in %0d cycles around t = %0d, expected in t+1 alone", low.size(), origin));
    end
    if (!compressed && low.size() != 0) begin
      fail($sformatf("sp_result_ready low in %0d cycles around t = %0d after a vector writeback", low.size(), origin));
    end

    $display("%s: K on the %s", case_label, shown(reader, "t", origin));
    if (late_reader != 0) begin
      $display("%s: L on the %s", case_label, shown(late_reader, "t", origin));
    end
    drain(100);
    read_back(warp);
    case_total++;
  endtask

  task automatic run_meeting(input logic [1023:0] writebacks [$], input string names [$]);
    int lates [$];
    logic [63:0] vector_reader;
    logic [63:0] scalar_reader;
    int warp;

    vector_reader = instruction('0, 1'b0, REGISTER_R, 1'b1, '0, 1'b0, '0, 1'b0, 2'd0, 1'b1);
    scalar_reader = instruction('0, 1'b0, REGISTER_R, 1'b1, '0, 1'b0, '0, 1'b0, 2'd3, 1'b1);
    lates = '{NO_LATE_READER, -6, -4, -3, -2, -1, 0, 1, 2, 3};
    warp = 5;
    foreach (writebacks[kind]) begin
      foreach (lates[index]) begin
        meeting_case($sformatf("%s writeback, vector K", names[kind]), warp % WARPS, writebacks[kind], vector_reader,
                     lates[index]);
        warp++;
      end
      meeting_case($sformatf("%s writeback, scalar K", names[kind]), warp % WARPS, writebacks[kind], scalar_reader,
                   NO_LATE_READER);
      warp++;
      meeting_case($sformatf("%s writeback, class 1 K", names[kind]), warp % WARPS, writebacks[kind],
                   instruction('0, 1'b0, REGISTER_R, 1'b1, '0, 1'b0, '0, 1'b0, 2'd1, 1'b1), NO_LATE_READER);
      warp++;
    end
  endtask

  // run selection and watchdog

  initial begin
    string test;

    if (!$value$plusargs("test=%s", test)) begin
      test = "held_write";
    end
    fork
      begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL watchdog: run %s still going at %0t, cycle %0d", test, $time, cycle);
        $finish;
      end
    join_none

    $display("run %s, core period %0.3f ns", test, core_period);
`ifdef ISU_COMMIT_TB_DEPTH
    $display("issue window depth %0d", dut.ISSUE_DEPTH);
`endif
    for (int port = 0; port < 2; port++) begin
      for (int warp = 0; warp < WARPS; warp++) begin
        port_last_decode[port][warp] = LONG_AGO;
        port_last_record[port][warp] = 0;
      end
    end
    reset_both();
    measure_latency();
    case (test)
      "held_write": run_held_write();
      "held_read": run_held_read();
      "steer": run_steer();
      "credit": run_credit();
      "scalar_vector": run_meeting('{vector_lanes(VALUE_WB_AFFINE)}, '{"vector"});
      "scalar_compressed": run_meeting('{expand(VALUE_WB_UNIFORM), expand(VALUE_WB_AFFINE)}, '{"uniform", "affine"});
      default: fail($sformatf("unknown run %s", test));
    endcase
    drain(200);

    if (error_count < 20) begin
      $display("%0d core cycles, %0d cases, %0d instructions, %0d commits", cycle, case_total, dispatched_total, commit_count);
      if (error_count > 0) begin
        $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      end
      else begin
        $display("BENCH PASS");
      end
    end
    $finish;
  end

endmodule

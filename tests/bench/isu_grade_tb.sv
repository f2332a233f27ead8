`timescale 1ns / 1ps

module isu_grade_tb;

  import isu_tb_pkg::*;

  localparam int RECORDS = 8192;
  localparam int RING = 64;
  localparam int HISTORY = 16384;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int LONG_AGO = -1000;
  localparam real WATCHDOG_NS = 40000.0;

  // Solofra-ISU interface, sections Resets, Order and throughput, and Control registers
  localparam real CORE_RESET_NS = 40.0;
  localparam int READY_LIMIT = 8;
  localparam int DECODE_TO_PORT_LIMIT = 40;
  localparam int SELECT_TO_PORT = 3;
  localparam int WRITEBACK_TO_COMMIT = 2;
  localparam int SCALAR_TO_COMMIT = 1;
  localparam real ACCESS_MARGIN_NS = 5.0;

  // Solofra-ISU specification, Units and Issue
  localparam int BUFFER_ENTRIES = 8;
  localparam int WINDOW_DEPTH = 2;

  localparam int PORT_VECTOR = 0;
  localparam int PORT_SCALAR = 1;

  localparam int STREAM_NONE = 0;
  localparam int STREAM_VECTOR = 1;
  localparam int STREAM_SCALAR = 2;
  localparam int STREAM_WRITEBACK = 3;
  localparam int STREAM_UNIFORM = 4;
  localparam int STREAM_AFFINE = 5;
  localparam int STREAM_CONFLICT = 6;
  localparam int STREAM_SCALAR_RESULT = 7;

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

  solofra_isu dut (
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

  // random values
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic logic [63:0] random_value(input logic [1:0] tag);
    logic [31:0] stride;
    stride = random32();
    if (tag == TAG_UNIFORM) begin
      stride = 32'h0;
    end
    else if (stride == 0) begin
      stride = 32'h1;
    end
    return {stride, random32()};
  endfunction

  // records: instructions, results that no instruction asked for, and the reset state (record 0)
  int          record_count = 1;
  logic        record_instruction [RECORDS];
  logic [3:0]  record_warp [RECORDS];
  logic [5:0]  record_register [RECORDS];
  logic [63:0] record_word [RECORDS];
  int          record_epoch [RECORDS];
  int          record_not_before [RECORDS];
  logic        record_decoded [RECORDS];
  int          record_decode [RECORDS];
  int          record_producer [RECORDS][4];
  logic        record_exact [RECORDS];
  int          record_holds [RECORDS];
  int          record_conflicts [RECORDS];
  logic        record_dispatched [RECORDS];
  logic        record_scalar [RECORDS];
  int          record_show [RECORDS];
  logic [1:0]  record_kind [RECORDS];
  logic [63:0] record_plan [RECORDS];
  int          record_delay [RECORDS];
  int          record_release [RECORDS];
  logic        record_done [RECORDS];
  int          record_transfer [RECORDS];
  int          record_commit [RECORDS];
  logic [1:0]  record_tag [RECORDS];
  logic [63:0] record_value [RECORDS];

  // shader core side
  int last_writer [WARPS][REGISTERS];
  int warp_ring [WARPS][RING];
  int warp_head [WARPS];
  int warp_tail [WARPS];
  int decode_queue [$];
  int writeback_queue [$];
  int scalar_queue [$];
  int epoch = 0;

  logic decode_offered = 1'b0;
  int   decode_offer = 0;
  logic writeback_offered = 1'b0;
  int   writeback_offer = 0;
  logic scalar_offered = 1'b0;
  int   scalar_offer = 0;

  // scalar result input register and the bank writes of W2
  logic t0_valid = 1'b0;
  int   t0_record = 0;
  int   w2_cycle [64];
  int   w2_bank [64];

  // core cycle state
  int   cycle = 0;
  event core_sampled;
  real  cycle_end [HISTORY];
  logic reset_request = 1'b1;
  logic core_in_reset = 1'b0;
  real  reset_asserted_at = 0.0;
  int   reset_release = 0;
  int   decode_latency = 0;

  // control state and event counts
  logic [31:0] control_value = CTRL_RESET;
  logic [31:0] count_expected [COUNTERS];
  int          events_total [COUNTERS];
  logic        keep_events = 1'b0;
  int          event_counter [$];
  int          event_first [$];
  int          event_last [$];

  int stream = STREAM_NONE;
  int stream_count = 0;

  int issue_total = 0;
  int writeback_total = 0;
  int exact_total = 0;

  function automatic void fail(input string message);
    report_error($sformatf("cycle %0d: %s", cycle, message));
  endfunction

  function automatic string use_of(input int slot);
    if (slot < 3) begin
      return "reads";
    end
    return "overwrites";
  endfunction

  function automatic string port_name(input int port);
    if (port == PORT_SCALAR) begin
      return "scalar";
    end
    return "vector";
  endfunction

  function automatic int max2(input int first, input int second);
    return first > second ? first : second;
  endfunction

  // instructions and results

  function automatic int new_record(input int warp, input logic [5:0] register);
    int id;
    if (record_count >= RECORDS) begin
      $display("BENCH FAIL record table full at cycle %0d", cycle);
      $finish;
    end
    id = record_count;
    record_count++;
    record_instruction[id] = 1'b0;
    record_warp[id] = 4'(warp);
    record_register[id] = register;
    record_word[id] = '0;
    record_epoch[id] = epoch;
    record_not_before[id] = 0;
    record_decoded[id] = 1'b0;
    record_decode[id] = 0;
    for (int slot = 0; slot < 4; slot++) begin
      record_producer[id][slot] = 0;
    end
    record_exact[id] = 1'b0;
    record_holds[id] = 0;
    record_conflicts[id] = 0;
    record_dispatched[id] = 1'b0;
    record_scalar[id] = 1'b0;
    record_show[id] = 0;
    record_kind[id] = TAG_AFFINE;
    record_plan[id] = random_value(TAG_AFFINE);
    record_delay[id] = 4;
    record_release[id] = NEVER;
    record_done[id] = 1'b0;
    record_transfer[id] = 0;
    record_commit[id] = 0;
    record_tag[id] = TAG_VECTOR;
    record_value[id] = '0;
    return id;
  endfunction

  function automatic void set_result(input int id, input logic [1:0] tag);
    record_kind[id] = tag;
    record_plan[id] = random_value(tag);
  endfunction

  function automatic void hold(input int id);
    record_delay[id] = NEVER;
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
    return make_instruction(dst, dst_used, source0, used0, source1, used1, source2, used2, steering_class, full, 9'(random32()));
  endfunction

  // the record number rides in the operation field, which reaches the port unchanged
  function automatic int add_instruction(input int warp, input logic [63:0] word, input int not_before);
    int id;
    int position;
    id = new_record(warp, dst_register(word));
    record_instruction[id] = 1'b1;
    record_word[id] = {14'(id), 10'(random32()), word[39:0]};
    record_not_before[id] = not_before;
    position = decode_queue.size();
    while (position > 0 && record_not_before[decode_queue[position - 1]] > not_before) begin
      position--;
    end
    decode_queue.insert(position, id);
    return id;
  endfunction

  function automatic int push_writeback(input int warp, input logic [5:0] register, input logic [1:0] tag, input int at);
    int id;
    id = new_record(warp, register);
    set_result(id, tag);
    record_release[id] = at;
    writeback_queue.push_back(id);
    return id;
  endfunction

  function automatic int push_scalar_result(input int warp, input logic [5:0] register, input logic [1:0] tag, input int at);
    int id;
    id = new_record(warp, register);
    set_result(id, tag);
    record_release[id] = at;
    scalar_queue.push_back(id);
    return id;
  endfunction

  function automatic int due_cycle(input int id);
    if (record_release[id] != NEVER) begin
      return record_release[id];
    end
    if (record_delay[id] == NEVER) begin
      return NEVER;
    end
    return record_show[id] + record_delay[id];
  endfunction

  // one lane off the affine line makes a vector result
  function automatic logic [1023:0] lanes_of(input int id);
    logic [1023:0] data;
    data = expand(record_plan[id]);
    if (record_kind[id] == TAG_VECTOR) begin
      data[32 * 5 +: 32] = data[32 * 5 +: 32] + 32'h0001_0000;
    end
    return data;
  endfunction

  // counts

  function automatic void count_event(input int counter, input int first, input int last);
    events_total[counter]++;
    if (!control_value[2]) begin
      count_expected[counter]++;
    end
    if (keep_events) begin
      event_counter.push_back(counter);
      event_first.push_back(first);
      event_last.push_back(last);
    end
  endfunction

  // the shader core side is reset with the core domain
  function automatic void model_core_reset();
    epoch++;
    for (int warp = 0; warp < WARPS; warp++) begin
      warp_head[warp] = 0;
      warp_tail[warp] = 0;
      for (int register = 0; register < REGISTERS; register++) begin
        last_writer[warp][register] = 0;
      end
    end
    decode_queue.delete();
    writeback_queue.delete();
    scalar_queue.delete();
    decode_offered = 1'b0;
    writeback_offered = 1'b0;
    scalar_offered = 1'b0;
    t0_valid = 1'b0;
    for (int index = 0; index < 64; index++) begin
      w2_cycle[index] = -1;
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      count_expected[counter] = '0;
    end
    control_value = CTRL_RESET;
    stream = STREAM_NONE;
  endfunction

  // drive

  function automatic void drive_stream();
    int warp;
    int id;
    warp = stream_count % WARPS;
    case (stream)
      STREAM_VECTOR, STREAM_SCALAR: begin
        if (decode_queue.size() == 0) begin
          void'(add_instruction(warp, instruction('0, 1'b0, '0, 1'b0, '0, 1'b0, '0, 1'b0, stream == STREAM_SCALAR ? 2'd3 : 2'd0,
                                                  1'b1), cycle));
          stream_count++;
        end
      end
      STREAM_CONFLICT: begin
        if (decode_queue.size() == 0) begin
          id = add_instruction(12 + stream_count % 4, instruction('0, 1'b0, 6'd0, 1'b1, 6'd8, 1'b1, 6'd16, 1'b1, 2'd0, 1'b1), cycle);
          record_holds[id] = 2;
          record_conflicts[id] = 2;
          stream_count++;
        end
      end
      STREAM_WRITEBACK, STREAM_UNIFORM, STREAM_AFFINE: begin
        if (writeback_queue.size() == 0) begin
          void'(push_writeback(warp, 6'(32 + stream_count % 32),
                               stream == STREAM_UNIFORM ? TAG_UNIFORM : (stream == STREAM_AFFINE ? TAG_AFFINE : TAG_VECTOR), cycle));
          stream_count++;
        end
      end
      STREAM_SCALAR_RESULT: begin
        if (scalar_queue.size() == 0) begin
          void'(push_scalar_result(warp, 6'(32 + stream_count % 32), stream_count % 2 == 0 ? TAG_UNIFORM : TAG_AFFINE, cycle));
          stream_count++;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void drive_decode();
    if (!decode_offered && decode_queue.size() > 0) begin
      if (record_not_before[decode_queue[0]] <= cycle) begin
        decode_offer = decode_queue.pop_front();
        decode_offered = 1'b1;
      end
    end
    dec_valid = decode_offered;
    dec_warp = decode_offered ? record_warp[decode_offer] : '0;
    dec_inst = decode_offered ? record_word[decode_offer] : '0;
  endfunction

  function automatic void drive_results();
    if (!writeback_offered) begin
      for (int index = 0; index < writeback_queue.size(); index++) begin
        if (due_cycle(writeback_queue[index]) <= cycle) begin
          writeback_offer = writeback_queue[index];
          writeback_queue.delete(index);
          writeback_offered = 1'b1;
          break;
        end
      end
    end
    wb_valid = writeback_offered;
    wb_warp = writeback_offered ? record_warp[writeback_offer] : '0;
    wb_reg = writeback_offered ? record_register[writeback_offer] : '0;
    wb_mask = writeback_offered ? '1 : '0;
    wb_data = writeback_offered ? lanes_of(writeback_offer) : '0;

    if (!scalar_offered) begin
      for (int index = 0; index < scalar_queue.size(); index++) begin
        if (due_cycle(scalar_queue[index]) <= cycle) begin
          scalar_offer = scalar_queue[index];
          scalar_queue.delete(index);
          scalar_offered = 1'b1;
          break;
        end
      end
    end
    sp_result_valid = scalar_offered;
    sp_result_warp = scalar_offered ? record_warp[scalar_offer] : '0;
    sp_result_reg = scalar_offered ? record_register[scalar_offer] : '0;
    sp_result_base = scalar_offered ? record_plan[scalar_offer][31:0] : '0;
    sp_result_stride = scalar_offered ? record_plan[scalar_offer][63:32] : '0;
  endfunction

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

  // drive after the falling edge; a reset request is applied here, so that it takes effect at the next rising edge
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
    vec_ready = 1'b1;
    sp_issue_ready = 1'b1;
    if (core_rst_n !== 1'b1) begin
      drive_idle();
      return;
    end
    drive_stream();
    drive_decode();
    drive_results();
  endtask

  // results

  function automatic void accept_writeback(input int id);
    logic [1:0] tag;
    tag = detect_tag(wb_data, wb_mask, control_value[1]);
    if (record_instruction[id] && (!record_dispatched[id] || record_scalar[id] || record_done[id])) begin
      fail($sformatf("bench fault: writeback of instruction %0d", id));
    end
    if (!record_instruction[id]) begin
      last_writer[record_warp[id]][record_register[id]] = id;
    end
    record_done[id] = 1'b1;
    record_transfer[id] = cycle;
    record_commit[id] = cycle + WRITEBACK_TO_COMMIT;
    record_tag[id] = tag;
    record_value[id] = detect_value(wb_data);
    if (tag != TAG_VECTOR) begin
      w2_cycle[(cycle + WRITEBACK_TO_COMMIT) % 64] = cycle + WRITEBACK_TO_COMMIT;
      w2_bank[(cycle + WRITEBACK_TO_COMMIT) % 64] = int'(record_register[id][2:0]);
    end
    writeback_total++;
    count_event(COUNT_WRITEBACK, cycle, cycle + 3);
    if (tag == TAG_UNIFORM) begin
      count_event(COUNT_UNIFORM, cycle, cycle + 3);
    end
    if (tag == TAG_AFFINE) begin
      count_event(COUNT_AFFINE, cycle, cycle + 3);
    end
  endfunction

  function automatic void accept_scalar_result(input int id);
    if (record_instruction[id] && (!record_dispatched[id] || !record_scalar[id] || record_done[id])) begin
      fail($sformatf("bench fault: scalar result of instruction %0d", id));
    end
    record_transfer[id] = cycle;
    t0_valid = 1'b1;
    t0_record = id;
    count_event(COUNT_SCALAR_RESULT, cycle, cycle + 3);
  endfunction

  // the scalar result in T0 commits unless W2 writes its bank in this cycle (Solofra-ISU interface, Meeting requests)
  function automatic logic scalar_step();
    int id;
    if (!t0_valid) begin
      return 1'b1;
    end
    id = t0_record;
    if (w2_cycle[cycle % 64] == cycle && w2_bank[cycle % 64] == int'(record_register[id][2:0])) begin
      return 1'b0;
    end
    if (!record_instruction[id]) begin
      last_writer[record_warp[id]][record_register[id]] = id;
    end
    record_done[id] = 1'b1;
    record_commit[id] = cycle;
    record_tag[id] = scalar_tag(record_plan[id][63:32]);
    record_value[id] = record_plan[id];
    t0_valid = 1'b0;
    return 1'b1;
  endfunction

  // dispatch

  function automatic void leave_warp(input int id);
    int warp;
    logic found;
    warp = record_warp[id];
    found = 1'b0;
    if (warp_head[warp] != warp_tail[warp] && warp_ring[warp][warp_head[warp] % RING] != id) begin
      fail($sformatf("warp %0d: instruction %0d dispatched ahead of the older %0d", warp, id,
                     warp_ring[warp][warp_head[warp] % RING]));
    end
    for (int index = warp_head[warp]; index != warp_tail[warp]; index++) begin
      if (warp_ring[warp][index % RING] == id) begin
        warp_ring[warp][index % RING] = 0;
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("warp %0d: instruction %0d is not waiting in its warp", warp, id));
    end
    while (warp_head[warp] != warp_tail[warp] && warp_ring[warp][warp_head[warp] % RING] == 0) begin
      warp_head[warp]++;
    end
  endfunction

  function automatic void check_dispatch(
    input int           port,
    input logic [3:0]   warp,
    input logic [63:0]  word,
    input logic [7:0]   tags,
    input logic [191:0] operands,
    input logic [63:0]  dst_old
  );
    int id;
    string name;
    logic [1:0] expected_tag [4];
    logic [63:0] expected_value [4];
    logic [5:0] source_tags;
    logic expected_scalar;
    int last_commit;
    int expected_show;
    int producer;
    logic used;
    int select;

    name = port_name(port);
    id = int'(word[63:50]);
    if (id <= 0 || id >= record_count || !record_instruction[id] || !record_decoded[id]) begin
      fail($sformatf("%s port: instruction %016h was never decoded", name, word));
      return;
    end
    if (record_dispatched[id]) begin
      fail($sformatf("%s port: instruction %0d dispatched twice", name, id));
      return;
    end
    if (record_epoch[id] != epoch) begin
      fail($sformatf("%s port: instruction %0d, decoded before the core reset, dispatched after it", name, id));
      return;
    end
    if (warp !== record_warp[id] || word !== record_word[id]) begin
      fail($sformatf("%s port: instruction %0d warp %0d word %016h, expected warp %0d word %016h", name, id, warp, word,
                     record_warp[id], record_word[id]));
    end

    // with both ports always ready the port order is the select order, and each warp selects in decode order
    leave_warp(id);

    // sources and the old destination, from the result that each waits for
    last_commit = LONG_AGO;
    for (int slot = 0; slot < 4; slot++) begin
      used = (slot < 3) ? source_valid(word, slot) : dst_valid(word);
      producer = record_producer[id][slot];
      expected_tag[slot] = TAG_VECTOR;
      expected_value[slot] = '0;
      if (!used) begin
        continue;
      end
      if (!record_done[producer]) begin
        fail($sformatf("%s port: instruction %0d dispatched before the result of %0d that it %s", name, id, producer,
                       use_of(slot)));
        continue;
      end
      if (cycle < record_commit[producer] + SELECT_TO_PORT) begin
        fail($sformatf("%s port: instruction %0d shown %0d cycles after the commit of %0d that it %s", name, id,
                       cycle - record_commit[producer], producer, use_of(slot)));
      end
      last_commit = max2(last_commit, record_commit[producer]);
      expected_tag[slot] = record_tag[producer];
      expected_value[slot] = (record_tag[producer] == TAG_VECTOR) ? 64'h0 : record_value[producer];
    end

    // steering and payload (Solofra-ISU interface, Steering and Dispatch payloads)
    source_tags = {expected_tag[2], expected_tag[1], expected_tag[0]};
    expected_scalar = steer_scalar(word, source_tags, control_value[0]);
    if (expected_scalar != (port == PORT_SCALAR)) begin
      fail($sformatf("instruction %0d (%016h, source tags %06b) went to the %s port", id, word, source_tags, name));
    end
    if (port == PORT_SCALAR && tags !== {2'b00, source_tags}) begin
      fail($sformatf("scalar port: instruction %0d tags %06b, expected %06b", id, tags[5:0], source_tags));
    end
    if (port == PORT_VECTOR && tags !== {expected_tag[3], source_tags}) begin
      fail($sformatf("vector port: instruction %0d tags %08b, expected %08b", id, tags, {expected_tag[3], source_tags}));
    end
    if (operands !== {expected_value[2], expected_value[1], expected_value[0]}) begin
      fail($sformatf("%s port: instruction %0d operands %048h, expected %048h", name, id, operands,
                     {expected_value[2], expected_value[1], expected_value[0]}));
    end
    if (port == PORT_VECTOR && dst_old !== expected_value[3]) begin
      fail($sformatf("vector port: instruction %0d old destination %016h, expected %016h", id, dst_old, expected_value[3]));
    end

    // timing: the select reads a commit of its own cycle, and the port follows the select by three cycles
    if (decode_latency > 0) begin
      expected_show = max2(record_decode[id] + decode_latency, last_commit + SELECT_TO_PORT) + record_holds[id];
      if (cycle < record_decode[id] + decode_latency) begin
        fail($sformatf("%s port: instruction %0d shown %0d cycles after its decode, a lone instruction takes %0d", name, id,
                       cycle - record_decode[id], decode_latency));
      end
      exact_total += record_exact[id] ? 1 : 0;
      if (record_exact[id] && cycle != expected_show) begin
        fail($sformatf("%s port: instruction %0d (%016h) shown in cycle %0d, expected %0d (decode %0d, last commit %0d, %0d held)",
                       name, id, word, cycle, expected_show, record_decode[id], last_commit, record_holds[id]));
      end
    end

    record_dispatched[id] = 1'b1;
    record_scalar[id] = (port == PORT_SCALAR);
    record_show[id] = cycle;
    issue_total++;
    select = cycle - SELECT_TO_PORT - record_holds[id];
    count_event(COUNT_ISSUE, select + 1, select + 1);
    count_event(port == PORT_SCALAR ? COUNT_SCALAR_ISSUE : COUNT_VECTOR_ISSUE, select + 1, select + 1);
    for (int index = 0; index < record_conflicts[id]; index++) begin
      count_event(COUNT_CONFLICT, select, cycle);
    end
    if (dst_valid(word)) begin
      if (port == PORT_SCALAR) begin
        if (record_kind[id] == TAG_VECTOR) begin
          set_result(id, TAG_AFFINE);
        end
        scalar_queue.push_back(id);
      end
      else begin
        writeback_queue.push_back(id);
      end
    end
  endfunction

  function automatic void watch_port(
    input int           port,
    input logic         valid,
    input logic [3:0]   warp,
    input logic [63:0]  word,
    input logic [7:0]   tags,
    input logic [191:0] operands,
    input logic [63:0]  dst_old
  );
    if (valid === 1'b0) begin
      if ({warp, word, tags, operands, dst_old} !== '0) begin
        fail($sformatf("%s dispatch payload not zero while valid is low", port_name(port)));
      end
      return;
    end
    if (valid !== 1'b1) begin
      fail($sformatf("%s dispatch valid is %b", port_name(port), valid));
      return;
    end
    check_dispatch(port, warp, word, tags, operands, dst_old);
  endfunction

  // decode

  function automatic void accept_decode();
    int id;
    int warp;
    logic [63:0] word;
    id = decode_offer;
    warp = record_warp[id];
    word = record_word[id];
    record_decoded[id] = 1'b1;
    record_decode[id] = cycle;
    record_epoch[id] = epoch;
    for (int slot = 0; slot < 3; slot++) begin
      record_producer[id][slot] = source_valid(word, slot) ? last_writer[warp][source_register(word, slot)] : 0;
    end
    record_producer[id][3] = dst_valid(word) ? last_writer[warp][dst_register(word)] : 0;
    if (dst_valid(word)) begin
      last_writer[warp][dst_register(word)] = id;
    end
    if (warp_tail[warp] - warp_head[warp] >= RING) begin
      fail($sformatf("bench fault: more than %0d instructions waiting in warp %0d", RING, warp));
    end
    warp_ring[warp][warp_tail[warp] % RING] = id;
    warp_tail[warp]++;
    decode_offered = 1'b0;
  endfunction

  // sample a quarter period before the rising edge, and take the transfers of that edge
  task automatic core_sample();
    logic scalar_ready;
    cycle_end[cycle % HISTORY] = $realtime + core_period / 4.0;

    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        model_core_reset();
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
    if (scan_out !== '0) begin
      fail($sformatf("scan_out %04h while test_mode is low", scan_out));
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
    if (sp_result_valid && sp_result_ready === 1'b1) begin
      accept_scalar_result(scalar_offer);
      scalar_offered = 1'b0;
    end

    watch_port(PORT_VECTOR, vec_valid, vec_warp, vec_inst, vec_tag, vec_operand, vec_dst_old);
    watch_port(PORT_SCALAR, sp_issue_valid, sp_issue_warp, sp_issue_inst, {2'b00, sp_issue_tag}, sp_issue_operand, 64'h0);

    if (dec_valid && dec_ready[dec_warp] === 1'b1) begin
      accept_decode();
    end
  endtask

  initial begin
    record_instruction[0] = 1'b0;
    record_done[0] = 1'b1;
    record_tag[0] = TAG_VECTOR;
    record_value[0] = '0;
    record_commit[0] = LONG_AGO;
    record_transfer[0] = LONG_AGO;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      events_total[counter] = 0;
    end
    model_core_reset();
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

  task automatic wait_shown(input int id, input int limit);
    int waited;
    waited = 0;
    while (!record_dispatched[id] && waited < limit) begin
      @(core_sampled);
      waited++;
    end
    if (!record_dispatched[id]) begin
      fail($sformatf("instruction %0d (%016h, warp %0d) not dispatched %0d cycles after it was awaited, decoded %b in cycle %0d",
                     id, record_word[id], record_warp[id], limit, record_decoded[id], record_decode[id]));
    end
  endtask

  task automatic wait_done(input int id, input int limit);
    int waited;
    waited = 0;
    while (!record_done[id] && waited < limit) begin
      @(core_sampled);
      waited++;
    end
    if (!record_done[id]) begin
      fail($sformatf("result %0d (warp %0d register %0d) not committed", id, record_warp[id], record_register[id]));
    end
  endtask

  function automatic logic quiet();
    logic idle;
    idle = decode_queue.size() == 0 && !decode_offered;
    idle = idle && writeback_queue.size() == 0 && !writeback_offered;
    idle = idle && scalar_queue.size() == 0 && !scalar_offered && !t0_valid;
    for (int warp = 0; warp < WARPS; warp++) begin
      idle = idle && warp_head[warp] == warp_tail[warp];
    end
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
      fail($sformatf("work not finished after %0d cycles: %0d decodes, %0d writebacks and %0d scalar results queued", limit,
                     decode_queue.size(), writeback_queue.size(), scalar_queue.size()));
      for (int warp = 0; warp < WARPS; warp++) begin
        if (warp_head[warp] != warp_tail[warp]) begin
          fail($sformatf("warp %0d: instruction %0d still waits", warp, warp_ring[warp][warp_head[warp] % RING]));
        end
      end
    end
    wait_cycles(6);
  endtask

  function automatic logic [11:0] counter_address(input int counter);
    return ADDRESS_COUNTERS + 12'(4 * counter);
  endfunction

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output int status);
    int waits;
    u_ahb.transfer(1'b0, address, HSIZE_WORD, HTRANS_NONSEQ, 32'h0, data, status, waits);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, output int status);
    logic [31:0] ignored;
    int waits;
    u_ahb.transfer(1'b1, address, HSIZE_WORD, HTRANS_NONSEQ, value, ignored, status, waits);
  endtask

  task automatic write_counter(input int counter, input logic [31:0] value);
    int status;
    ahb_write(counter_address(counter), value, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("counter %0d write answered %0d", counter, status));
    end
    count_expected[counter] = value;
  endtask

  task automatic check_counters(input string when);
    logic [31:0] data;
    int status;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      ahb_read(counter_address(counter), data, status);
      if (status != AHB_OKAY || data !== count_expected[counter]) begin
        fail($sformatf("%s: counter at %03h reads %08h with response %0d, expected %08h", when, counter_address(counter), data,
                       status, count_expected[counter]));
      end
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

  task automatic preload(input int first_warp, input int last_warp, input logic [5:0] registers [$]);
    int last;
    last = 0;
    for (int warp = first_warp; warp <= last_warp; warp++) begin
      foreach (registers[index]) begin
        last = push_writeback(warp, registers[index], (index % 2 == 0) ? TAG_UNIFORM : TAG_AFFINE, cycle);
      end
    end
    drain(2000);
    if (last != 0) begin
      wait_done(last, 10);
    end
  endtask

  // decode to port of a lone instruction, the base of every exact expectation
  task automatic measure_latency();
    int id;
    id = add_instruction(0, instruction('0, 1'b0, '0, 1'b0, '0, 1'b0, '0, 1'b0, 2'd0, 1'b1), cycle + 2);
    wait_shown(id, 100);
    decode_latency = record_show[id] - record_decode[id];
    $display("decode to port of a lone instruction: %0d cycles", decode_latency);
    if (decode_latency <= SELECT_TO_PORT || decode_latency > DECODE_TO_PORT_LIMIT) begin
      fail($sformatf("lone instruction on its port %0d cycles after decode, limit %0d", decode_latency, DECODE_TO_PORT_LIMIT));
      decode_latency = 0;
    end
    id = add_instruction(11, instruction(6'd63, 1'b1, 6'd60, 1'b1, 6'd61, 1'b1, 6'd62, 1'b1, 2'd3, 1'b1), cycle + 2);
    record_exact[id] = 1'b1;
    wait_shown(id, 100);
    drain(200);
  endtask
  function automatic void events_around(input int counter, input int first, input int last, output int surely,
                                        output int maybe);
    surely = 0;
    maybe = 0;
    foreach (event_counter[index]) begin
      if (event_counter[index] == counter) begin
        if (event_first[index] > last) begin
          surely++;
        end
        if (event_last[index] > first) begin
          maybe++;
        end
      end
    end
  endfunction

  function automatic int first_cycle_ending_after(input real moment);
    int at;
    at = cycle;
    while (at > 1 && cycle - at < HISTORY - 2 && cycle_end[(at - 1) % HISTORY] > moment) begin
      at--;
    end
    return at;
  endfunction

  function automatic int last_cycle_ending_by(input real moment);
    int at;
    at = cycle;
    while (at > 1 && cycle - at < HISTORY - 2 && cycle_end[at % HISTORY] > moment) begin
      at--;
    end
    return at;
  endfunction


  // A window blocked behind a held result and the buffer behind it filled, in each warp listed, then the refill.
  // The buffer holds eight entries and the window two, so ten instructions are taken and the eleventh waits.
  task automatic buffer_fill(input int warps [$]);
    int producer [WARPS];
    int blocked [WARPS];
    int extra [WARPS];
    int taken [$];
    int results [$];
    int accepted;
    int id;
    logic full [WARPS];
    logic [5:0] destination;

    foreach (full[warp]) begin
      full[warp] = 1'b0;
    end
    foreach (warps[index]) begin
      full[warps[index]] = 1'b1;
      producer[warps[index]] = add_instruction(warps[index], instruction(6'd40, 1'b1, '0, 1'b0, '0, 1'b0, '0, 1'b0, 2'd0, 1'b1),
                                               cycle + 2);
      hold(producer[warps[index]]);
      set_result(producer[warps[index]], TAG_VECTOR);
    end
    foreach (warps[index]) begin
      wait_shown(producer[warps[index]], 100);
    end
    wait_cycles(4);

    // The head reads the held result and nine independent instructions follow it. Their results are held until all
    // have left, so that no bank write meets their reads.
    taken.delete();
    results.delete();
    foreach (warps[index]) begin
      id = add_instruction(warps[index], instruction(6'd41, 1'b1, 6'd40, 1'b1, '0, 1'b0, '0, 1'b0, 2'd0, 1'b1), cycle + 2);
      blocked[warps[index]] = id;
      record_exact[id] = 1'b1;
      taken.push_back(id);
      for (int entry = 1; entry < WINDOW_DEPTH + BUFFER_ENTRIES; entry++) begin
        destination = 6'(48 + entry);
        taken.push_back(add_instruction(warps[index], instruction(destination, 1'b1, 6'((entry + 3) % 8), 1'b1,
                                                                  6'(8 + (entry + 5) % 8), entry % 3 == 0, '0, 1'b0, 2'(entry % 4),
                                                                  entry % 5 != 0), cycle + 2));
      end
    end
    foreach (warps[index]) begin
      extra[warps[index]] = add_instruction(warps[index], instruction(6'd43, 1'b1, 6'd3, 1'b1, 6'd4, 1'b1, '0, 1'b0, 2'd3, 1'b1),
                                            cycle + 2);
      hold(extra[warps[index]]);
      results.push_back(extra[warps[index]]);
    end
    foreach (taken[index]) begin
      hold(taken[index]);
      results.push_back(taken[index]);
    end

    // every taken instruction decoded, then the eleventh of the first warp stays offered
    foreach (taken[index]) begin
      while (!record_decoded[taken[index]] && cycle < record_not_before[taken[index]] + 40 * taken.size()) begin
        wait_cycles(1);
      end
      if (!record_decoded[taken[index]]) begin
        fail($sformatf("warp %0d: instruction %0d of a filling buffer not taken", record_warp[taken[index]], taken[index]));
      end
    end
    for (int waited = 0; waited < 40; waited++) begin
      wait_cycles(1);
      for (int warp = 0; warp < WARPS; warp++) begin
        if (dec_ready[warp] !== !full[warp]) begin
          fail($sformatf("dec_ready[%0d] is %b with %0s", warp, dec_ready[warp], full[warp] ? "its buffer full" : "its warp idle"));
        end
      end
    end
    foreach (warps[index]) begin
      accepted = 0;
      for (int other = blocked[warps[index]]; other < record_count; other++) begin
        accepted += (record_instruction[other] && record_warp[other] == 4'(warps[index]) && record_decoded[other]) ? 1 : 0;
      end
      if (accepted != WINDOW_DEPTH + BUFFER_ENTRIES) begin
        fail($sformatf("warp %0d took %0d instructions behind a blocked head, expected %0d", warps[index], accepted,
                       WINDOW_DEPTH + BUFFER_ENTRIES));
      end
    end

    // the blocking results every other cycle, then every instruction leaves in its warp's order
    foreach (warps[index]) begin
      record_release[producer[warps[index]]] = cycle + 2 + 2 * index;
    end
    foreach (warps[index]) begin
      wait_shown(extra[warps[index]], 60 + 20 * warps.size());
    end
    foreach (taken[index]) begin
      wait_shown(taken[index], 40);
    end
    foreach (results[index]) begin
      record_release[results[index]] = cycle + 2 + 2 * index;
    end
    drain(400);
  endtask

  task automatic run_buffer();
    logic [5:0] registers [$];
    int all [$];

    registers = '{6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd9, 6'd12, 6'd15};
    preload(0, WARPS - 1, registers);
    buffer_fill('{4});
    for (int warp = 0; warp < WARPS; warp++) begin
      buffer_fill('{warp});
    end
    for (int warp = 0; warp < WARPS; warp++) begin
      all.push_back((warp * 5 + 4) % WARPS);
    end
    buffer_fill(all);
    buffer_fill('{4, 12});
  endtask

  // bank writes in the register read cycles of one instruction. Each bank takes one access a cycle, a write first,
  // and the reads wait in R until all are served (Solofra-ISU specification, Bank arbitration).
  localparam int WRITE_W2 = 0;
  localparam int WRITE_W2_VECTOR = 1;
  localparam int WRITE_T1 = 2;

  int held_cases = 0;
  int held_cycles = 0;

  function automatic int expected_holds(input int reads [BANKS], input int kind [$], input int bank [$], input int offset [$]);
    int left [BANKS];
    int busy [BANKS][32];
    int at;
    int remaining;
    for (int index = 0; index < BANKS; index++) begin
      left[index] = reads[index];
      for (int step = 0; step < 32; step++) begin
        busy[index][step] = 0;
      end
    end
    foreach (kind[index]) begin
      if (kind[index] == WRITE_W2) begin
        busy[bank[index]][offset[index]] = 1;
      end
    end

    // a scalar result waits in T0 while W2 writes its bank
    foreach (kind[index]) begin
      if (kind[index] == WRITE_T1) begin
        at = offset[index];
        while (busy[bank[index]][at] != 0) begin
          at++;
        end
        busy[bank[index]][at] = 1;
      end
    end
    for (int step = 1; step < 32; step++) begin
      remaining = 0;
      for (int index = 0; index < BANKS; index++) begin
        if (left[index] > 0 && busy[index][step] == 0) begin
          left[index]--;
        end
        remaining += left[index];
      end
      if (remaining == 0) begin
        return step - 1;
      end
    end
    return NEVER;
  endfunction

  // the reads of an instruction: each valid source that is uniform or affine, once for each register, and the old
  // destination of a vector dispatch
  function automatic void reads_of(input int warp, input logic [63:0] word, output int reads [BANKS]);
    logic [1:0] tags [4];
    logic [5:0] registers [4];
    logic used [4];
    logic scalar;
    for (int index = 0; index < BANKS; index++) begin
      reads[index] = 0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      registers[slot] = (slot < 3) ? source_register(word, slot) : dst_register(word);
      used[slot] = (slot < 3) ? source_valid(word, slot) : dst_valid(word);
      tags[slot] = used[slot] ? record_tag[last_writer[warp][registers[slot]]] : TAG_VECTOR;
    end
    scalar = steer_scalar(word, {tags[2], tags[1], tags[0]}, control_value[0]);
    if (scalar) begin
      used[3] = 1'b0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (!used[slot] || tags[slot] == TAG_VECTOR) begin
        continue;
      end
      for (int earlier = 0; earlier < slot; earlier++) begin
        if (used[earlier] && tags[earlier] != TAG_VECTOR && registers[earlier] == registers[slot]) begin
          used[slot] = 1'b0;
        end
      end
      if (used[slot]) begin
        reads[registers[slot][2:0]]++;
      end
    end
  endfunction

  // one instruction and up to two bank writes, each in the read cycle offset[i] after the select
  task automatic held_step(input int warp, input logic [63:0] word, input int kind [$], input int bank [$], input int offset [$]);
    int reads [BANKS];
    int id;
    int planned;
    int select;
    int other;
    int holds;
    int writes [$];

    reads_of(warp, word, reads);
    holds = expected_holds(reads, kind, bank, offset);
    planned = cycle + 6;
    select = planned + decode_latency - SELECT_TO_PORT;
    id = add_instruction(warp, word, planned);
    record_exact[id] = 1'b1;
    record_holds[id] = holds;
    record_conflicts[id] = holds;

    // the writes go to another warp, whose rows share the banks
    other = (warp + 8) % WARPS;
    writes.delete();
    foreach (kind[index]) begin
      case (kind[index])
        WRITE_W2: writes.push_back(push_writeback(other, {3'(5 + index), 3'(bank[index])}, index % 2 == 0 ? TAG_AFFINE : TAG_UNIFORM,
                                                  select + offset[index] - WRITEBACK_TO_COMMIT));
        WRITE_W2_VECTOR: writes.push_back(push_writeback(other, {3'(5 + index), 3'(bank[index])}, TAG_VECTOR,
                                                         select + offset[index] - WRITEBACK_TO_COMMIT));
        default: writes.push_back(push_scalar_result(other, {3'(5 + index), 3'(bank[index])}, index % 2 == 0 ? TAG_UNIFORM : TAG_AFFINE,
                                                     select + offset[index] - SCALAR_TO_COMMIT));
      endcase
    end
    wait_shown(id, 80);
    drain(200);
    if (record_decode[id] != planned) begin
      fail($sformatf("bench fault: held instruction decoded in cycle %0d, planned %0d", record_decode[id], planned));
    end
    foreach (writes[index]) begin
      if (record_transfer[writes[index]] != record_release[writes[index]]) begin
        fail($sformatf("bench fault: bank write %0d transferred in cycle %0d, planned %0d", index, record_transfer[writes[index]],
                       record_release[writes[index]]));
      end
    end
    held_cases++;
    held_cycles += holds;
  endtask

  task automatic run_held();
    logic [5:0] registers [$];
    logic [63:0] shapes [$];
    int warp;
    int step;

    registers = '{6'd0, 6'd8, 6'd16, 6'd1, 6'd9, 6'd2, 6'd10, 6'd3};
    preload(0, WARPS - 1, registers);

    // two reads of bank 0 and one of bank 1; three of bank 0; the old destination of a vector dispatch in bank 1; a
    // scalar dispatch, which reads no destination; one register read twice
    shapes = '{instruction('0, 1'b0, 6'd0, 1'b1, 6'd8, 1'b1, 6'd1, 1'b1, 2'd0, 1'b1),
               instruction('0, 1'b0, 6'd0, 1'b1, 6'd8, 1'b1, 6'd16, 1'b1, 2'd0, 1'b1),
               instruction(6'd9, 1'b1, 6'd0, 1'b1, 6'd8, 1'b1, '0, 1'b0, 2'd0, 1'b1),
               instruction(6'd10, 1'b1, 6'd0, 1'b1, 6'd8, 1'b1, 6'd1, 1'b1, 2'd3, 1'b1),
               instruction('0, 1'b0, 6'd0, 1'b1, 6'd0, 1'b1, 6'd8, 1'b1, 2'd0, 1'b1)};

    step = 0;
    foreach (shapes[shape]) begin
      warp = (3 * shape + 1) % WARPS;
      held_step(warp, shapes[shape], '{}, '{}, '{});
      for (int kind = WRITE_W2; kind <= WRITE_T1; kind++) begin
        for (int bank = 0; bank < 3; bank++) begin
          for (int offset = 1; offset <= 3; offset++) begin
            held_step(warp, shapes[shape], '{kind}, '{bank}, '{offset});
            step++;
          end
        end
      end
    end

    // a W2 and a T1 write in the held cycles, apart and together
    held_step(4, shapes[1], '{WRITE_W2, WRITE_T1}, '{0, 0}, '{2, 3});
    held_step(4, shapes[1], '{WRITE_T1, WRITE_W2}, '{0, 0}, '{2, 3});
    held_step(4, shapes[1], '{WRITE_W2, WRITE_T1}, '{0, 0}, '{2, 2});
    held_step(4, shapes[0], '{WRITE_W2, WRITE_T1}, '{0, 1}, '{2, 2});
    held_step(4, shapes[2], '{WRITE_T1, WRITE_W2}, '{1, 0}, '{2, 2});
    held_step(4, shapes[0], '{WRITE_W2, WRITE_T1}, '{1, 0}, '{1, 2});
    $display("%0d held cases, %0d conflict cycles", held_cases, held_cycles);
  endtask

  // counters: the stream that gives each counter an event every cycle, or nearly
  localparam int STREAM_OF [COUNTERS] = '{STREAM_VECTOR, STREAM_SCALAR, STREAM_VECTOR, STREAM_WRITEBACK, STREAM_UNIFORM,
                                         STREAM_AFFINE, STREAM_CONFLICT, STREAM_SCALAR_RESULT};

  // events of each counter from back-to-back traffic, checked exactly once the traffic has drained
  task automatic counter_traffic(input int length, input string when);
    int start_events [COUNTERS];
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (counter == COUNT_ISSUE) begin
        continue;
      end
      start_events[counter] = events_total[counter];
      stream_count = 0;
      stream = STREAM_OF[counter];
      wait_cycles(length);
      stream = STREAM_NONE;
      drain(600);
      if (events_total[counter] - start_events[counter] < 3) begin
        fail($sformatf("bench fault: %0d events of counter %0d in %0d cycles", events_total[counter] - start_events[counter], counter,
                       length));
      end
    end
    check_counters(when);
  endtask

  task automatic write_every_counter(input logic [31:0] value);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      write_counter(counter, value);
    end
  endtask

  task automatic run_segments();
    logic [5:0] registers [$];
    logic [31:0] boundary;

    registers = '{6'd0, 6'd8, 6'd16, 6'd24, 6'd1, 6'd9, 6'd2};
    preload(12, 15, registers);

    // from reset across the first boundary by counting alone
    counter_traffic(270, "after 270 cycles of traffic from reset");

    // each boundary from a written value: written at the boundary, and two below it
    for (int segment = 0; segment < 4; segment++) begin
      boundary = (segment == 3) ? 32'hFFFF_FFFF : (32'h1 << (8 * (segment + 1))) - 32'h1;
      write_every_counter(boundary);
      counter_traffic(8, $sformatf("after traffic from %08h", boundary));
      write_every_counter(boundary - 32'h2);
      counter_traffic(8, $sformatf("after traffic from %08h", boundary - 32'h2));
      write_every_counter(boundary ^ 32'h0000_0100);
      counter_traffic(8, $sformatf("after traffic from %08h", boundary ^ 32'h0000_0100));
    end

    // a value with full segments replaced by one without, before and after any event
    write_every_counter(32'hFFFF_FFFF);
    write_every_counter(32'h0000_0005);
    counter_traffic(8, "after traffic from 00000005 written over FFFFFFFF");
    write_every_counter(32'h00FF_FFFF);
    write_every_counter(32'h0000_FF00);
    counter_traffic(8, "after traffic from 0000FF00 written over 00FFFFFF");
    write_every_counter(32'h0000_FFFF);
    write_every_counter(32'hFF00_00FF);
    counter_traffic(8, "after traffic from FF0000FF written over 0000FFFF");
  endtask

  // A counter written while its events come every cycle, or nearly. The core cycle of the write lies between the
  // start of the transfer and two fabric_clk cycles before its end (Solofra-ISU interface, Control registers), and
  // the counter then reads the written value plus the events after that cycle.
  task automatic collide_write(input int counter, input logic [31:0] old_value, input logic [31:0] value);
    logic [31:0] data;
    real started;
    real completed;
    int status;
    int first;
    int last;
    int surely;
    int maybe;
    int covered;

    write_counter(counter, old_value);
    event_counter.delete();
    event_first.delete();
    event_last.delete();
    keep_events = 1'b1;
    stream_count = 0;
    stream = STREAM_OF[counter];
    wait_cycles(24);
    started = $realtime;
    ahb_write(counter_address(counter), value, status);
    @(posedge fabric_clk);
    completed = $realtime;
    if (status != AHB_OKAY) begin
      fail($sformatf("counter %0d write among its events answered %0d", counter, status));
    end
    wait_cycles(24);
    stream = STREAM_NONE;
    drain(1200);
    keep_events = 1'b0;

    first = first_cycle_ending_after(started);
    last = last_cycle_ending_by(completed - ACCESS_MARGIN_NS);
    events_around(counter, first, last, surely, maybe);
    // every cycle that can be the write's has an event, two in three for the conflicts
    covered = 0;
    for (int at = first; at <= last; at++) begin
      for (int index = 0; index < event_counter.size(); index++) begin
        if (event_counter[index] == counter && event_first[index] <= at && event_last[index] >= at) begin
          covered++;
          break;
        end
      end
    end
    if (last < first || (counter == COUNT_CONFLICT ? 3 * covered < 2 * (last - first + 1) : covered != last - first + 1)) begin
      fail($sformatf("bench fault: counter %0d had events in %0d of the write's cycles %0d to %0d", counter, covered, first, last));
    end
    ahb_read(counter_address(counter), data, status);
    if (status != AHB_OKAY || data - value < 32'(surely) || data - value > 32'(maybe)) begin
      fail($sformatf("counter %0d written with %08h among its events reads %08h, expected %08h plus %0d to %0d", counter, value,
                     data, value, surely, maybe));
    end
    count_expected[counter] = data;
  endtask

  task automatic run_collide();
    logic [5:0] registers [$];
    logic [31:0] values [$];

    registers = '{6'd0, 6'd8, 6'd16, 6'd24, 6'd1, 6'd9, 6'd2};
    preload(12, 15, registers);

    // the old value keeps a full middle segment and a low one that is not full, each written value the reverse
    values = '{32'h0000_00FF, 32'h0000_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'h0000_12FF, 32'hFFFF_FF00};
    for (int counter = 0; counter < COUNTERS; counter++) begin
      foreach (values[index]) begin
        collide_write(counter, 32'h00FF_FF00 + 32'(counter), values[index]);
      end
    end
    check_counters("after the writes among events");
  endtask

  // run selection and watchdog

  initial begin
    string test;

    if (!$value$plusargs("test=%s", test)) begin
      test = "buffer";
    end
    fork
      begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL watchdog: run %s still going at %0t, cycle %0d", test, $time, cycle);
        $finish;
      end
    join_none

    $display("run %s, core period %0.3f ns", test, core_period);
    reset_both();
    measure_latency();
    case (test)
      "buffer": run_buffer();
      "held": run_held();
      "segments": run_segments();
      "collide": run_collide();
      default: fail($sformatf("unknown run %s", test));
    endcase
    drain(500);
    check_counters("at the end of the run");

    if (error_count < 20) begin
      $display("%0d core cycles, %0d instructions (%0d at an exact cycle), %0d writebacks", cycle, issue_total, exact_total,
               writeback_total);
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

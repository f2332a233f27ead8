module isu_ibuf #(
  parameter int ISSUE_DEPTH = 2
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        dec_valid,
  output logic [15:0] dec_ready,
  input  logic [3:0]  dec_warp,
  input  logic [63:0] dec_inst,

  input  logic        release_valid,
  input  logic [3:0]  release_warp,

  output logic        fill_valid,
  output logic [3:0]  fill_warp,
  output logic [15:0] fill_select [3],
  output logic [1:0]  fill_entry,
  output logic [63:0] fill_inst
);

  localparam int WARPS = 16;

  logic        accept;
  logic        d0_clock;
  logic        d0_valid;
  logic [3:0]  d0_warp;
  logic [63:0] d0_inst;

  logic [3:0]  buffer_count [WARPS];
  logic [3:0]  written_count [WARPS];
  logic [2:0]  tail_index [WARPS];
  logic [2:0]  read_index [WARPS];
  logic [1:0]  busy_count [WARPS];
  logic [1:0]  fill_index [WARPS];

  logic [WARPS-1:0] eligible;
  logic [WARPS-1:0] eligible_next;
  logic [WARPS-1:0] priority_mask;
  logic [WARPS-1:0] masked_request;
  logic [WARPS-1:0] masked_pick;
  logic [WARPS-1:0] eligible_pick;
  logic [WARPS-1:0] pick;
  logic             masked_any;
  logic             pick_any;
  logic [3:0]       pick_warp;
  logic [2:0]       pick_slot;
  logic [1:0]       pick_entry;

  // decode input register
  assign accept = dec_valid & dec_ready[dec_warp];

  isu_clock_gate u_d0_gate (
    .clock       (clock),
    .enable      (dec_valid | reset),
    .test_enable (scan_en),
    .gated_clock (d0_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      d0_valid <= 1'b0;
    end else begin
      d0_valid <= accept;
    end
  end

  always_ff @(posedge d0_clock) begin
    d0_warp <= dec_warp;
    d0_inst <= dec_inst;
  end

  // per-warp buffer and window accounting
  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    logic       accept_here;
    logic       write_here;
    logic       release_here;
    logic [3:0] count_kept;
    logic [3:0] count_added;
    logic [3:0] written_next;
    logic [1:0] busy_kept;
    logic [1:0] busy_released;
    logic [1:0] busy_next;
    logic       full_kept;
    logic       full_released;

    assign accept_here = dec_valid & dec_ready[w] & (dec_warp == 4'(w));
    assign write_here = d0_valid & (d0_warp == 4'(w));
    assign release_here = release_valid & (release_warp == 4'(w));

    // both outcomes are formed ahead, so the decode input only selects
    assign count_kept = pick[w] ? buffer_count[w] - 4'd1 : buffer_count[w];
    assign count_added = pick[w] ? buffer_count[w] : buffer_count[w] + 4'd1;

    always_ff @(posedge clock) begin
      if (reset) begin
        buffer_count[w] <= 4'd0;
        dec_ready[w] <= 1'b0;
      end else if (accept_here) begin
        buffer_count[w] <= count_added;
        dec_ready[w] <= (count_added != 4'd8);
      end else begin
        buffer_count[w] <= count_kept;
        dec_ready[w] <= (count_kept != 4'd8);
      end
    end

    always_comb begin
      if (write_here & ~pick[w]) begin
        written_next = written_count[w] + 4'd1;
      end else if (pick[w] & ~write_here) begin
        written_next = written_count[w] - 4'd1;
      end else begin
        written_next = written_count[w];
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        written_count[w] <= 4'd0;
      end else begin
        written_count[w] <= written_next;
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        tail_index[w] <= 3'd0;
      end else if (write_here) begin
        tail_index[w] <= tail_index[w] + 3'd1;
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        read_index[w] <= 3'd0;
      end else if (pick[w]) begin
        read_index[w] <= read_index[w] + 3'd1;
      end
    end

    // the release comes late from the operand stage, so it only selects between both outcomes
    assign busy_kept = pick[w] ? busy_count[w] + 2'd1 : busy_count[w];
    assign busy_released = pick[w] ? busy_count[w] : busy_count[w] - 2'd1;
    assign busy_next = release_here ? busy_released : busy_kept;

    always_ff @(posedge clock) begin
      if (reset) begin
        busy_count[w] <= 2'd0;
      end else begin
        busy_count[w] <= busy_next;
      end
    end

    // Eligibility is registered with the counts it is derived from, so that the arbiter and the
    // buffer's read address start at registers.
    assign full_kept = (busy_kept == 2'(ISSUE_DEPTH));
    assign full_released = (busy_released == 2'(ISSUE_DEPTH));
    assign eligible_next[w] = (written_next != 4'd0) & ~(release_here ? full_released : full_kept);

    always_ff @(posedge clock) begin
      if (reset) begin
        eligible[w] <= 1'b0;
      end else begin
        eligible[w] <= eligible_next[w];
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        fill_index[w] <= 2'd0;
      end else if (pick[w]) begin
        if (fill_index[w] == 2'(ISSUE_DEPTH - 1)) begin
          fill_index[w] <= 2'd0;
        end else begin
          fill_index[w] <= fill_index[w] + 2'd1;
        end
      end
    end
  end

  // refill arbiter, round robin
  assign masked_request = eligible & priority_mask;
  assign pick_any = (eligible != '0);

  // lowest request by prefix OR, which is shorter than a carry chain
  always_comb begin
    logic masked_below;
    logic eligible_below;

    masked_below = 1'b0;
    eligible_below = 1'b0;
    for (int w = 0; w < WARPS; w++) begin
      masked_pick[w] = masked_request[w] & ~masked_below;
      eligible_pick[w] = eligible[w] & ~eligible_below;
      masked_below = masked_below | masked_request[w];
      eligible_below = eligible_below | eligible[w];
    end
  end

  assign masked_any = (masked_request != '0);
  assign pick = masked_pick | ({WARPS{~masked_any}} & eligible_pick);

  always_comb begin
    pick_warp = 4'd0;
    pick_slot = 3'd0;
    pick_entry = 2'd0;
    for (int w = 0; w < WARPS; w++) begin
      pick_warp = pick_warp | ({4{pick[w]}} & 4'(w));
      pick_slot = pick_slot | ({3{pick[w]}} & read_index[w]);
      pick_entry = pick_entry | ({2{pick[w]}} & fill_index[w]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (pick_any) begin
      for (int w = 0; w < WARPS; w++) begin
        priority_mask[w] <= (pick & ((WARPS'(1) << w) - WARPS'(1))) != '0;
      end
    end
  end

  // instruction buffer, eight slots per warp
  isu_sram_1r1w_128x64 u_ibuf_ram (
    .clock         (clock),
    .scan_en       (scan_en),
    .read_enable   (pick_any),
    .read_address  ({pick_warp, pick_slot}),
    .read_data     (fill_inst),
    .write_enable  (d0_valid),
    .write_address ({d0_warp, tail_index[d0_warp]}),
    .write_data    (d0_inst)
  );

  // refill read in flight
  always_ff @(posedge clock) begin
    if (reset) begin
      fill_valid <= 1'b0;
      fill_warp <= 4'd0;
      fill_entry <= 2'd0;
    end else begin
      fill_valid <= pick_any;
      fill_warp <= pick_warp;
      fill_entry <= pick_entry;
    end
  end

  // One-hot copies of fill_warp for the row selects, which then need no decode: two for the
  // halves of a tag table row and one for the scoreboard, so that each drives 64 inputs. Warp 0
  // stands when nothing is picked, as it does in fill_warp.
  for (genvar c = 0; c < 3; c++) begin : g_fill_select
    always_ff @(posedge clock) begin
      if (reset) begin
        fill_select[c] <= WARPS'(1);
      end else begin
        fill_select[c] <= {pick[WARPS-1:1], pick[0] | ~pick_any};
      end
    end
  end

endmodule

module isu_dispatch (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         x_valid,
  input  logic         x_scalar,
  input  logic [3:0]   x_warp,
  input  logic [63:0]  x_inst,
  input  logic [7:0]   x_tag,
  input  logic [191:0] x_operand,
  input  logic [63:0]  x_dst_old,

  output logic         vector_return,
  output logic         scalar_return,

  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [3:0]   vec_warp,
  output logic [63:0]  vec_inst,
  output logic [7:0]   vec_tag,
  output logic [191:0] vec_operand,
  output logic [63:0]  vec_dst_old,

  output logic         sp_issue_valid,
  input  logic         sp_issue_ready,
  output logic [3:0]   sp_issue_warp,
  output logic [63:0]  sp_issue_inst,
  output logic [5:0]   sp_issue_tag,
  output logic [191:0] sp_issue_operand
);

  localparam int VECTOR_WIDTH = 4 + 64 + 8 + 192 + 64;
  localparam int SCALAR_WIDTH = 4 + 64 + 6 + 192;

  // port 0 feeds the vector collectors and port 1 the scalar pipe
  // each port holds four, the output register and three entries behind it
  for (genvar p = 0; p < 2; p++) begin : g_port
    localparam int WIDTH = (p == 0) ? VECTOR_WIDTH : SCALAR_WIDTH;

    logic             push;
    logic             pop;
    logic             port_ready;
    logic             output_valid;
    logic [WIDTH-1:0] output_payload;
    logic [WIDTH-1:0] output_load;
    logic [WIDTH-1:0] output_hold;
    logic             output_stay;
    logic             output_fill;
    logic [WIDTH-1:0] port_payload;
    logic [WIDTH-1:0] push_payload;
    logic [WIDTH-1:0] waiting_payload [3];
    logic [WIDTH-1:0] head_payload;
    logic             output_free;
    logic             output_clock;
    logic             waiting_empty;
    logic             push_direct;
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [1:0]       waiting_count;

    if (p == 0) begin : g_vector
      assign push = x_valid & ~x_scalar;
      assign push_payload = {x_warp, x_inst, x_tag, x_operand, x_dst_old};
      assign port_ready = vec_ready;
      assign vec_valid = output_valid;
      assign {vec_warp, vec_inst, vec_tag, vec_operand, vec_dst_old} = port_payload;
      assign vector_return = pop;
    end else begin : g_scalar
      assign push = x_valid & x_scalar;
      assign push_payload = {x_warp, x_inst, x_tag[5:0], x_operand};
      assign port_ready = sp_issue_ready;
      assign sp_issue_valid = output_valid;
      assign {sp_issue_warp, sp_issue_inst, sp_issue_tag, sp_issue_operand} = port_payload;
      assign scalar_return = pop;
    end

    assign pop = output_valid & port_ready;
    assign output_free = ~output_valid | pop;
    assign waiting_empty = (waiting_count == 2'd0);
    assign push_direct = push & output_free & waiting_empty;

    // entries behind the output register, written in place
    for (genvar e = 0; e < 3; e++) begin : g_waiting
      logic             entry_clock;
      logic [WIDTH-1:0] payload;

      // an entry takes every push at the write pointer, also one that goes straight to the
      // output register into a free entry, so that no ready reaches this gate enable
      isu_clock_gate u_entry_gate (
        .clock       (clock),
        .enable      (reset | (push & (write_pointer == 2'(e)))),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        payload <= push_payload;
      end

      assign waiting_payload[e] = payload;
    end

    always_comb begin
      case (read_pointer)
        2'd1: head_payload = waiting_payload[1];
        2'd2: head_payload = waiting_payload[2];
        default: head_payload = waiting_payload[0];
      endcase
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        waiting_count <= 2'd0;
      end else begin
        if (push & ~push_direct) begin
          write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
        end
        if (output_free & ~waiting_empty) begin
          read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
        end
        if ((push & ~push_direct) & ~(output_free & ~waiting_empty)) begin
          waiting_count <= waiting_count + 2'd1;
        end else if (~(push & ~push_direct) & (output_free & ~waiting_empty)) begin
          waiting_count <= waiting_count - 2'd1;
        end
      end
    end

    // output register
    // the gate runs while the register is valid or takes a push, and the port's ready
    // selects hold or load at the flop inputs, because a gate enable has no time left
    // for an input from the port
    isu_clock_gate u_output_gate (
      .clock       (clock),
      .enable      (reset | output_valid | push),
      .test_enable (scan_en),
      .gated_clock (output_clock)
    );

    // the data are cleared with the valid bit, so the ports come straight from flops
    always_comb begin
      if (reset) begin
        output_load = '0;
      end else if (~waiting_empty) begin
        output_load = head_payload;
      end else if (push) begin
        output_load = push_payload;
      end else begin
        output_load = '0;
      end
    end

    // the hold term is built from gates rather than a multiplexer, so that synthesis does
    // not turn the port's ready back into a flop enable
    assign output_stay = output_valid & ~reset;
    assign output_hold = (output_payload & {WIDTH{output_stay}}) | (output_load & {WIDTH{~output_stay}});

    always_ff @(posedge output_clock) begin
      output_payload <= port_ready ? output_load : output_hold;
    end

    // valid bit
    assign output_fill = push | ~waiting_empty;

    always_ff @(posedge clock) begin
      if (reset) begin
        output_valid <= 1'b0;
      end else begin
        output_valid <= output_fill | (output_valid & ~port_ready);
      end
    end

    assign port_payload = output_payload;
  end

endmodule

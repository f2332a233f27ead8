module isu_control (
  input  logic        fabric_clock,
  input  logic        fabric_reset,
  input  logic        core_clock,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        steer_enable,
  output logic        detect_enable,

  input  logic        ev_issue,
  input  logic        ev_scalar_issue,
  input  logic        ev_vector_issue,
  input  logic        ev_writeback,
  input  logic        ev_uniform,
  input  logic        ev_affine,
  input  logic        ev_conflict,
  input  logic        ev_scalar_result
);

  localparam logic [3:0] CONTROL_ADDRESS = 4'd1;
  localparam logic [3:0] COUNTER_ADDRESS = 4'd4;

  logic             request;
  logic [3:0]       request_address;
  logic             request_write;
  logic [31:0]      request_write_data;
  logic             acknowledge;
  logic [31:0]      response_read_data;
  logic             request_seen;
  logic             access;
  logic             control_write;
  logic             counter_freeze;
  logic [7:0]       event_pulse;
  logic [7:0]       counter_write;
  logic [7:0][31:0] count;
  logic [31:0]      register_value;

  isu_ahb_slave u_ahb_slave (
    .fabric_clock       (fabric_clock),
    .fabric_reset       (fabric_reset),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .core_reset         (core_reset)
  );

  // core half of the handshake
  isu_sync u_request_sync (
    .clock    (core_clock),
    .reset    (core_reset),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign access = request_seen && !acknowledge;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end
    else if (access) begin
      acknowledge <= 1'b1;
    end
    else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // control register
  assign control_write = access && request_write && (request_address == CONTROL_ADDRESS);

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      steer_enable <= 1'b1;
      detect_enable <= 1'b1;
      counter_freeze <= 1'b0;
    end
    else if (control_write) begin
      steer_enable <= request_write_data[0];
      detect_enable <= request_write_data[1];
      counter_freeze <= request_write_data[2];
    end
  end

  // event counters, held while frozen
  assign event_pulse = {ev_scalar_result, ev_conflict, ev_affine, ev_uniform, ev_writeback, ev_vector_issue, ev_scalar_issue, ev_issue} & {8{!counter_freeze}};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      counter_write[i] = access && request_write && (request_address == COUNTER_ADDRESS + 4'(i));
    end
  end

  isu_counters u_counters (
    .clock        (core_clock),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .event_pulse  (event_pulse),
    .write_enable (counter_write),
    .write_data   (request_write_data),
    .count        (count)
  );

  // read select
  always_comb begin
    register_value = 32'd0;
    if (request_address == CONTROL_ADDRESS) begin
      register_value = {29'd0, counter_freeze, detect_enable, steer_enable};
    end
    for (int i = 0; i < 8; i++) begin
      if (request_address == COUNTER_ADDRESS + 4'(i)) begin
        register_value = count[i];
      end
    end
  end

  // the read data register has no reset and loads only when a read is
  // answered, so a core reset cannot alter what the fabric side may be sampling
  always_ff @(posedge core_clock) begin
    if (access && !request_write) begin
      response_read_data <= register_value;
    end
  end

endmodule

module isu_ahb_slave (
  input  logic        fabric_clock,
  input  logic        fabric_reset,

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

  output logic        request,
  output logic [3:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        core_reset
);

  localparam logic [31:0] IDENTIFIER = 32'h4953_5502;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LAUNCH,
    STATE_REQUEST
  } state_t;

  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic        transfer;
  logic [9:0]  word_address;
  logic        size_error;
  logic        identifier_hit;
  logic        core_hit;
  logic        launch;
  state_t      state;
  logic        ready_out;
  logic        error_out;
  logic [31:0] read_data_out;
  logic        pending_write;
  logic [3:0]  pending_address;

  // neither synchronizer is reset, so both follow the core side through a
  // fabric reset and show its true state in the first cycle after it
  isu_sync u_acknowledge_sync (
    .clock    (fabric_clock),
    .reset    (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  isu_sync u_core_in_reset_sync (
    .clock    (fabric_clock),
    .reset    (1'b0),
    .data_in  (core_reset),
    .data_out (core_reset_seen)
  );

  // address phase decode
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_address = ahb_haddr[11:2];
  assign size_error = (ahb_hsize != 3'b010);
  assign identifier_hit = (word_address == 10'd0);
  assign core_hit = (word_address == 10'd1) || ((word_address >= 10'd4) && (word_address <= 10'd11));

  // the acknowledge of the previous request, or of one cut off by a fabric
  // reset, must be seen low before a new request starts, or it would
  // complete the new one
  assign launch = (state == STATE_LAUNCH) && !core_reset_seen && !acknowledge_seen;

  // response and handshake
  always_ff @(posedge fabric_clock) begin
    if (fabric_reset) begin
      state <= STATE_IDLE;
      ready_out <= 1'b1;
      error_out <= 1'b0;
      read_data_out <= 32'd0;
      request <= 1'b0;
      pending_write <= 1'b0;
      pending_address <= 4'd0;
    end
    else if (transfer) begin
      read_data_out <= 32'd0;
      if (size_error || (core_hit && core_reset_seen)) begin
        ready_out <= 1'b0;
        error_out <= 1'b1;
      end
      else if (core_hit) begin
        state <= STATE_LAUNCH;
        ready_out <= 1'b0;
        error_out <= 1'b0;
        pending_write <= ahb_hwrite;
        pending_address <= ahb_haddr[5:2];
      end
      else begin
        ready_out <= 1'b1;
        error_out <= 1'b0;
        if (identifier_hit && !ahb_hwrite) begin
          read_data_out <= IDENTIFIER;
        end
      end
    end
    else if (error_out) begin
      ready_out <= 1'b1;
      if (ready_out) begin
        error_out <= 1'b0;
      end
    end
    else if (state == STATE_LAUNCH) begin
      if (core_reset_seen) begin
        state <= STATE_IDLE;
        error_out <= 1'b1;
      end
      else if (launch) begin
        state <= STATE_REQUEST;
        request <= 1'b1;
      end
    end
    else if (state == STATE_REQUEST) begin
      if (acknowledge_seen) begin
        state <= STATE_IDLE;
        request <= 1'b0;
        ready_out <= 1'b1;
        if (!pending_write) begin
          read_data_out <= response_read_data;
        end
      end
      else if (core_reset_seen) begin
        state <= STATE_IDLE;
        request <= 1'b0;
        error_out <= 1'b1;
      end
    end
    else begin
      read_data_out <= 32'd0;
    end
  end

  // the crossing registers have no reset and load only when a request
  // starts, so a fabric reset cannot alter what the core side may be sampling
  always_ff @(posedge fabric_clock) begin
    if (launch && !fabric_reset) begin
      request_address <= pending_address;
      request_write <= pending_write;
      request_write_data <= ahb_hwdata;
    end
  end

  // ready and OKAY come straight from the reset synchronizer during a
  // fabric reset, so they hold from its assertion, before any clock edge
  assign ahb_hreadyout = ready_out || fabric_reset;
  assign ahb_hresp = error_out && !fabric_reset;
  assign ahb_hrdata = read_data_out;

endmodule

// Register ring stop

module oit_ring_stop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_open,
  input  logic        test_enable,

  // ring ports
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // access to the core domain, held until the acknowledge
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_register,
  output logic [31:0] access_data,
  input  logic        access_ack,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_result,
  input  logic        core_ready
);

  localparam logic [1:0] STATUS_IN_RESET = 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACCESS,
    RESPOND
  } state_t;

  state_t      state;
  logic        out_valid;
  logic [1:0]  in_flit;
  logic        in_forward;
  logic        in_capture;
  logic        header;
  logic        for_this_unit;
  logic        forward;
  logic [15:0] forward_data;
  logic [1:0]  response_flit;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        capture_header;
  logic        capture_low;
  logic        capture_high;
  logic        response_load;

  // decode the incoming flit
  assign header = ring_in_valid && in_flit == 2'd0;
  assign for_this_unit = !ring_in_data[11] && ring_in_data[15:12] == 4'd0;
  assign forward = ring_in_valid && (header ? !for_this_unit : in_forward);

  // take one from the hops of a passing request
  always_comb begin
    forward_data = ring_in_data;
    if (header && !ring_in_data[11]) begin
      forward_data[15:12] = ring_in_data[15:12] - 4'd1;
    end
  end

  assign capture_header = header && for_this_unit && state == IDLE;
  assign capture_low = ring_in_valid && in_flit == 2'd1 && in_capture;
  assign capture_high = ring_in_valid && in_flit == 2'd2 && in_capture;

  // follow the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flit <= '0;
      in_forward <= 1'b0;
      in_capture <= 1'b0;
    end else if (!ring_in_valid || in_flit == 2'd2) begin
      in_flit <= '0;
      in_forward <= 1'b0;
      in_capture <= 1'b0;
    end else begin
      in_flit <= in_flit + 2'd1;
      if (header) begin
        in_forward <= !for_this_unit;
        in_capture <= capture_header;
      end
    end
  end

  // hold the request for the core domain
  logic request_clk;

  merlin_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (capture_header || capture_low || capture_high || gate_open),
    .test_enable(test_enable),
    .gclk       (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (capture_header) begin
      access_write <= ring_in_data[10];
      access_register <= ring_in_data[7:0];
    end
    if (capture_low) begin
      access_data[15:0] <= ring_in_data;
    end
    if (capture_high) begin
      access_data[31:16] <= ring_in_data;
    end
  end

  // Run the handshake. A new access waits until the acknowledge of the one
  // before has fallen, and ends with status 1 while the core domain is in
  // reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_request <= 1'b0;
      response_flit <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (capture_high) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_ready) begin
            state <= RESPOND;
          end else if (!access_ack) begin
            access_request <= 1'b1;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (access_ack || !core_ready) begin
            access_request <= 1'b0;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          response_flit <= response_flit + 2'd1;
          if (response_flit == 2'd2) begin
            response_flit <= '0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // take the response
  assign response_load = (state == WAIT && !core_ready) || (state == ACCESS && (access_ack || !core_ready));

  logic response_clk;

  merlin_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_load || gate_open),
    .test_enable(test_enable),
    .gclk       (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == ACCESS && access_ack) begin
      response_status <= access_status;
      response_data <= access_result;
    end else begin
      response_status <= STATUS_IN_RESET;
      response_data <= '0;
    end
  end

  // drive the ring, the response taking the place of passing flits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= state == RESPOND || forward;
    end
  end

  logic out_clk;

  merlin_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (state == RESPOND || forward || gate_open),
    .test_enable(test_enable),
    .gclk       (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      ring_out_data <= '0;
    end else if (state == RESPOND) begin
      case (response_flit)
        2'd0: ring_out_data <= {4'd0, 1'b1, access_write, response_status, access_register};
        2'd1: ring_out_data <= response_data[15:0];
        default: ring_out_data <= response_data[31:16];
      endcase
    end else begin
      ring_out_data <= forward_data;
    end
  end

  assign ring_out_valid = out_valid && rst_n;

  // Checks sample on the falling edge, where every register and clock gate
  // enable has settled.

  // check the handshake
  request_stable: assert property (@(negedge clk) disable iff (!rst_n)
    access_request |-> $stable(access_data) && $stable(access_register) && $stable(access_write));

  valid_in_reset: assert property (@(negedge clk) !rst_n |-> !ring_out_valid);

endmodule

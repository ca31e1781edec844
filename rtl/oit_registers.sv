// Configuration and counter registers

module oit_registers
  import merlin_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gate_open,
  input  logic              test_enable,

  // access from the ring domain
  input  logic              access_request,
  input  logic              access_write,
  input  logic [7:0]        access_register,
  input  logic [31:0]       access_data,
  output logic              access_ack,
  output logic [1:0]        access_status,
  output logic [31:0]       access_result,
  output logic              core_ready,

  // configuration and status
  output logic              config_greater_nearer,
  input  logic              status_open,
  input  logic              status_busy,

  // events
  input  logic [2:0]        event_fragments,
  input  logic [2:0]        event_dropped,
  input  logic              event_stall,
  input  logic              event_tile,
  input  logic [SLICES-1:0] slice_event_merge,
  input  logic [SLICES-1:0] slice_event_fill,
  input  logic [SLICES-1:0] slice_event_evict
);

  // unit code and the revision of this release, which tie cells drive
  localparam logic [23:0] ID_UNIT = 24'h4D4F_00;
  localparam logic [7:0] REVISION = 8'h11;

  // register numbers
  localparam logic [7:0] REGISTER_ID = 8'd0;
  localparam logic [7:0] REGISTER_CONFIG = 8'd1;
  localparam logic [7:0] REGISTER_STATUS = 8'd2;
  localparam logic [7:0] REGISTER_FIRST_COUNTER = 8'd3;
  localparam logic [7:0] REGISTER_LAST_COUNTER = 8'd9;

  // counters in register order: fragments, dropped, merges, fills, evicts,
  // tiles, stalls
  localparam int COUNTERS = 7;

  logic [SLICES-1:0]              merge_q;
  logic [SLICES-1:0]              fill_q;
  logic [SLICES-1:0]              evict_q;
  logic [3:0]                     merge_sum;
  logic [3:0]                     fill_sum;
  logic [3:0]                     evict_sum;
  logic [COUNTERS-1:0][3:0]       increment;
  logic [COUNTERS-1:0][31:0]      counter;
  logic [COUNTERS-1:0]            counter_write;
  logic [COUNTERS-1:0]            counter_carry;
  logic                           access;
  logic                           counter_access;
  logic [2:0]                     counter_index;
  logic [31:0]                    status_value;
  logic [7:0]                     revision;
  logic [31:0]                    counter_value;

  function automatic logic [3:0] count_ones(input logic [SLICES-1:0] bits);
    count_ones = '0;
    for (int s = 0; s < SLICES; s++) begin
      count_ones = count_ones + 4'(bits[s]);
    end
  endfunction

  // sum the slice events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_q <= '0;
      fill_q <= '0;
      evict_q <= '0;
      merge_sum <= '0;
      fill_sum <= '0;
      evict_sum <= '0;
    end else begin
      merge_q <= slice_event_merge;
      fill_q <= slice_event_fill;
      evict_q <= slice_event_evict;
      merge_sum <= count_ones(merge_q);
      fill_sum <= count_ones(fill_q);
      evict_sum <= count_ones(evict_q);
    end
  end

  assign increment[0] = 4'(event_fragments);
  assign increment[1] = 4'(event_dropped);
  assign increment[2] = merge_sum;
  assign increment[3] = fill_sum;
  assign increment[4] = evict_sum;
  assign increment[5] = 4'(event_tile);
  assign increment[6] = 4'(event_stall);

  // Serve one access on the rising edge of the synchronised request, and
  // hold the acknowledge until the request falls.
  assign access = access_request && !access_ack;
  assign counter_access = access_register >= REGISTER_FIRST_COUNTER && access_register <= REGISTER_LAST_COUNTER;
  assign counter_index = 3'(access_register - REGISTER_FIRST_COUNTER);
  assign status_value = {30'd0, status_busy, status_open};

  // select the counter read
  always_comb begin
    counter_value = '0;
    for (int c = 0; c < COUNTERS; c++) begin
      if (counter_index == 3'(c)) begin
        counter_value = counter[c];
      end
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        carry;
    logic [16:0] low_sum;

    assign counter_write[c] = access && access_write && counter_access && counter_index == 3'(c);

    merlin_clock_gate u_gate (
      .clk        (clk),
      .enable     (increment[c] != '0 || counter_carry[c] || counter_write[c] || gate_open),
      .test_enable(test_enable),
      .gclk       (counter_clk)
    );

    // Carry into the high half one cycle later, to keep the adder within the
    // cycle. A read adds a pending carry itself.
    assign low_sum = {1'b0, low} + 17'(increment[c]);

    // An event in the cycle of a write is lost.
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        low <= '0;
        high <= '0;
        carry <= 1'b0;
      end else if (counter_write[c]) begin
        low <= access_data[15:0];
        high <= access_data[31:16];
        carry <= 1'b0;
      end else begin
        low <= low_sum[15:0];
        high <= high + 16'(carry);
        carry <= low_sum[16];
      end
    end

    assign counter_carry[c] = carry;
    assign counter[c] = {high + 16'(carry), low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      access_ack <= 1'b0;
      config_greater_nearer <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      access_ack <= access_request;
      if (access && access_write && access_register == REGISTER_CONFIG) begin
        config_greater_nearer <= access_data[0];
      end
    end
  end

  // Revision field
  merlin_revision #(
    .VALUE(REVISION)
  ) u_revision (
    .revision(revision)
  );

  // The answer stays unchanged until the next access, so the ring domain
  // can take it whenever its synchronised acknowledge arrives.
  logic result_clk;

  merlin_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (access || gate_open),
    .test_enable(test_enable),
    .gclk       (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (access) begin
      access_status <= 2'd0;
      case (access_register)
        REGISTER_ID: begin
          access_result <= {ID_UNIT, revision};
        end
        REGISTER_CONFIG: begin
          access_result <= {31'd0, access_write ? access_data[0] : config_greater_nearer};
        end
        REGISTER_STATUS: begin
          access_result <= status_value;
        end
        default: begin
          if (counter_access) begin
            access_result <= access_write ? access_data : counter_value;
          end else begin
            access_status <= 2'd2;
            access_result <= '0;
          end
        end
      endcase
    end
  end

endmodule

// Global configuration port of the strip.
// A request is registered at the pins and decoded in the next cycle. A curve write
// updates the shadow copy here and goes out on the bc bus to every slice from one
// set of registers. A read takes its curve point or counter at the edge after the
// request, which is also the edge that clears a counter, and the data then passes
// two more registers to the pins.
module qau_gcfg
  import qau_pkg::*;
(
  input  logic core_clk,
  input  logic strip_reset,
  input  logic scan_en,

  input  logic gcfg_valid,
  input  logic gcfg_write,
  input  logic [GCFG_ADDR_BITS-1:0] gcfg_addr,
  input  logic [GCFG_DATA_BITS-1:0] gcfg_wdata,
  output logic gcfg_rvalid,
  output logic [GCFG_DATA_BITS-1:0] gcfg_rdata,

  output logic bc_valid,
  output logic [2:0] bc_index,
  output logic [CURVE_BITS-1:0] bc_data,

  output logic [2:0] counter_class,
  output logic counter_violations,
  output logic [SLICES-1:0] counter_clear,
  input  logic [SERVED_BITS-1:0] counter_value [SLICES]
);

  // address regions in gcfg_addr[9:8]
  localparam logic [1:0] REGION_CURVE = 2'd0;
  localparam logic [1:0] REGION_SERVED = 2'd1;
  localparam logic [1:0] REGION_VIOLATIONS = 2'd2;

  logic request_valid;
  logic request_write;
  logic [GCFG_ADDR_BITS-1:0] request_addr;
  logic [CURVE_BITS-1:0] request_wdata;
  logic request_clk;

  logic accept;
  logic [1:0] region;
  logic [2:0] addr_slice;
  logic [2:0] addr_index;
  logic curve_hit;
  logic counter_hit;
  logic curve_write;
  logic read_request;

  logic [CURVE_BITS-1:0] curve_point [CURVE_POINTS];
  logic bc_clk;
  logic [SERVED_BITS-1:0] read_select;

  logic read_valid;
  logic [SERVED_BITS-1:0] read_data;
  logic read_clk;
  logic response_valid;
  logic [SERVED_BITS-1:0] response_data;
  logic response_clk;
  logic output_enable;
  logic output_clk;

  // request registers
  qau_clock_gate u_request_gate (
    .clk(core_clk),
    .enable(gcfg_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  // The valid has no reset. It is qualified with the strip reset sampled at the same
  // edge, so a request is accepted from the same edge as a record in the slices.
  always_ff @(posedge core_clk) begin
    request_valid <= gcfg_valid;
  end

  always_ff @(posedge request_clk) begin
    request_write <= gcfg_write;
    request_addr <= gcfg_addr;
    request_wdata <= gcfg_wdata[CURVE_BITS-1:0];
  end

  // decode
  assign accept = request_valid && !strip_reset;
  assign region = request_addr[9:8];
  assign addr_slice = request_addr[5:3];
  assign addr_index = request_addr[2:0];
  assign curve_hit = (region == REGION_CURVE) && (request_addr[7:3] == 5'd0);
  assign counter_hit = ((region == REGION_SERVED) || (region == REGION_VIOLATIONS)) && (request_addr[7:6] == 2'd0);
  assign curve_write = accept && request_write && curve_hit;
  assign read_request = accept && !request_write;

  // counter select and clear
  assign counter_class = addr_index;
  assign counter_violations = (region == REGION_VIOLATIONS);

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      counter_clear[k] = read_request && counter_hit && (addr_slice == 3'(k));
    end
  end

  // curve shadow
  for (genvar k = 0; k < CURVE_POINTS; k++) begin : g_curve
    logic point_write;
    logic point_enable;
    logic point_clk;
    logic [CURVE_BITS-1:0] point;

    assign point_write = curve_write && (addr_index == 3'(k));
    assign point_enable = point_write || strip_reset;

    qau_clock_gate u_point_gate (
      .clk(core_clk),
      .enable(point_enable),
      .test_enable(scan_en),
      .gated_clk(point_clk)
    );

    always_ff @(posedge point_clk) begin
      if (strip_reset) begin
        point <= '0;
      end else begin
        point <= request_wdata;
      end
    end

    assign curve_point[k] = point;
  end

  // bc broadcast
  always_ff @(posedge core_clk) begin
    if (strip_reset) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= curve_write;
    end
  end

  qau_clock_gate u_bc_gate (
    .clk(core_clk),
    .enable(curve_write),
    .test_enable(scan_en),
    .gated_clk(bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_index <= addr_index;
    bc_data <= request_wdata;
  end

  // read select
  always_comb begin
    read_select = '0;
    if (curve_hit) begin
      read_select = SERVED_BITS'(curve_point[addr_index]);
    end else if (counter_hit) begin
      read_select = counter_value[addr_slice];
    end
  end

  // read pipeline
  always_ff @(posedge core_clk) begin
    if (strip_reset) begin
      read_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      read_valid <= read_request;
      response_valid <= read_valid;
    end
  end

  qau_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(read_request),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_select;
  end

  qau_clock_gate u_response_gate (
    .clk(core_clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_data;
  end

  // response registers
  // The data register also loads once when the response ends and during reset,
  // so gcfg_rdata returns to zero whenever gcfg_rvalid is low.
  always_ff @(posedge core_clk) begin
    if (strip_reset) begin
      gcfg_rvalid <= 1'b0;
    end else begin
      gcfg_rvalid <= response_valid;
    end
  end

  assign output_enable = response_valid || gcfg_rvalid || strip_reset;

  qau_clock_gate u_output_gate (
    .clk(core_clk),
    .enable(output_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (response_valid && !strip_reset) begin
      gcfg_rdata <= GCFG_DATA_BITS'(response_data);
    end else begin
      gcfg_rdata <= '0;
    end
  end

endmodule

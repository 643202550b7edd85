// Served-byte and violation counters of one slice, eight classes each.
// The slice's st bus is registered on arrival and counted at the next edge. Only
// one class counts in a cycle, so one saturating adder for bytes and one for
// violations serve all eight classes. A read-and-clear from the configuration port
// returns the value before its edge, and the counter restarts from that edge's
// increment alone, so no event is lost.
module qau_counters
  import qau_pkg::*;
(
  input  logic core_clk,
  input  logic strip_reset,
  input  logic scan_en,

  input  logic st_valid,
  input  logic [2:0] st_class,
  input  logic [BYTES_BITS-1:0] st_bytes,
  input  logic st_late,

  input  logic [2:0] read_class,
  input  logic read_violations,
  input  logic clear,
  output logic [SERVED_BITS-1:0] read_value
);

  logic event_valid;
  logic [2:0] event_class;
  logic [BYTES_BITS-1:0] event_bytes;
  logic event_late;

  logic [SERVED_BITS-1:0] served_count [CLASSES];
  logic [VIOLATION_BITS-1:0] violation_count [CLASSES];

  logic [CLASSES-1:0] served_increment;
  logic [CLASSES-1:0] served_clear;
  logic [CLASSES-1:0] violation_increment;
  logic [CLASSES-1:0] violation_clear;

  logic [SERVED_BITS-1:0] served_base;
  logic [SERVED_BITS:0] served_sum;
  logic [SERVED_BITS-1:0] served_next;
  logic [VIOLATION_BITS-1:0] violation_base;
  logic [VIOLATION_BITS-1:0] violation_next;

  // st capture
  // These registers stay ungated because st arrives late from its long wire, and
  // the slice already holds the bus at zero between events.
  always_ff @(posedge core_clk) begin
    if (strip_reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= st_valid;
    end
    event_class <= st_class;
    event_bytes <= st_bytes;
    event_late <= st_late;
  end

  // per-class strobes
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      served_increment[c] = event_valid && (event_class == 3'(c));
      violation_increment[c] = served_increment[c] && event_late;
      served_clear[c] = clear && !read_violations && (read_class == 3'(c));
      violation_clear[c] = clear && read_violations && (read_class == 3'(c));
    end
  end

  // shared saturating adders
  // A counter cleared at the edge where it counts starts again from zero, so its
  // old value is masked off the adder input.
  assign served_base = served_clear[event_class] ? '0 : served_count[event_class];
  assign served_sum = {1'b0, served_base} + (SERVED_BITS + 1)'(event_bytes);
  assign served_next = served_sum[SERVED_BITS] ? '1 : served_sum[SERVED_BITS-1:0];

  assign violation_base = violation_clear[event_class] ? '0 : violation_count[event_class];
  assign violation_next = (&violation_base) ? violation_base : violation_base + 1'b1;

  // counters
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic served_enable;
    logic served_clk;
    logic violation_enable;
    logic violation_clk;
    logic [SERVED_BITS-1:0] served;
    logic [VIOLATION_BITS-1:0] violations;

    assign served_enable = strip_reset || served_increment[c] || served_clear[c];
    assign violation_enable = strip_reset || violation_increment[c] || violation_clear[c];

    qau_clock_gate u_served_gate (
      .clk(core_clk),
      .enable(served_enable),
      .test_enable(scan_en),
      .gated_clk(served_clk)
    );

    qau_clock_gate u_violation_gate (
      .clk(core_clk),
      .enable(violation_enable),
      .test_enable(scan_en),
      .gated_clk(violation_clk)
    );

    // an enabled edge without an increment is a reset or a clear
    always_ff @(posedge served_clk) begin
      if (served_increment[c] && !strip_reset) begin
        served <= served_next;
      end else begin
        served <= '0;
      end
    end

    always_ff @(posedge violation_clk) begin
      if (violation_increment[c] && !strip_reset) begin
        violations <= violation_next;
      end else begin
        violations <= '0;
      end
    end

    assign served_count[c] = served;
    assign violation_count[c] = violations;
  end

  // read select
  assign read_value = read_violations ? SERVED_BITS'(violation_count[read_class]) : served_count[read_class];

endmodule

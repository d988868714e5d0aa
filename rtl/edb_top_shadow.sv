// Shadow configuration registers

module edb_top_shadow
  import edb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic [CAL_SLOTS-1:0]                  calendar_write,
  input  logic [PORTS-1:0]                      pace_write,
  input  logic [PORTS-1:0]                      map_write,
  input  logic                                  inject_write,
  input  logic [RATE_BITS+BURST_BITS-1:0]       write_data,
  output logic [CAL_SLOTS-1:0][PORTS-1:0]       calendar,
  output logic [PORTS-1:0][RATE_BITS-1:0]       rate,
  output logic [PORTS-1:0][BURST_BITS-1:0]      burst,
  output logic [PORTS-1:0][MAP_BITS-1:0]        map,
  output logic [INJECT_BITS-1:0]                inject
);

  // These registers have no reset, so that they survive ring and core resets.

  logic [CAL_SLOTS-1:0] calendar_clk;
  logic [PORTS-1:0]     pace_clk;
  logic [PORTS-1:0]     map_clk;
  logic                 inject_clk;

  // Calendar slots
  for (genvar s = 0; s < CAL_SLOTS; s++) begin : g_calendar
    edb_clock_gate u_gate (
      .clk        (clk),
      .enable     (calendar_write[s]),
      .test_enable(scan_en),
      .gated_clk  (calendar_clk[s])
    );

    logic [PORTS-1:0] mask;

    always_ff @(posedge calendar_clk[s]) begin
      mask <= write_data[PORTS-1:0];
    end

    assign calendar[s] = mask;
  end

  // Port rates, bursts and lane map
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    edb_clock_gate u_pace_gate (
      .clk        (clk),
      .enable     (pace_write[p]),
      .test_enable(scan_en),
      .gated_clk  (pace_clk[p])
    );

    edb_clock_gate u_map_gate (
      .clk        (clk),
      .enable     (map_write[p]),
      .test_enable(scan_en),
      .gated_clk  (map_clk[p])
    );

    logic [RATE_BITS-1:0]  port_rate;
    logic [BURST_BITS-1:0] port_burst;
    logic [MAP_BITS-1:0]   port_map;

    always_ff @(posedge pace_clk[p]) begin
      port_rate <= write_data[RATE_BITS-1:0];
      port_burst <= write_data[RATE_BITS+BURST_BITS-1:RATE_BITS];
    end

    always_ff @(posedge map_clk[p]) begin
      port_map <= write_data[MAP_BITS-1:0];
    end

    assign rate[p] = port_rate;
    assign burst[p] = port_burst;
    assign map[p] = port_map;
  end

  // Injection mask and positions
  edb_clock_gate u_inject_gate (
    .clk        (clk),
    .enable     (inject_write),
    .test_enable(scan_en),
    .gated_clk  (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    inject <= write_data[INJECT_BITS-1:0];
  end

endmodule

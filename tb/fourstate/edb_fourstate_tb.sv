// Four-state reset testbench

`timescale 1ns/100fs

module edb_fourstate_tb;

  localparam real CORE_HALF_PERIOD = 0.4445;
  localparam real RING_HALF_PERIOD = 2.0;
  localparam int RESET_CYCLES = 4;
  localparam int CORE_CYCLES = 400;
  localparam int RING_CYCLES = 100;
  localparam int LANES = 8;

  // Output groups: cell_ready, ring_out_valid, ring_out_data, then five MAC word fields a lane
  localparam int FIELDS = 5;
  localparam int OUTPUTS = 3 + LANES * FIELDS;

  logic           core_clk;
  logic           core_rst_n;
  logic           cell_valid;
  logic [1023:0]  cell_data;
  logic [2:0]     cell_port;
  logic           cell_start;
  logic           cell_end;
  logic [7:0]     cell_bytes;
  logic [7:0]     cell_ready;
  logic [1087:0]  mac_word;
  logic [7:0]     mac_credit;
  logic           ring_clk;
  logic           ring_rst_n;
  logic           ring_in_valid;
  logic [47:0]    ring_in_data;
  logic           ring_out_valid;
  logic [47:0]    ring_out_data;
  logic           test_mode;
  logic           scan_en;
  logic [35:0]    scan_in;
  logic [35:0]    scan_out;

  edb_top u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cell_valid    (cell_valid),
    .cell_data     (cell_data),
    .cell_port     (cell_port),
    .cell_start    (cell_start),
    .cell_end      (cell_end),
    .cell_bytes    (cell_bytes),
    .cell_ready    (cell_ready),
    .mac_word      (mac_word),
    .mac_credit    (mac_credit),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  initial core_clk = 1'b0;
  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  initial ring_clk = 1'b0;
  always #(RING_HALF_PERIOD) ring_clk = ~ring_clk;

  // Hold every input at 0 in functional mode, resets asserted from power-up
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cell_valid = 1'b0;
    cell_data = '0;
    cell_port = '0;
    cell_start = 1'b0;
    cell_end = 1'b0;
    cell_bytes = '0;
    mac_credit = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Release each reset after the shortest time the interface allows
  logic core_released = 1'b0;
  logic ring_released = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("[%0.3f ns] core_rst_n released after %0d core cycles", $realtime, RESET_CYCLES);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    $display("[%0.3f ns] ring_rst_n released after %0d ring cycles", $realtime, RESET_CYCLES);
  end

  // First unknown value of each output
  real first_time [OUTPUTS];
  int  first_cycle [OUTPUTS];
  int  unknown_cycles [OUTPUTS];
  int  core_cycle = 0;
  int  ring_cycle = 0;
  real scan_first_time = -1.0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      first_time[i] = -1.0;
      first_cycle[i] = 0;
      unknown_cycles[i] = 0;
    end
  end

  function automatic string output_name(input int index);
    string field;
    if (index == 0) return "cell_ready";
    if (index == 1) return "ring_out_valid";
    if (index == 2) return "ring_out_data";
    case ((index - 3) % FIELDS)
      0: field = "error";
      1: field = "end";
      2: field = "start";
      3: field = "bytes";
      default: field = "data";
    endcase
    return $sformatf("mac_word lane %0d %s", (index - 3) / FIELDS, field);
  endfunction

  task automatic check(input int index, input logic unknown, input string value, input int cycle);
    if (unknown) begin
      unknown_cycles[index]++;
      if (first_time[index] < 0.0) begin
        first_time[index] = $realtime;
        first_cycle[index] = cycle;
        $display("[%0.3f ns] first unknown on %s in cycle %0d after release: %s",
                 $realtime, output_name(index), cycle, value);
      end
    end
  endtask

  // Count the outputs that start unknown, which shows that the run is four-state at all
  int power_up_unknown = 0;

  task automatic note_power_up(input string name, input logic unknown);
    power_up_unknown += unknown;
    if (unknown) begin
      $display("[%0.3f ns] %s unknown at power-up", $realtime, name);
    end else begin
      $display("[%0.3f ns] %s known at power-up", $realtime, name);
    end
  endtask

  initial begin
    @(negedge core_clk);
    note_power_up("cell_ready", ^cell_ready === 1'bx);
    note_power_up("mac_word", ^mac_word === 1'bx);
  end

  initial begin
    @(negedge ring_clk);
    note_power_up("ring_out_valid", ^ring_out_valid === 1'bx);
    note_power_up("ring_out_data", ^ring_out_data === 1'bx);
  end

  // Check the core outputs once a cycle, away from the clock edge
  always @(negedge core_clk) begin
    if (core_released) begin
      core_cycle++;
      check(0, ^cell_ready === 1'bx, $sformatf("%h", cell_ready), core_cycle);
      for (int l = 0; l < LANES; l++) begin
        check(3 + l * FIELDS + 0, ^mac_word[136*l+135] === 1'bx, $sformatf("%h", mac_word[136*l+135]), core_cycle);
        check(3 + l * FIELDS + 1, ^mac_word[136*l+134] === 1'bx, $sformatf("%h", mac_word[136*l+134]), core_cycle);
        check(3 + l * FIELDS + 2, ^mac_word[136*l+133] === 1'bx, $sformatf("%h", mac_word[136*l+133]), core_cycle);
        check(3 + l * FIELDS + 3, ^mac_word[136*l+128 +: 5] === 1'bx, $sformatf("%h", mac_word[136*l+128 +: 5]), core_cycle);
        check(3 + l * FIELDS + 4, ^mac_word[136*l +: 128] === 1'bx, $sformatf("%h", mac_word[136*l +: 128]), core_cycle);
      end
      if (^scan_out === 1'bx && scan_first_time < 0.0) begin
        scan_first_time = $realtime;
      end
      if (core_cycle % 100 == 0) begin
        $display("[%0.3f ns] core cycle %0d, ring cycle %0d", $realtime, core_cycle, ring_cycle);
      end
    end
  end

  // ring_out_data must be zero while ring_out_valid is low, so it is checked in every cycle
  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_cycle++;
      check(1, ^ring_out_valid === 1'bx, $sformatf("%h", ring_out_valid), ring_cycle);
      check(2, ^ring_out_data === 1'bx, $sformatf("%h", ring_out_data), ring_cycle);
    end
  end

  // Summary
  initial begin
    int failed;
    wait (core_cycle >= CORE_CYCLES && ring_cycle >= RING_CYCLES);
    failed = 0;
    $display("checked %0d core cycles and %0d ring cycles after release", core_cycle, ring_cycle);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_time[i] >= 0.0) begin
        failed++;
        $display("  %-24s unknown from %0.3f ns (cycle %0d), in %0d cycles",
                 output_name(i), first_time[i], first_cycle[i], unknown_cycles[i]);
      end
    end
    $display("%0d of %0d outputs known in every cycle", OUTPUTS - failed, OUTPUTS);

    // scan_out has no functional-mode value in the interface, so it is noted and not judged
    if (scan_first_time >= 0.0) begin
      $display("note: scan_out unknown from %0.3f ns, not judged in functional mode", scan_first_time);
    end else begin
      $display("note: scan_out known in every cycle, not judged in functional mode");
    end

    if (power_up_unknown == 0) begin
      $display("FOURSTATE FAIL: no output was unknown at power-up, so the registers did not start at X");
      $fatal(1, "not a four-state start");
    end else if (failed == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end else begin
      $display("FOURSTATE FAIL: %0d outputs unknown after reset", failed);
      $fatal(1, "unknown outputs after reset");
    end
  end

endmodule

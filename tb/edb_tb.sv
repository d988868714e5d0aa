// Egress buffer top-level testbench

module edb_tb;
  import edb_tb_pkg::*;

  localparam int HISTORY = 32;
  localparam int RING_PERIOD_PS = 4000;
  localparam int RING_PHASE_PS = 1337;
  localparam int DEPTH = edb_pkg::STAGE_DEPTH;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  int core_period_ps = 889;
  longint first_posedge_ps = 444;

  // DUT ports
  logic core_rst_n = 1'b0;
  logic ring_rst_n;
  logic cell_valid = 1'b0;
  logic [1023:0] cell_data = '0;
  logic [2:0] cell_port = '0;
  logic cell_start = 1'b0;
  logic cell_end = 1'b0;
  logic [7:0] cell_bytes = '0;
  logic [7:0] cell_ready;
  logic [1087:0] mac_word;
  logic [7:0] mac_credit = '0;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  edb_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cell_valid     (cell_valid),
    .cell_data      (cell_data),
    .cell_port      (cell_port),
    .cell_start     (cell_start),
    .cell_end       (cell_end),
    .cell_bytes     (cell_bytes),
    .cell_ready     (cell_ready),
    .mac_word       (mac_word),
    .mac_credit     (mac_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  edb_ring_agent ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  edb_cell_source source ();
  edb_scoreboard scoreboard ();
  edb_flow_model model ();
  edb_mac_model mac ();
  edb_read_monitor monitor ();
  edb_ring_chain chain ();

  // Clock generation
  initial begin
    real period_ns;
    period_ns = 0.889;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    first_posedge_ps = longint'(core_period_ps / 2);
    forever begin
      #((core_period_ps / 2) * 1ps) core_clk = 1'b1;
      #((core_period_ps - core_period_ps / 2) * 1ps) core_clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_PS * 1ps);
    forever begin
      ring_clk = 1'b1;
      #((RING_PERIOD_PS / 2) * 1ps) ring_clk = 1'b0;
      #((RING_PERIOD_PS / 2) * 1ps);
    end
  end

  // Core reset control. The pin changes at a falling edge, and the synchronized reset
  // is in force from reset_lag cycles later. The lag is 2 or 3 and is fixed at the
  // first swap of the run.
  logic core_reset_request = 1'b1;
  logic pin_history [HISTORY];
  logic pin_previous = 1'b0;
  longint last_fall = 0;
  longint last_rise = -1;
  int reset_lag = 2;
  logic lag_known = 1'b0;
  longint lag_check = -1;

  // Run bookkeeping
  string test_name = "workload";
  longint watchdog_cycles = 100000;
  longint measure_from = -1;
  longint measure_to = -1;
  longint measured_cycles = 0;
  longint measured_accepts = 0;
  longint last_accept_cycle = -100;
  longint stall_cycles [PORTS];
  logic log_accepts = 1'b0;
  longint accept_log_cycle [$];
  int accept_log_port [$];
  longint min_words = 1000;
  longint min_frames = 0;
  logic trace = 1'b0;

  // Read latency: first word of each lane on the pins, after both resets are released
  logic latency_armed = 1'b0;
  longint first_word [LANES];

  // Bench fault for the alignment check: one lane's words reach the read monitor a cycle late
  int misalign_lane = -1;
  word_t misalign_word = '0;

  initial begin
    for (int i = 0; i < HISTORY; i++) pin_history[i] = 1'b0;
    for (int p = 0; p < PORTS; p++) stall_cycles[p] = 0;
    for (int l = 0; l < LANES; l++) first_word[l] = -1;
  end

  function automatic logic pin_at(longint cycle);
    if (cycle < 0) return 1'b0;
    return pin_history[int'(cycle % HISTORY)];
  endfunction

  function automatic logic reset_at(longint cycle);
    return !pin_at(cycle - reset_lag);
  endfunction

  function automatic longint posedge_ps(longint cycle);
    return first_posedge_ps + cycle * longint'(core_period_ps);
  endfunction

  function automatic longint cycle_at_ps(longint time_ps);
    return (time_ps - first_posedge_ps) / longint'(core_period_ps);
  endfunction

  // Core cycle loop: sample outputs and drive inputs at the falling edge
  always @(negedge core_clk) begin
    longint y;
    longint t;
    logic pin;
    logic zero_only;
    logic [1087:0] pins;
    logic [1087:0] monitor_pins;
    logic [7:0] ready;
    logic [7:0] credit;
    logic valid;
    logic accepted;
    logic discarded;
    cell_t item;

    core_cycle++;
    y = core_cycle;
    if (y == 0 && longint'($realtime / 1ps) != longint'(core_period_ps)) begin
      fail($sformatf("first falling core clock edge at %0d ps, expected %0d ps: the time precision must be 1 ps",
                     longint'($realtime / 1ps), core_period_ps));
    end
    pins = mac_word;
    ready = cell_ready;

    // reset pin
    pin = !core_reset_request;
    if (!pin && pin_previous) last_fall = y;
    if (pin && !pin_previous) begin
      last_rise = y;
      model.slot_zero = y + reset_lag;
    end
    pin_previous = pin;
    pin_history[int'(y % HISTORY)] = pin;
    core_rst_n = pin;

    // MAC words, against the lane map active at the read. A core reset may let words
    // leave until two cycles after the synchronized reset arrives, because the lane
    // registers its reset input. From then until the pipeline refills the lanes must be zero.
    zero_only = (y >= last_fall + reset_lag + 3) && (last_rise < last_fall || y <= last_rise + reset_lag + 6);
    if (y >= 6) scoreboard.observe(pins, model.map, zero_only);
    if (latency_armed) begin
      for (int l = 0; l < LANES; l++) if (first_word[l] < 0 && pins[136*l +: 136] != '0) first_word[l] = y;
    end

    // A lane's field is zero in every cycle without a read, and the bench's cell data are never
    // all zero, so a non-zero field is a word read.
    monitor_pins = pins;
    if (misalign_lane >= 0) begin
      monitor_pins[136*misalign_lane +: 136] = misalign_word;
      misalign_word = pins[136*misalign_lane +: 136];
    end
    for (int l = 0; l < LANES; l++) if (monitor_pins[136*l +: 136] != '0) monitor.word(l, y);

    // MAC model, reset by the core reset pin
    credit = mac.step(y, pins, !pin);
    mac_credit = credit;

    // cell bus
    valid = source.offer(ready, item);
    cell_valid = valid;
    cell_data = item.data;
    cell_port = item.port;
    cell_start = item.start;
    cell_end = item.last;
    cell_bytes = item.bytes;
    accepted = valid && ready[item.port];
    if (accepted) begin
      if (trace) begin
        note($sformatf("take port %0d bytes %0d start %0d end %0d data %08h%s", item.port, item.bytes, item.start,
                       item.last, item.data[31:0], pin ? "" : " (core reset pin low)"));
      end
      source.take(y);
      last_accept_cycle = y;
      if (log_accepts) begin
        accept_log_cycle.push_back(y);
        accept_log_port.push_back(int'(item.port));
      end
    end
    if (valid && !ready[item.port]) stall_cycles[item.port]++;
    if (y >= measure_from && y < measure_to) begin
      measured_cycles++;
      if (accepted) measured_accepts++;
    end
    model.record(y, valid, item, ready, credit);

    // flow model, six cycles behind. It takes the reads that the DUT made from the words
    // seen, so that one wrong decision is reported once. Reads decided in the five cycles
    // before a core reset arrives are discarded by the reset and are not compared, and the
    // ready bits of the cycles up to the reset's arrival are not compared either.
    if (y >= 6) begin
      t = y - 6;
      discarded = t >= last_fall + reset_lag - 5 && t < last_fall + reset_lag;
      if (reset_at(t)) scoreboard.flush();
      model.step(t, reset_at(t), !pin_at(t) || reset_at(t),
                 (t >= last_fall && t <= last_fall + reset_lag) || t < 8,
                 discarded, scoreboard.seen, scoreboard.seen_rows);
      while (model.new_rows.size() > 0) begin
        scoreboard.push(model.new_ports.pop_front(), model.new_rows.pop_front());
      end

      // The bench cannot see the arbiter, so the cycle of each read decision is the one in which
      // the flow model's rules, fed from the pins alone, read the port. Reads that a core reset
      // may discard are not measured.
      if (reset_at(t) || discarded) begin
        monitor.flush();
      end else begin
        for (int p = 0; p < PORTS; p++) begin
          if (model.decided_lanes[p] != '0) monitor.read(t, model.decided_lanes[p]);
        end
      end
    end

    // fix the reset lag from the first swap: cell_ready rises in slot 1, after the cycle
    // that follows a load
    if (lag_check >= 0 && !lag_known) begin
      if (y == lag_check + 2 && ready != 8'd0) begin
        lag_known = 1'b1;
        note($sformatf("first swap loaded at the end of cycle %0d, reset lag %0d cycles", lag_check, reset_lag));
      end else if (y == lag_check + 3) begin
        if (ready != 8'd0) begin
          reset_lag = 3;
          model.slot_zero = model.slot_zero + 1;
          if (model.load_cycle == lag_check) model.load_cycle = lag_check + 1;
          note($sformatf("first swap loaded at the end of cycle %0d, reset lag 3 cycles", lag_check + 1));
        end else begin
          fail($sformatf("cell_ready did not rise two or three cycles after the swap load due in cycle %0d",
                         lag_check));
        end
        lag_known = 1'b1;
      end
    end

    if (y >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", y));
      finish_run();
    end
  end

  // Waiting

  task automatic wait_core(input longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(input longint cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (core_cycle < cycle) @(posedge core_clk);
  endtask

  // Resets

  task automatic start_run();
    // both resets are held from time zero; release the ring first, then the core
    wait_core(24);
    ring.reset_request = 1'b0;
    wait_core(7);
    core_reset_request = 1'b0;
    wait_ring(4);

    // hold the first frame until the ring node takes frames
    ring.wait_release();
    note("resets released");
    latency_armed = 1'b1;
  endtask

  task automatic core_reset_pulse(input int length);
    core_reset_request = 1'b1;
    wait_core(length);
    core_reset_request = 1'b0;
    wait_core(1);
    note($sformatf("core reset pin low from cycle %0d to %0d", last_fall, last_rise));
  endtask

  // Ring reset of length ring cycles; returns the ring cycle in which the pin rises
  task automatic ring_reset_pulse(input int length, output longint rise, input longint at_ps = -1);
    longint earlier;
    earlier = ring.fall_cycle;
    ring.reset_pulse(length, at_ps);
    while (ring.fall_cycle == earlier) @(posedge ring_clk);
    rise = ring.rise_cycle;
    note($sformatf("ring reset pin low from ring cycle %0d to %0d", ring.fall_cycle, rise));
  endtask

  // Configuration

  function automatic void add_port(inout config_t cfg, input int port, input int width, input int base,
                                   input real rate, input int burst);
    cfg.map[port] = map_entry(width, base);
    cfg.pace[port] = pace_entry(rate, burst);
  endfunction

  function automatic void calendar_all(inout config_t cfg, input logic [7:0] mask);
    for (int s = 0; s < 64; s++) cfg.cal[s] = mask;
  endfunction

  // Request a swap at a time that leaves no doubt about the wrap that loads it.
  // The request frame is sampled while the slot counter lies between first and last,
  // so the synchronized request is high well before the end of slot 63.
  task automatic swap(input int first = 4, input int last = 40, input logic poll = 1'b1);
    longint id;
    longint now;
    longint start;
    longint stop;
    longint sampled;
    longint load;
    int slot;
    now = core_cycle + 10;
    slot = model.slot_of(now);
    if (slot >= first && slot <= last - 9) begin
      start = now;
      stop = now + (last - slot);
    end else begin
      start = now + ((first - slot + 64) % 64);
      stop = start + (last - first);
    end
    ring.post(make_frame(0, OP_WRITE, ADDR_SWAP, 32'd1), id, -1, posedge_ps(start), posedge_ps(stop));
    ring.wait_done(id);
    if (ring.dropped[id] || ring.response[id][42]) fail("swap request refused");
    sampled = cycle_at_ps(ring.sample_ps[id]);
    load = sampled + 63 - model.slot_of(sampled);
    model.schedule_load(load, ring.shadow);
    if (!lag_known) lag_check = load;
    note($sformatf("swap requested in slot %0d, load due at the end of cycle %0d", model.slot_of(sampled), load));
    if (poll) poll_swap_idle();
  endtask

  task automatic poll_swap_idle();
    logic [31:0] data;
    logic error;
    int tries;
    tries = 0;

    // Send a read again when the ring node drops it, still held after a ring reset
    do begin
      ring.read(ADDR_SWAP, data, error);
      tries++;
    end while ((error || data[1:0] != 2'b00) && tries < 200);
    if (data[1:0] != 2'b00) fail("SWAP did not return to 0");
  endtask

  task automatic configure(input config_t cfg);
    ring.write_config(cfg);
    swap();
  endtask

  // Traffic

  logic [7:0] feed_mask = '0;
  int feed_depth = 3;
  int feed_pattern [$];
  logic feed_ordered = 1'b0;
  int feed_pattern_index = 0;
  int size_menu [PORTS][$];
  int packet_left [PORTS];
  int short_sixteenths = 1;

  initial begin
    for (int p = 0; p < PORTS; p++) packet_left[p] = 0;
  end

  function automatic cell_t next_cell(int port);
    int bytes;
    logic start;
    start = packet_left[port] == 0;
    if (start) begin
      if (size_menu[port].size() > 0) begin
        packet_left[port] = size_menu[port][$urandom_range(size_menu[port].size() - 1)];
      end else begin
        packet_left[port] = 128 * $urandom_range(1, 4);
        if ($urandom_range(15) < short_sixteenths) packet_left[port] -= $urandom_range(1, 127);
      end
    end
    bytes = (packet_left[port] > 128) ? 128 : packet_left[port];
    packet_left[port] -= bytes;
    return make_cell(port, start, packet_left[port] == 0, bytes, random_data());
  endfunction

  task automatic feeder();
    forever begin
      @(posedge core_clk);
      if (feed_ordered) begin
        while (source.pending() < 16) begin
          source.push(next_cell(feed_pattern[feed_pattern_index]));
          feed_pattern_index = (feed_pattern_index + 1) % feed_pattern.size();
        end
      end else begin
        for (int p = 0; p < PORTS; p++) begin
          if (feed_mask[p] && source.pending_port(p) < feed_depth) source.push(next_cell(p));
        end
      end
    end
  endtask

  task automatic stop_feed();
    feed_ordered = 1'b0;
    feed_mask = '0;
  endtask

  // Wait until every cell has been taken and every row has left
  task automatic drain(input longint limit = 20000);
    longint start;
    start = core_cycle;
    while ((source.pending() > 0 || core_cycle < last_accept_cycle + 10 || scoreboard.outstanding() > 0) &&
           core_cycle < start + limit) begin
      @(posedge core_clk);
    end
    if (source.pending() > 0 || scoreboard.outstanding() > 0) begin
      fail($sformatf("drain: %0d cells not taken and %0d rows not seen after %0d cycles", source.pending(),
                     scoreboard.outstanding(), limit));
    end

    // let the MAC return the credits of the words it still holds
    while (mac.stopped == 8'd0 && mac_holds() && core_cycle < start + limit) @(posedge core_clk);
    wait_core(12);
  endtask

  function automatic logic mac_holds();
    for (int l = 0; l < LANES; l++) if (mac.held(l) > 0) return 1'b1;
    return 1'b0;
  endfunction

  // Read EMPTY and compare the lanes whose state was steady around the read
  task automatic check_empty(input logic [7:0] need_steady);
    longint id;
    longint at;
    logic [7:0] value;
    logic [7:0] steady;
    longint start;

    // wait until the lanes of interest have kept their state long enough to cross
    start = core_cycle;
    steady = '0;
    while (steady != need_steady && core_cycle < start + 2000) begin
      @(posedge core_clk);
      for (int l = 0; l < LANES; l++) steady[l] = need_steady[l] && model.empty_change[l] + 40 <= model.processed;
    end
    ring.post(make_frame(0, OP_READ, ADDR_EMPTY, 32'd0), id);
    ring.wait_done(id);
    value = ring.response[id][7:0];
    at = cycle_at_ps(ring.sample_ps[id]);
    wait_until_cycle(at + 8);
    steady = '0;
    for (int l = 0; l < LANES; l++) begin
      if (model.empty_change[l] <= at - 30) begin
        steady[l] = 1'b1;
        if (value[l] != model.empty_state[l]) begin
          fail($sformatf("EMPTY bit %0d reads %0d, lane %s", l, value[l], model.empty_state[l] ? "empty" : "holds words"));
        end
      end
    end
    if ((steady & need_steady) != need_steady) fail($sformatf("EMPTY check: lanes %02h not steady", need_steady & ~steady));
    note($sformatf("EMPTY reads %02h", value));
  endtask

  // Compare the ECC counters with the words seen
  task automatic check_ecc_counters();
    logic [31:0] data;
    logic error;
    logic [31:0] want;
    wait_ring(12);
    for (int l = 0; l < LANES; l++) begin
      ring.read(ADDR_ECC + 8'(l), data, error);
      want = {16'(model.uncorrectable_count[l]), 16'(model.corrected_count[l])};
      if (error || data != want) begin
        fail($sformatf("ECC[%0d] reads %08h, expected %08h", l, data, want));
      end
    end
    note("ECC counters match");
  endtask

  // Stop every credit return and check that each lane takes exactly 16 reads
  task automatic check_full_credits(input int port_cells [PORTS]);
    longint earlier [LANES];
    mac.stopped = 8'hff;
    for (int l = 0; l < LANES; l++) earlier[l] = scoreboard.reads_lane[l];
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < port_cells[p]; c++) source.push(make_cell(p, 1'b1, 1'b1, 128, random_data()));
    end
    wait_core(300);
    for (int l = 0; l < LANES; l++) begin
      if (model.map.owner[l] == 4'd8) continue;
      if (port_cells[model.map.owner[l][2:0]] > 0 && scoreboard.reads_lane[l] - earlier[l] != CREDITS) begin
        fail($sformatf("lane %0d read %0d words with credit returns stopped, expected %0d", l,
                       scoreboard.reads_lane[l] - earlier[l], CREDITS));
      end
    end
    note("every lane read exactly 16 words with credit returns stopped");
    mac.stopped = '0;
    drain();
  endtask

  // Run end

  task automatic finish_run();
    string reason;
    note($sformatf("%0d words in %0d rows checked, %0d ring frames checked, %0d swap loads, %0d cells taken",
                   scoreboard.words_checked, scoreboard.rows_checked, ring.frames_checked, model.loads,
                   source.accepted));
    if (errors > 0) begin
      note($sformatf("%0d word mismatches, %0d read decision mismatches, %0d cell_ready mismatches",
                     scoreboard.word_mismatches, model.read_mismatches, model.ready_mismatches));
    end
    for (int l = 0; l < LANES; l++) begin
      if (model.first_read[l] < 0 || first_word[l] < 0) begin
        note($sformatf("read latency lane %0d: none, read decided in cycle %0d, first word in cycle %0d", l,
                       model.first_read[l], first_word[l]));
      end else begin
        note($sformatf("read latency lane %0d: %0d cycles, read decided in cycle %0d, first word in cycle %0d", l,
                       first_word[l] - model.first_read[l], model.first_read[l], first_word[l]));
      end
    end
    $display("FIGURE cycles %0d", core_cycle);
    reason = "";
    if (errors > 0) reason = $sformatf("%0d errors", errors);
    else if (scoreboard.words_checked < min_words)
      reason = $sformatf("only %0d words checked, at least %0d needed", scoreboard.words_checked, min_words);
    else if (ring.frames_checked < min_frames)
      reason = $sformatf("only %0d ring frames checked, at least %0d needed", ring.frames_checked, min_frames);
    if (reason == "") $display("BENCH PASS");
    else $display("BENCH FAIL %s: %s", test_name, reason);
    $finish;
  endtask

  // Sustained workload on ports of 4, 2, 1 and 1 lanes

  function automatic config_t workload_config();
    config_t cfg;
    cfg = '0;
    add_port(cfg, 0, 4, 0, 8.0, 16);
    add_port(cfg, 1, 2, 4, 8.0, 16);
    add_port(cfg, 2, 1, 6, 8.0, 16);
    add_port(cfg, 3, 1, 7, 8.0, 16);
    calendar_all(cfg, 8'h0f);
    return cfg;
  endfunction

  task automatic test_workload();
    real percent;
    min_words = 20000;
    configure(workload_config());

    // consecutive cells go to different ports, in proportion to their widths
    feed_pattern = '{0, 1, 0, 2, 0, 1, 0, 3};
    feed_ordered = 1'b1;
    while (source.accepted == 0) @(posedge core_clk);
    measure_from = core_cycle + 300;
    measure_to = measure_from + 3000;
    note($sformatf("traffic started, measuring cycles %0d to %0d", measure_from, measure_to));
    for (int i = 0; i < 4; i++) begin
      wait_until_cycle(measure_from + 750 * (i + 1));
      note($sformatf("%0d cells taken, %0d words checked", source.accepted, scoreboard.words_checked));
    end
    stop_feed();
    drain();
    check_empty(8'hff);

    percent = (measured_cycles > 0) ? 100.0 * real'(measured_accepts) / real'(measured_cycles) : 0.0;
    note($sformatf("%0d cells taken in %0d measured cycles", measured_accepts, measured_cycles));
    $display("FIGURE accept_pct %0.1f", percent);

    // latency from the decision to the pins, over every read of the run
    for (int l = 0; l < LANES; l++) begin
      note($sformatf("lane %0d words left %0d to %0d cycles after their read was decided", l,
                     monitor.lane_shortest[l], monitor.lane_longest[l]));
    end
    note($sformatf("%0d reads paired with their words, %0d with lanes in different cycles, %0d still open",
                   monitor.reads_paired, monitor.unaligned, monitor.open_reads()));
    if (monitor.reads_paired == 0) begin
      fail("no read was paired with its words at the pins");
    end else begin
      $display("FIGURE read_latency_cycles %0d", monitor.longest());
      $display("FIGURE read_latency_spread_cycles %0d", monitor.longest() - monitor.shortest());
      $display("FIGURE unaligned_reads %0d", monitor.unaligned + monitor.open_reads());
    end
    for (int l = 0; l < LANES; l++) begin
      if (model.credits[l] != CREDITS || mac.held(l) != 0) begin
        fail($sformatf("lane %0d holds %0d credits and the MAC %0d words after the drain", l, model.credits[l],
                       mac.held(l)));
      end
    end
  endtask

  // Token bucket pacing

  task automatic test_pacing();
    config_t cfg;
    real rates [4];
    int bursts [4];
    int widths [4];
    longint start_reads [4];
    longint reads_window;
    real measured;
    real tolerance;
    longint resume;
    longint after [2];
    min_words = 5000;

    rates = '{0.736, 0.736, 1.3333, 2.5};
    bursts = '{0, 64, 0, 43};
    widths = '{1, 1, 2, 4};
    cfg = '0;
    add_port(cfg, 0, 1, 0, rates[0], bursts[0]);
    add_port(cfg, 1, 1, 1, rates[1], bursts[1]);
    add_port(cfg, 2, 2, 2, rates[2], bursts[2]);
    add_port(cfg, 3, 4, 4, rates[3], bursts[3]);
    calendar_all(cfg, 8'h0f);
    configure(cfg);

    // keep every port backlogged, then measure over a window
    source.ordered = 1'b0;
    feed_depth = 3;
    feed_mask = 8'h0f;
    wait_core(500);
    for (int p = 0; p < 4; p++) start_reads[p] = scoreboard.reads_port[p];
    wait_core(2000);
    for (int p = 0; p < 4; p++) begin
      reads_window = scoreboard.reads_port[p] - start_reads[p];
      measured = real'(reads_window * widths[p]) / 2000.0;
      tolerance = real'((bursts[p] > widths[p] ? bursts[p] : widths[p]) + widths[p]) / 2000.0;
      note($sformatf("port %0d: rate %0.4f words a cycle, burst %0d, measured %0.4f", p,
                     real'(rate_fixed(rates[p])) / 4096.0, bursts[p], measured));
      if (measured < real'(rate_fixed(rates[p])) / 4096.0 - tolerance ||
          measured > real'(rate_fixed(rates[p])) / 4096.0 + tolerance) begin
        fail($sformatf("port %0d read rate %0.4f outside %0.4f +- %0.4f", p, measured,
                       real'(rate_fixed(rates[p])) / 4096.0, tolerance));
      end
    end

    // let the buckets fill while the credits are held, then release them all at once
    mac.stopped = 8'hff;
    wait_core(400);
    mac.stopped = 8'h00;
    resume = core_cycle;
    wait_until_cycle(resume + 10);
    for (int p = 0; p < 2; p++) after[p] = scoreboard.reads_port[p];
    wait_until_cycle(resume + 110);
    for (int p = 0; p < 2; p++) after[p] = scoreboard.reads_port[p] - after[p];
    note($sformatf("100 cycles after the credits return: burst 0 port read %0d words, burst 64 port %0d",
                   after[0], after[1]));
    if (after[1] < 95) fail($sformatf("burst 64 port read only %0d words in 100 cycles", after[1]));
    if (after[0] < 71 || after[0] > 76) fail($sformatf("burst 0 port read %0d words in 100 cycles", after[0]));

    stop_feed();
    drain();
    check_empty(8'hff);

    // Carry bucket levels through swaps onto the clip thresholds of eight single-lane ports,
    // port p on lane p ^ 3. A read in slot 63 at an odd rate leaves an odd level, the next
    // configuration reads it one step above its read threshold, and the last one steps it
    // down through zero one read at a time.
    cfg = '0;
    for (int p = 0; p < PORTS; p++) add_port(cfg, p, 1, p ^ 3, 4095.0 / 4096.0, 2);
    cfg.cal[63] = 8'hff;
    configure(cfg);
    feed_mask = 8'hff;
    wait_core(300);
    for (int p = 0; p < PORTS; p++) cfg.pace[p] = pace_entry(2.0 / 4096.0, 1);
    calendar_all(cfg, 8'hff);
    configure(cfg);
    for (int p = 0; p < PORTS; p++) cfg.pace[p] = pace_entry(4095.0 / 4096.0, 1);
    configure(cfg);
    note($sformatf("port 0 level %0d/4096 after the last swap", model.level[0]));
    wait_core(600);
    note($sformatf("levels taken through zero, %0d words checked", scoreboard.words_checked));

    stop_feed();
    drain();
    check_empty(8'hff);
  endtask

  // Calendar masks that name ports in some slots only

  task automatic test_calendar();
    config_t cfg;
    longint start_reads [PORTS];
    longint count;
    min_words = 4000;
    cfg = '0;
    add_port(cfg, 0, 2, 0, 8.0, 16);
    add_port(cfg, 1, 2, 2, 8.0, 16);
    add_port(cfg, 2, 1, 4, 8.0, 16);
    add_port(cfg, 3, 1, 5, 8.0, 16);
    add_port(cfg, 4, 1, 6, 8.0, 16);
    add_port(cfg, 5, 1, 7, 8.0, 16);
    for (int s = 0; s < 64; s++) begin
      cfg.cal[s] = '0;
      cfg.cal[s][0] = (s % 2) == 0;
      cfg.cal[s][1] = s < 16;
      cfg.cal[s][2] = s == 37;
      cfg.cal[s][3] = (s % 7) == 3;
      cfg.cal[s][4] = s == 63;
    end
    configure(cfg);

    source.ordered = 1'b0;
    feed_depth = 2;
    feed_mask = 8'h1f;
    for (int c = 0; c < 10; c++) source.push(next_cell(5));
    wait_core(400);
    for (int p = 0; p < PORTS; p++) start_reads[p] = scoreboard.reads_port[p];
    wait_core(64 * 20);
    for (int p = 0; p < 6; p++) begin
      count = scoreboard.reads_port[p] - start_reads[p];
      note($sformatf("port %0d: %0d reads in 20 calendar rounds", p, count));
    end
    if (scoreboard.reads_port[2] - start_reads[2] > 20 || scoreboard.reads_port[4] - start_reads[4] > 20) begin
      fail("a port named in one slot read more than once a round");
    end
    if (scoreboard.reads_port[5] != 0) fail("port 5 read although no slot names it");

    // name port 5 now and let it drain; ports 2 and 4 get more slots to drain sooner
    for (int s = 0; s < 64; s++) begin
      cfg.cal[s][5] = 1'b1;
      cfg.cal[s][4] = s < 32;
      cfg.cal[s][2] = s == 37 || s >= 48;
    end
    configure(cfg);
    wait_core(300);
    stop_feed();
    drain();
    check_empty(8'hff);

    // slot counter restarts at 0 after a core reset
    core_reset_pulse(12);
    cfg = '0;
    add_port(cfg, 2, 1, 4, 8.0, 16);
    cfg.cal[37] = 8'h04;
    ring.write_config(cfg);
    swap();
    for (int c = 0; c < 3; c++) source.push(next_cell(2));
    drain();
    if (model.reads[2] == 0) fail("no reads after the core reset");
  endtask

  // Swap with traffic, and ring resets at each phase of a swap

  task automatic test_swap();
    config_t cfg;
    longint rise;
    longint id;
    longint load;
    logic [31:0] data;
    logic error;
    int lane_two;
    int lane_three;
    min_words = 10000;
    min_frames = 300;

    cfg = '0;
    add_port(cfg, 0, 4, 0, 8.0, 16);
    add_port(cfg, 1, 2, 4, 1.5, 11);
    add_port(cfg, 2, 1, 6, 0.736, 7);
    add_port(cfg, 3, 1, 7, 0.736, 6);
    calendar_all(cfg, 8'h0f);
    configure(cfg);
    source.ordered = 1'b0;
    feed_depth = 3;
    feed_mask = 8'h0f;
    wait_core(800);

    // swap with traffic on ports that keep their lanes
    cfg.pace[0] = pace_entry(3.0, 16);
    for (int s = 48; s < 64; s++) cfg.cal[s] = 8'h0e;
    configure(cfg);
    note("swap with traffic done");
    wait_core(600);

    // move lanes 6 and 7 to one port once they are empty
    feed_mask = 8'h03;
    while (source.pending_port(2) > 0 || source.pending_port(3) > 0 || !model.empty_state[6] ||
           !model.empty_state[7]) begin
      @(posedge core_clk);
    end
    wait_core(40);
    check_empty(8'hc0);
    cfg.map[2] = map_entry(2, 6);
    cfg.pace[2] = pace_entry(1.5, 8);
    cfg.map[3] = '0;
    configure(cfg);
    feed_mask = 8'h07;
    note("lanes 6 and 7 moved to port 2");
    wait_core(600);

    // ring reset while the request waits for the wrap: the swap is cancelled
    cfg.pace[0] = pace_entry(1.0, 16);
    ring.write_config(cfg);
    swap(4, 14, 1'b0);
    load = model.load_cycle;
    ring.write_expect(ADDR_CAL + 8'd5, 32'h0000_0003, 1'b1);
    ring_reset_pulse(5, rise);
    model.load_cycle = -1;
    ring.swap_state = 0;
    if (core_cycle + 20 > load) fail("bench: ring reset came too late to cancel the swap");
    for (int i = 1; i <= 4; i++) begin
      ring.post(make_frame(0, OP_WRITE, ADDR_CAL + 8'(8 + i), 32'h0000_000b), id,
                rise + ring.HOLD_AFTER_RISE - 2 + i);
    end
    ring.flush();
    ring.read_shadow();
    wait_core(140);
    ring.read(ADDR_SWAP, data, error);
    if (data[1:0] != 2'b00) fail($sformatf("SWAP reads %0d after a cancelled swap", data[1:0]));
    note("cancelled swap left the old configuration active");
    cfg = ring.shadow;
    swap();
    wait_core(400);

    // ring reset after the load, before the acknowledge reaches the ring
    cfg.pace[1] = pace_entry(1.0, 8);
    ring.write_config(cfg);
    swap(4, 40, 1'b0);
    load = model.load_cycle;
    ring_reset_pulse(5, rise, posedge_ps(load + 1) - 7000 + 1);
    wait_ring(8);
    ring.swap_state = 2;
    poll_swap_idle();
    note("ring reset after the load kept the new configuration");
    cfg.pace[1] = pace_entry(1.5, 8);
    ring.write_config(cfg);
    wait_core(140);
    swap();
    wait_core(300);

    // ring reset after the request has dropped
    cfg.pace[0] = pace_entry(2.0, 16);
    ring.write_config(cfg);
    swap(4, 40, 1'b0);
    do begin
      ring.read(ADDR_SWAP, data, error);
    end while (data[0] && core_cycle < model.load_cycle + 400);
    ring_reset_pulse(5, rise);
    wait_ring(8);
    ring.swap_state = 2;
    poll_swap_idle();
    wait_core(200);
    ring.read_shadow();

    stop_feed();
    drain();
    check_empty(8'hff);

    // Join lane 3 to lane 2 while lane 3 still holds a cell, then fill the pair with cells of
    // one to four rows and no reads. Software must not move a lane that holds words, but the
    // swap keeps the counts, so cell_ready must follow lane 3's count, which stays eight words
    // above lane 2's. The cells are spaced so that staging is empty at each take and only the
    // FIFO count can refuse the next cell. A core reset clears both lanes before the next size.
    for (int rows = 1; rows <= 4; rows++) begin
      cfg = '0;
      add_port(cfg, 0, 1, 3, 8.0, 16);
      configure(cfg);
      source.push(make_cell(0, 1'b1, 1'b1, 128, random_data()));
      wait_core(20);
      cfg.map[0] = map_entry(2, 2);
      configure(cfg);
      for (int c = 0; c < 128 / rows; c++) begin
        source.push(make_cell(0, 1'b1, 1'b1, 32 * rows, random_data()));
        wait_core(8);
      end
      do wait_core(10); while (core_cycle < last_accept_cycle + 40);
      lane_two = model.staging[2] + model.readable[2];
      lane_three = model.staging[3] + model.readable[3];
      note($sformatf("cells of %0d rows stopped with lane 2 at %0d words and lane 3 at %0d", rows, lane_two,
                     lane_three));
      if (lane_three != lane_two + 8 || lane_three + 4 <= FIFO_DEPTH) begin
        fail($sformatf("cells of %0d rows: lanes 2 and 3 hold %0d and %0d words, expected lane 3 eight above and full",
                       rows, lane_two, lane_three));
      end
      source.clear();
      core_reset_pulse(12);
    end
  endtask

  // Credit return for filler words

  task automatic test_credits();
    config_t cfg;
    int cells [PORTS];
    longint taken;
    min_words = 8000;
    mac.delay = 12;
    cfg = '0;
    add_port(cfg, 0, 2, 0, 8.0, 16);
    add_port(cfg, 1, 2, 2, 8.0, 16);
    add_port(cfg, 2, 4, 4, 8.0, 16);
    calendar_all(cfg, 8'h07);
    configure(cfg);

    // short packets leave filler words on the wider ports
    size_menu[0] = '{40, 64, 168, 16};
    size_menu[1] = '{40, 64, 40, 64};
    size_menu[2] = '{40, 64, 16, 130};
    source.ordered = 1'b0;
    feed_depth = 3;
    feed_mask = 8'h07;
    while (source.accepted_port[0] < 300 || source.accepted_port[1] < 300 || source.accepted_port[2] < 300) begin
      wait_core(200);
      note($sformatf("%0d cells taken, %0d words checked", source.accepted, scoreboard.words_checked));
    end
    stop_feed();
    drain();
    check_empty(8'hff);

    // one port of eight lanes
    cfg = '0;
    add_port(cfg, 0, 8, 0, 8.0, 16);
    calendar_all(cfg, 8'h01);
    configure(cfg);
    size_menu[0] = '{64, 40, 16, 130, 128};
    feed_mask = 8'h01;
    taken = source.accepted_port[0];
    while (source.accepted_port[0] < taken + 500) begin
      wait_core(200);
      note($sformatf("%0d cells taken, %0d words checked", source.accepted, scoreboard.words_checked));
    end
    stop_feed();
    drain();
    for (int l = 0; l < LANES; l++) begin
      if (model.credits[l] != CREDITS) fail($sformatf("lane %0d ends with %0d credits", l, model.credits[l]));
    end
    cells = '{24, 0, 0, 0, 0, 0, 0, 0};
    check_full_credits(cells);
  endtask

  // Each port width at and past its sustainable rate

  task automatic test_rates();
    config_t cfg;
    int widths [4];
    int spacing;
    min_words = 9000;
    widths = '{1, 4, 2, 1};
    cfg = '0;
    add_port(cfg, 0, 1, 0, 8.0, 16);
    add_port(cfg, 1, 4, 4, 8.0, 16);
    add_port(cfg, 2, 2, 2, 8.0, 16);
    add_port(cfg, 3, 1, 1, 8.0, 16);
    calendar_all(cfg, 8'h0f);
    configure(cfg);
    source.ordered = 1'b0;

    // at the sustainable rate every cell is taken when offered
    for (int p = 0; p < 4; p++) begin
      stall_cycles[p] = 0;
      for (int c = 0; c < 30; c++) begin
        source.push(make_cell(p, 1'b1, 1'b1, 128, random_data()));
        wait_core(8 / widths[p]);
      end
      drain();
      note($sformatf("port %0d of %0d lanes at its sustainable rate: %0d cycles refused", p, widths[p],
                     stall_cycles[p]));
      if (stall_cycles[p] != 0) fail($sformatf("port %0d refused cells offered at its sustainable rate", p));
    end

    // past the rate: a cell offered in every cycle
    for (int p = 0; p < 4; p++) begin
      accept_log_cycle.delete();
      accept_log_port.delete();
      log_accepts = 1'b1;
      for (int c = 0; c < 40; c++) source.push(make_cell(p, 1'b1, 1'b1, 128, random_data()));
      drain();
      log_accepts = 1'b0;
      // the second cell to an empty single lane fits after 16 - STAGE_DEPTH cycles, later ones one cell time apart
      if (widths[p] == 1) begin
        for (int i = 1; i < 12; i++) begin
          spacing = int'(accept_log_cycle[i] - accept_log_cycle[i - 1]);
          if (spacing != ((i == 1) ? 16 - DEPTH : 8)) begin
            fail($sformatf("single-lane full cells %0d and %0d taken %0d cycles apart, expected %0d", i - 1, i,
                           spacing, (i == 1) ? 16 - DEPTH : 8));
          end
        end
      end
      note($sformatf("port %0d: 40 cells offered every cycle taken in %0d cycles", p,
                     accept_log_cycle[39] - accept_log_cycle[0]));
    end

    // all ports at once, with one port throttled so that its FIFO fills
    cfg.pace[1] = pace_entry(1.0, 27);
    configure(cfg);
    for (int c = 0; c < 600; c++) source.push(next_cell($urandom_range(3)));
    drain();
    note($sformatf("mixed load done, %0d words checked", scoreboard.words_checked));

    // one port of eight lanes, then throttled to half its rate
    cfg = '0;
    add_port(cfg, 0, 8, 0, 8.0, 16);
    calendar_all(cfg, 8'h01);
    configure(cfg);
    stall_cycles[0] = 0;
    for (int c = 0; c < 200; c++) source.push(make_cell(0, 1'b1, 1'b1, 128, random_data()));
    drain();
    if (stall_cycles[0] != 0) fail($sformatf("eight-lane port refused cells for %0d cycles", stall_cycles[0]));
    cfg.pace[0] = pace_entry(4.0, 13);
    configure(cfg);
    for (int c = 0; c < 260; c++) source.push(next_cell(0));
    drain();
    note($sformatf("eight-lane port throttled: %0d cycles refused", stall_cycles[0]));
    check_empty(8'hff);
  endtask

  // Error injection and correction

  task automatic test_ecc();
    config_t cfg;
    int masks [10];
    int first [10];
    int second [10];
    int short_bytes [10];
    min_words = 5000;
    mac.delay = 12;
    cfg = '0;
    add_port(cfg, 0, 4, 0, 8.0, 16);
    for (int p = 1; p < 5; p++) add_port(cfg, p, 1, p + 3, 8.0, 16);
    calendar_all(cfg, 8'h1f);
    configure(cfg);
    source.ordered = 1'b0;

    masks = '{8'hff, 8'hff, 8'h01, 8'hff, 8'hff, 8'hff, 8'hff, 8'h0f, 8'hff, 8'hff};
    first = '{5, 130, 133, 134, 140, 127, 132, 3, 133, 135};
    second = '{200, 255, 133, 144, 150, 3, 64, 7, 134, 143};
    short_bytes = '{128, 128, 128, 128, 128, 128, 40, 40, 128, 128};
    for (int k = 0; k < 10; k++) begin
      cfg.inject = {8'd0, 8'(second[k]), 8'(first[k]), 8'(masks[k])};
      ring.write_config(cfg);
      swap();

      // the first cell each lane takes carries the flips, the cells behind it keep credits in use
      source.push(make_cell(0, 1'b1, 1'b1, short_bytes[k], random_data()));
      for (int p = 1; p < 5; p++) source.push(make_cell(p, 1'b1, 1'b1, 128, random_data()));
      for (int c = 0; c < 8; c++) begin
        for (int p = 0; p < 5; p++) source.push(next_cell(p));
      end
      drain();
      note($sformatf("injection at bits %0d and %0d into lanes %02h checked", first[k], second[k], masks[k]));
    end

    // many cells after the errors, with credits as the limit
    cfg.inject = '0;
    ring.write_config(cfg);
    swap();
    for (int c = 0; c < 400; c++) source.push(next_cell($urandom_range(4)));
    drain();
    check_ecc_counters();

    // one port of eight lanes, so that one cell uses every armed lane
    cfg = '0;
    add_port(cfg, 0, 8, 0, 8.0, 16);
    calendar_all(cfg, 8'h01);
    configure(cfg);

    // Arm every lane and let it wait a whole round, then offer its cell in the cycle of the
    // next load and another cell right behind it. The load arms every lane again, so both
    // cells are armed, and each must keep the positions it was armed with.
    cfg.inject = {8'd0, 8'd20, 8'd100, 8'hff};
    ring.write_config(cfg);
    swap();
    cfg.inject = {8'd0, 8'd200, 8'd7, 8'hff};
    ring.write_config(cfg);
    swap(4, 40, 1'b0);
    wait_until_cycle(model.load_cycle - 1);
    source.push(make_cell(0, 1'b1, 1'b0, 128, random_data()));
    source.push(make_cell(0, 1'b0, 1'b1, 128, random_data()));
    poll_swap_idle();
    drain();
    if (source.last_accept[0] != model.last_load + 2) fail("bench: cells not taken in the load cycle and the first cycle after the bubble");
    note("cell taken in the load cycle kept the positions it was armed with");

    // every single flip, A and B in turn, then every pair of check bits
    for (int position = 0; position < 144; position++) begin
      if (position % 2 == 0) inject_every_lane(cfg, position, 255);
      else inject_every_lane(cfg, 255, position);
      if (position % 48 == 47) note($sformatf("single flips up to bit %0d checked", position));
    end
    for (int a = 135; a < 144; a++) begin
      for (int b = a + 1; b < 144; b++) inject_every_lane(cfg, a, b);
    end
    drain();
    check_ecc_counters();
  endtask

  // Arm every lane of the eight-lane port 0 with one injection and send it a cell
  task automatic inject_every_lane(inout config_t cfg, input int position_a, input int position_b);
    cfg.inject = {8'd0, 8'(position_b), 8'(position_a), 8'hff};
    ring.write_config(cfg);
    swap();
    source.push(make_cell(0, 1'b1, 1'b1, 128, random_data()));
  endtask

  // Register ring frames

  task automatic test_ring();
    config_t cfg;
    longint id;
    frame_t frame;
    logic [7:0] addr;
    logic [31:0] data;
    logic error;
    int hops [4];
    min_words = 1000;
    min_frames = 1000;
    cfg = workload_config();
    configure(cfg);
    source.ordered = 1'b0;
    feed_depth = 1;
    feed_mask = 8'h0f;

    // reads of every address at hop 0
    for (int a = 0; a < 256; a++) ring.post(make_frame(0, OP_READ, 8'(a), $urandom), id);
    ring.flush();
    note("reads of every address checked");

    // writes to addresses that are invalid or read-only
    for (int a = 8'h51; a < 256; a++) begin
      if (a != ADDR_SWAP) ring.post(make_frame(0, OP_WRITE, 8'(a), 32'hffff_ffff), id);
    end
    ring.flush();
    ring.read_shadow();
    note("writes to invalid and read-only addresses refused");

    // shadow writes with random data, read back, then the configuration again
    for (int a = 0; a <= 8'h50; a++) ring.post(make_frame(0, OP_WRITE, 8'(a), $urandom), id);
    ring.flush();
    ring.read_shadow();
    ring.write_config(cfg);

    // requests for later nodes leave with hop decreased and change nothing
    hops = '{1, 5, 63, 2};
    for (int h = 0; h < 4; h++) begin
      ring.post(make_frame(hops[h], OP_WRITE, ADDR_CAL, 32'h0000_0055), id);
      ring.post(make_frame(hops[h], OP_WRITE, ADDR_SWAP, 32'h0000_0001), id);
      ring.post(make_frame(hops[h], OP_READ, ADDR_PACE, 32'h1234_5678), id);
      ring.post(make_frame(hops[h], OP_READ, 8'hff, 32'h0), id);
    end

    // responses pass unchanged
    for (int h = 0; h < 4; h++) begin
      ring.post(make_frame(hops[h] - 1, OP_READ_RESPONSE, 8'($urandom), $urandom), id);
      ring.post(make_frame(hops[h], OP_WRITE_RESPONSE, 8'($urandom), $urandom), id);
      ring.post(make_frame(0, OP_READ_RESPONSE, ADDR_SWAP, 32'h0000_0001), id);
    end
    ring.flush();
    ring.read_shadow();
    note("forwarded requests and responses checked");

    // SWAP register: a write of 0 does nothing, writes while a swap is pending are refused
    ring.write_expect(ADDR_SWAP, 32'h0000_0000, 1'b0);
    ring.read(ADDR_SWAP, data, error);
    swap(4, 10, 1'b0);
    ring.write_expect(ADDR_MAP, cfg.map[0], 1'b1);
    ring.write_expect(ADDR_SWAP, 32'h0000_0001, 1'b1);
    ring.write_expect(ADDR_SWAP, 32'h0000_0000, 1'b0);
    ring.read(ADDR_SWAP, data, error);
    if (data[0] != 1'b1) fail("SWAP request bit not set while a swap is pending");
    poll_swap_idle();
    ring.write_expect(ADDR_MAP, cfg.map[0], 1'b0);

    // random frames, one per ring cycle
    for (int i = 0; i < 400; i++) begin
      addr = 8'($urandom);
      if ($urandom_range(3) == 0) addr = 8'($urandom_range(8'h50));
      frame = make_frame($urandom_range(2) == 0 ? 0 : $urandom_range(1, 6), 2'($urandom), addr, $urandom);
      if (frame[47:42] == 6'd0 && frame[41:40] == OP_WRITE && (addr == ADDR_SWAP || is_shadow(addr))) continue;
      ring.post(frame, id);
    end
    ring.flush();
    ring.read_shadow();
    wait_core(100);
    stop_feed();
    drain();
  endtask

  // Core reset alone in mid-traffic

  task automatic test_core_reset();
    config_t cfg;
    longint release_cycle;
    longint accepts_before;
    int cells [PORTS];
    logic [31:0] data;
    logic error;
    min_words = 8000;
    cfg = workload_config();
    cfg.inject = {8'd0, 8'd200, 8'd5, 8'h01};
    configure(cfg);
    feed_pattern = '{0, 1, 0, 2, 0, 1, 0, 3};
    feed_ordered = 1'b1;
    wait_core(800);
    check_ecc_counters();

    // reset with traffic still offered; the MAC model is reset by the same pin
    core_reset_pulse(12);
    release_cycle = last_rise + reset_lag;
    accepts_before = source.accepted;
    wait_core(60);
    if (source.accepted != accepts_before) fail("a cell was taken after the core reset, before any swap");
    if (cell_ready != 8'd0) fail("cell_ready high after the core reset, before any swap");
    check_empty(8'hff);
    check_ecc_counters();
    ring.read_shadow();

    // a swap of the kept shadow restores service
    swap();
    wait_core(64);
    if (source.accepted == accepts_before) fail("no cell taken after the swap that followed the core reset");
    if (source.last_accept[0] >= 0 && model.last_load >= 0 && accepts_before != source.accepted) begin
      note($sformatf("first cells after the reset taken after the load in cycle %0d", model.last_load));
    end
    wait_core(400);
    stop_feed();
    drain();

    // credits are back at 16 on every lane
    cells = '{12, 6, 3, 3, 0, 0, 0, 0};
    check_full_credits(cells);

    // core reset while a swap waits for the wrap: the swap completes after the reset
    feed_pattern_index = 0;
    feed_ordered = 1'b1;
    wait_core(200);
    cfg.inject = '0;
    ring.write_config(cfg);
    swap(4, 12, 1'b0);
    wait_core(10);
    core_reset_pulse(12);
    poll_swap_idle();
    wait_core(300);
    stop_feed();
    drain();
    check_empty(8'hff);
  endtask

  // Ring reset alone in mid-traffic

  task automatic test_ring_reset();
    config_t cfg;
    longint id;
    longint rise;
    longint fall;
    longint first;
    min_words = 8000;
    min_frames = 150;
    cfg = workload_config();
    cfg.inject = {8'd0, 8'd9, 8'd77, 8'h11};
    configure(cfg);
    feed_pattern = '{0, 1, 0, 2, 0, 1, 0, 3};
    feed_ordered = 1'b1;
    wait_core(500);

    // Accesses up to the reset, one frame while it is in force, and a stream from the ring cycle
    // before the node can take frames again, so that its second frame comes in the first ring
    // cycle in which the node can.
    for (int i = 0; i < 6; i++) ring.post(make_frame(0, OP_READ, 8'(i), 32'd0), id);
    ring.flush();
    ring_reset_pulse(6, rise);
    fall = ring.fall_cycle;
    first = rise + ring.HOLD_AFTER_RISE;
    ring.post(make_frame(0, OP_WRITE, ADDR_CAL, 32'h0000_0000), id, fall + 4);
    ring.post(make_frame(0, OP_WRITE, ADDR_PACE + 8'd7, 32'h0000_1001), id, first - 1);
    ring.post(make_frame(0, OP_WRITE, ADDR_PACE + 8'd7, 32'h0000_2002), id, first);
    ring.post(make_frame(0, OP_WRITE, ADDR_PACE + 8'd7, 32'h0000_3003), id, first + 1);
    ring.post(make_frame(0, OP_READ, ADDR_PACE + 8'd7, 32'h0), id, first + 2);
    ring.post(make_frame(0, OP_READ, ADDR_CAL, 32'h0), id, first + 3);
    ring.flush();
    ring.read_shadow();
    check_empty(8'h00);
    check_ecc_counters();
    wait_core(300);

    // the swap handshake works after the ring reset
    swap();
    wait_core(300);
    stop_feed();
    drain();
    check_empty(8'hff);
  endtask

  // ECC status from the first ring cycle after a reset

  localparam int ECC_READS = 24;

  // Read ECC[l] in every ring cycle from the pin's rise on, l stepping through the lanes. Every
  // answer must give the counts of the words seen so far, and every read sent after the node's
  // hold must be answered.
  task automatic read_ecc_from_rise(input longint rise, input string label);
    longint id [ECC_READS];
    longint sent;
    longint first_answered;
    int lane;
    int answered;
    frame_t got;
    logic [31:0] want;
    logic [31:0] first_value;
    string early;
    string wrong;

    // queue one read a ring cycle from the rise on
    if (ring_cycle >= rise) fail($sformatf("bench: %s reads queued after the rise in ring cycle %0d", label, rise));
    for (int i = 0; i < ECC_READS; i++) begin
      ring.post(make_frame(0, OP_READ, ADDR_ECC + 8'(i % LANES), 32'd0), id[i], rise);
    end
    ring.flush();

    // compare each answer with the counts
    first_answered = -1;
    answered = 0;
    early = "";
    wrong = "";
    for (int i = 0; i < ECC_READS; i++) begin
      sent = ring.sent_cycle[id[i]];
      lane = i % LANES;
      got = ring.response[id[i]];
      want = {16'(model.uncorrectable_count[lane]), 16'(model.corrected_count[lane])};
      if (sent != rise + i) begin
        fail($sformatf("bench: %s read %0d sent in ring cycle %0d, not %0d", label, i, sent, rise + i));
      end
      if (ring.dropped[id[i]]) begin
        if (sent > rise + ring.HOLD_AFTER_RISE) begin
          fail($sformatf("%s: ECC[%0d] read sent %0d ring cycles after the rise got no response", label, lane,
                         sent - rise));
        end
        continue;
      end
      answered++;
      if (first_answered < 0) begin
        first_answered = sent;
        first_value = got[31:0];
      end
      if (sent < rise + ring.HOLD_AFTER_RISE) early = {early, $sformatf(" %0d", sent - rise)};
      if (got[42] || got[31:0] != want) begin
        if (wrong != "") wrong = {wrong, ","};
        wrong = {wrong, $sformatf(" ECC[%0d] at %0d read %08h for %08h", lane, sent - rise, got[31:0], want)};
        if (got[42]) wrong = {wrong, " with an error"};
      end
    end

    // report stale answers once for each reset
    if (early != "") begin
      fail($sformatf("%s: reads sent%s ring cycles after the rise answered before the first status copy", label,
                     early));
    end
    if (wrong != "") fail($sformatf("%s: wrong counts, by ring cycles after the rise:%s", label, wrong));
    if (answered == 0) begin
      fail($sformatf("%s: none of %0d ECC reads answered", label, ECC_READS));
    end else begin
      note($sformatf("%s: %0d of %0d ECC reads answered, the first one sent %0d ring cycles after the rise reads %08h",
                     label, answered, ECC_READS, first_answered - rise, first_value));
    end
  endtask

  // The ring side's copy of the ECC counters has no reset. The ring node must answer no read
  // before its first copy after power-up or after a ring reset alone, during which the counts
  // change here.
  task automatic test_ecc_reset();
    config_t cfg;
    longint rise;
    logic counted;
    int lengths [5];
    int positions [5];
    min_words = 40;
    min_frames = 200;
    if (ring.rise_cycle >= 0) begin
      fail("bench: ecc_reset must be the first test of a run, since it releases the resets itself");
      return;
    end

    // release the core reset first, then the ring reset with a read in every ring cycle
    wait_core(40);
    core_reset_request = 1'b0;
    wait_ring(3);
    rise = ring_cycle + 1;
    ring.reset_request = 1'b0;
    note($sformatf("core reset pin released, ring reset pin released in ring cycle %0d", rise));
    latency_armed = 1'b1;
    read_ecc_from_rise(rise, "power-up");

    // configure one port of eight lanes, read whenever it holds words
    cfg = '0;
    cfg.map[0] = 32'h0000_0007;
    cfg.pace[0] = 32'h0010_ffff;
    calendar_all(cfg, 8'hff);
    ring.write_config(cfg);
    swap();

    lengths = '{24, 47, 31, 38, 26};
    positions = '{42, 131, 7, 140, 99};
    for (int k = 0; k < 5; k++) begin
      // arm every lane with one flipped bit
      cfg.inject = {8'd0, 8'd255, 8'(positions[k]), 8'hff};
      ring.write_config(cfg);
      swap();

      // send the armed cell while the ring reset is in force
      ring_reset_pulse(lengths[k], rise);
      wait_ring(2);
      source.push(make_cell(0, 1'b1, 1'b1, 128, random_data()));

      // wait until its flipped words are counted, well before the rise
      do begin
        @(posedge core_clk);
        counted = 1'b1;
        for (int l = 0; l < LANES; l++) if (model.corrected_count[l] != k + 1) counted = 1'b0;
      end while (!counted && ring_cycle < rise - 2);
      for (int l = 0; l < LANES; l++) begin
        if (model.corrected_count[l] != k + 1 || model.uncorrectable_count[l] != 0) begin
          fail($sformatf("bench: lane %0d counted %0d corrected and %0d uncorrectable words before the rise, not %0d",
                         l, model.corrected_count[l], model.uncorrectable_count[l], k + 1));
        end
      end
      read_ecc_from_rise(rise, $sformatf("ring reset %0d of %0d ring cycles", k + 1, lengths[k]));
    end
    drain();
  endtask

  // Ring controller on the modelled chain. Every group forwards a frame one ring cycle after it
  // arrives and holds none, so a response comes back exactly one round trip after its request
  // left the controller or not at all. A request is sent again once its response is overdue.
  frame_t call_frames [$];
  frame_t call_answers [$];
  int call_tries [$];

  task automatic call_chain(input int tries_allowed = 4);
    int count;
    int left;
    int round_trip;
    longint next_send;
    longint sent [];
    longint id [];
    logic seen [];
    logic returned [];
    logic done [];
    frame_t answer [];
    count = call_frames.size();
    sent = new[count];
    id = new[count];
    seen = new[count];
    returned = new[count];
    done = new[count];
    answer = new[count];
    call_answers.delete();
    call_tries.delete();
    round_trip = chain.GROUPS;

    // send every request, one a ring cycle
    next_send = ring_cycle + 1;
    for (int i = 0; i < count; i++) begin
      sent[i] = next_send;
      next_send++;
      ring.post(chain.arrive(call_frames[i]), id[i], sent[i] + chain.place);
      seen[i] = 1'b0;
      done[i] = 1'b0;
      call_answers.push_back('0);
      call_tries.push_back(1);
    end

    left = count;
    while (left > 0) begin
      @(posedge ring_clk);
      for (int i = 0; i < count; i++) begin
        if (done[i]) continue;

        // carry the block's output for this try on to the controller
        if (!seen[i] && ring.done_id >= id[i]) begin
          seen[i] = 1'b1;
          if (ring.sent_cycle[id[i]] != sent[i] + chain.place) begin
            fail($sformatf("bench: ring frame %012h not sent in its planned cycle", call_frames[i]));
          end
          returned[i] = !ring.dropped[id[i]];
          if (returned[i]) answer[i] = chain.finish(ring.response[id[i]]);
        end
        if (ring_cycle < sent[i] + round_trip) continue;

        // the response is due in this cycle
        if (!seen[i]) begin
          fail($sformatf("bench: ring frame %012h not through the block one round trip after it left",
                         call_frames[i]));
          returned[i] = 1'b0;
        end
        if (returned[i]) begin
          call_answers[i] = answer[i];
          done[i] = 1'b1;
          left--;
        end else if (call_tries[i] >= tries_allowed) begin
          fail($sformatf("ring request %012h lost %0d times", call_frames[i], call_tries[i]));
          done[i] = 1'b1;
          left--;
        end else begin
          note($sformatf("ring request %012h sent in ring cycle %0d unanswered after %0d ring cycles, sent again",
                         call_frames[i], sent[i], round_trip));
          sent[i] = (next_send > ring_cycle + 1) ? next_send : ring_cycle + 1;
          next_send = sent[i] + 1;
          seen[i] = 1'b0;
          ring.post(chain.arrive(call_frames[i]), id[i], sent[i] + chain.place);
          call_tries[i]++;
        end
      end
    end
  endtask

  function automatic void expect_answer(int index, int tries, frame_t want);
    if (call_tries[index] != tries) begin
      fail($sformatf("ring request %012h took %0d tries, expected %0d", call_frames[index], call_tries[index],
                     tries));
    end
    if (call_answers[index] != want) begin
      fail($sformatf("ring request %012h answered %012h, expected %012h", call_frames[index], call_answers[index],
                     want));
    end
  endfunction

  // Ring reset of the block while frames for other groups pass through it

  task automatic test_ring_retry();
    logic [7:0] later_addr;
    logic [7:0] earlier_addr;
    logic [7:0] own_addr;
    int later;
    int earlier;
    int later_runs;
    int earlier_runs;
    longint rise;
    min_words = 2000;
    min_frames = 150;
    later = 20;
    earlier = 2;
    later_addr = ADDR_CAL + 8'd3;
    earlier_addr = ADDR_PACE + 8'd1;
    own_addr = ADDR_PACE + 8'd7;
    note($sformatf("the block is group %0d of %0d on the modelled ring", chain.place, chain.GROUPS));
    configure(workload_config());
    feed_pattern = '{0, 1, 0, 2, 0, 1, 0, 3};
    feed_ordered = 1'b1;
    wait_core(300);

    // with no reset every request is answered at its first try
    call_frames = '{make_frame(later, OP_WRITE, later_addr, 32'h0000_005a),
                    make_frame(earlier, OP_WRITE, earlier_addr, 32'h0008_0bc7),
                    make_frame(later, OP_READ, later_addr, 32'd0)};
    call_chain();
    expect_answer(0, 1, make_frame(0, OP_WRITE_RESPONSE, later_addr, 32'h0000_005a));
    expect_answer(1, 1, make_frame(0, OP_WRITE_RESPONSE, earlier_addr, 32'h0008_0bc7));
    expect_answer(2, 1, make_frame(0, OP_READ_RESPONSE, later_addr, 32'h0000_005a));
    note($sformatf("requests for groups %0d and %0d answered one round trip after they left", earlier, later));

    // Three requests reach the block while its ring reset is in force. The request for the
    // later group and the one for the block are lost unexecuted. The earlier group executes
    // its request, and the block loses the response, so the re-issue writes the same value again.
    later_runs = chain.executions(later, later_addr);
    earlier_runs = chain.executions(earlier, earlier_addr);
    ring_reset_pulse(12, rise);
    call_frames = '{make_frame(later, OP_WRITE, later_addr, 32'h0000_00a5),
                    make_frame(earlier, OP_WRITE, earlier_addr, 32'h0010_1770),
                    make_frame(chain.place, OP_WRITE, own_addr, 32'h0000_1001)};
    call_chain();
    expect_answer(0, 2, make_frame(0, OP_WRITE_RESPONSE, later_addr, 32'h0000_00a5));
    expect_answer(1, 2, make_frame(0, OP_WRITE_RESPONSE, earlier_addr, 32'h0010_1770));
    expect_answer(2, 2, make_frame(0, OP_WRITE_RESPONSE, own_addr, 32'h0000_1001));
    if (chain.executions(later, later_addr) != later_runs + 1) begin
      fail($sformatf("group %0d executed the write %0d times, expected once", later,
                     chain.executions(later, later_addr) - later_runs));
    end
    if (chain.executions(earlier, earlier_addr) != earlier_runs + 2) begin
      fail($sformatf("group %0d executed the write %0d times, expected twice", earlier,
                     chain.executions(earlier, earlier_addr) - earlier_runs));
    end
    note("every request lost in the ring reset was answered at its second try");

    // read back what the re-issued writes left in the three groups
    call_frames = '{make_frame(later, OP_READ, later_addr, 32'd0),
                    make_frame(earlier, OP_READ, earlier_addr, 32'd0),
                    make_frame(chain.place, OP_READ, own_addr, 32'd0)};
    call_chain();
    expect_answer(0, 1, make_frame(0, OP_READ_RESPONSE, later_addr, 32'h0000_00a5));
    expect_answer(1, 1, make_frame(0, OP_READ_RESPONSE, earlier_addr, 32'h0010_1770));
    expect_answer(2, 1, make_frame(0, OP_READ_RESPONSE, own_addr, 32'h0000_1001));
    ring.read_shadow();
    note("re-issued writes read back in groups on both sides of the block and in the block");

    wait_core(200);
    stop_feed();
    drain();
    check_empty(8'hff);
  endtask

  // Directed cases from tests/cases

  function automatic void split(string line, ref string tokens [$]);
    string token;
    tokens.delete();
    token = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (token != "") tokens.push_back(token);
        token = "";
      end else begin
        token = {token, line.substr(i, i)};
      end
    end
    if (token != "") tokens.push_back(token);
  endfunction

  task automatic run_case(input string directory, input string name);
    int file;
    int count;
    string line;
    string command;
    int port;
    int lane;
    int start;
    int last;
    int bytes;
    int seed;
    int value;
    int cycles;
    int address;
    int data;
    logic [135:0] word;
    string tokens [$];
    logic [1087:0] row;
    longint expected_rows;

    // expected rows
    file = $fopen({directory, "/", name, ".expect"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: no expected file", name));
      return;
    end
    expected_rows = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      split(line, tokens);
      count = tokens.size();
      port = -1;
      if (count >= 3 && count <= 10 && tokens[0] == "R") void'($sscanf(tokens[1], "%d", port));
      if (port < 0 || port > 7) begin
        fail($sformatf("case %s: unreadable line %s", name, line));
        continue;
      end
      row = '0;
      for (int j = 0; j < count - 2; j++) begin
        void'($sscanf(tokens[j + 2], "%h", word));
        row[136*j +: 136] = word;
      end
      scoreboard.case_rows[port].push_back(row);
      scoreboard.case_widths[port].push_back(count - 2);
      expected_rows++;
    end
    $fclose(file);
    scoreboard.case_active = 1'b1;

    // stimulus
    file = $fopen({directory, "/", name, ".stim"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: no stimulus file", name));
      return;
    end
    note($sformatf("case %s: %0d rows expected", name, expected_rows));
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      split(line, tokens);
      if (tokens.size() == 0 || tokens[0][0] == "#") continue;
      command = tokens[0];
      if (command == "W" && tokens.size() == 3) begin
        void'($sscanf(tokens[1], "%h", address));
        void'($sscanf(tokens[2], "%h", data));
        ring.write_expect(8'(address), data, 1'b0);
      end else if (command == "SWAP") begin
        swap();
      end else if (command == "C" && tokens.size() == 6) begin
        void'($sscanf(tokens[1], "%d", port));
        void'($sscanf(tokens[2], "%d", start));
        void'($sscanf(tokens[3], "%d", last));
        void'($sscanf(tokens[4], "%d", bytes));
        void'($sscanf(tokens[5], "%d", seed));
        source.push(make_cell(port, 1'(start), 1'(last), bytes, pattern_data(seed)));
        while (source.pending() > 0) @(posedge core_clk);
      end else if (command == "I" && tokens.size() == 2) begin
        void'($sscanf(tokens[1], "%d", cycles));
        wait_core(cycles);
      end else if (command == "K" && tokens.size() == 3) begin
        void'($sscanf(tokens[1], "%d", lane));
        void'($sscanf(tokens[2], "%d", value));
        mac.stopped[lane] = (value == 0);
      end else if (command == "DRAIN") begin
        drain(5000);
      end else begin
        fail($sformatf("case %s: unreadable line %s", name, line));
      end
    end
    $fclose(file);

    // every expected row must have left
    drain(5000);
    for (int p = 0; p < PORTS; p++) begin
      if (scoreboard.case_rows[p].size() != 0) begin
        fail($sformatf("case %s: port %0d has %0d expected rows that never left", name, p,
                       scoreboard.case_rows[p].size()));
        scoreboard.case_rows[p].delete();
        scoreboard.case_widths[p].delete();
      end
    end
    scoreboard.case_active = 1'b0;
    note($sformatf("case %s done", name));
  endtask

  // Split a list of names at its commas
  function automatic void names_of(string list, ref string names [$]);
    string name;
    names.delete();
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name != "") names.push_back(name);
        name = "";
      end else begin
        name = {name, list.substr(i, i)};
      end
    end
  endfunction

  task automatic test_cases();
    string directory;
    string list;
    string names [$];
    longint rise;
    min_words = 500;
    directory = "tests/cases";
    list = "";
    void'($value$plusargs("case_dir=%s", directory));
    if (!$value$plusargs("cases=%s", list) || list == "") begin
      fail("no cases named (+cases=NAME,NAME)");
      return;
    end
    source.ordered = 1'b1;
    names_of(list, names);
    foreach (names[i]) begin
      // every case starts from reset with a zero shadow
      if (i > 0) begin
        mac.stopped = '0;
        core_reset_pulse(12);
        ring_reset_pulse(5, rise);
        wait_ring(6);
        ring.swap_state = 2;
        poll_swap_idle();
      end
      ring.write_config('0, 1'b1);
      run_case(directory, names[i]);
    end
  endtask

  initial begin
    string tests [$];
    void'($value$plusargs("test=%s", test_name));
    names_of(test_name, tests);
    trace = $test$plusargs("trace");
    note($sformatf("test %s, core period %0d ps, STAGE_DEPTH %0d", test_name, core_period_ps, DEPTH));
    void'($value$plusargs("misalign_lane=%d", misalign_lane));
    if (misalign_lane >= 0) begin
      note($sformatf("bench fault: lane %0d reaches the read monitor one cycle late", misalign_lane));
    end
    fork
      feeder();
    join_none

    // Run the tests in the order named. The ECC reset test releases the resets itself.
    if (tests.size() == 0 || tests[0] != "ecc_reset") start_run();
    foreach (tests[i]) begin
      if (tests.size() > 1) note($sformatf("test %s starts", tests[i]));
      case (tests[i])
        "workload": test_workload();
        "pacing": test_pacing();
        "calendar": test_calendar();
        "swap": test_swap();
        "credits": test_credits();
        "rates": test_rates();
        "ecc": test_ecc();
        "ring": test_ring();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "ring_retry": test_ring_retry();
        "ecc_reset": test_ecc_reset();
        "cases": test_cases();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    if (tests.size() == 0) fail("no test named (+test=NAME,NAME)");
    finish_run();
  end

endmodule

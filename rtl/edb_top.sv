// Egress data buffer top level

module edb_top
  import edb_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    cell_valid,
  input  logic [1023:0]           cell_data,
  input  logic [2:0]              cell_port,
  input  logic                    cell_start,
  input  logic                    cell_end,
  input  logic [7:0]              cell_bytes,
  output logic [7:0]              cell_ready,

  output logic [1087:0]           mac_word,
  input  logic [7:0]              mac_credit,

  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic [47:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [47:0]             ring_out_data,

  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [35:0]             scan_in,
  output logic [35:0]             scan_out
);

  logic                                   core_rst;
  logic                                   ring_rst;

  // Shadow configuration, ring domain
  logic [CAL_SLOTS-1:0]                   calendar_write;
  logic [PORTS-1:0]                       pace_write;
  logic [PORTS-1:0]                       map_write;
  logic                                   inject_write;
  logic [RATE_BITS+BURST_BITS-1:0]        write_data;
  logic [CAL_SLOTS-1:0][PORTS-1:0]        shadow_calendar;
  logic [PORTS-1:0][RATE_BITS-1:0]        shadow_rate;
  logic [PORTS-1:0][BURST_BITS-1:0]       shadow_burst;
  logic [PORTS-1:0][MAP_BITS-1:0]         shadow_map;
  logic [INJECT_BITS-1:0]                 shadow_inject;
  logic [PORTS-1:0][LANES-1:0]            shadow_port_lanes;
  logic [PORTS-1:0]                       shadow_port_valid;
  logic [LANES-1:0][1:0]                  shadow_lane_width;
  logic [LANES-1:0][2:0]                  shadow_lane_index;
  logic [PORTS-1:0][BURST_BITS-1:0]       shadow_burst_limit;
  logic [PORTS-1:0][RATE_BITS:0]          shadow_charge;
  logic [PORTS-1:0][LEVEL_BITS:0]         shadow_keep_threshold;
  logic [PORTS-1:0][LEVEL_BITS:0]         shadow_read_threshold;

  // Handshakes and status
  logic                                   swap_request;
  logic                                   swap_ack;
  logic                                   ecc_request;
  logic                                   ecc_ack;
  logic [LANES-1:0][2*ECC_COUNT_BITS-1:0] ecc_snapshot;
  logic [LANES-1:0][2*ECC_COUNT_BITS-1:0] ecc_status;
  logic                                   ecc_copied;
  logic [LANES-1:0]                       empty;
  logic [LANES-1:0]                       empty_status;

  // Active configuration, core domain
  logic [CAL_SLOTS-1:0][PORTS-1:0]        calendar;
  logic [PORTS-1:0][RATE_BITS-1:0]        rate;
  logic [PORTS-1:0][BURST_BITS-1:0]       burst;
  logic [PORTS-1:0][RATE_BITS:0]          charge;
  logic [PORTS-1:0][LEVEL_BITS:0]         keep_threshold;
  logic [PORTS-1:0][LEVEL_BITS:0]         read_threshold;
  logic [PORTS-1:0][LANES-1:0]            port_lanes;
  logic [PORTS-1:0]                       port_valid;
  logic [LANES-1:0][1:0]                  lane_width;
  logic [LANES-1:0][2:0]                  lane_index;
  logic [LANES-1:0]                       inject_mask;
  logic [7:0]                             inject_position_a;
  logic [7:0]                             inject_position_b;

  // Write side
  logic [LANES-1:0]                       take;
  logic [1023:0]                          bus_data;
  logic                                   bus_start;
  logic                                   bus_end;
  logic [7:0]                             bus_bytes;
  logic [LANES-1:0]                       bus_take;
  logic [LANES-1:0][1:0]                  bus_width;
  logic [LANES-1:0][2:0]                  bus_index;
  logic [LANES-1:0]                       bus_inject;
  logic [7:0]                             bus_position_a;
  logic [7:0]                             bus_position_b;

  // Read side
  logic                                   last_slot_next;
  logic                                   load;
  logic [LANES-1:0]                       readable;
  logic [LANES-1:0]                       read;
  logic [LANES-1:0]                       rd_en;
  logic [LANES-1:0]                       rd_filler;
  logic [LANES-1:0]                       ecc_corrected;
  logic [LANES-1:0]                       ecc_uncorrectable;

  // Synchronize the resets
  edb_reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_rst)
  );

  edb_reset_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .test_mode(test_mode),
    .rst      (ring_rst)
  );

  // Ring node and shadow configuration
  edb_top_ring u_ring (
    .clk           (ring_clk),
    .rst           (ring_rst),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .calendar      (shadow_calendar),
    .rate          (shadow_rate),
    .burst         (shadow_burst),
    .map           (shadow_map),
    .inject        (shadow_inject),
    .calendar_write(calendar_write),
    .pace_write    (pace_write),
    .map_write     (map_write),
    .inject_write  (inject_write),
    .write_data    (write_data),
    .swap_request  (swap_request),
    .swap_ack      (swap_ack),
    .empty_status  (empty_status),
    .ecc_status    (ecc_status),
    .ecc_copied    (ecc_copied)
  );

  edb_top_shadow u_shadow (
    .clk           (ring_clk),
    .scan_en       (scan_en),
    .calendar_write(calendar_write),
    .pace_write    (pace_write),
    .map_write     (map_write),
    .inject_write  (inject_write),
    .write_data    (write_data),
    .calendar      (shadow_calendar),
    .rate          (shadow_rate),
    .burst         (shadow_burst),
    .map           (shadow_map),
    .inject        (shadow_inject)
  );

  edb_top_map u_map (
    .map           (shadow_map),
    .rate          (shadow_rate),
    .burst         (shadow_burst),
    .port_lanes    (shadow_port_lanes),
    .port_valid    (shadow_port_valid),
    .lane_width    (shadow_lane_width),
    .lane_index    (shadow_lane_index),
    .burst_limit   (shadow_burst_limit),
    .charge        (shadow_charge),
    .keep_threshold(shadow_keep_threshold),
    .read_threshold(shadow_read_threshold)
  );

  edb_top_status u_status (
    .clk         (ring_clk),
    .rst         (ring_rst),
    .scan_en     (scan_en),
    .empty       (empty),
    .ecc_snapshot(ecc_snapshot),
    .ecc_ack     (ecc_ack),
    .ecc_request (ecc_request),
    .ecc_copied  (ecc_copied),
    .empty_status(empty_status),
    .ecc_status  (ecc_status)
  );

  // Active configuration and swap
  edb_top_active u_active (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .last_slot_next       (last_slot_next),
    .swap_request         (swap_request),
    .swap_ack             (swap_ack),
    .load                 (load),
    .take                 (take),
    .shadow_calendar      (shadow_calendar),
    .shadow_rate          (shadow_rate),
    .shadow_burst         (shadow_burst_limit),
    .shadow_charge        (shadow_charge),
    .shadow_keep_threshold(shadow_keep_threshold),
    .shadow_read_threshold(shadow_read_threshold),
    .shadow_port_lanes    (shadow_port_lanes),
    .shadow_port_valid    (shadow_port_valid),
    .shadow_lane_width    (shadow_lane_width),
    .shadow_lane_index    (shadow_lane_index),
    .shadow_inject        (shadow_inject),
    .calendar             (calendar),
    .rate                 (rate),
    .burst                (burst),
    .charge               (charge),
    .keep_threshold       (keep_threshold),
    .read_threshold       (read_threshold),
    .port_lanes           (port_lanes),
    .port_valid           (port_valid),
    .lane_width           (lane_width),
    .lane_index           (lane_index),
    .inject_mask          (inject_mask),
    .inject_position_a    (inject_position_a),
    .inject_position_b    (inject_position_b)
  );

  // Landing register and lane lookup
  edb_top_landing u_landing (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .cell_valid       (cell_valid),
    .cell_data        (cell_data),
    .cell_start       (cell_start),
    .cell_end         (cell_end),
    .cell_bytes       (cell_bytes),
    .take             (take),
    .lane_width       (lane_width),
    .lane_index       (lane_index),
    .inject_mask      (inject_mask),
    .inject_position_a(inject_position_a),
    .inject_position_b(inject_position_b),
    .bus_data         (bus_data),
    .bus_start        (bus_start),
    .bus_end          (bus_end),
    .bus_bytes        (bus_bytes),
    .bus_take         (bus_take),
    .bus_width        (bus_width),
    .bus_index        (bus_index),
    .bus_inject       (bus_inject),
    .bus_position_a   (bus_position_a),
    .bus_position_b   (bus_position_b)
  );

  // Occupancy and cell_ready
  edb_top_occupancy u_occupancy (
    .clk       (core_clk),
    .rst       (core_rst),
    .cell_valid(cell_valid),
    .cell_port (cell_port),
    .cell_bytes(cell_bytes),
    .load      (load),
    .port_lanes(port_lanes),
    .port_valid(port_valid),
    .lane_width(lane_width),
    .read      (read),
    .cell_ready(cell_ready),
    .take      (take),
    .readable  (readable),
    .empty     (empty)
  );

  // Calendar, buckets and credits
  edb_top_arbiter u_arbiter (
    .clk            (core_clk),
    .rst            (core_rst),
    .calendar       (calendar),
    .next_first_mask(shadow_calendar[0]),
    .load           (load),
    .port_lanes     (port_lanes),
    .port_valid     (port_valid),
    .rate           (rate),
    .burst          (burst),
    .charge         (charge),
    .keep_threshold (keep_threshold),
    .read_threshold (read_threshold),
    .readable       (readable),
    .mac_credit     (mac_credit),
    .rd_filler      (rd_filler),
    .last_slot_next (last_slot_next),
    .read           (read),
    .rd_en          (rd_en)
  );

  // ECC counters
  edb_top_ecc u_ecc (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .corrected    (ecc_corrected),
    .uncorrectable(ecc_uncorrectable),
    .ecc_request  (ecc_request),
    .ecc_ack      (ecc_ack),
    .ecc_snapshot (ecc_snapshot)
  );

  // Lanes, west to east
  edb_lane u_lane0 (.core_clk(core_clk), .core_rst(core_rst), .bus_data(bus_data), .bus_start(bus_start), .bus_end(bus_end), .bus_bytes(bus_bytes), .lane_take(bus_take[0]), .lane_width(bus_width[0]), .lane_index(bus_index[0]), .inj_en(bus_inject[0]), .inj_pos_a(bus_position_a), .inj_pos_b(bus_position_b), .rd_en(rd_en[0]), .mac_word(mac_word[135:0]), .ecc_corrected(ecc_corrected[0]), .ecc_uncorrectable(ecc_uncorrectable[0]), .rd_filler(rd_filler[0]), .scan_en(scan_en), .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]));
  edb_lane u_lane1 (.core_clk(core_clk), .core_rst(core_rst), .bus_data(bus_data), .bus_start(bus_start), .bus_end(bus_end), .bus_bytes(bus_bytes), .lane_take(bus_take[1]), .lane_width(bus_width[1]), .lane_index(bus_index[1]), .inj_en(bus_inject[1]), .inj_pos_a(bus_position_a), .inj_pos_b(bus_position_b), .rd_en(rd_en[1]), .mac_word(mac_word[271:136]), .ecc_corrected(ecc_corrected[1]), .ecc_uncorrectable(ecc_uncorrectable[1]), .rd_filler(rd_filler[1]), .scan_en(scan_en), .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4]));
  edb_lane u_lane2 (.core_clk(core_clk), .core_rst(core_rst), .bus_data(bus_data), .bus_start(bus_start), .bus_end(bus_end), .bus_bytes(bus_bytes), .lane_take(bus_take[2]), .lane_width(bus_width[2]), .lane_index(bus_index[2]), .inj_en(bus_inject[2]), .inj_pos_a(bus_position_a), .inj_pos_b(bus_position_b), .rd_en(rd_en[2]), .mac_word(mac_word[407:272]), .ecc_corrected(ecc_corrected[2]), .ecc_uncorrectable(ecc_uncorrectable[2]), .rd_filler(rd_filler[2]), .scan_en(scan_en), .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]));
  edb_lane u_lane3 (.core_clk(core_clk), .core_rst(core_rst), .bus_data(bus_data), .bus_start(bus_start), .bus_end(bus_end), .bus_bytes(bus_bytes), .lane_take(bus_take[3]), .lane_width(bus_width[3]), .lane_index(bus_index[3]), .inj_en(bus_inject[3]), .inj_pos_a(bus_position_a), .inj_pos_b(bus_position_b), .rd_en(rd_en[3]), .mac_word(mac_word[543:408]), .ecc_corrected(ecc_corrected[3]), .ecc_uncorrectable(ecc_uncorrectable[3]), .rd_filler(rd_filler[3]), .scan_en(scan_en), .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]));
  edb_lane u_lane4 (.core_clk(core_clk), .core_rst(core_rst), .bus_data(bus_data), .bus_start(bus_start), .bus_end(bus_end), .bus_bytes(bus_bytes), .lane_take(bus_take[4]), .lane_width(bus_width[4]), .lane_index(bus_index[4]), .inj_en(bus_inject[4]), .inj_pos_a(bus_position_a), .inj_pos_b(bus_position_b), .rd_en(rd_en[4]), .mac_word(mac_word[679:544]), .ecc_corrected(ecc_corrected[4]), .ecc_uncorrectable(ecc_uncorrectable[4]), .rd_filler(rd_filler[4]), .scan_en(scan_en), .scan_in(scan_in[19:16]), .scan_out(scan_out[19:16]));
  edb_lane u_lane5 (.core_clk(core_clk), .core_rst(core_rst), .bus_data(bus_data), .bus_start(bus_start), .bus_end(bus_end), .bus_bytes(bus_bytes), .lane_take(bus_take[5]), .lane_width(bus_width[5]), .lane_index(bus_index[5]), .inj_en(bus_inject[5]), .inj_pos_a(bus_position_a), .inj_pos_b(bus_position_b), .rd_en(rd_en[5]), .mac_word(mac_word[815:680]), .ecc_corrected(ecc_corrected[5]), .ecc_uncorrectable(ecc_uncorrectable[5]), .rd_filler(rd_filler[5]), .scan_en(scan_en), .scan_in(scan_in[23:20]), .scan_out(scan_out[23:20]));
  edb_lane u_lane6 (.core_clk(core_clk), .core_rst(core_rst), .bus_data(bus_data), .bus_start(bus_start), .bus_end(bus_end), .bus_bytes(bus_bytes), .lane_take(bus_take[6]), .lane_width(bus_width[6]), .lane_index(bus_index[6]), .inj_en(bus_inject[6]), .inj_pos_a(bus_position_a), .inj_pos_b(bus_position_b), .rd_en(rd_en[6]), .mac_word(mac_word[951:816]), .ecc_corrected(ecc_corrected[6]), .ecc_uncorrectable(ecc_uncorrectable[6]), .rd_filler(rd_filler[6]), .scan_en(scan_en), .scan_in(scan_in[27:24]), .scan_out(scan_out[27:24]));
  edb_lane u_lane7 (.core_clk(core_clk), .core_rst(core_rst), .bus_data(bus_data), .bus_start(bus_start), .bus_end(bus_end), .bus_bytes(bus_bytes), .lane_take(bus_take[7]), .lane_width(bus_width[7]), .lane_index(bus_index[7]), .inj_en(bus_inject[7]), .inj_pos_a(bus_position_a), .inj_pos_b(bus_position_b), .rd_en(rd_en[7]), .mac_word(mac_word[1087:952]), .ecc_corrected(ecc_corrected[7]), .ecc_uncorrectable(ecc_uncorrectable[7]), .rd_filler(rd_filler[7]), .scan_en(scan_en), .scan_in(scan_in[31:28]), .scan_out(scan_out[31:28]));

  // Leave the top's own chains to scan insertion
  assign scan_out[35:32] = '0;

endmodule

// Register ring agent

module edb_ring_agent (
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);
  import edb_tb_pkg::*;

  localparam int IDLE = 0;
  localparam int BUSY = 1;
  localparam int UNSURE = 2;

  typedef struct {
    frame_t frame;
    longint id;
    longint at_cycle;
    longint window_from_ps;
    longint window_to_ps;
  } request_t;

  request_t queue [$];
  longint next_id = 0;
  longint done_id = -1;

  // Results by frame id
  frame_t response [longint];
  logic dropped [longint];
  longint sample_ps [longint];
  longint sent_cycle [longint];

  // Frame driven in the previous ring cycle
  logic last_valid = 1'b0;
  frame_t last_frame = '0;
  longint last_id = -1;
  longint last_sent = -1;

  // Register view
  config_t shadow = '0;
  logic [80:0] defined = '0;
  int swap_state = IDLE;
  longint frames_checked = 0;

  // The node drops every frame sent less than this many ring cycles after the pin rises, and may
  // drop the one sent in that cycle, since it waits for the reset synchronizer and then for its
  // first ECC status copy
  localparam int HOLD_AFTER_RISE = 6;

  // Ring reset control
  logic reset_request = 1'b1;
  longint reset_at_ps = -1;
  int reset_length = 0;
  longint fall_cycle = 0;
  longint rise_cycle = -1;
  logic answered_since_rise = 1'b0;
  logic [63:0] noise = '0;

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  function automatic void drop_allowed_check(longint id);
    longint sent;
    sent = sent_cycle[id];
    if (sent < fall_cycle + 2 || (rise_cycle >= 0 && sent > rise_cycle + HOLD_AFTER_RISE) || answered_since_rise) begin
      fail($sformatf("ring frame %012h sent in ring cycle %0d got no response", last_frame, sent));
    end
  endfunction

  // Expected output for a frame, from the register view
  function automatic frame_t expect_frame(frame_t frame, output logic data_free);
    logic [5:0] hop;
    logic [1:0] op;
    logic [7:0] addr;
    logic [31:0] data;
    logic error;
    hop = frame[47:42];
    op = frame[41:40];
    addr = frame[39:32];
    data = frame[31:0];
    data_free = 1'b0;
    if (op == OP_READ_RESPONSE || op == OP_WRITE_RESPONSE) return frame;
    if (hop != 6'd0) return {hop - 6'd1, op, addr, data};
    if (op == OP_READ) begin
      if (!is_readable(addr)) return make_frame(1, OP_READ_RESPONSE, addr, 32'd0);
      if (is_shadow(addr) && defined[addr]) return make_frame(0, OP_READ_RESPONSE, addr, config_read(shadow, addr));
      data_free = 1'b1;
      return make_frame(0, OP_READ_RESPONSE, addr, 32'd0);
    end
    error = 1'b0;
    if (!is_writable(addr)) begin
      error = 1'b1;
    end else if (is_shadow(addr) || data[0]) begin
      if (swap_state == UNSURE) fail($sformatf("bench wrote address %02h while the swap state was unknown", addr));
      error = swap_state != IDLE;
    end
    return make_frame(error ? 1 : 0, OP_WRITE_RESPONSE, addr, data);
  endfunction

  // Apply what the node did with a frame that it answered
  function automatic void apply(frame_t frame, frame_t got);
    logic [7:0] addr;
    logic [31:0] data;
    addr = frame[39:32];
    data = frame[31:0];
    if (frame[47:42] != 6'd0 || frame[41]) return;
    if (frame[41:40] == OP_WRITE && got[41:40] == OP_WRITE_RESPONSE && got[42] == 1'b0) begin
      if (is_shadow(addr)) begin
        shadow = config_write(shadow, addr, data);
        defined[addr] = 1'b1;
      end else if (addr == ADDR_SWAP && data[0]) begin
        swap_state = BUSY;
      end
    end
    if (frame[41:40] == OP_READ && addr == ADDR_SWAP && got[41:40] == OP_READ_RESPONSE) begin
      if (got[31:2] != '0) fail($sformatf("SWAP reads %08h, bits above 1 are set", got[31:0]));
      if (got[1:0] == 2'b00) swap_state = IDLE;
      else if (swap_state == IDLE) fail($sformatf("SWAP reads %0d with no swap requested", got[1:0]));
    end
    if (frame[41:40] == OP_READ && got[41:40] == OP_READ_RESPONSE && !got[42]) begin
      if ((got[31:0] & ~register_mask(addr)) != 32'd0) begin
        fail($sformatf("address %02h reads %08h, undefined bits set", addr, got[31:0]));
      end
    end
  endfunction

  function automatic void check_output(longint cycle);
    frame_t want;
    logic data_free;
    frame_t got;
    got = ring_out_data;
    if (cycle < fall_cycle + 4 && rise_cycle < 0) return;
    if (!ring_out_valid && ring_out_data != '0) fail($sformatf("ring_out_data %012h while not valid", ring_out_data));
    if (ring_out_valid && cycle >= fall_cycle + 4 &&
        (rise_cycle < fall_cycle || cycle < rise_cycle + HOLD_AFTER_RISE)) begin
      fail("ring_out_valid high while the ring reset is in force");
    end

    if (!last_valid) begin
      if (ring_out_valid) fail($sformatf("ring frame %012h leaves with none sent a ring cycle earlier", got));
      return;
    end

    frames_checked++;
    if (!ring_out_valid) begin
      drop_allowed_check(last_id);
      dropped[last_id] = 1'b1;
      response[last_id] = '0;
      return;
    end

    if (last_sent >= fall_cycle + 3 && rise_cycle >= fall_cycle && last_sent < rise_cycle + HOLD_AFTER_RISE) begin
      fail($sformatf("ring frame sent in ring cycle %0d answered although the ring reset was in force", last_sent));
    end
    if (rise_cycle >= fall_cycle && last_sent > rise_cycle) answered_since_rise = 1'b1;

    want = expect_frame(last_frame, data_free);
    if (data_free) begin
      if (got[47:32] != want[47:32]) begin
        fail($sformatf("ring frame %012h answered %012h, expected %04h with any data", last_frame, got, want[47:32]));
      end
    end else if (got != want) begin
      fail($sformatf("ring frame %012h answered %012h, expected %012h", last_frame, got, want));
    end
    apply(last_frame, got);
    dropped[last_id] = 1'b0;
    response[last_id] = got;
  endfunction

  always @(negedge ring_clk) begin
    ring_cycle++;
    check_output(ring_cycle);
    if (last_valid) done_id = last_id;

    // reset pin
    if (reset_at_ps >= 0 && now_ps() >= reset_at_ps) begin
      reset_at_ps = -1;
      reset_request = 1'b1;
    end
    if (reset_request && ring_rst_n) begin
      fall_cycle = ring_cycle;
      answered_since_rise = 1'b0;
      if (reset_length > 0) rise_cycle = ring_cycle + reset_length;
      else rise_cycle = -1;
    end
    if (reset_request && rise_cycle >= 0 && ring_cycle >= rise_cycle) reset_request = 1'b0;
    if (!reset_request && !ring_rst_n && rise_cycle < fall_cycle) rise_cycle = ring_cycle;
    ring_rst_n = !reset_request;

    // next frame
    last_valid = 1'b0;
    if (queue.size() > 0 && ring_cycle >= queue[0].at_cycle &&
        (queue[0].window_from_ps < 0 || now_ps() + 2000 >= queue[0].window_from_ps)) begin
      if (queue[0].window_to_ps >= 0 && now_ps() + 2000 > queue[0].window_to_ps) begin
        fail("ring frame missed its timing window");
      end
      last_valid = 1'b1;
      last_frame = queue[0].frame;
      last_id = queue[0].id;
      last_sent = ring_cycle;
      sent_cycle[last_id] = ring_cycle;
      sample_ps[last_id] = now_ps() + 2000;
      void'(queue.pop_front());
    end
    ring_in_valid = last_valid;
    noise = {$urandom, $urandom};
    ring_in_data = last_valid ? last_frame : noise[47:0];
  end

  // Tasks for the test sequences

  task automatic post(input frame_t frame, output longint id, input longint at_cycle = -1,
                      input longint window_from_ps = -1, input longint window_to_ps = -1);
    request_t request;
    request.frame = frame;
    request.id = next_id;
    request.at_cycle = at_cycle;
    request.window_from_ps = window_from_ps;
    request.window_to_ps = window_to_ps;
    id = next_id;
    next_id++;
    queue.push_back(request);
  endtask

  task automatic wait_done(input longint id);
    while (done_id < id) @(posedge ring_clk);
  endtask

  task automatic flush();
    wait_done(next_id - 1);
  endtask

  task automatic access(input frame_t frame, output frame_t got, output logic was_dropped);
    longint id;
    post(frame, id);
    wait_done(id);
    got = response[id];
    was_dropped = dropped[id];
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data, output logic error);
    frame_t got;
    logic was_dropped;
    access(make_frame(0, OP_WRITE, addr, data), got, was_dropped);
    error = was_dropped || got[42];
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data, output logic error);
    frame_t got;
    logic was_dropped;
    access(make_frame(0, OP_READ, addr, 32'd0), got, was_dropped);
    data = got[31:0];
    error = was_dropped || got[42];
  endtask

  task automatic write_expect(input logic [7:0] addr, input logic [31:0] data, input logic expect_error);
    logic error;
    write(addr, data, error);
    if (error != expect_error) begin
      fail($sformatf("write of %08h to %02h %s", data, addr, error ? "refused" : "accepted against the rules"));
    end
  endtask

  // Write a whole configuration as a burst of frames, one per ring cycle
  task automatic write_config(input config_t cfg, input logic all = 1'b0);
    longint id;
    for (int a = 0; a <= 80; a++) begin
      if (all || !defined[a] || config_read(cfg, 8'(a)) != config_read(shadow, 8'(a))) begin
        post(make_frame(0, OP_WRITE, 8'(a), config_read(cfg, 8'(a))), id);
      end
    end
    flush();
  endtask

  // Read back every shadow register; the agent compares them with its view
  task automatic read_shadow();
    longint id;
    for (int a = 0; a <= 80; a++) post(make_frame(0, OP_READ, 8'(a), 32'd0), id);
    flush();
  endtask

  // Wait until a frame posted now is sent after the node has left its reset
  task automatic wait_release();
    while (rise_cycle < fall_cycle || ring_cycle < rise_cycle + HOLD_AFTER_RISE) @(posedge ring_clk);
  endtask

  task automatic reset_pulse(input int length, input longint at_ps = -1);
    reset_length = length;
    if (at_ps >= 0) reset_at_ps = at_ps;
    else reset_request = 1'b1;
  endtask

endmodule

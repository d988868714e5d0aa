// Register ring node

module edb_top_ring
  import edb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   ring_in_valid,
  input  logic [FRAME_BITS-1:0]                  ring_in_data,
  output logic                                   ring_out_valid,
  output logic [FRAME_BITS-1:0]                  ring_out_data,
  input  logic [CAL_SLOTS-1:0][PORTS-1:0]        calendar,
  input  logic [PORTS-1:0][RATE_BITS-1:0]        rate,
  input  logic [PORTS-1:0][BURST_BITS-1:0]       burst,
  input  logic [PORTS-1:0][MAP_BITS-1:0]         map,
  input  logic [INJECT_BITS-1:0]                 inject,
  output logic [CAL_SLOTS-1:0]                   calendar_write,
  output logic [PORTS-1:0]                       pace_write,
  output logic [PORTS-1:0]                       map_write,
  output logic                                   inject_write,
  output logic [RATE_BITS+BURST_BITS-1:0]        write_data,
  output logic                                   swap_request,
  input  logic                                   swap_ack,
  input  logic [LANES-1:0]                       empty_status,
  input  logic [LANES-1:0][2*ECC_COUNT_BITS-1:0] ecc_status,
  input  logic                                   ecc_copied
);

  logic [5:0]  hop;
  logic [1:0]  op;
  logic [7:0]  address;
  logic [31:0] data;
  logic        node_rst;
  logic        request;
  logic        execute;
  logic        write;

  logic        hit_calendar;
  logic        hit_pace;
  logic        hit_map;
  logic        hit_inject;
  logic        hit_swap;
  logic        hit_empty;
  logic        hit_ecc;
  logic        hit_shadow;
  logic        hit_any;

  logic        swap_ack_sync;
  logic        locked;
  logic        error;
  logic        shadow_write;
  logic        swap_set;
  logic [31:0] read_data;
  logic [31:0] response_data;
  logic [FRAME_BITS-1:0] frame;

  // Split the incoming frame
  assign hop = ring_in_data[47:42];
  assign op = ring_in_data[41:40];
  assign address = ring_in_data[39:32];
  assign data = ring_in_data[31:0];

  // The node stays in its reset state after the synchronized reset until the first ECC status
  // copy after it, so that every ECC read that it answers returns a snapshot taken since the reset.
  // Every other value that it returns is a ring-domain register, or a synchronizer that settles
  // within that time.
  assign node_rst = rst || !ecc_copied;

  assign request = ring_in_valid && !node_rst && (op == OP_READ || op == OP_WRITE);
  assign execute = request && (hop == 6'd0);
  assign write = op == OP_WRITE;

  // Decode the register map
  assign hit_calendar = address[7:6] == 2'b00;
  assign hit_pace = address[7:3] == 5'b01000;
  assign hit_map = address[7:3] == 5'b01001;
  assign hit_inject = address == 8'h50;
  assign hit_swap = address == 8'h60;
  assign hit_empty = address == 8'h61;
  assign hit_ecc = address[7:3] == 5'b01110;
  assign hit_shadow = hit_calendar || hit_pace || hit_map || hit_inject;
  assign hit_any = hit_shadow || hit_swap || hit_empty || hit_ecc;

  // Bring the swap acknowledge into the ring domain
  edb_sync #(
    .WIDTH(1)
  ) u_swap_ack_sync (
    .clk     (clk),
    .rst     (rst),
    .async_in(swap_ack),
    .sync_out(swap_ack_sync)
  );

  // Refuse shadow writes and new swaps while a swap is in flight, so the core always loads a stable shadow.
  assign locked = swap_request || swap_ack_sync;

  always_comb begin
    if (!write) begin
      error = !hit_any;
    end else if (hit_shadow) begin
      error = locked;
    end else if (hit_swap) begin
      error = data[0] && locked;
    end else begin
      error = 1'b1;
    end
  end

  // Write the shadow
  assign shadow_write = execute && write && hit_shadow && !locked;
  assign write_data = data[RATE_BITS+BURST_BITS-1:0];

  always_comb begin
    for (int s = 0; s < CAL_SLOTS; s++) begin
      calendar_write[s] = shadow_write && hit_calendar && (address[5:0] == 6'(s));
    end
    for (int p = 0; p < PORTS; p++) begin
      pace_write[p] = shadow_write && hit_pace && (address[2:0] == 3'(p));
      map_write[p] = shadow_write && hit_map && (address[2:0] == 3'(p));
    end
  end

  assign inject_write = shadow_write && hit_inject;

  // Hold the swap request until the core acknowledges it
  assign swap_set = execute && write && hit_swap && data[0] && !locked;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_request <= 1'b0;
    end else if (swap_set) begin
      swap_request <= 1'b1;
    end else if (swap_ack_sync) begin
      swap_request <= 1'b0;
    end
  end

  // Read the addressed register
  always_comb begin
    read_data = '0;
    if (hit_calendar) begin
      read_data[PORTS-1:0] = calendar[address[5:0]];
    end
    if (hit_pace) begin
      read_data[RATE_BITS+BURST_BITS-1:0] = {burst[address[2:0]], rate[address[2:0]]};
    end
    if (hit_map) begin
      read_data[MAP_BITS-1:0] = map[address[2:0]];
    end
    if (hit_inject) begin
      read_data[INJECT_BITS-1:0] = inject;
    end
    if (hit_swap) begin
      read_data[1:0] = {swap_ack_sync, swap_request};
    end
    if (hit_empty) begin
      read_data[LANES-1:0] = empty_status;
    end
    if (hit_ecc) begin
      read_data = ecc_status[address[2:0]];
    end
  end

  // Turn an executed request into its response and step the hop count of the others
  assign response_data = write ? data : (error ? 32'd0 : read_data);

  always_comb begin
    if (execute) begin
      frame = {5'd0, error, write ? OP_WRITE_RESPONSE : OP_READ_RESPONSE, address, response_data};
    end else if (request) begin
      frame = {hop - 6'd1, op, address, data};
    end else begin
      frame = ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (node_rst || !ring_in_valid) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= 1'b1;
      ring_out_data <= frame;
    end
  end

endmodule

// Lane FIFO

module edb_lane_fifo
  import edb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset,
  input  logic                  write_valid,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic                  rd_en,
  output logic                  read_valid,
  output logic [ENTRY_BITS-1:0] read_entry
);

  localparam int RAMS = 3;
  localparam int RAM_BITS = ENTRY_BITS / RAMS;
  localparam int ADDRESS_BITS = $clog2(FIFO_DEPTH);

  // The pointers' top bits only serve the occupancy checks
  logic [ADDRESS_BITS:0]   write_pointer;
  logic [ADDRESS_BITS:0]   read_pointer;
  logic                    read_request;
  logic                    read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    ram_valid;
  logic [ENTRY_BITS-1:0]   ram_data;

  // Advance the write pointer after each write
  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Register the read request
  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_request <= 1'b0;
    end else begin
      read_request <= rd_en;
    end
  end

  // Register the read address and enable at the RAMs
  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_pointer <= '0;
      read_enable <= 1'b0;
    end else begin
      if (read_request) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_enable <= read_request;
    end
    read_address <= read_pointer[ADDRESS_BITS-1:0];
  end

  // Split each entry over the three RAMs
  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    edb_ram_128x64 #(
      .WIDTH(RAM_BITS)
    ) u_ram (
      .clk          (core_clk),
      .write_enable (write_valid),
      .write_address(write_pointer[ADDRESS_BITS-1:0]),
      .write_data   (write_entry[ram*RAM_BITS +: RAM_BITS]),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (ram_data[ram*RAM_BITS +: RAM_BITS])
    );
  end

  // Capture the read data
  always_ff @(posedge core_clk) begin
    if (reset) begin
      ram_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      ram_valid <= read_enable;
      read_valid <= ram_valid;
    end
    read_entry <= ram_data;
  end

  // Check the occupancy that the top keeps. A request needs its word written by the end
  // of the cycle, and a write needs a slot whose read has already reached the RAM.
  // The checks hold from the first reset on: before it the state is arbitrary, and a
  // gate-level run starts from random values.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always_ff @(posedge core_clk) if (reset) reset_seen <= 1'b1;
  always_ff @(posedge core_clk) begin
    if (!reset && reset_seen) begin
      assert (!read_request || (ADDRESS_BITS + 1)'(write_pointer + write_valid - read_pointer) inside {[1:FIFO_DEPTH]});
      assert (!write_valid || (ADDRESS_BITS + 1)'(write_pointer - read_pointer + read_enable) < (ADDRESS_BITS + 1)'(FIFO_DEPTH));
    end
  end
`endif

endmodule

// Two-port RAM, 128 words

module edb_ram_128x64 #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [6:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [6:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  // Bits above WIDTH are never written and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Drive the enables and the mask active high. The macro's Liberty states no polarity,
  // and the kit's two-port register file model enables on wen_in and ren_in at 1. A
  // wmask_in bit at 1 writes its data bit, and the unused bits are masked off.
  fakeregfile_128x64 u_macro (
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (64'(write_data)),
    .wmask_in (64'({WIDTH{1'b1}})),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(macro_read_data)
  );

  assign read_data = macro_read_data[WIDTH-1:0];

endmodule

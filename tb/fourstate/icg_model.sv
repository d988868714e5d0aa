// Clock gate cell model

// The kit has no Verilog model of this cell, only its Liberty function
// (latch_posedge_precontrol), so the bench models it here. The enable latch is open
// while CLK is low, and an unknown enable gives an unknown gated clock.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

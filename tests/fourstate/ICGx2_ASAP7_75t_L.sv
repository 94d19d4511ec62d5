// Four-state model of the kit's integrated clock gate
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA || SE;
    end
  end

  // An unknown enable gives no pulse at all. A plain AND would pass an X
  // edge, which Verilog counts as a rising edge, and so would reset a flop
  // that the real gate may never clock.
  assign GCLK = CLK && (enabled === 1'b1);

endmodule
